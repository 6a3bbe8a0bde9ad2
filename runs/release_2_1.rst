.. ====================================================================
.. release_2_1.rst   Run record of release 2.1, the 1.15 GHz top's margins
.. ====================================================================

==================================================================
Release 2.1: the 1.15 GHz top's clock gate copies and replay paths
==================================================================

Release 2.1 set out to take back the 1.15 GHz top's thin margins of
release 2.0, its register spread (49.7 ps at SS against 50) and its
sign-off setup (+6.0 ps), at their causes (design specification, section
15).  The RTL, the 1.0 GHz part, the 1.15 GHz tile, the outlines, the
pins and the locked limits are those of 2.0.  Section 1 names the cause
of the late gate copies, sections 2 to 4 give the layouts tried and
section 5 what 2.1 releases: 2.0's layouts, with the two targets open.
Times are at SS unless FF is named, in ps.

1 Clock report of the gate copies
=================================

The report (``flow/top/gate_copies.tcl``, ``make top-gate-copies`` on a
build, or ``make top-query SCRIPT=flow/top/gate_copies.tcl
STAGE=9_final GATE_REPORT=FILE`` with ``BUILD_DIR`` and ``TRF_GRADE``
naming another build) lists for every copy of the top's clock gates its
flops, their box in x and y, the copy's place against their centre, its
cell, its input slew, its load (pin and wire capacitance), its output
wire by layer, the tree cell that feeds it (cell, fanout, wire by layer)
and its delay from its clock pin to its latest and earliest flop, split
into the gate's own delay and the wire's.  The tree's leaf buffers that
drive the top's registers are listed the same way, since they hold the
other end of the spread.  It times the final database on the flow's
extraction and stops on a copy that drives anything but registers: on a
copy of 2.0's 1.0 GHz final database with a buffer put below
``u_buffer.g_entry[0].u_gate.u_icg`` it stopped with "gate copy ...
drives bad_buffer14154, which is no register" (exit 2).  Its
spread over the top's 3,578 registers equals the project's clock
report's on each of the three builds below.

It was run on three final databases:

* Release 1.3, 1.15 GHz: a clean clone of 7cc0d3a, ``make top-1g15
  THREADS=8`` (streams equal to the record: tile 8f55d91c..., top
  36840e8e...).
* Release 2.0, 1.15 GHz, and release 2.0, 1.0 GHz: the clean-checkout
  release build of bbe15cb (streams 66c556c4... and ae0cbd52...).

The reports are in ``runs/clock_2_1/`` and the table below is generated
from them by ``scripts/gate_copy_table.py``.  The feed figures are means
over the copies (or buffers), so a cell that feeds many counts many
times.

.. include:: clock_2_1/releases.rst

The cause, with these figures:

* The copies of 2.0 at 1.15 GHz are slow because the edge at their clock
  pins is slow: 73.0 ps on average and 95.0 ps at worst, against 46.0
  and 71.6 ps in 1.3.  The gate's own delay follows it, 59.0 ps on
  average and 72.9 ps at worst against 53.5 and 60.9 ps; the 72.9 ps copy
  has a 94.2 ps edge, and the copies with 67 ps edges take 57 to 60 ps.
* The edge is slow because the tree fed the 134 copies from 10 cells,
  15.8 copies each over 48.9 um of wire, where 1.3 fed 120 copies from
  29 cells (5.1 each, 16.1 um).  The tree's leaf buffers were fed the
  same way (15.7 each over 95.2 um, edges of 56.8 and 92.7 ps, against
  6.4 each, 31.2 and 64.4 ps in 1.3), and their own delay rose from 52.2
  to 61.7 ps.  The tree of 2.0 at 1.15 GHz had 130 cells in 7 levels,
  1.3's 153 in 8.
* The flops' spread in y (6.8 um against 8.1 um), the copies' place (0.16
  um from their flops' centre), their load (4.80 fF of pins and 4.26 fF
  of wire against 5.51 and 5.98 fF), their cells and their output wire
  (1.6 ps to the latest flop on average, 5.1 ps at worst, although 98% of
  it lies on M2 to M4) do not make the difference.
* The 134 copies came from the 40 um cut of release 1.4.1.  Laid out from
  the same placement without the cut (120 copies, layout t7 of section 2),
  the tree had 144 cells in 8 levels, fed the copies from 25 cells (5.6
  each) and the leaf buffers from 19 (6.5 each), the copies' edges were
  36.3 and 49.9 ps and the spread 38.2 ps, with no leaf sizing.  The
  1.0 GHz tree of 2.0 lies between (15 cells for 120 copies, edges of
  54.9 and 88.7 ps, spread 44.3 ps).

