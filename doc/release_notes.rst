.. ====================================================================
.. release_notes.rst   Finial-TRF release notes
.. ====================================================================

=========================
Finial-TRF release notes
=========================

1 Release 2.1
=============

Release 2.1 worked on the thin margins of release 2.0's 1.15 GHz top, its
register spread (49.7 ps at SS against 50) and its sign-off setup (+6.0
ps), with the RTL, the 1.0 GHz part, the 1.15 GHz tile, the outlines,
the pins and the locked limits unchanged.  It names the cause of the
top's late clock gate copies and lays the top out 35 times; no layout
met release 2.1's spread (45 ps) or setup (+10 ps) target without giving
back the top's power, leakage or hold, so its four layouts are 2.0's and
the two targets are open.  All four levels are signed off from commit
684fec5: a clean-checkout ``make release`` ran their whole sign-off with
``--record`` (runs tile_signoff_12, top_signoff_14, tile_1g15_signoff_6 and top_1g15_signoff_7) and then the release bars (tile_release_6, top_release_6, tile_1g15_release_6 and top_1g15_release_5), each
``SIGNOFF PASS`` (``runs/release_2_1.rst``).

1.1 Changes
-----------

- A clock report of the top's gate copies and leaf buffers
  (``make top-gate-copies``, in ``make signoff``) and a report of the
  replay paths into the tiles on any stage (``make top-replay-paths``).
  The cause of the late copies: the tree fed 2.0's 134 copies from 10
  cells, whose edges at the copies reached 95 ps at SS; 1.3 fed 120 from
  29 (design specification, section 15.1).
- The settings that the 2.1 layouts took stand off at both grades, so
  that each layout of the run record can be built again.
- The 1.15 GHz checks take release 2.1's targets: block power 39.30 mW,
  the top's own 13.00 mW, leakage within 5% of 2.0's, flat timing +9.0
  and +5.0 ps, and a top spread of 45 ps, whose miss is listed open.
- The run record of release 1.1's flat timing is named after its
  subject (``runs/flat_timing_1_1.rst``).

1.2 Figures
-----------

Every figure of the four levels equals release 2.0's (section 2.2), and
so do the four GDS streams (tile 993a6c54..., top ae0cbd52...; 1.15
GHz tile 3f84b24a..., top 66c556c4...), from the release run of commit
684fec5.  The best 2.1 layouts of the 1.15 GHz top are listed below
against 2.0's (run record, sections 2 and 4).

===============================  ==========  ==========  ==========  ==========
Figure                           2.0, kept   t12         t28         Target
===============================  ==========  ==========  ==========  ==========
Register spread SS (ps)          49.7        38.5        44.2        45.0
Sign-off setup SS / hold FF      +6.0 /      +14.6 /     +9.4 /      +10.0 /
(ps)                             +5.3        +6.4        +2.9        +5.0
Flat func setup SS (ps)          +9.48       +9.47       +9.48       +9.0
Top's own power (mW)             12.888      13.159      12.730      13.00
Top's own leakage at SS (mW)     0.1076      0.2054      0.1633      0.1130
SLVT cells at the top            145         675         684
===============================  ==========  ==========  ==========  ==========

1.3 For chip integration
------------------------

Nothing changes for the chip: the views, netlists, SPEF, constraints and
streams of both grades are 2.0's (integration notes, section 10).

1.4 Open
--------

The 1.15 GHz top's spread and setup targets of 2.1 are open in
``signoff/pending``.  The record names two ways past them that its
layouts found, each with a cost that a later release would have to pay
elsewhere: a tree that gives the gate copies sharp edges (0.2 mW at the
top, which dropping the output port buffers pays back) and SLVT cells on
the replay paths (0.05 to 0.1 mW of leakage).

2 Release 2.0
=============

Release 2.0 builds both speed grades from one RTL, the 1.15 GHz grade's
of release 1.4.1, which carries the configuration broadcast in the
steering cycle and gates each tile's input registers by row target.  The
1.0 GHz part is laid out again from it on release 1.2's outlines, pins,
spares and grid, and replaces 1.2.1; the 1.15 GHz grade gives 1.4.1's
streams again.  The function at the block's ports, every latency in
cycles, the outlines, the pins and the locked limits are those of 1.4.1.
All four levels are signed off from commit bbe15cb: a clean-checkout
``make release`` ran their whole sign-off with ``--record`` (runs tile_signoff_11, top_signoff_13, tile_1g15_signoff_5 and top_1g15_signoff_6)
and then the release bars (tile_release_5, top_release_5, tile_1g15_release_5 and top_1g15_release_4), each ``SIGNOFF PASS``
(``runs/release_2_0.rst``).

2.1 Changes
-----------

The changes are listed below, each with its record.

- One RTL in ``rtl/`` with its reference model and interface text; the
  1.2 RTL, its bench, the 1.2.1 patch and its flow leave the tree and
  build from commit da4ad5a (design specification, section 14.1).
