.. ====================================================================
.. design_review.rst   Plan review findings and their coverage
.. ====================================================================

=============================
Finial-TRF plan review
=============================

1 Findings of the first review
==============================

The plan was reviewed before design work by working concrete cases
through it.  Each finding below was corrected in the plan, and no
requirement was eased.  The table gives the failing case, its severity,
the fix and the test or run that covers it.

====  ======================================  ========  ==============================  ==================================
#     Failing case                            Severity  Fix                             Covered by
====  ======================================  ========  ==============================  ==================================
R1    One global FIFO order in the            serious   Order kept per tile only.       Testbench run ``burst``.
      collision buffer.  A 16-row load                  The replay row is the oldest    Murphi order check in both models.
      burst to tile 5 holds W5 at the head,             held writeback whose tile the
      W6 and W7 queue behind it, and W6                 load does not target.
      reaches the outputs 15 cycles after
      acceptance although nothing touched
      tile 6.
R2    One writeback lane cannot drain the     serious   A third broadcast row (the      Testbench runs ``random`` (two
      buffer.  With random tiles a                      replay row) lets two            seeds): acceptance rate and peak
      collision comes about 1 cycle in 8                writebacks be written per       occupancy printed.
      and acceptance settles near 7/8.                  cycle on different tiles.
R3    A writeback forwarded and also held     serious   Forward a new writeback only    Murphi steering model (loss,
      is written twice, or W2 is written                when no held writeback          duplication, order, deadlock).
      before an older W1 to one tile.                   targets its tile.  The tile     Counterexamples as testbench cases.
                                                        drops only a new writeback
                                                        that meets the load, which the
                                                        top computes from the same
                                                        tile indices.
R4    A ``BANK_ROWS`` of 12 or 20 leaves a    serious   ``BANK_ROWS`` fixed at 16 and   Elaboration check seen to fail at
      partial fragment whose transpose has              rejected at elaboration unless  12.  Cell count at the first
      no rows.                                          a multiple of 8.  The planned   synthesis in runs/ and in the
                                                        size is corrected to the        specification.
                                                        measured one.
R5    The broadcast was counted as 272        serious   South band of 20 um.  Six rows  Global route of the routed top
      wires and a 12 um band.  It is                    (seven in 1.1) below the        against a fixed track capacity
      3 x 134 + 24 = 426 wires on M4 and                tiles' halo take no cells,      (make top-band): no edge over.
      M6, about 17 um at 70% track use.                 where the broadcast turns up    Check seen to fail on broken
                                                        to the pins.  In 1.1 edges      inputs in CI, picture committed.
                                                        that the router leaves over
                                                        are routed again.
R6    The top-to-tile budget split summed     serious   Tile about 100 ps from pin to   Flat timing script across the
      to the whole cycle with nothing for               register, top about 820 ps,     hierarchy at SS and FF in both
      clock OCV.                                        about 50 ps held back.          modes, worst paths in a run record.
R7    "The load wins" named the arbitration   minor     The data outcome is stated for  Meeting-case table of the interface
      but not the data outcome.  A held                 every pair of requests that     specification.  Testbench run
      writeback overwrites a newer load to              can meet.                       ``meeting``, one case per row.
      the same row.
R8    Scan chains balanced within 10%         minor     Balance within each level.      Scan check script: chain lengths
      across levels is impossible.                                                      per level.
R9    The outline had 4 um before a fourth    minor     Die under 150 um tall, growth   Floorplan check script: die height,
      bump row, and write fanout was quoted             taken in width.  Fanout stated  bump rows, channel widths.
      as a fixed 64.                                    as 32 direct plus 32
                                                        transposed.
R10   ``wb_ready`` falling at "cannot take    minor     ``wb_ready`` is registered      Testbench run ``fill``: no
      two more rows" is only safe when                  from the buffer's next state.   overflow, no lost row.
      computed from the next state.
====  ======================================  ========  ==============================  ==================================

2 Findings of the second review
===============================

A second reading of the plan and the requirements found the case below.
It held for the plan and was fixed in the design.