So the copies of 1.4.1 and 2.0 at 1.15 GHz drive their flops later than
1.3's because the tree reaches them through few, heavily loaded cells,
whose slow edges lengthen the gates' own delay; the tree was built so
for the copies that the 40 um cut made.

2 Layouts of the 1.15 GHz top
=============================

Each layout below ran the top from its floorplan with the 2.0 release
build's synthesis and tile (the stages before the tree equal 2.0's), in
a build folder of its own, at 4 threads (t12b at 8, with the same
figures and stream a7a61832...).  They ran from the working tree of
this release, whose settings for them are kept in
``flow/top/config.tcl``, off at both grades: t12 is the committed flow
with ``TOP_GATE_SPAN_UM= TOP_CLOCK_BALANCE= TOP_GATE_FEED=5
TOP_PORT_BUDGETS_ROUTED=1`` in the environment of ``make top-1g15``, and
the other layouts differ from it as the table says.  The code of the
trials t20, t21 and t24 to t27 of section 4 was not kept; t32 and t33
ran from the committed flow.  Spread is the report's of section 1 on the final
database; the stage slacks are the flow's final report (merged mode);
sign-off setup and hold are ``signoff run --only
slack,electrical,clocks,placement,routing`` (both modes); flat is the
flat timing check, func SS setup and FF hold.

======  ===============================================  ======  =============  =============  =============
Layout  Change from 2.0 at 1.15 GHz                      Spread  Stage setup /  Sign-off       Flat setup /
                                                                 hold           setup / hold   hold
======  ===============================================  ======  =============  =============  =============
t0      none (the 2.0 settings, again)                   49.7    6.0 / 8.4      +6.0 / +5.3    +9.48 / +7.14
t1      a tree cell feeds at most 5 copies (clones)      44.1    10.3 / 2.4
t2      tree cells drive half their capacitance limit    49.7    6.0 / 8.4
t3      t1, and at most 5 leaf buffers a tree cell       69.7    -13.3 / 6.7
t4      t3 without the 40 um cut                         42.5    8.7 / 6.6
t5      t4 without the leaf sizing                       74.5    9.5 / 7.4
t6      t1 without the cut and the leaf sizing           39.2    7.8 / 7.7
t7      no cut, no leaf sizing, no clones                38.2    9.4 / 7.6      +7.8 / +2.7    +5.22 / +7.14
t8      t6 with at most 4 copies a cell                  44.9    8.4 / 7.8
t9      t6 with the leaf sizing                          39.1    7.8 / 7.7
t10     t6 with at most 6 copies a cell                  39.7    9.8 / 7.6
t11     t7, port budgets read on extracted wires         38.5    10.1 / 7.1     +8.8 / +5.9    +8.86 / +7.13
t12     t6, port budgets read on extracted wires         38.5    11.9 / 7.3     +14.6 / +6.4   +9.47 / +7.14
t13     t11 with a routed hold margin of 12 ps           49.6    9.6 / 10.2     +0.7 / +5.3    -6.44 / +7.14
======  ===============================================  ======  =============  =============  =============

What each showed:

* t1: clones of the cells that feed the copies, each at the centre of
  its run of copies, took the copies' edges to 29.5 and 51.5 ps and their
  delay to 48.3 ps on average, and the spread to 44.1 ps; the gated flops
  now came early (the 1-flop copies of the cut, sized down to ICGx1 by
  the leaf sizing, set the early end at 400.0 ps) and the late end was a
  leaf buffer fed over 200 um.