- The tile's gated input stage takes its port budgets at 1.0 GHz too:
  valids 750 ps and a 40 ps minimum on both writeback buses (section
  14.2).
- The flow's settings stand by stage with both grades' values beside
  each other (section 14.3).  The 1.0 GHz part takes the settings that
  the RTL and the shared targets need and, from its first layout's power
  report, the threshold recovery; the top's clock settings of 1.4.1 stay
  at 1.15 GHz.
- The tile's core is 912 sites at both grades, and the floorplan stops
  on any other width.
- The flat timing check fails under each grade's bars and where the
  worst func path at SS starts or ends at a scan port; the power check
  takes 1.2's figures typed in; the benches' negative cases are
  committed broken copies of the RTL (``tests/broken/``).
- The README is cut to the design, one picture and one table; the known
  weaknesses are in their own document.

2.2 Figures
-----------

The figures of the four levels are listed below, from the release run
of commit bbe15cb, with 1.2.1's at 1.0 GHz and 1.4.1's at 1.15 GHz.

=================================  ============  ============  ============  ============
Figure                             1.2.1         2.0, 1.0 GHz  1.4.1         2.0, 1.15
=================================  ============  ============  ============  ============
Setup SS, tile / top (ps)          +6.8 / +12.1  +5.4 / +13.5  +14.8 / +6.0  +14.8 / +6.0
Hold FF, tile / top (ps)           +5.1 / +4.5   +7.7 / +1.8   +6.9 / +5.3   +6.9 / +5.3
Flat func setup SS (ps)            +11.16        +12.24        +9.48         +9.48
Flat hold FF (ps)                  +6.78         +6.6          +7.14         +7.14
Block power (mW)                   39.219        33.342        39.093        39.093
Tile power (mW)                    3.490         2.769         3.276         3.276
Top's own power (mW)               11.299        11.188        12.888        12.888
Leakage tile / top / block (mW)    0.0305 /      0.0304 /      0.0327 /      0.0327 /
                                   0.0956 /      0.0597 /      0.1076 /      0.1076 /
                                   0.339 (1.2)   0.3027        0.3694        0.3694
Register spread SS, top (ps)       38.9 (1.2)    44.3          49.7          49.7
Drop at 1.25 x peak                0.921% (1.2)  0.941%        1.068%        1.068%
Block placed cells                 108,413       103,453       102,486       102,486
Tile GDS (SHA-256)                 22add86d...   993a6c54...   3f84b24a...   3f84b24a...
Top GDS (SHA-256)                  f5bc22c0...   ae0cbd52...   66c556c4...   66c556c4...
=================================  ============  ============  ============  ============

2.3 For chip integration
------------------------

The 1.0 GHz part keeps the outline, pins and port budgets at the block's
pins; its Liberty views, GDS, netlists and SPEF change, the broadcast
register is on the scan chains, and the block draws 5.9 mW less than
1.2.1 at the peak-load workload (integration notes, section 9).  The
1.15 GHz grade's views are 1.4.1's.

2.4 Open
--------

No target of the statement of work or of the project is open, and
``signoff/pending`` does not exist.  The thin margins are the 1.0 GHz
top's sign-off hold (+1.8 ps at FF), the 1.15 GHz top's register spread
(49.7 ps against 50) and sign-off setup (+6.0 ps), and the 1.0 GHz top's
own power (0.212 mW under its target); these and the other known
weaknesses are in ``doc/weaknesses.rst``.

3 Release 1.4.1
===============

Release 1.4.1 closes the three targets of the 1.15 GHz grade that 1.4
left open: the top's own leakage, the block's leakage and the spread of
the top's register clock arrivals.  The RTL, the tile (its stream is
1.4's), the function, the outlines, the block's pins and the locked
limits are those of 1.4; the top is laid out again.  Both grade levels
are signed off from commit 4512ac7: a clean-checkout ``make release``
ran their whole sign-off with ``--record`` (runs
``tile_1g15_signoff_4`` and ``top_1g15_signoff_5``) and then with the
release bars (``tile_1g15_release_4`` and ``top_1g15_release_3``),
each ``SIGNOFF PASS`` (``runs/closure_1_4_1.rst``).  A second clean
clone of the commit built the same two grade streams.  Releases 1.2 and
1.2.1 rebuilt and signed off in the same make with their recorded
streams; release 1.4 builds from its commit 509eac9 with its recorded
streams.

3.1 Changes
-----------

The changes are listed below, each with its record.

- The collision buffer's entry registers and the replay cells from them
  up to the tiles' replay nets are drawn toward the south band's middle
  after global placement (``TOP_REPLAY_PULL`` 0.7): in 1.4 58% of the
  entry data registers sat in the band's outer fifths, and the replay
  paths carried 532 of the top's 579 SLVT cells (specification, section
  13.9).
