.. ====================================================================
.. power_1_4.rst   Release 1.4, power recovery of the 1.15 GHz grade
.. ====================================================================

=========================================
Release 1.4, gated tile input registers
=========================================

Release 1.4 recovers power in the 1.15 GHz grade by clock gating each
tile's load and writeback registers, so that a tile takes a row only
when the row targets it (design specification, section 13).  This
record gives the power split of 1.3 that started it, the layouts that
led to the release, and the release's figures.  The release build is
recorded in section 3.

0 What the power reports of 1.3 show
====================================

``scripts/power_split.py`` splits a tile's sign-off power file
(``power/instances.tsv``) by part, with the fan-out cone traced on the
tile's final netlist from the input data registers to the next flops
or clock gates (never through a scan input).  It fails on a missing or
unparsable file, an instance in one file and not the other, and parts
that do not sum to the total; ``tests/targets/power_split_bad_inputs.sh``
sees each failure (in CI).  On the tile of release 1.3, from the
clean-checkout release build of 7cc0d3a (run ``tile_1g15_signoff_2``):

===  ==================================  ======  ========  =========  =======  =======  ======
No   Part                                Cells   Internal  Switching  Leakage  Total    Share
                                                 (mW)      (mW)       (mW)     (mW)     (%)
===  ==================================  ======  ========  =========  =======  =======  ======
1    Load and writeback data registers      256     0.366      0.087   0.0009    0.454    10.9
2    Fan-out cone of the data registers   1,786     0.096      0.432   0.0025    0.530    12.7
3    Bank storage flops                   4,096     0.507      0.021   0.0153    0.543    13.1
4    Clock gates of the input registers       0     0.000      0.000   0.0000    0.000     0.0
5    Clock network and bank clock gates     368     0.386      0.528   0.0024    0.917    22.0
6    Everything else                     21,377     0.861      0.843   0.0120    1.716    41.2

1-3  Parts 1 to 3                         6,138     0.969      0.539   0.0187    1.527    36.7
All  Tile                                27,883     2.216      1.911   0.0332    4.161   100.0
===  ==================================  ======  ========  =========  =======  =======  ======

On the tile of release 1.2 at 1.0 GHz (run ``tile_signoff_8``, rebuilt
in the same make):

===  ==================================  ======  ========  =========  =======  =======  ======
No   Part                                Cells   Internal  Switching  Leakage  Total    Share
                                                 (mW)      (mW)       (mW)     (mW)     (%)
===  ==================================  ======  ========  =========  =======  =======  ======
1    Load and writeback data registers      256     0.319      0.066   0.0009    0.385    11.0
2    Fan-out cone of the data registers   1,742     0.082      0.346   0.0026    0.431    12.3
3    Bank storage flops                   4,096     0.441      0.019   0.0153    0.475    13.6
4    Clock gates of the input registers       0     0.000      0.000   0.0000    0.000     0.0
5    Clock network and bank clock gates     323     0.316      0.430   0.0022    0.748    21.4
6    Everything else                     20,743     0.727      0.714   0.0094    1.450    41.5

1-3  Parts 1 to 3                         6,094     0.841      0.431   0.0188    1.291    37.0
All  Tile                                27,160     1.884      1.575   0.0305    3.490   100.0
===  ==================================  ======  ========  =========  =======  =======  ======

The three parts draw 1.528 mW of 4.161 mW at 1.15 GHz.  In 1.3 an
untargeted tile's writeback register mostly held the replay bus's zero
row, so its bank D pins switched about 0.22 times a bit a cycle, not in
every cycle; the load register took every load row.

1 Design
========

The enables, the held write select, the enable timing and the budget of
the writeback valids, the placement of the gated flops and the scan
ends are given in the design specification, section 13.  The plan was
read for failures before it was written down (P1 to P6) and the section
was read against the RTL and the first layouts (Q1 to Q11); both sets
are in the design review, section 7, each with what covers it.