====  ======================================  ========  ==============================  ==================================
#     Failing case                            Severity  Fix                             Covered by
====  ======================================  ========  ==============================  ==================================
S1    A steady stream of loads to one tile    serious   The top counts the cycles in    Testbench run ``starve``: hold
      passes over a held writeback to that              which the oldest held           bound asserted, single-cycle
      tile without limit.  Further                      writeback is passed over.  At   ``ld_ready`` bubbles checked.
      writebacks to it fill the buffer,                 8, ``ld_ready`` is low for one  Murphi steering model: bounded age
      ``wb_ready`` falls and writebacks to              cycle so that it replays.  The  invariant.
      idle tiles stop.  A load accepted                 maximum hold time is stated in
      later is overwritten when the loads               the interface specification.
      pause, and no bound exists.
====  ======================================  ========  ==============================  ==================================

3 Findings on release 1.1
=========================

The release 1.1 documents and layouts were read for faults that a
user of the block would meet.  Each was fixed or judged again in
release 1.2.

=====  ====================================  ========  ==============================  ==================================
#      Failing case                          Severity  Fix                             Covered by
=====  ====================================  ========  ==============================  ==================================
R11-1  The GDS date fields change the        serious   Both levels' streams are        Two clean builds of one commit:
       SHA-256 of both streams between                 written with zero date fields.  equal SHA-256 of both streams
       builds, so two builds of one commit                                             (release record of 1.2).
       cannot be compared by their masks.
R11-2  Flat timing and the clock report      minor     Both run on the layout tool,    runs/flat_timing_1_1.rst: every
       ran on an open timer with no                    whose timer is set to time      figure within 0.5 ps of the open
       failure of the team's layout tool               each gate input alone, as       timer's but shift SS setup
       recorded.                                       sign-off does.                  (0.503 ps, another reference
                                                                                       register).
R11-3  Block power was 0.09 mW under its     minor     None needed: both are judged    Whole sign-off runs and flat
       target and the top's register skew              again on 1.2 and 1.2.1.         checks of release 1.2, in its
       1.8 ps under its limit.                                                         release record.
=====  ====================================  ========  ==============================  ==================================

4 Findings on the spare and metal-only change plan
==================================================

The plan of specification section 11 was read for failure cases,
worked through with the 1.2.1 layout.  The table gives each finding,
its fix or the reason for none, and what covers it.

=====  ====================================  ========  ==============================  ==================================
#      Failing case                          Severity  Fix                             Covered by
=====  ====================================  ========  ==============================  ==================================
E1     The broadcast's new term misses       serious   The second form registers the   runs/eco_1_2_1.rst, sections 1.2
       setup at SS on all 16 registers: it             broadcast at the load port in   and 2.3; sign-off of 1.2.1:
       has 392 ps from the port, and seven             spare flops and acts on it in   setup +12.1 ps at SS.
       x1 spare levels and the port's hold             the steering cycle, so nothing
       buffer take 570 ps.                             follows the port's input delay
                                                       but the decode into the flops.
E2     An OR in front of the load-hit        serious   None needed: the second form    Sign-off of 1.2.1; specification
       registers costs more than their                 adds nothing in front of them.  section 11.4 states the rule.
       4 to 15 ps of slack, so no mapping              A cell in series after a next-
       of the next state onto spares can               state cell costs 60 to 150 ps;
       close.                                          the change acts at an early
                                                       input of that cell instead.
E3     The change stage reported -197.7 ps   minor     ``make eco`` runs the change's  Change's sign-off, which now
       and passed, and ``make eco`` ran no             sign-off, and the miss is in    passes.
       sign-off.                                       signoff/pending, the
                                                       specification and its record.
E4     The change's global routes put 16     serious   The 16 edges are the 1.2        ``make eco-band`` (fails on a
       edges of the south band over its                top's own final guides, which   changed net across an over edge);
       fixed capacity.                                 the change stage keeps for      R12-2 below.
                                                       every untouched net.  The band
                                                       is judged on the change's
                                                       nets, and none crosses an over
                                                       edge.
E5     The start database and the mask       serious   The change runs only on a 1.2   ``make eco-start``, seen to pass
       reference are rebuilt by make, so a             top whose database and stream   on the release build; the
       changed top flow would map the                  match the checksums recorded    stream's checksum equals that of
       change onto another placement and               at release.                     a second clean build.
       compare with that stream.