- A top clock gate copy drives flops within 40 um in x
  (``TOP_GATE_SPAN_UM``), and after the first detailed route the leaf
  clock drivers of the top's latest and earliest registers are sized,
  one step at a time, while the spread narrows (``TOP_CLOCK_BALANCE``,
  ``flow/top/clock_balance.tcl``).
- The three 1.0 GHz sign-off configurations set ``TRF_GRADE = "1g0"`` in
  each mode, so that a ``signoff run`` started by hand times 1.0 ns
  whatever the shell exports; ``scripts/grade_config_check.py`` checks
  every configuration's grade in CI.
- New tools of analysis: ``make closure-tables``,
  ``closure-tables-at-tree`` and ``closure-gate-spans``
  (``scripts/closure_tables.tcl``, ``.py`` and
  ``scripts/closure_gate_spans.tcl``).
- ``signoff/pending`` is removed.

3.2 Figures
-----------

The grade's figures are listed below beside those of release 1.4,
each from its clean-checkout release run.

=================================  ==========================  ==========================
Figure                             1.4                         1.4.1
=================================  ==========================  ==========================
Whole runs, checks tile / top      27 / 29                     27 / 29
Release bars, checks tile / top    28 / 30                     28 / 30
Tile setup SS / hold FF (ps)       +14.8 / +6.9                +14.8 / +6.9
Top setup SS / hold FF (ps)        +11.1 / +5.7                +6.0 / +5.3
Flat setup SS / hold FF (ps)       +8.23 / +5.9                +9.48 / +7.14
Flat worst setup path              writeback port to tile 0    inside tile 6
Register skew SS, tile / top       16.4 / 51.2 ps              16.4 / 49.7 ps
Register skew FF, tile / top       11.1 / 33.6 ps              11.1 / 33.8 ps
Tile gates with buffers below      0 of 272                    0 of 272
Drop at 1.25 x peak, summed        1.151% (top VSS)            1.068% (top VSS)
Tile power (mW)                    3.276                       3.276
Top's own power (mW)               12.914                      12.888
Block power (mW)                   39.119                      39.093
Leakage tile / top / block (mW)    0.0327 / 0.1963 / 0.4580    0.0327 / 0.1076 / 0.3694
SLVT tile / top / block (%)        0.1 / 3.6 / 0.7             0.1 / 0.9 / 0.2
Placed cells, block                102,484                     102,486
South band, final guides           0 edges over                0 edges over
Scan chains                        36, tile 3.6%, top 0.6%     36, tile 3.6%
Spare reach at 1.2's mix (um)      20.5 / 30.3                 20.5 / 30.5
Top Liberty against flat           within 2.10 ps              within 1.58 ps
Input / operand rows per kc        2,000 / 16,000              2,000 / 16,000
Row latency                        4 cycles                    4 cycles
Coverage, lines and branches       100%, 100%                  100%, 100%
Gate-level bench runs              24 of 24 each level         24 of 24 each level
Locked bench, grade RTL            all 12 runs pass            all 12 runs pass
Input gate bench                   8 of 8                      8 of 8
Broken stages failing              5 of 5, and 1.3's tile      5 of 5, and 1.3's tile
GDS stream, tile                   3f84b24a...                 3f84b24a...
GDS stream, top                    e38356e9...                 66c556c4...
=================================  ==========================  ==========================

Leakage and power are sign-off's at SS at the peak-load workload of the
locked bench, with the workload, seed, activity source and power corner
of 1.3.  The top's own power is the block's less eight tiles.

3.3 For chip integration
------------------------

Pins, outlines, bumps, grid, reset, scan lengths, the tile and its
views are those of 1.4.  The top's Liberty views change (within 1.58 ps
of flat timing), the block's leakage at SS falls to 0.369 mW, and the
top's registers take the clock about 19 ps earlier on average.  The
integration notes, section 8, list what differs.

3.4 Open
--------

No target of 1.4.1 is open.  The top's register spread is met by 0.3
ps, and the top's sign-off setup fell to +6.0 ps; both are listed in
Known weaknesses, section 1.

4 Release 1.4
=============

Release 1.4 is a power recovery of the 1.15 GHz grade.  Each tile's
load and writeback registers take a row only when the row targets the
tile, so the seven untargeted tiles' input registers, write fan-out and
bank D pins stay still.  The function, every latency in cycles, the
outlines, the block's pins and the locked limits are those of release
1.3.  Both grade levels are signed off from commit 509eac9: a
clean-checkout ``make release`` ran their whole sign-off with
``--record`` (runs ``tile_1g15_signoff_3`` and ``top_1g15_signoff_4``) and then with the
release bars (``tile_1g15_release_3`` and ``top_1g15_release_2``), each ``SIGNOFF PASS``
(``runs/power_1_4.rst``).  Releases 1.2 and 1.2.1 rebuilt in the same
make with their recorded streams; release 1.3 builds from its commit
7cc0d3a.  A clean clone of commit 509eac9 rebuilt both grade streams of
1.4 during the work on 1.4.1 (run ``release_1_4_check``).

