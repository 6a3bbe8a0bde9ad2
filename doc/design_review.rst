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
R11-2  Flat timing and the clock report      minor     Both run on the layout tool,    runs/hier_laypnr_1_1.rst: every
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
                                                       named by hand.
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