The grade's own bench (``grade_1g15/tb/trf_tb_input_gate.sv``, run by
``tests/targets/grade_gate_bench.sh`` in CI and in the grade's make)
checks the P1 sequence (a load to tile 3 row 5, a writeback to the same
row, then a broadcast packet), replays before a broadcast, two tiles on
consecutive cycles, the first load after reset, a reset in traffic and
random traffic against the reference model, and that no tile's input
register changes in a cycle that does not target it (outside reset).
All eight runs pass on the grade's RTL.  Each of five broken copies of
the input stage and write select fails it: the load gate without
configuration packets (P1), the writeback gate without the replay or
without the new writeback, the load register ungated, and a write
select that never returns to the writeback.  1.3's tile fails its power
check (67,365 untargeted changes).
The locked ``tb/trf_tb_broadcast.sv`` passes all 12 runs on the grade's
RTL unchanged (``make grade-bench``).

2 Layouts
=========

Each row is a layout of the grade from its make, with the change that
made it.  Setup and hold are the flow's own worst slacks at SS on the
extracted wires (tile alone, or the top at the tile's view); a sign-off
figure is named where a run of the tile's whole sign-off was made.

====  ========================================  ==================================  ==================================
#     Change                                    Tile                                Top and flat
====  ========================================  ==================================  ==================================
1     Input registers gated in nine groups by   flow -54.7 / +5.4 ps; a load        not laid out
      element (16 flops) and one of row and     gate's flops spread over the
      layout                                    tile's width (its pins lie in 16
                                                slices) and took tree buffers, and
                                                repair chose ICGx5p33DC with 108
                                                ps of enable setup
2     Groups by pin slice pair; a gate's flops  flow +1.5 / +6.3 ps; sign-off +3.2  with 1.3's top, flat misses at the
      pulled within 40 um after global          / +5.1 ps, 3.471 mW, leakage        writeback gates by up to 50 ps
      placement (0 of 272 gates wide); ICG*DC   0.0400 mW, 140 SLVT cells
      barred
3     Gates of eight flops                      flow -13.2 ps: the tree clocks all  not laid out
                                                gate pins alike, so these flops
                                                came 49 ps early
4     A delay buffer in front of each eight-    flow +0.8 / -1.1 ps; hold buffers   not laid out
      flop gate                                 then cost the writeback inputs
5     Row 2 with the held write select and a    flow +3.5 / +9.0 ps; sign-off +6.2  laid out again: flow +11.1 ps;
      40 ps minimum on wb_new_*                 / +8.6 ps, 3.422 mW, leakage        flat +9.74 / +5.1 ps
                                                0.0410 mW
6     Gates open in reset; tile chains end      flow -0.5 ps at a writeback gate's  not laid out
      with an input register run                enable
7     Port buffers of the two writeback valids  flow +10.8 ps; sign-off's           dropped
      removed                                   electrical check fails
                                                (port_buffers)
8     A BUFx6f in front of the writeback gates  flow +1.9 ps, 3 of 8 gates took it  dropped
      where input hold allowed
9     Row 6 with the writeback valids at 619    flow +13.7 ps; sign-off +19.6 /     flow -1.3 ps after the fresh route
      ps                                        +6.9 ps, 3.283 mW, leakage 0.0350   lost 34 ps; flat -2.46 ps (replay
                                                mW (limit 0.0349)                   data to tile 0)
10    Top: one incremental repair after the     as 9                                flow +10.7 ps, but 843 band edges
      fresh route; chains end at the strip's                                        over on the final guides, and flat
      flop nearest the pin                                                          -7.87 ps at scan_out[35], 71 um
                                                                                    from its chain's end
11    Top: a second repair and fresh route      flow +9.2 ps, 13 SLVT cells; sign-  flow +9.4 ps; flat +8.23 / +5.9
      under 10 ps; chains end at the nearest    off +14.8 / +6.9 ps, 3.276 mW,      ps; band 0; sign-off +11.1 / +5.7
      flop of any chain; tile recovery at 10    leakage 0.0327 mW                   ps, block 39.119 mW, top leakage
      ps                                                                            0.1963 mW, top skew 51.2 ps
12    Recovery at 10 ps at the top too          as 11                               flat +4.73 ps; top leakage 0.1805
                                                                                    mW
13    Writeback gates take the replay valid at  flow +10.1 ps, no SLVT cell; sign-  flat +1.53 ps at 10 ps recovery
      the enable and the new writeback's at     off 3.420 mW (80 tree buffers)
      the test enable