4.1 Changes
-----------

The changes are listed below, each with its record.

- The tile's load register is clock gated on ``ld_valid`` (loads and
  every configuration packet, the broadcast included) and its writeback
  register on the replay or new writeback valid, in eight groups of 16
  flops by pin slice.  The valid bits and the reset register stay on the
  free clock, and the gates open in shift and while reset is held.  The
  write select holds its last source while no row is valid
  (``grade_1g15/rtl``, specification section 13).
- The tile's writeback valids take 619 ps of the port budget (the top
  569 ps), and the new writeback bus keeps a 40 ps minimum input delay
  as the replay bus does.  No pin is added or moved.
- The flops of a tile clock gate spread over 40 um are pulled together
  after global placement, so no gate needs buffers below it, and the
  tile bars the kit's ICG*DC cells.  The tile's threshold recovery keeps
  10 ps, the top's 15 ps.
- Each top chain ends at the flop nearest its scan-out pin and each
  tile chain with an input register run.  A top fresh route that leaves
  setup under 10 ps takes one more round of repair and fresh route.
- New checks: ``grade-gate-bench`` (the input gate bench with five
  broken copies and 1.3's tile), ``grade-power-split`` and
  ``scripts/power_split.py``, 1.4's power targets in ``grade-power``,
  and the rows of ``signoff/pending``, which ``grade-power`` and
  ``hier-clock`` print as OPEN and which fail once their target is
  met.

4.2 Figures
-----------

The grade's figures are listed below beside those of release 1.3.

==============================  ===============  ===============
Figure                          1.3              1.4
==============================  ===============  ===============
Tile setup SS / hold FF (ps)    +11.2 / +5.6     +14.8 / +6.9
Top setup SS / hold FF (ps)     +8.7 / +5.9      +11.1 / +5.7
Flat setup SS / hold FF (ps)    +1.2 / +6.0      +8.2 / +5.9
Register skew SS, tile / top    22.8 / 33.2 ps   16.4 / 51.2 ps
Tile power (mW)                 4.161            3.276
Top's own power (mW)            13.036           12.914
Block power (mW)                46.324           39.119
Leakage tile / top / block      0.0332 / 0.1679  0.0327 / 0.1963
(mW)                            / 0.4333         / 0.4580
SLVT tile / top / block         0.2 / 2.4 / 0.5  0.1 / 3.6 / 0.7
(%)
Placed cells, block             108,189          102,484
GDS stream, tile                8f55d91c...      3f84b24a...
GDS stream, top                 36840e8e...      e38356e9...
==============================  ===============  ===============

4.3 For chip integration
------------------------

Pins, outlines, bumps, grid, reset and scan lengths are those of 1.3.
The Liberty views change (the tile's input pins now end at clock gates
for the writeback valids), and the block draws 39.119 mW at the
peak-load workload.  The integration notes, section 8, list what
differs.

4.4 Open
--------

The top's own leakage (0.1963 mW against 0.1763), the block's (0.4580
mW against 0.4550) and the top's register skew at SS (51.2 ps against
50) stand in ``signoff/pending`` with what was tried for each.

5 Release 1.3
=============

Release 1.3 is the 1.15 GHz grade of both levels (period 869 ps) on the
outlines and pins of release 1.2, with the function of release 1.2.1
written into the top's RTL.  It keeps every latency in cycles and every
cycle of behaviour at the ports.  Releases 1.2 and 1.2.1 stay as they
were and build with their recorded streams.  The grade is signed off on
its locked limits from commit 7cc0d3a: a clean-checkout ``make
release`` ran the whole sign-off of both grade levels with ``--record``
(runs ``tile_1g15_signoff_2`` and ``top_1g15_signoff_3``) and then with
the release bars (``tile_1g15_release_2`` and ``top_1g15_release_1``),
each ``SIGNOFF PASS`` (``runs/grade_1g15.rst``).  Each grade stream
equals that of a second clean build.

5.1 Changes
-----------

The changes are listed below, each with its record.

- The top's RTL carries the configuration broadcast in one register at
  the load port (``grade_1g15/rtl``), with the interface text of
  ``grade_1g15/doc/interface.rst``.  The locked bench
  ``tb/trf_tb_broadcast.sv`` passes all 12 runs on it and fails on 1.2's
  RTL.  The tile's RTL is 1.2's.
- The constraints take the grade from ``TRF_GRADE``: 869 ps in mode
  ``func``, top input and ready/error output delays of 391 ps and
  operand output delays of 304 ps.  The tile keeps 200 ps at its pins,
  so its broadcast and read budgets are 639 ps and its scan budgets
  541 ps, and the replay bus keeps a 40 ps minimum input delay.