E6     The mask check skipped M1 and the     minor     Every layer is compared, and    ``make eco-masks`` and
       supply layers.                                  only M2 to M7 and V1 to V6 may  ``eco-masks-moved`` (a moved
                                                       differ.                         cell fails on 13 layers).
E7     The patch could not ask for an        minor     INV and XOR2 added.  A flop     Specification section 11.4.
       inverter, an XOR or a flop.                     and internal nets are still
                                                       named in the patch.
E8     The port tap comment said hold        minor     Comment corrected; the tap      Change stage's map report.
       buffers were skipped, which they                takes the port's first cell.
       are not.
E9     Cluster sizes and shares were         minor     Corrected to 14 and 10 cells,   ``make check-spares-tile`` and
       wrong (15 and 11 cells).                        1.9% at both levels.            ``check-spares-top``.
E10    The distance derivation did not       minor     Restated from the farthest      Same checks: 20.3 and 30.6 um.
       give the stated figures.                        corner.
E11    The block power hid a rise of         minor     Stated, with the tiles' fall.   Whole sign-off of both levels.
       0.21 mW in the top's own logic.
E12    The reason for keeping spare flops    minor     Restated: the cost is the flop  Specification section 11.3.
       out of the chains understated the               and the logic only it feeds,
       cost in test coverage.                          and a used flop can be spliced
                                                       onto a chain by metal.
=====  ====================================  ========  ==============================  ==================================

5 Findings on release 1.2 and the first form of 1.2.1
=====================================================

Release 1.2 and the first form of 1.2.1 were read again before 1.2.1
was closed.  The table gives each finding, its fix and what covers it.

=====  ====================================  ========  ==============================  ==================================
#      Failing case                          Severity  Fix                             Covered by
=====  ====================================  ========  ==============================  ==================================
R12-1  Only one form of the change was       serious   The steering-cycle form was     runs/eco_1_2_1.rst, section 2;
       mapped, and E1 and E2 were judged               mapped (trials 1 and 2, -637    E1 and E2 restated.
       from it.                                        and -501 ps), then with its
                                                       decode registered in spare
                                                       flops, which closes.
R12-2  The band check of the change read     serious   The change stage writes its     ``make eco-band`` with the start
       a route that no layout uses, and                start guides, and the check     guides; band test case
       the 1.2 band check read the guides              counts only edges that the      changed_net.  The 1.2 final
       of its route stage before the                   change's nets cross.  The 1.2   guides' 16 edges are listed in
       routed repair, not its final ones.              check is kept as released.      the README.
R12-3  --release, flat timing and the        minor     ``make signoff`` runs           runs/release_1_2_1.rst.
       clock report were not run on the                ``eco-release`` and
       changed top.                                    ``eco-hier``.
R12-4  Release 1.2 was recorded from two     minor     1.2.1 is recorded from one      runs/release_1_2_1.rst and the
       commits, its sign-off from one and              clean-checkout release run of   row eco_1_2_1 of runs/runs.csv.
       its own checks from another.                    one commit.
R12-5  The top's own logic rose by 0.21      minor     Explained from the census of    runs/release_1_2_1.rst, section
       mW in 1.2, which the plan said the              1.1 and 1.2, with the change's  on block power.
       spares do not explain.                          own share.
=====  ====================================  ========  ==============================  ==================================


6 Findings on release 1.2.1 and the plan of the 1.15 GHz grade
==============================================================

Release 1.2.1 was read again, and the grade's plan (specification
section 12) was read for failures before and after it was written down.
The table gives each finding, its fix and what covers it.

=====  ====================================  ========  ==============================  ==================================
#      Failing case                          Severity  Fix                             Covered by
=====  ====================================  ========  ==============================  ==================================
R13-1  A run record said who wrote the       minor     Restated as what it was         runs/eco_1_2_1.rst, section 2.1;
       directed case rather than what it               written from (the interface     the documents searched for the
       was written from.                               text, without the RTL).         same.
R13-2  The band check read guides that       serious   The grade's check reads the     ``top-band-final`` in the grade;
       routing does not follow.                        final guides of the routed      it fails on 1.2's final guides
                                                       database.  1.2's check stays.   (runs/grade_1g15.rst, 6).