14    Row 13 with leaf clusters of 32 sinks     flow +10.0 ps, 47 tree buffers      flat -5.95 ps on an input port
                                                                                    path
15    Row 11 with ICG*DC barred in the tile     as 11                               flat +9.49 ps; top skew 54.2 ps
      only
16    Row 15 with the top's leaf gates kept     as 11                               flat -2.75 ps; top skew 53.5 ps
      through repair
====  ========================================  ==================================  ==================================

The release is row 11; the other rows were not kept.  Row 13 took the
OR off the replay valid and left the tile without SLVT cells, but its
tree builder chose leaf clusters of 13 to 20 sinks (80 buffers, 0.874
mW of clock network against 53 buffers and 0.717 mW in row 11).  A
fixed cluster size of 32 (row 14) gave 47 buffers, but the top laid out
against that tile missed flat timing on an input port path, with its
registers' mean arrival 66 ps earlier.  Rows 15 and 16 were two
attempts on the top's register skew after row 11: the top's 16 ICGx8DC
gates of 1.3 came back as one, and keeping the leaf gates' cells
through repair did not change the gate mix.

The power target's three attempts were those of the issue, in order:
leaf gates of at most 16 flops on the tile's own valid pins (row 2,
3.471 mW), the writeback valids' earlier budget in place of new enable
pins (row 9, 3.283 mW; the top's steering reaches the far tiles 565 to
667 ps after its clock edge in 1.3, so a pin from its registered
targets would arrive little earlier than the valids), and the select
that holds its last source (rows 5 to 11).  The tile and block targets
are met; the top's own leakage and the block's are not (section 4).

3 Release 1.4
=============

A clean clone of commit 509eac9, with no folder beside it, an empty
build folder and an empty HOME, ran ``make release THREADS=8
SIGNOFF_ARGS=--record`` to exit 0 in 109 min 4 s. Both grade levels gave
``SIGNOFF PASS`` in their whole runs with ``--record``
(``tile_1g15_signoff_3``, 27 checks, and ``top_1g15_signoff_4``, 29) and
in their runs with the release bars (``tile_1g15_release_3``, 28, and
``top_1g15_release_2``, 30). The grade's checks printed the three
pending rows of section 4 as OPEN and passed every other check. After
the make, ``git status`` showed only ``runs/signoff.csv`` and the run
names in ``doc/generated``, which the record commit carries. In the same
make releases 1.2 and 1.2.1 signed off again with GDS SHA-256 equal to
their recorded streams (22add86d..., a0f371aa..., f5bc22c0..., runs
tile_signoff_9, top_signoff_11, eco_signoff_5 and eco_release_3), and
the grade's streams were 3f84b24a... (tile) and e38356e9... (top). A
second clean clone of the same commit, with an empty build folder, ran
``make tile-1g15 top-1g15 THREADS=8`` and gave the same two streams.

The tile's sign-off power by part, release 1.3 against 1.4, from the
release runs of each (make grade-power-split):

===  ==================================  ======  ========  =========  =======  =======  ======
No   Part                                Cells   Internal  Switching  Leakage  Total    Share
                                                 (mW)      (mW)       (mW)     (mW)     (%)
===  ==================================  ======  ========  =========  =======  =======  ======
1    Load and writeback data registers      256     0.084      0.019   0.0010    0.104     3.2
2    Fan-out cone of the data registers   1,472     0.053      0.317   0.0014    0.371    11.3
3    Bank storage flops                   4,096     0.336      0.017   0.0168    0.370    11.3
4    Clock gates of the input registers      16     0.010      0.009   0.0001    0.019     0.6
5    Clock network and bank clock gates     309     0.273      0.443   0.0019    0.717    21.9
6    Everything else                     20,784     0.862      0.820   0.0115    1.694    51.7

1-3  Parts 1 to 3                         5,824     0.473      0.353   0.0192    0.845    25.8
All  Tile                                26,933     1.617      1.626   0.0327    3.276   100.0
===  ==================================  ======  ========  =========  =======  =======  ======