- Synthesis and repair use RVT, LVT and SLVT cells.  After routing each
  level's cells go back to the slowest threshold that keeps 15 ps of
  setup (specification, section 12.4).
- The tile's core width is fixed at 1.2's, bank clock gates whose flops
  spread over 70 um get tree buffers below them, and the top routes its
  repair on extracted wires afresh with the south-band rounds, so its
  final guides pass the band check.
- New checks: ``make grade-paths`` (1.2 and 1.2.1 at 869 ps by path
  class), ``top-band-final`` (band on the final guides),
  ``grade-power`` (power and leakage against 1.2) and ``grade-bench``.

5.2 Figures
-----------

The grade's figures are listed below beside those of release 1.2.

==============================  ===============  ===============
Figure                          1.2 (1.0 GHz)    1.3 (1.15 GHz)
==============================  ===============  ===============
Tile setup SS / hold FF (ps)    +6.8 / +5.1      +11.2 / +5.6
Top setup SS / hold FF (ps)     +17.8 / +4.6     +8.7 / +5.9
Flat setup SS / hold FF (ps)    +17.4 / +6.8     +1.2 / +6.0
Register skew SS, tile / top    19.0 / 38.9 ps   22.8 / 33.2 ps
Block power, peak load          39.213 mW        46.324 mW
Tile power / clock power        3.490 / 0.748    4.161 / 0.917 mW
Leakage at SS, tile / top       0.0305 / 0.0956  0.0332 / 0.1679 mW
Block leakage at SS             0.339 mW         0.433 mW (1.28x)
LVT / SLVT cells, block         3,700 / 0        3,964 / 550
Drop at 1.25 x peak, worst      0.921% (VSS)     1.134% (VSS)
Block placed cells              108,413          108,189
South band, edges over          16 (final)       0 (final guides)
GDS stream, tile                22add86d...      8f55d91c...
GDS stream, top                 a0f371aa...      36840e8e...
==============================  ===============  ===============

5.3 For chip integration
------------------------

The grade has release 1.2's outlines, pins (``make pins-check``) and
bumps.  Its clock is 1.15 GHz, its top port budgets are 391 ps and
304 ps, its block power at the peak load is 46.324 mW and its views are
in ``views/trf_tile_1g15/`` and ``views/trf_top_1g15/``, with the GDS,
netlists, SPEF and constraints from ``make handoff-1g15``.  It carries
the broadcast in its RTL, as 1.2.1 carries it by metal on the 1.0 GHz
top, so a matrix engine must keep bit 16 clear on one-tile packets.
The integration notes, section 8, list what differs.

5.4 Open
--------

Nothing of the grade is open in ``signoff/pending``.  The weaknesses
that remain are listed in Known weaknesses.

6 Release 1.2.1
===============

Release 1.2.1 makes a configuration packet with ``ld_data`` bit 16 set
configure every tile (interface specification, sections 4.2 and 5.4),
as a metal-only change of the released 1.2 top.  It is signed off on
the locked limits from commit da4ad5a: a clean-checkout ``make
release`` ran its whole sign-off with ``--record`` (run ``eco_signoff_3``,
``SIGNOFF PASS``, 30 checks) and ``signoff run ... --release`` on the
same build (run ``eco_release_1``, ``SIGNOFF PASS``, 31 checks),
``runs/release_1_2_1.rst``.  The same make signed off both levels of 1.2
again with ``--record`` (runs ``tile_signoff_7`` and ``top_signoff_9``,
``SIGNOFF PASS``), and their layouts and figures equal those of 1.2's
own release run of commit c56e7d9.

6.1 Changes
-----------

The changes are listed below, each with its run record.

- The broadcast is registered at the load port, in five copies held by
  spare flops, and acts in the steering cycle: the tile targets and the
  hold decision take it next to the target registers, every entry of
  the collision buffer stays, and the pass-over count advances.  The
  gate patch (``eco/broadcast_cells.tcl``) maps onto 39 spares, adds,
  removes, moves and resizes no cell, and reroutes 85 nets
  (``runs/eco_1_2_1.rst``, section 2).  It replaces the first form of
  the change, which missed setup by 161 ps.
- The change stage keeps the 1.2 guides of every untouched net, and the
  south band is judged on the change's own nets.
- ``make signoff`` also runs the release bars and the flat timing and
  clock report on the changed top (``eco-release``, ``eco-hier``).
- The run ``broadcast`` ends with a directed case of a broadcast
  accepted beside a writeback while two or three tiles are held.

6.2 Figures
-----------

The figures of release 1.2, the first form of 1.2.1 and release 1.2.1
are listed below.