R13-3  A power ceiling alone allows four     serious   A leakage ceiling a level and   ``make grade-power``, with its
       to five times 1.2's leakage at the              for the block, and threshold    bad-input test in CI.
       faster clock.                                   recovery after routing.
G1     A grade change inside the released    serious   The grade's files live in       1.2 and 1.2.1 streams equal
       files breaks 1.2.1's patch and its              grade_1g15/.                    their recorded SHA-256.
       equivalence reference.
G2     A target missed after three           serious   The job then ends with          Not needed: both levels pass.
       attempts could never reach                      SIGNOFF OPEN and pending rows.
       --release.
G3     A grade without the broadcast would   serious   The grade carries 1.2.1's       ``make grade-bench``: the locked
       configure one tile where the 1.0                function in RTL.                bench passes on the grade's RTL
       GHz part configures eight.                                                      and fails on 1.2's.
G4     The power ceiling alone would allow   serious   Leakage budgets of 2.0 times    ``make grade-power``.
       four to five times 1.2's leakage.               1.2's, ceiling 2.5.
P1     The replay bus's 40 ps minimum        serious   The tile's sign-off             Tile sdc check; flat hold at FF
       breaks the tile's 0 ps hold budget,             configuration lists it; the     in both modes; the top's hold at
       and its hold need moves to the top.             top holds it at the tile's      the tile pins in its sign-off.
                                                       view.
P2     A 25% SLVT share would leak four      serious   The leakage ceiling binds, not  ``make grade-power`` leakage and
       times the ceiling; one SLVT choice              the SLVT share; recovery        threshold table.
       repeats 576 times.                              returns cells to RVT.
P3     Recovery last, at 15 ps, eats the     serious   Recovery on the extracted       Sign-off setup of both levels
       margin kept for sign-off.                       wires that sign-off reads       against the recovery reports.
                                                       most like; margins recorded.
P4     Buffers below a wide gate take        serious   Only gates over 70 um; the      Tile sign-off slack (func and
       setup from its enable and split                 enables and shift hold are      shift, SS and FF).
       its flops' clock.                               timed by sign-off.
P5     The broadcast was not in the paths    serious   The 1.2.1 top is timed at the   ``make grade-paths`` (top and
       of 1.2 at 869 ps.                               grade's constraints too.        flat of 1.2.1).
P6     The drop estimate used 45.1 mW, not   minor     Judged from the grade's own     ``hier-ir`` in the grade.
       the 46.5 mW ceiling.                            sign-off runs.
P7     Decap cells' leakage is not in the    minor     Listed as a weakness.           README.
       Liberty.
P8     TRF_GRADE from the shell could time   minor     The make sets it; the grade's   ``make signoff`` of 1.2 gives
       the 1.0 GHz build at 869 ps.                    targets pass it on the          its recorded streams.
                                                       command line.
P9     Hold after recovery is judged only    minor     Recovery only slows cells.      Sign-off hold at FF, both levels;
       by sign-off.                                                                    flat hold at FF.
P10    No pin check in the grade.            minor     ``pins-check`` runs in the      ``make handoff-compare-1g15``.
                                                       grade.
=====  ====================================  ========  ==============================  ==================================

7 Findings on the plan of release 1.4
=====================================

Release 1.4 gates the grade tile's input registers (specification
section 13).  Its plan was read for failures before it was written down
(P1 to P6), the specification's section was then read against the RTL
and the first layouts (Q1 to Q11), and R14-1 to R14-3 are the findings
on release 1.3 that the release fixes.  The table gives each finding,
its fix and what covers it.

=====  ====================================  ========  ==============================  ==================================
#      Failing case                          Severity  Fix                             Covered by
=====  ====================================  ========  ==============================  ==================================
R14-1  Untargeted tiles absorbed every row:  serious   Input registers clock gated by  Gate bench (no untargeted change);
       input registers, write fan-out and              the tile's own valids (spec     grade-power tile and block
       bank D pins switched in all eight               13.1); select holds its last    targets.
       tiles.                                          source (13.2).
R14-2  Flat func's worst path was a scan     serious   Each top chain ends at the      hier-flat-timing worst path; scan
       port's: an operand register across              flop nearest its scan_out pin   shift simulation.
       the strip to scan_out[35].                      (13.6).
