.. ====================================================================
.. flat_timing_1_1.rst   Flat timing and clock report on the layout tool
.. ====================================================================

===============================================================
Flat timing and clock report on the layout tool, release 1.1
===============================================================

The flat timing across the hierarchy and the clock report (review
finding R11-2) were moved from the open timer to the layout tool's
timer, and both were run on the release 1.1 layouts with each timer.
*Tools*, section 2, names the two; section 3 gives the hook that the
layout tool needs and the command line of the comparison.  Slacks,
delays and skews are in ps.

1 Runs
======

The build folder ``/var/cache/trf-hier`` is a full copy of the release
1.1 build (commit c4ff641).  Its inputs, which ``hier-top-inputs`` copies
into each run's ``inputs/`` with their dates, are the same files as
those of the release's own run (equal MD5):

============================  ================  ============
Input                         Date (UTC)        Size (bytes)
============================  ================  ============
``trf_tile/trf_tile.v``       2026-12-23 16:27  1,582,891
``trf_tile/trf_tile.spef``    2026-12-23 16:27  21,798,866
``trf_top/trf_top.v``         2026-12-23 16:41  1,803,799
``trf_top/trf_top.spef``      2026-12-23 16:41  39,148,007
============================  ================  ============

Both runs used the scripts and make files of this change, with the
hook, 4 threads, the corners SS and FF and the modes func and shift.
Each report folder is given as ``HIER_DIR``, so that the release's own
reports under ``hier/`` stay as they were.

- Layout tool::

      make hier-flat-timing BUILD_DIR=/var/cache/trf-hier \
          HIER_DIR=/var/cache/trf-hier/hier_1_1_layout_tool THREADS=4 HIER_THREADS=4
      make hier-clock BUILD_DIR=/var/cache/trf-hier \
          HIER_DIR=/var/cache/trf-hier/hier_1_1_layout_tool THREADS=4 HIER_THREADS=4
      make hier-selftest BUILD_DIR=/var/cache/trf-hier \
          HIER_DIR=/var/cache/trf-hier/hier_1_1_layout_tool THREADS=4 HIER_THREADS=4

- Open timer: the first two commands with
  ``HIER_DIR=/var/cache/trf-hier/hier_1_1_open_timer`` and ``HIER_STA``
  set to the open timer's command line (*Tools*, section 3).

Each target ran as a make call of its own, under ``/usr/bin/time``, one
after the other on an otherwise idle machine.  All exited 0, and every
check passed.  Earlier runs of the same commands gave the same figures:
one with the open timer before the hook was added to the scripts, and
one with the layout tool's default reading (section 4.1).

2 Flat timing
=============

The worst slack of all paths, and of the paths through the tile pins,
of each mode and corner.  The difference is the layout tool less the
open timer; figures are as the reports print them.

=======  ======  ===========  ============  ============  =======
Mode     Corner  Paths        Open timer    Layout tool   Diff.
=======  ======  ===========  ============  ============  =======
func     SS      setup, all   +12.72        +12.70        -0.02
func     SS      hold, all    +15.32        +15.37        +0.05
func     SS      setup, in    +12.72        +12.70        -0.02
func     SS      hold, in     +110.87       +110.92       +0.05
func     SS      setup, out   +640.70       +640.68       -0.02
func     SS      hold, out    +36.27        +36.28        +0.01
func     FF      setup, all   +263.10       +263.02       -0.08
func     FF      hold, all    +7.50         +7.53         +0.03
func     FF      setup, in    +437.21       +437.19       -0.02
func     FF      hold, in     +41.22        +41.33        +0.11
func     FF      setup, out   +810.08       +810.22       +0.14
func     FF      hold, out    +13.04        +12.95        -0.09
shift    SS      setup, all   +4984.38      +4984.88      +0.50
shift    SS      hold, all    +15.32        +15.37        +0.05
shift    FF      setup, all   +5213.10      +5213.01      -0.09
shift    FF      hold, all    +7.50         +7.53         +0.03
=======  ======  ===========  ============  ============  =======