============================  ===============  ===============  ===============
Figure                        1.2              1.2.1 first      1.2.1
============================  ===============  ===============  ===============
Top setup / hold (ps)         +17.8 / +4.6     -161 / +4.6      +12.1 / +4.5
Flat setup SS / hold FF (ps)  +17.4 / +6.8     not run          +11.2 / +6.8
Register skew SS, tile / top  19.0 / 38.9 ps   not run          19.0 / 38.9 ps
Block power                   39.213 mW        39.219 mW        39.219 mW
Spares used                   none             27               39
Nets rerouted                 none             62               85
Masks changed                 none             M2-M7, V1-V6     M2-M7, V1-V6
South band, edges over        0 (route stage)  16 (all nets)    0 of its nets
============================  ===============  ===============  ===============

The top's Liberty views of 1.2.1 agree with flat timing within 1.94 ps
(``eco-handoff-compare``).  The GDS streams of the release build are
listed below, each the same in two clean builds.

======================  ================================================================
Stream                  SHA-256
======================  ================================================================
Tile                    22add86d889d196f3b4ce76bf6f338b7dde62c22fb62e4bd9029233872340f62
Top, 1.2                a0f371aa9dcbe74f0b68799d78a4cd47393dc5156ee449c5970358eed18e150d
Top, 1.2.1              f5bc22c07f6835a12e17612038384854ef6fc3ebe8f3221e0e97283c916b5021
======================  ================================================================

6.3 For chip integration
------------------------

The LEF abstract of 1.2.1 equals 1.2's, and the tile is unchanged.  The
top's Liberty views are in ``views/trf_top_eco1/`` (at commit da4ad5a), and its GDS,
netlist, SPEF and constraints come from ``make eco-handoff``.  A matrix
engine built for 1.2 must keep bit 16 clear on one-tile packets.  The
five spare flops that hold the broadcast register are off the scan
chains, whose order and lengths are those of 1.2.

6.4 Open
--------

Nothing of 1.2.1 is open in ``signoff/pending``.  The 1.2 top's own
final guides put 16 edges of the south band one track over its fixed
capacity, which the 1.2 band check, reading the route stage's guides
before its routed repair, did not show; detailed routing is clean.  The
locked testbench fails on the 1.2.1 RTL, since it sends random data in
bit 16 of one-tile packets.

7 Release 1.2 and the first form of 1.2.1
=========================================

Release 1.2 adds spare cells to both levels on the outline, pins, port
budgets and function of release 1.1.  Both levels are signed off on the
locked limits from commit c56e7d9: a clean-checkout ``make release`` ran
their whole sign-off runs with ``--record`` (runs ``tile_signoff_6`` and
``top_signoff_8``, both ``SIGNOFF PASS``), and ``signoff run ...
--release`` passed on both levels of that build (runs
``tile_release_4`` and ``top_release_4``, ``runs/release_1_2.rst``).
The RTL stays frozen at commit f8f1efe.  Release 1.2.1 makes a
configuration packet with ``ld_data`` bit 16 set configure every tile,
as a metal-only change of the 1.2 top.  It is
proved equal to its RTL and keeps every base layer, but misses setup
and is not signed off (run ``eco_signoff_2``, ``SIGNOFF OPEN``).

7.1 Changes
-----------

The changes are listed below, each with its run record.

- Each tile holds 15 clusters of 14 spare cells on a grid of three
  columns and five rows, and the top 32 clusters of 10, along the south
  band and in each operand fence (specification section 11,
  ``runs/spares_1_2.rst``).  Spare inputs are tied low, outputs open, and
  spare flops are sinks of the clock tree outside the scan chains.
- Both levels' GDS is written with zero date fields, so two clean
  builds of one commit give the same bytes (``runs/release_1_2.rst``,
  section 3).
- Flat timing and the clock report run on the layout tool
  (``runs/flat_timing_1_1.rst``).
- Release 1.2.1: the patch ``eco/broadcast.patch`` (RTL, model,
  testbench, interface text), the gate patch mapped onto 27 spares by
  ``make eco-layout``, and its own sign-off configuration
  ``signoff/trf_top_eco1.toml`` with a [frozen] table on the 1.2 top
  (``runs/eco_1_2_1.rst``).

7.2 Figures
-----------

The figures of releases 1.1, 1.2 and 1.2.1 are listed below.

============================  ===============  ===============  ===============
Figure                        1.1              1.2              1.2.1
============================  ===============  ===============  ===============
Tile setup / hold (ps)        +5.3 / +6.7      +6.8 / +5.1      as 1.2
Top setup / hold (ps)         +9.0 / +6.6      +17.8 / +4.6     -161 / +4.6
Flat setup SS / hold FF (ps)  +12.7 / +7.5     +17.4 / +6.8     not run
Register skew SS, tile / top  17.1 / 48.2 ps   19.0 / 38.9 ps   as 1.2
Block power                   39.207 mW        39.213 mW        39.219 mW
Tile power / clock power      3.515 / 0.770    3.490 / 0.748    as 1.2
Block placed cells            106,207          108,413          108,413
Spares, tile / top            none             210 / 320        210 / 293 free
Drop at 1.25 x peak, worst    1.022%           0.921%           0.921%
South band, edges over        0                0                16 (global)
Hand-off files                173.3 MB         174.9 MB         top rebuilt
============================  ===============  ===============  ===============