R14-3  14 bank gates spread over 70 um and   serious   Flops of a gate spread over 40  7_cts log: 0 of 272 gates wide;
       took tree buffers below them.                   um are pulled together after    tile clock power in the power
                                                       global placement (13.5).        split.
P1     An enable from the top's registered   serious   Load enable is the tile's       Gate bench case p1; mutant a
       target misses the broadcast and                 ld_valid, which carries the     caught.
       writes a stale row.                             broadcast.
P2     Gated valid bits stick and miss a     serious   Valids and the reset register   Gate bench capture check; four-
       synchronous reset under a closed                stay on the free clock.         state reset and reset-length
       gate.                                                                           checks.
P3     Shift hold on the new gates' scan     minor     Their flops form chain runs as  Sign-off shift hold at FF; scan
       hops.                                           the bank gates' do.             shift simulation.
P4     Every tile input has 639 ps, and a    serious   Leaf gates of 16 flops; ICG*DC  Tile sign-off setup; flat timing;
       gate's enable needs setup one gate              barred; writeback valids 619    top sign-off at the tile's view.
       delay before the edge.                          ps (13.3).
P5     A first tile target with the top      serious   Tile 3.35 mW and top's own      grade-power with 1.4's targets.
       unchanged gave a block over the                 13.10 mW targets.
       target.
P6     The write selects swing the bank D    minor     The select holds its last       Power split, bank and fan-out
       pins to a load's row and back.                  source (13.2).                  parts; mutant e caught.
Q1     The writeback gate missed its enable  serious   The top is laid out again at    hier-flat-timing: top to tile
       in flat timing with 1.3's top.                  the 1.4 tile's view.            class.
Q2     Hold buffers on wb_new_data cost      serious   wb_new_* minimum input delay    Flat hold at FF; tile sign-off.
       setup across the tile edge.                     40 ps, as wb_rep_*.
Q3     The power budget assumed the bank D   serious   Budget restated from D          grade-power; power split.
       pins switched every cycle; they                 activity (13.7).
       switched 0.22 a bit a cycle.
Q4     Tile leakage rose 20% with SLVT       serious   Budget change of 13.3 frees     grade-power leakage rows.
       cells on the enable paths.                      the paths; tile recovery at 10
                                                       ps.
Q5     check-reset-tile failed: scan_out     serious   Gates open in reset; tile       check-reset-tile on the 1.4
       unknown after reset at a gated or               chains end with an input        netlist.
       bank flop.                                      register run.
Q6     The budget table's parts did not sum  minor     Table restated.                 Spec 13.7.
       to the tile's figure.
Q7     References to a missing run record    minor     Both written.                   This section; runs/power_1_4.rst.
       and review section.
Q8     Two sentences overstated 1.3's        minor     Restated with the measured      Spec 13 and 13.7.
       switching.                                      activity.
Q9     The top's layout changes although     minor     Stated: the top is laid out     top-band-final on the 1.4 top.
       its RTL does not.                               again.
Q10    The bench's 1.3 baseline swapped two  minor     All three are swapped and       grade_gate_bench.sh.
       of three tile files.                            counted.
Q11    The held select adds a flop to the    minor     Timed in layout.                Tile sign-off setup; flat stage-2
       stage-2 select nets.                                                            paths.
=====  ====================================  ========  ==============================  ==================================

8 Findings on release 1.4.1 and the plan of release 2.0
=======================================================

Release 2.0 builds both speed grades from one RTL and lays the 1.0 GHz
part out again (specification section 14).  The checks named in the
sections above are those of their releases: the ``eco-*`` targets build
from release 1.2.1's commit da4ad5a, and ``grade-bench``,
``grade-gate-bench`` and ``grade-power`` are now ``rtl-bench``,
``gate-bench`` and ``power-check``.  R20-1 to R20-3 are findings
on release 1.4.1; U1 to U5 and the minor finding M20 came from reading
the plan of 2.0 for failures before it was carried out.  The table gives
each finding, its fix and what covers it.