"In" is top to tile (through the tile inputs), "out" tile to top.  In
mode shift these two groups are those of func plus 9,000 ps, with the
same differences to within 0.01.  The worst paths are the same in both
timers: setup at func SS ``u_buffer.valid_q[0]`` to
``g_tile[7].u_tile/u_input.wb_data_q[17]`` (758.1 ps in the top, 54.7
ps of skew and 144.4 ps in the tile on the layout tool, against 758.1,
54.6 and 144.5), hold at func FF inside tile 7.  The open timer's
figures equal those of the release: func SS setup +12.72, func FF hold
+7.5.

3 Clock report
==============

Insertion is the late rising arrival at the registers' clock pins, skew
its spread over the group (the judged figure), and "from first load" the
tile's mean insertion less the arrival at its first clock load.

=====  ======  ============================  ===========  ===========  =======
Level  Corner  Figure                        Open timer   Layout tool  Diff.
=====  ======  ============================  ===========  ===========  =======
tile   SS      skew                          17.1         17.1         0.0
tile   SS      min / mean / max              218.3 /      218.4 /      +0.1 /
                                             226.8 /      226.8 /      0.0 /
                                             235.4        235.4        0.0
tile   SS      mean from first load          210.5        210.5        0.0
tile   FF      skew                          10.8         10.8         0.0
tile   FF      min / mean / max              113.6 /      113.6 /      0.0 /
                                             118.3 /      118.3 /      0.0 /
                                             124.4        124.4        0.0
tile   FF      mean from first load          109.7        109.7        0.0
top    SS      skew, top registers           48.2         47.8         -0.4
top    SS      min / mean / max              410.7 /      410.9 /      +0.2 /
                                             438.4 /      438.5 /      +0.1 /
                                             458.9        458.8        -0.1
top    SS      skew, all registers flat      84.5         84.3         -0.2
top    SS      tile pins, arrival            226.5 to     226.6 to     +0.2
                                             274.7        274.8        at most
top    FF      skew, top registers           37.7         37.7         0.0
top    FF      min / mean / max              216.0 /      216.2 /      +0.2 /
                                             235.0 /      235.2 /      +0.2 /
                                             253.7        253.9        +0.2
top    FF      skew, all registers flat      50.8         50.6         -0.2
top    FF      tile pins, arrival            123.4 to     123.5 to     +0.1
                                             150.3        150.3        at most
=====  ======  ============================  ===========  ===========  =======

The eight tiles' skews inside the top (17.1 at SS, 10.8 at FF), their
"in tile" insertions and their differences to the tile alone agree
within 0.1.  With three decimals (the report's figures rerun with a
wider format, same inputs), the top's SS skew is 48.235 against 47.830,
0.405 apart: 0.27 of it at the earliest top register and 0.14 at the
latest.  On the clock paths traced in section 4 the two timers' stage
delays differ by 0.00 to 0.10 each, from their reading of the wires;
the earliest register's path was not traced.  The release figures, tile 17.1 and top 48.2 at
SS, are the open timer's.

4 Differences
=============

4.1 Gates with two inputs on one net
------------------------------------

The layout tool by default times two inputs of a gate that carry one
net as switching together.  The Liberty arcs, the open timer and
sign-off's timing step time each input alone, with the others held.  The
tile has 1,249 such cells of 11,253 (AO32, AO221, OA332, OA33; for
example ``_13817_`` with A1 and A3 on one net), the top 213 of 16,183.
With the default reading, the flat figures moved as below; every other
flat figure stayed within 0.3 of the open timer's, and the clock report
did not change.

=======  ======  ==================  ==========  ===============  =======
Mode     Corner  Figure              Open timer  Layout, default  Diff.
=======  ======  ==================  ==========  ===============  =======
func     SS      setup, all and in   +12.72      +9.72            -3.00
func     SS      hold, in            +110.87     +96.86           -14.01
func     FF      setup, in           +437.21     +435.65          -1.56
func     FF      hold, in            +41.22      +34.37           -6.85
=======  ======  ==================  ==========  ===============  =======

The whole difference lies in one arc of each path, at the same input
slew and load:

============================  ====================  ==========  =========  =========
Path                          Arc                   Open timer  Default    With hook
============================  ====================  ==========  =========  =========
setup, func SS, worst         tile 7 ``_13817_``    28.62       31.53      28.63
                              A1 rise to Y (slew
                              15.0, 0.79 fF)
hold, func SS, top to tile    tile 5 ``_13869_``    34.43       20.97      34.43
                              A2 fall to Y (slew
                              12.2, 0.75 fF)