The other targets of the statement of work and of release 1.2 are listed
below with the figures of 1.2 from the release run of commit da4ad5a.
The block power limit of 1.2 and 1.2.1 is 39.3 mW.

=============================  ====================  ==========================
Target                         Limit                 1.2
=============================  ====================  ==========================
Cells, tile / top              30,000 / 21,000       9,724 / 6,903
Tile die area                  4,700 to 4,760 um2    4,733.1 um2
Top die area                   at most 53,300 um2    52,210 um2
SLVT share per level           at most 25%           0% at both
Static drop, tile / top        0.8% / 1.6%           0.270% / 0.737%
Scan chains                    36, within 10%        36, tile 2.1%
Mutants caught, tile           85% and 70%           29 of 30, 19 of 20
Coverage, lines and branches   90%                   100%, 100%
Input / operand rows per kc    2,000 / 16,000        2,000 / 16,000
Row latency                    at most 7 cycles      4 cycles
Spares, share of cells         1 to 2%               1.9% / 1.9% (tile / top)
Spare reach, design figure     22 / 35 um            20.3 / 30.6 um
=============================  ====================  ==========================

The cell limits are 1.5 times the planned sizes of 20,000 and 14,000
cells, and sign-off counts the synthesized logic without buffers and
ties.  The block holds 108,413 placed cells, 11,436 in each tile and
16,917 in the top's own logic, spares included (``make census``).

7.3 For chip integration
------------------------

Release 1.2 keeps the outline and pins of 1.0 (``make pins-check``) and
both LEF abstracts.  Its cells, clock trees, Liberty views, netlists,
SPEF and GDS are new, and the chip must take them over.  The top's mean
clock insertion at SS is now 432 ps for its own registers (integration
notes, section 4.2).  Release 1.2.1 changes the top's metal and via
masks M2 to M7 and V1 to V6 only; its LEF equals 1.2's, and its Liberty
views are in ``views/trf_top_eco1/`` (at commit da4ad5a).  The tile is unchanged by 1.2.1.

7.4 Open
--------

Release 1.2.1's setup (-161 ps at SS on 16 registers) and its south band
(16 edges over on its global routes) are open and listed in
``signoff/pending``.  The locked testbench fails on the 1.2.1 RTL,
since it sends random data in bit 16 of one-tile packets; the patched
testbench keeps it clear.

8 Release 1.1
=============

Release 1.1 takes back the cells and power that layout added in release
1.0, on the same outline, pins, port budgets and function.  Both levels
are signed off on the locked limits from commit c4ff641: a clean-checkout
``make release`` ran both whole sign-off runs with ``--record`` (runs
``tile_signoff_4`` and ``top_signoff_6``, both ``SIGNOFF PASS``), and
``signoff run ... --release`` passed on both levels of that build (runs
``tile_release_3`` and ``top_release_3``, ``runs/release_1_1.rst``).
The RTL stays frozen at commit f8f1efe.

8.1 Changes
-----------

The changes are listed below, each with its run record.

- The tile's chains are stitched by clock gate, so that the 16 flops of
  a bank clock gate form one run; placement then keeps each gate's
  flops in a row of about two cell rows (``runs/tile_clock_1_1.rst``).
- Each of the tile's 256 bank clock gates stands at the centre of its
  flops and drives them directly as a leaf of the tree.  The tree above
  them has 78 buffers in place of 1,289.
- Hold repair at both levels may use the kit's HB delay cells.
- The tile's routed ECO times the extraction through a SPEF, which the
  1.0 flow did not, and sizes setup before hold.
- The leaves of both trees aim at a 60 ps edge at SS.
- The top's 10 clock gates are copied once for every run of up to 12 of
  their flops along the strip (120 gates), each driving its flops as a
  leaf; the top's tree has leaves of at most 32 sinks, no non-default
  rule, and runs on M5 to M7 (``runs/top_clock_1_1.rst``).
- The top keeps seven cell-free rows below the tiles, the router's M2
  reserve is 0.35, and setup and hold are repaired to 10 and 8 ps on the
  routed wires.
- The top's signal pins are placed from the 1.0 abstract, and ``make
  pins-check`` compares both LEF abstracts with it.
- The top's route stage runs the south band check on its own guides,
  derates each band edge over the band's fixed capacity and routes
  again, for at most four rounds (``runs/top_clock_1_1.rst``, section
  5).
- ``make census`` counts cells, power and hold chains by kind
  (``runs/census_1_0.rst``, ``runs/census_1_1.rst``).

8.2 Figures
-----------

The figures of both releases are listed below.