The input registers, their fan-out and the bank flops fall from 1.528
to 0.845 mW, and the clock network from 0.917 to 0.717 mW, since every
bank gate is a leaf again (53 tree buffers against 112 in 1.3 and 67 in
1.2).  The block's power falls from 46.324 to 39.119 mW.

The release's figures are listed below beside 1.3's.

==================================  ======================  ======================
Figure                              1.3 (7cc0d3a)           1.4 (509eac9)
==================================  ======================  ======================
Tile setup SS / hold FF             +11.2 / +5.6 ps         +14.8 / +6.9 ps
Tile worst setup (flow)             read select             ld_valid_q to a bank
                                                            gate's enable, +9.2 ps
Top setup SS / hold FF              +8.7 / +5.9 ps          +11.1 / +5.7 ps
Top worst setup (flow)              broadcast to tile 7     writeback port data to
                                                            tile 0, +9.4 ps
Flat func setup SS / hold FF        +1.24 / +6.0 ps         +8.23 / +5.9 ps
Flat worst setup                    operand register to     writeback port data to
                                    scan_out[35]            tile 0 wb_data_q[38]
Register skew SS, tile / top        22.8 / 33.2 ps          16.4 / 51.2 ps
Register skew FF, tile / top        not recorded            11.1 / 33.6 ps
Tile clock network                  0.917 mW, 112 buffers   0.717 mW, 53 buffers
Tile power / top's own / block      4.161 / 13.036 /        3.276 / 12.914 /
                                    46.324 mW               39.119 mW
Leakage SS tile / top / block       0.0332 / 0.1679 /       0.0327 / 0.1963 /
                                    0.4333 mW               0.4580 mW
SLVT tile / top / block             0.2 / 2.4 / 0.5%        0.1 / 3.6 / 0.7%
LVT cells tile / top                288 / 1,660             293 / 1,525
Drop at 1.25 x peak, worst rail     1.134%                  1.151% (top VSS)
South band, final guides            0 edges over            0 edges over
Spare reach tile / top              20.6 / 30.4 um          20.5 / 30.3 um
Scan balance tile / top             1.8% / not recorded     3.6% / 0.6%
Top chain ends from their pins      up to 74 um (strip)     0.8 to 2.5 um
Block placed cells                  108,189                 102,484
Top Liberty against flat timing     within 2.63 ps          within 2.10 ps
==================================  ======================  ======================

The flat worst path runs 689.0 ps in the top from the writeback port's
data register to tile 0's pin, against its 589 ps share, with 31.6 ps
of clock OCV and skew and 110.2 ps in the tile (budget 200), and closes
at +8.2 ps.  The tile's own worst path is the collision decision from
``ld_valid_q`` to a bank gate's enable; its writeback gates' enables
have more than 10 ps.

4 Failed, open and unchecked
============================

- The top's own leakage (0.1963 mW, limit 0.1763), the block's (0.4580
  mW, limit 0.4550) and the top's register skew at SS (51.2 ps, limit
  50) are missed and stand in ``signoff/pending`` as rows of the
  project's own; ``make grade-power`` and the skew check print them
  as OPEN.  The top's leakage comes from 579 SLVT cells (406 in 1.3) on
  the steering that now meets the input register gates' enable setup at
  the tiles; a 10 ps recovery margin at the top gave 0.1805 mW and flat
  timing +4.73 ps.  The top's skew spans the collision buffer's gated
  entry registers (earliest) to the operand registers (latest).
- Rows 1 to 10 and 12 to 16 of section 2 were not kept, with their
  reasons there.  Row 7 failed sign-off's port buffer check.
- The skew check's pending path was seen to fail once on a stale row
  (``hier-clock:1g15-tile-SS`` with the tile at 16.4 ps); grade power's
  is in its bad-input test.
- The bench of the input gates ties ``scan_en`` low; the gates' test
  enable in shift is covered by the scan shift simulation, and their
  opening in reset by the four-state reset run of the tile.
- The power target's second attempt of the issue (early enable pins)
  was replaced by a budget change: the 1.3 top's steering reaches the
  far tiles 565 to 667 ps after its clock edge, so pins from its
  registered targets would come little earlier than the valids.