============================  ====================  ==========  =========  =========

Two inputs of the AND stack that rise together turn it on later, and two
that fall together turn it off sooner, so the joint reading is later for
setup and earlier for hold.  Both tools' lines of these arcs are in
*Tools*, section 3, with the log it names.  The checks are to read the
levels as sign-off does, so a hook of the tools folder sets the layout
tool to time the inputs one by one; all figures of sections 2 and 3 are
with it.  Against the joint reading, sign-off's reading of these cells
is the later one for hold and the earlier one for setup, so the more
hopeful one for both checks, by 3.0 ps on the worst flat setup path; the tile's own worst sign-off path (+5.3 at SS)
passes through an AO32 too.  That was not followed further here.

4.2 Port reference, shift SS
----------------------------

The one figure 0.5 ps apart is the shift SS setup slack of the port path
``ld_tile[0]`` to ``u_buffer.load_hits_q[1]``, +4984.882 against
+4984.379 (0.503 apart).  The check counts the port budgets from the top
register whose clock arrival (the mean of its early and late one) lies
nearest the mean of all 3,545 top registers.  The two timers' arrivals differ by up to 0.19 ps, and so they
pick different registers: ``u_output.op_row_data[760]`` (mean 410.01 on
the layout tool) and ``u_output.op_lane_data[139]`` (409.90 on the open
timer).  Their late arrivals, from which the input delay counts, are
436.99 and 437.31.

===========================================  ==========  ===========  =======
Term of the slack                            Open timer  Layout tool  Share
===========================================  ==========  ===========  =======
Late arrival at the port reference           437.310     436.991      +0.319
Port to the register's D pin                 403.155     403.145      +0.010
Clock at ``load_hits_q[1]``                  10387.043   10387.230    +0.187
Library setup time                           32.199      32.211       -0.012
Slack                                        4984.379    4984.882     +0.503
===========================================  ==========  ===========  =======

The data path itself agrees to 0.01; the reference register's choice
gives 0.32.  The figure is 4.98 ns from its limit.

5 Checks of the reading
=======================

- Parasitics: every session found 0 unannotated drivers.  With one
  tile's SPEF left out of a copy of the flat script, the layout tool
  found 10,991 unannotated drivers and the script failed, as it must; a
  SPEF read for an instance that does not exist was an error.
- A diagnostic run of the flat timing (func SS) in the layout tool's
  strict mode reported no input dropped, defaulted or guessed.
- ``make hier-selftest`` on the layout tool: each bad input fails.

=================  ==================================================
Case               Verdict of the check
=================  ==================================================
``vt_share``       FAIL  bad: SLVT 75.0 % of cells
``ir_over_limit``  FAIL  VDD: 3.125 % over 3 %
``ir_missing``     FAIL  VDD: a drop figure is missing
``tile_skew``      FAIL  tile registers SS skew 17.1 ps (limit 1 ps)
``flat_period``    FAIL  flat func SS  setup -187.3 ps  hold 15.37 ps
=================  ==================================================

The first three cases do not use a timer; ``tile_skew`` and
``flat_period`` ran on the layout tool.

6 Wall time
===========

=============================  ===========  ===========  =============
Target (4 sessions each)       Open timer   Layout tool  Peak memory
=============================  ===========  ===========  =============
``hier-flat-timing``           282.2 s      18.3 s       2.03 / 0.77 GB
``hier-clock``                 166.7 s      12.4 s       2.03 / 0.69 GB
``hier-selftest``              not run      6.0 s        - / 0.77 GB
=============================  ===========  ===========  =============

Peak memory is the open timer's, then the layout tool's.  By the dates
of the logs a flat session took 4.3 to 4.7 s on the layout tool and 64
to 75 s on the open timer, a top clock session 5.4 to 5.6 s against 73
s, and a tile clock session under 1 s against 10 s.

7 Not run
=========

- Corner TT, which the release's clock report also listed: both runs
  took the default corners, SS and FF.
- ``make hier-checks``, ``hier-vt`` and ``hier-ir``, which use no timer.
- The estimate of an unrouted top's parasitics, which stays on the open
  timer and was not needed: the top is routed.
- ``make hier-selftest`` on the open timer.
- No sign-off run; the sign-off timing of the levels was not repeated
  with the joint reading of section 4.1.