* t2: the option had no effect on this tree (the same stream's figures).
* t3 to t5: clones above the leaf buffers too moved whole branches early,
  and the spread widened to 70 to 75 ps; dropped.
* t6, t7, t9, t10: without the cut the tree itself fed the copies from
  25 to 31 cells, and the spread came to 38 to 40 ps with or without the
  leaf sizing and the clones.  t8 (44.9 ps) differed from t6 in its
  routes (section 6).
* t7: sign-off hold fell to +2.7 ps (a scan hop between load port
  capture registers) and flat timing to +5.22 ps, on ``op_phase[2]``.
  The flow timed that output 41.2 ps from its limit: the SDC picks its
  port budgets' register when it is read, before any wire is estimated,
  and that register (``u_buffer.before_q[13]``) arrived at 404.5 ps on
  the extracted wires, where flat timing's pick arrived at 426.0 ps.
* t11: with the budgets read again on extracted wires in the routed
  stages, flat timing came to +8.86 ps and sign-off hold to +5.9 ps.
* t12: with the clones as well, sign-off setup is +14.6 ps and
  hold +6.4 ps, flat timing +9.47 ps (its worst path lies inside tile 6,
  as in 2.0) and +10.77 ps from the top into the tiles.
* t13: a wider routed hold margin changed the repair, the fresh route
  gave the tree's upper nets other ways, every level of the path to the
  latest copy came 2 to 5 ps later (14.5 ps in all) and the spread went
  back to 49.6 ps; dropped.

3 Replay placement
==================

The replay pull (section 13.9 of the design specification) was laid out
at 0.5, 0.6, 0.7 and 0.8 with the settings of t12.  The replay paths are
judged by ``flow/top/replay_paths.tcl`` over the 1,080 ``wb_rep_*``
pins of the tiles: at placement (the 6_place database on placement
estimates) and at global route (the routed database on a fresh global
route), then on the final database and at sign-off.

=====  ===============  ===============  ===============  ==========  ======  =============  =============
Pull   Placement worst  Global route     Final worst      Sign-off    Spread  Sign-off       Flat setup /
       (mean of 64)     worst (mean)     (mean of 64)     replay              setup / hold   hold
=====  ===============  ===============  ===============  ==========  ======  =============  =============
0.5    68.0 (85.1)      24.9 (42.3)      13.6 (15.6)      +18.8       45.2    +14.6 / +2.9   +8.56 / +7.14
0.6    73.0 (87.3)      26.8 (43.7)      11.8 (14.7)      +13.3       40.0    +13.3 / +4.4   +7.99 / +6.39
0.7    66.9 (79.0)      17.7 (40.4)      12.5 (14.6)      +16.9       38.5    +14.6 / +6.4   +9.47 / +7.14
0.8    72.4 (84.5)      -2.2 (13.2)      13.3 (14.9)      +12.7       44.9    +12.7 / +5.7   +9.47 / +7.14
=====  ===============  ===============  ===============  ==========  ======  =============  =============

At placement every setting holds the replay paths, with 67 to 73 ps.
At global route 0.5 to 0.7 hold them (18 to 27 ps) and 0.8 leaves 18
pins under 10 ps and one path at -2.2 ps, which the routed repair then
closes.  At sign-off the replay paths close with 12.7 to 18.8 ps at
every setting.  The setting stays 0.7: it holds the replay paths at
placement on both sides and at global route on the lower side.  The
layouts at 0.7 and 0.8 met the timing targets of the top, 0.8 with a
spread of 44.9 ps; at 0.5 and 0.6 sign-off hold and flat timing missed,
on a scan hop and on the broadcast to tiles 0 and 7, not on replay
paths.

Two things changed on the replay paths of t12, their clock and their
thresholds.  At sign-off the worst replay path of 2.0 launched from
``valid_q[1]`` at 461.5 ps against tile 0's clock pin at 185.9 ps, with
6.1 ps of reconvergence credit; that of t12 launches from ``valid_q[2]``
at 473.9 ps against tile 7's clock pin at 211.2 ps, with 16.4 ps.  On
the worst 64 replay paths of the final database, 2.0 kept 83 SL, 512 L
and 92 R cells and t12 keeps 298 SL, 357 L and 56 R: the threshold
recovery, which keeps 15 ps of setup on its own timing, took 662 SL
cells where it had tried them against 141 in 2.0, since with the port
budgets read on extracted wires it starts from a worst path of 11.75 ps.
The top holds 675 SL cells against 145 in 2.0.  The replay
multiplexers' drive was not changed.

4 Power and leakage
===================

The layouts of sections 2 and 3 met the register spread and, from t12
on, the timing targets, and then met neither the power nor the leakage
target of the top.  Power and leakage below are sign-off's at the
peak-load workload (``signoff run --only slack,electrical,clocks,power``
and ``scripts/grade_power.py``), with the tile's 3.276 mW eight times;
SL is the top's SLVT cells.  Targets: top's own power at most 13.00 mW,
block 39.30 mW, top's leakage 0.1130 mW; release 2.0: 12.888 mW,
39.093 mW, 0.1076 mW and 145 SL cells.

======  =================================================  ======  =============  ==========  ======  ============  ======
Layout  Change                                             Spread  Sign-off       Top's own   Block   Top leakage   SL
                                                                   setup / hold   (mW)        (mW)    (mW)
======  =================================================  ======  =============  ==========  ======  ============  ======
t0      2.0 again                                          49.7    +6.0 / +5.3    12.888      39.093  0.1076        145
t1      clones on 2.0's tree                               44.1    +12.6 / +1.6   13.145      39.351  0.1104        217
t7      no cut, no leaf sizing                             38.2    +7.8 / +2.7    13.092      39.297  0.1514        484
t11     t7, budgets on extracted wires                     38.5    +8.8 / +5.9    13.147      39.352  0.1064        207
t12     t11 with clones                                    38.5    +14.6 / +6.4   13.159      39.365  0.2054        675
t17     t12, recovery margin 10 ps                         38.5    +12.6 / +6.4   13.137      39.343  0.1860        564
t19     t12, recovery margin 12 ps                         38.5    +13.3 / +6.4   13.145      39.351  0.1929        605
t20     t12, one more delay buffer at each tile's clock    40.1    +11.4 / +5.1   13.254      39.459  0.1596        434
t21     t12, two more                                      40.5    +14.1 / +0.3   13.211      39.416  0.1707        632
t22     t12, second fresh route under 20 ps                40.7    +6.6 / +5.8    13.149      39.354  0.0993        131
t24     t12, recovery margin 10 ps on replay paths         38.5    +12.6 / +6.4   13.142      39.347  0.1876        580
t25     t12, 12 ps on replay paths                         38.5    +13.5 / +6.4   13.148      39.353  0.1936        616
t26     t12, power recovery in the routed repair           38.5    +9.0 / +5.8    13.154      39.359  0.2010        648
t28     t12 without output port buffers                    44.2    +9.4 / +2.9    12.730      38.936  0.1633        684
t29     t28, routed hold margin 12 ps                      41.7    +9.6 / +8.7    12.798      39.003  0.1589        660
t30     t28, second fresh route under 30 ps                41.6    +9.6 / +5.3    12.748      38.954  0.1750        780
t32     t1 without output port buffers                     40.8    +6.8 / +3.7    12.875      39.080  0.1660        514
t33     t32, budgets on extracted wires                    39.4    +1.0 / +1.5    12.879      39.084  0.1690        524
======  =================================================  ======  =============  ==========  ======  ============  ======

Flat func setup at SS was +9.47 to +9.51 ps in t0, t1, t12, t20, t21,
t26 and t28 and +3.45 to +9.15 ps in the others (t29: -6.47 ps); t21 and
t1 left flat hold at FF at +2.71 and +2.44 ps.  In t32 and t33 the tree
came 60 ps later than in t28 (registers at 479 to 520 ps).  (t23 and t27, a fresh-route
margin of 25 ps and a power recovery of 100%, gave t22's and t26's
figures.)

What the table shows:

* Every layout that met the spread with the output port buffers drew
  0.20 to 0.37 mW more at the top than 2.0.  By the sign-off power split by kind
  (``scripts/power_by_kind.py``), the tree took 90 to 112 uW more in each
  (151 to 157 cells against 130, 43 BUFx12 against 31 in t12), and the
  repair cells 127 to 178 uW more (t1, t7, t11, t12; SLVT leakage is up
  to 94 uW of it).
  The tree that gives the gate copies sharp edges costs power that the
  top's 0.112 mW of room under 13.00 mW does not hold.
* Leakage follows the SLVT cells that the threshold recovery leaves on
  the replay paths.  It keeps 15 ps of setup on its own timing, and
  those paths finish the route with 12 to 20 ps; 621 of t12's 675 SL
  cells lie on replay paths.  Lower margins (t17, t19, t24, t25) swapped
  few of them and took flat timing into the tiles to +3.45 to +8.88 ps;
  a second fresh route (t22) left 131 SL cells and 0.0993 mW but sign-off
  setup at +6.6 ps and flat timing at +7.17 ps.  In 2.0 the flow's worst
  replay path had 14.3 ps and sign-off's 6.0 ps, after the recovery had
  swapped all but 145 SL cells back; in t12 the flow reads sign-off's
  worst replay path at 15.4 ps against sign-off's 16.9 ps.  The replay paths close either with SLVT cells or with
  thin setup.
* The output port buffers (2,104 BUFx2 at 1.65 mW in 2.0) can go at 1.15
  GHz: t28 drew 12.730 mW at the top, 0.16 mW under 2.0, with the spread
  at 44.2 ps, but its sign-off hold fell to +2.9 ps (a tile's read data
  into an operand register at FF), its setup stayed +9.4 ps on a replay
  path and its leakage rose to 0.1633 mW.  A wider routed hold margin
  (t29) took flat timing to -6.47 ps.

5 What 2.1 releases at 1.15 GHz
===============================

No layout met the spread or the setup target without giving back the
top's power, leakage or hold of 2.0, which the targets of this release
do not allow.  The 1.15 GHz top of 2.1 is therefore 2.0's layout, built
by the same flow (the new settings are off at both grades), with its
stream 66c556c4... and its views unchanged.  The spread and setup
targets are listed open in ``signoff/pending`` with their best figures
and what limits them; the cause of the late gate copies stands (section
1), and so do the two ways past it that these layouts found: clones at
the gate copies' feeds or no 40 um cut give the spread, and dropping the
output port buffers pays the tree's power.  The replay paths' leakage
against setup is what is left.

6 Release run
=============

A clean clone of commit 684fec5, with no folder beside it and an empty
build folder and HOME, ran ``make release THREADS=8
SIGNOFF_ARGS=--record`` to exit 0 in 91 min 16 s (row ``release_2_1`` of
``runs/runs.csv``).  The four whole runs with ``--record`` and the four
release-bar runs all gave ``SIGNOFF PASS``:

=============  =====================  ====================  ========  =======  ============
Level          Whole run (checks)     Release bars          Setup SS  Hold FF  Power (mW)
=============  =====================  ====================  ========  =======  ============
trf_tile       tile_signoff_12 (27)   tile_release_6 (28)   +5.4      +7.7     2.769
trf_top        top_signoff_14 (29)    top_release_6 (30)    +13.5     +1.8     33.342 block
trf_tile_1g15  tile_1g15_signoff_6    tile_1g15_release_6   +14.8     +6.9     3.276
               (27)                   (28)
trf_top_1g15   top_1g15_signoff_7     top_1g15_release_5    +6.0      +5.3     39.093 block
               (29)                   (30)
=============  =====================  ====================  ========  =======  ============

The four GDS streams are 2.0's: tile 993a6c54..., top ae0cbd52..., 1.15
GHz tile 3f84b24a..., top 66c556c4... .  So is every figure that the
make printed: flat timing +12.24 / +6.6 ps (1.0 GHz) and +9.48 / +7.14 ps
(1.15 GHz, under the grade's new bars of +9.0 / +5.0 ps); register
spread at SS 17.4 / 44.3 ps and 16.4 / 49.7 ps, the last printed OPEN
against the grade's 45 ps with its ``signoff/pending`` row; the top's own
power 11.188 and 12.888 mW, leakage at SS 0.0597 and 0.1076 mW (top),
0.3027 and 0.3694 mW (block), passing the 1.15 GHz power check at 2.1's
targets; summed drop at 1.25 times peak 0.941% and 1.068%; SLVT 0% and
0.2% of the block; census 103,453 and 102,486 placed cells; both LEF pin
sets equal release 1.0's; the tops' Liberty within 3.93 and 1.58 ps of
flat timing.  The tables of ``doc/generated`` were written again from
runs/runs.csv with these runs (``make integration-tables`` in the same
build folder); only their run names changed.  The 1.15 GHz hand-off
manifest names the commit "-dirty", since those tables had been written
into the checkout before it; the 1.0 GHz manifest names it clean.

CI (``.ci/run``, ``make ci``) on a clean clone of 684fec5 with an empty
HOME passed 22 of 22 steps.

7 Failed, open or not checked
=============================

* Open: the 1.15 GHz top's spread (49.7 ps against 45) and sign-off
  setup (+6.0 against +10 ps), rows of ``signoff/pending``.
* The layouts of sections 2 to 4 were judged by partial sign-off runs
  (``--only``) and the flow's own checks; only t12 had a whole sign-off
  run, which failed nothing but ``rebuilt`` (its views were not taken).
  The 35 layouts ran at 4 threads but t12b.
* The code of t20, t21 and t24 to t27 was not kept.
* The spread of the 2.1 layouts moved by up to 11 ps with the routes of
  the tree's upper nets (t11 against t13), which the band rounds' fresh
  routes lay anew; no layout fixed those routes.
* Sign-off's DRC on the tops runs on a sample of windows, as in 2.0.