=====  ====================================  ========  ==============================  ==================================
#      Failing case                          Severity  Fix                             Covered by
=====  ====================================  ========  ==============================  ==================================
R20-1  The README ran to 444 lines with      minor     README cut to the design, one   README length; Known weaknesses;
       three pictures and 18 weaknesses.               picture, one table of targets   release notes.
                                                       and pointers; weaknesses and
                                                       history moved out.
R20-2  Two RTL trees and three builds in     serious   One RTL in ``rtl/``; 1.2, its   Design descriptions; 1.15 GHz
       one make hid which RTL is the                   bench and the 1.2.1 patch       streams equal to 1.4.1's;
       product.                                        leave the tree (14.1).          rebuilds of da4ad5a and 4512ac7.
R20-3  Thin margins of 1.4.1: top spread     serious   1.0 GHz takes a clock-          Run record of 2.0; hier-clock at
       49.7 ps against 50, replay pull                 dependent setting only where a  both grades.
       seen at one factor, top setup                   1.0 GHz report names its cause
       +6.0 ps.                                        (14.3).
U1     With one RTL the two benches' 1.2     serious   Committed broken copies: the    rtl-bench and gate-bench in CI,
       and 1.3 baselines are gone, so                  top without the broadcast term  each seen to fail on its copy.
       their negative cases pass or catch              and the input stage with its
       nothing.                                        gates tied open.
U2     At 1.0 GHz the constraints gave the   serious   Valids 750 ps and the 40 ps     Tile sign-off setup; flat timing,
       ungated tile's budgets, leaving                 writeback minimum at both       top to tile class (14.2).
       about 49 ps to the gate's enable.               grades.
U3     The 1.0 GHz tile's width would        serious   912 sites at both grades; the   CI step tile_width_bad_input;
       follow its synthesized area and                 floorplan stops on any other    sign-off die area goal;
       move the top, bumps and pins.                   die width.                      pins-check.
U4     The power checks' "1.2" folders now   serious   1.2's figures typed in with     power-check on both grades;
       hold 2.0's layouts.                             their source; comparisons by    power-compare on the rebuild of
                                                       part and kind read a rebuild    da4ad5a.
                                                       of da4ad5a.
U5     A rule of settings by report would    serious   Settings split into those of    Specification 14.3 table;
       drop settings that the one RTL                  the RTL and shared targets      1.0 GHz sign-off runs.
       needs at both grades.                           (both grades) and those that
                                                       depend on the clock.
M20    Flat bars and "no scan port" were     minor     The flat check fails under the  hier-selftest cases flat_setup_bar,
       read by hand.                                   grade's bars and on a scan      flat_hold_bar, flat_scan_port.
                                                       port end.
=====  ====================================  ========  ==============================  ==================================

9 Findings on release 2.0
=========================

Release 2.1 works on the 1.15 GHz top (specification section 15).  R21-1
to R21-3 are findings on release 2.0; the table gives each, its fix and
what covers it.

=====  ====================================  ========  ==============================  ==================================
#      Failing case                          Severity  Fix                             Covered by
=====  ====================================  ========  ==============================  ==================================
R21-1  The 1.15 GHz top's register spread    serious   Cause named by a clock report   runs/release_2_1.rst sections 1,
       was 49.7 ps against 50, with the                of every gate copy: tree cells  2 and 4; top-gate-copies in make
       cause of its gates' late drive not              feeding 15.8 copies each, 95    signoff; open row
       settled.                                        ps edges (15.1).  Layouts that  target-2.1:trf_top_1g15-spread.
                                                       met 45 ps cost power or
                                                       leakage; 2.0's layout stays.
R21-2  The 1.15 GHz top's sign-off setup     serious   Replay pull laid out at 0.5 to  runs/release_2_1.rst sections 3
       fell from +11.1 to +6.0 ps, and the             0.8 and judged at placement,    and 4; top-replay-paths; open row
       replay pull had been seen at one                global route and sign-off;      target-2.1:trf_top_1g15-setup.
       factor.                                         stays 0.7 (15.3).  Setup of
                                                       +10 ps came only with SLVT
                                                       leakage over its target.
R21-3  A run record was named after a        minor     Renamed                         ``runs/flat_timing_1_1.rst``;
       layout tool.                                    ``runs/flat_timing_1_1.rst``;   references in the release notes
                                                       references follow.              and this review.
=====  ====================================  ========  ==============================  ==================================