============================  ===============  ===============
Figure                        1.0              1.1
============================  ===============  ===============
Block placed cells            145,657          106,207
Block power, peak load        43.67 mW         39.21 mW
Tile placed cells             16,004           11,253
Tile clock buffers            1,289            78
Tile hold cells               4,088            446
Tile power / clock power      4.04 / 1.12      3.515 / 0.770
Top's own placed cells        17,625           16,183
Top's own power               11.32 mW         11.08 mW
Tile setup / hold             +3.8 / +4.2      +5.3 / +6.7
Top setup / hold              +20.9 / +0.9     +9.0 / +6.6
Flat setup SS / hold FF       +6.2 / +2.2      +12.7 / +7.5
Clock skew SS, tile / top     38.7 / 45.9      17.1 / 48.2
Tile insertion at SS, mean    279 ps           206 ps
Top insertion at SS, mean     475 ps           414 ps
Static drop, tile / top       0.335 / 0.779    0.270 / 0.817
Block drop at 1.25 x peak     0.974 (VSS)      1.022 (VSS)
Top Liberty against flat      3.2              1.79
South band edges over         0                0
============================  ===============  ===============

Times are in ps and drops in percent of the supply.

8.3 For chip integration
------------------------

The outline, the pin shapes and the rest of both LEF abstracts equal
those of release 1.0, and so do the port budgets.  Chip integration
must take over the new Liberty views (insertion delay, clock-to-output
and the input constraints all changed), the new insertion delays and
the supply current of ``doc/integration.rst``, and balance ``clk`` to
the new mean arrival.

8.4 Open
--------

No target is open, and ``signoff/pending`` is empty.  The margins of
block power (0.09 mW) and of the top's register skew (1.8 ps) are thin.
The weaknesses that remain are listed in Known weaknesses.

9 Release 1.0
=============

Release 1.0 of Finial-TRF is the transposing matrix-fragment register
file in ASAP7 at 1.0 GHz: eight hardened tiles (``trf_tile``) under a
top (``trf_top``), 145,657 placed cells, full scan, with its grid fed
from the bump array.  Both levels are signed off on the current locked
limits from commit ad5ee14, and the RTL is frozen at commit f8f1efe.

9.1 Contents
------------

The release holds the items listed below.

=========================  =================================================
Item                       Content
=========================  =================================================
RTL                        ``rtl/``, one module a file, clock gates behind
                           ``trf_clock_gate``
Testbench and models       ``tb/``, the reference model, the Murphi models
                           of the collision buffer in ``model/``
Constraints                ``constraints/``, modes ``func`` and ``shift``
Flow                       synthesis in ``tools/``, layout in ``flow/``,
                           hand-off views in ``flow/handoff/``
Committed views            LEF and Liberty (SS, TT, FF) of both levels in
                           ``views/``
Built views                GDS, netlists, SPEF and standalone constraints
                           of both levels, from ``make handoff``
Drop maps                  both levels at 1.25 times the peak load, in
                           ``doc/figures/``
Documents                  design specification, interface specification,
                           integration notes, design review
Sign-off                   ``signoff/`` configuration and locked limits
=========================  =================================================

9.2 Runs
--------

The runs that make up the release are listed below.

==========================  ==============================================
Run                         Result
==========================  ==============================================
``tile_signoff_2``          SIGNOFF PASS, 28 checks, setup +3.8 ps, hold
                            +4.2 ps, 4.04 mW
``top_signoff_4``           SIGNOFF PASS, 30 checks, setup +20.9 ps, hold
                            +0.9 ps, 43.67 mW
Own checks                  flat timing, skew, SLVT, summed drop, scan
                            shift, four-state reset, floorplan, south band:
                            all pass
``--release``, both levels  SIGNOFF PASS, 29 and 31 checks (commit 2615530)
Clean checkout rebuild      ``make release`` of commit 1294959: every run
                            and check passed with the same figures in
                            47 min 19 s, no committed file changed
``make ci``                 passes on a clean checkout
==========================  ==============================================

9.3 Listed misses and known weaknesses
--------------------------------------

No check fails and ``signoff/pending`` is empty.  The weaknesses that
remain are listed below.

* Flat setup is +6.2 ps.  The broadcast from the collision buffer to
  tile 7 takes 754 ps in the top against its share of 720 ps.
* Top hold is +0.9 ps at FF, on a scan hop inside the collision buffer.
* The upper rows of the south band have no spare M2 track.
* Two tile mutants survive, reachable only with a reset shorter than
  the specified 4 cycles.
* Sign-off's DRC samples windows at both levels (36 of 60 and 106 of
  528).
* One SPEF a level serves both RC corners, since the kit has one rule
  set.
* The top's Liberty view differs from flat timing by up to 3.2 ps on
  scan ports through the tiles, and its output arcs carry no derate.
* The GDS streams carry the time of writing in their date fields, so
  their SHA-256 changes from one build to the next.
* The planned size of the statement of work (about 224,000 cells) was
  corrected to the measured one at the first synthesis.
