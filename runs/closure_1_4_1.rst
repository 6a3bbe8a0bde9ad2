.. ====================================================================
.. closure_1_4_1.rst   Release 1.4.1, the three open rows of 1.4 taken
..                     to their causes
.. ====================================================================

==================================================
Release 1.4.1, closure of the 1.15 GHz grade's top
==================================================

Release 1.4 left three targets of the 1.15 GHz grade open: the top's
own leakage at SS (0.1963 mW against 0.1763), the block's (0.4580
against 0.4550 mW) and the spread of the top's register clock arrivals
at SS (51.2 ps against 50).  This record reads the tops of 1.3 and 1.4
side by side (section 1), states the cause of each row from those tables
(section 2), gives the layouts that were tried (section 3), and the
release build of 1.4.1 (section 4).  Release 1.4.1 changes neither RTL
nor the tile: its tile stream is 1.4's (3f84b24a...).

The tables of section 1 come from ``scripts/closure_tables.tcl``, run
by the router's timer flat over the top and the eight tile netlists
with their extracted parasitics at SS and the top's SDC of each release
(``make closure-tables``; ``make closure-tables-at-tree`` the same on
the tree stage with the top's wires estimated from placement), summed
by ``scripts/closure_tables.py``, and from
``scripts/closure_gate_spans.tcl`` on the final databases (``make
closure-gate-spans``).  The inputs are the clean-checkout release
builds of 1.3 (commit 7cc0d3a) and 1.4 (commit 509eac9) that their
records name, and the leakage is that of their whole sign-off runs'
power check (``power/instances.tsv``, runs ``top_1g15_signoff_3`` and
``top_1g15_signoff_4``).  The summing script fails on a file without its
header, an unparsable field and a cell missing from the power file; it
was seen to fail on a clock file of an earlier format.

1 The tops of 1.3 and 1.4
=========================

1.1 Register clock arrivals by group
------------------------------------

Late rising arrival at each top register's clock pin at SS (ps), by
group, with the buffer levels above it, the gate cells on its path, the
mean arrival at those gates' clock pins, the gates' mean delay to their
flops and the range of the leaf drivers' output arrivals.  A scan chain
end is the flop behind a ``scan_out`` port and is listed in its own
group only.

1.3 (7cc0d3a), routed and extracted

================================  ====  =====  =====  =====  ======  =============  ===============================  ========  ==========  ===============
Group                             Regs  Min    Mean   Max    Spread  Buffer levels  Gate cells                       Gate CLK  Gate delay  Leaf driver out
================================  ====  =====  =====  =====  ======  =============  ===============================  ========  ==========  ===============
collision buffer entries (gated)  1135  469.0  483.5  495.0  26.0    6:628 7:507    ICGx4:495 ICGx5:456 ICGx8DC:184  427.6     54.1        468.6-492.8
collision buffer control          48    480.4  496.3  499.6  19.2    7:48           -                                -         -           478.5-498.1
port target registers             17    479.4  483.9  496.0  16.6    7:17           -                                -         -           478.5-494.8
load port registers               136   474.6  485.1  497.7  23.1    6:122 7:14     ICGx3:32 ICGx4:101               434.3     50.0        474.0-496.6
writeback port registers          136   475.7  481.1  499.2  23.5    6:133 7:3      ICGx4:133                        427.3     52.9        475.3-498.1
operand output registers          2047  466.4  483.7  498.3  31.9    7:1579 8:468   -                                -         -           462.7-493.5
output control registers          22    470.3  484.3  494.1  23.8    7:18 8:4       -                                -         -           464.1-488.0
spare flops                       32    471.2  485.5  499.5  28.3    7:20 8:12      -                                -         -           464.4-498.1
reset register                    1     499.3  499.3  499.3  0.0     7:1            -                                -         -           498.1-498.1
scan chain ends                   4     480.8  485.6  495.9  15.1    6:2 7:2        ICGx3:1 ICGx4:2                  431.0     54.0        478.4-495.3
all top registers                 3578  466.4  483.8  499.6  33.2
================================  ====  =====  =====  =====  ======  =============  ===============================  ========  ==========  ===============

1.4 (509eac9), routed and extracted

================================  ====  =====  =====  =====  ======  =============  ===================  ========  ==========  ===============
Group                             Regs  Min    Mean   Max    Spread  Buffer levels  Gate cells           Gate CLK  Gate delay  Leaf driver out
================================  ====  =====  =====  =====  ======  =============  ===================  ========  ==========  ===============
collision buffer entries (gated)  1136  445.1  459.1  481.2  36.1    6:1136         ICGx4:832 ICGx5:304  394.2     63.0        444.3-475.8
collision buffer control          46    444.2  446.8  450.5  6.3     7:46           -                    -         -           442.2-445.6
port target registers             17    447.4  456.0  470.9  23.5    7:17           -                    -         -           442.2-464.8
load port registers               135   436.6  439.1  448.7  12.1    6:134 7:1      ICGx3:123 ICGx4:11   384.3     54.2        436.3-445.6
writeback port registers          137   446.3  457.6  462.6  16.3    6:134 7:3      ICGx3:111 ICGx4:23   402.0     55.1        444.4-461.6
operand output registers          2048  430.0  452.1  466.7  36.7    7:2048         -                    -         -           429.4-463.7
output control registers          22    434.1  455.5  469.9  35.8    7:22           -                    -         -           429.6-464.8
spare flops                       32    436.7  454.7  472.6  35.9    7:32           -                    -         -           429.4-468.7
reset register                    1     447.1  447.1  447.1  0.0     7:1            -                    -         -           444.4-444.4
scan chain ends                   4     445.4  447.2  448.8  3.4     7:4            -                    -         -           444.4-445.6
all top registers                 3578  430.0  454.0  481.2  51.2
================================  ====  =====  =====  =====  ======  =============  ===================  ========  ==========  ===============

In 1.4 the spread runs from an operand output register (430.0 ps) to
a collision buffer entry (481.2 ps).  The entries' gates take their
clock 33 ps earlier than in 1.3 and drive their flops 9 ps slower on
average (63.0 ps against 54.1), and every entry gate is an ICGx4 or
ICGx5: the 16 ICGx8DC of 1.3 are barred since 1.4.  The same tables on
the tree stage, on the wires that the tree builder saw:

1.3 (7cc0d3a) at the tree stage, wires estimated from placement

================================  ====  =====  =====  =====  ======  =============  ===============================  ========  ==========  ===============
Group                             Regs  Min    Mean   Max    Spread  Buffer levels  Gate cells                       Gate CLK  Gate delay  Leaf driver out
================================  ====  =====  =====  =====  ======  =============  ===============================  ========  ==========  ===============
collision buffer entries (gated)  1135  512.0  524.3  542.0  30.0    6:628 7:507    ICGx4:495 ICGx5:456 ICGx8DC:184  465.5     56.7        510.3-540.0
collision buffer control          48    526.2  528.2  534.4  8.2     7:48           -                                -         -           525.9-531.9
port target registers             17    528.5  534.6  538.1  9.6     7:17           -                                -         -           527.5-537.6
load port registers               136   508.9  517.8  529.6  20.7    6:122 7:14     ICGx3:32 ICGx4:101               466.1     51.1        508.6-528.1
writeback port registers          136   521.2  529.4  537.8  16.6    6:133 7:3      ICGx4:133                        474.5     54.3        521.0-537.2
operand output registers          2047  525.6  550.8  574.7  49.1    7:1579 8:468   -                                -         -           517.4-565.5
output control registers          22    529.6  547.9  569.4  39.8    7:18 8:4       -                                -         -           517.4-562.3
spare flops                       32    510.4  532.9  565.7  55.3    7:20 8:12      -                                -         -           509.2-553.5
reset register                    1     528.8  528.8  528.8  0.0     7:1            -                                -         -           528.1-528.1
scan chain ends                   4     516.5  532.5  556.0  39.5    6:2 7:2        ICGx3:1 ICGx4:2                  468.5     55.0        514.9-545.5
all top registers                 3578  508.9  539.8  574.7  65.8
================================  ====  =====  =====  =====  ======  =============  ===============================  ========  ==========  ===============

1.4 (509eac9) at the tree stage, wires estimated from placement

================================  ====  =====  =====  =====  ======  =============  ===================  ========  ==========  ===============
Group                             Regs  Min    Mean   Max    Spread  Buffer levels  Gate cells           Gate CLK  Gate delay  Leaf driver out
================================  ====  =====  =====  =====  ======  =============  ===================  ========  ==========  ===============
collision buffer entries (gated)  1136  475.5  493.9  543.3  67.8    6:1136         ICGx4:832 ICGx5:304  425.3     66.5        474.9-541.4
collision buffer control          46    478.1  480.5  485.1  7.0     7:46           -                    -         -           477.2-479.2
port target registers             17    481.6  491.3  507.0  25.4    7:17           -                    -         -           477.9-493.3
load port registers               135   472.8  474.9  482.9  10.1    6:134 7:1      ICGx3:123 ICGx4:11   419.1     55.4        472.6-478.7
writeback port registers          137   479.6  487.2  491.5  11.9    6:134 7:3      ICGx3:111 ICGx4:23   430.6     56.3        479.2-490.5
operand output registers          2048  480.0  503.9  520.9  40.9    7:2048         -                    -         -           478.5-515.2
output control registers          22    485.8  502.8  520.6  34.8    7:22           -                    -         -           478.6-515.2
spare flops                       32    479.0  494.5  519.2  40.2    7:32           -                    -         -           475.7-511.4
reset register                    1     481.1  481.1  481.1  0.0     7:1            -                    -         -           479.2-479.2
scan chain ends                   4     479.5  480.4  482.2  2.7     7:4            -                    -         -           478.7-479.2
all top registers                 3578  472.8  498.5  543.3  70.5
================================  ====  =====  =====  =====  ======  =============  ===================  ========  ==========  ===============

Against the estimate, the extracted wires of 1.4 read each leaf driver
27 to 79 ps earlier (mean 42 ps, standard deviation 11 ps over the 231
leaves), and the correlation of a register's arrival between the two is
0.54: the tree builder balances an order of leaves that extraction does
not keep.  Both releases spread over 66 and 71 ps on the estimate.

1.2 Gate copies
---------------

The four latest and the four earliest of the top's clock gate copies
(``closure_tables.py gates``):

1.3 (7cc0d3a): the 4 latest and the 4 earliest of 120 gate copies

=======================================  =======  =====  =====  =====  ========  ======
Gate copy                                Cell     Flops  CLK    Delay  Earliest  Latest
=======================================  =======  =====  =====  =====  ========  ======
u_load_port.u_capture_gate.u_icg_copy11  ICGx4    12     442.7  53.9   496.9     497.7
u_load_port.u_capture_gate.u_icg_copy7   ICGx4    11     442.6  53.3   496.1     496.8
u_load_port.u_capture_gate.u_icg_copy8   ICGx4    11     442.4  53.1   495.9     496.2
u_load_port.u_capture_gate.u_icg_copy10  ICGx3    11     442.4  52.9   495.5     495.9
u_buffer.g_entry[7].u_gate.u_icg_copy6   ICGx8DC  11     424.9  43.9   471.4     472.6
u_buffer.g_entry[0].u_gate.u_icg_copy7   ICGx8DC  12     425.6  43.0   469.0     473.2
u_buffer.g_entry[1].u_gate.u_icg_copy7   ICGx8DC  12     424.9  44.0   469.3     473.5
u_load_port.u_capture_gate.u_icg         ICGx4    11     424.1  49.9   474.6     475.3
=======================================  =======  =====  =====  =====  ========  ======

1.4 (509eac9): the 4 latest and the 4 earliest of 120 gate copies

======================================  =====  =====  =====  =====  ========  ======
Gate copy                               Cell   Flops  CLK    Delay  Earliest  Latest
======================================  =====  =====  =====  =====  ========  ======
u_buffer.g_entry[6].u_gate.u_icg_copy7  ICGx5  12     404.4  71.4   477.4     481.2
u_buffer.g_entry[7].u_gate.u_icg_copy7  ICGx5  12     403.4  68.9   473.9     480.4
u_buffer.g_entry[0].u_gate.u_icg_copy7  ICGx5  12     404.3  69.7   475.1     479.8
u_buffer.g_entry[1].u_gate.u_icg_copy7  ICGx5  12     403.1  70.2   474.0     479.2
u_load_port.u_capture_gate.u_icg_copy1  ICGx3  11     384.2  52.1   436.6     437.2
u_load_port.u_capture_gate.u_icg_copy4  ICGx3  11     385.3  51.6   437.4     437.8
u_load_port.u_capture_gate.u_icg        ICGx4  11     384.0  52.9   437.1     437.9
u_load_port.u_capture_gate.u_icg_copy3  ICGx3  11     385.1  52.1   437.6     437.9
======================================  =====  =====  =====  =====  ========  ======

The latest registers of 1.4 are the eight entries' copy 7, 69 to 71 ps
behind their gates' clock pins.  Each copy takes a run of 12 flops in
x (section 12.4 of the design specification), and in 1.4 26 of the 120
copies drove flops over more than 40 um in x (16 in 1.3): the widest,
copy 6 of each entry, over 72 to 84 um with 91 to 104 um of clock wire,
and copy 7 over 55 to 63 um with 70 to 86 um.  Over the 120 copies of
1.4 a gate's delay follows the length of its clock wire (correlation
0.84); in 1.3 it did not (-0.34), where the widest runs had ICGx8DC
gates, which drove them in 43 to 49 ps.

1.3 SLVT cells by path group
----------------------------

Each SLVT cell of the top is put in the group of the endpoint of the
worst setup path through its output (flat, at SS); a path that ends in
a tile is grouped by the tile pin that it enters by.  Hold repair
buffers, named ``hold*``, form their own group.  Leakage at SS is the
sign-off power check's.

1.3 (7cc0d3a, run top_1g15_signoff_3)

======================================================  =====  ============  ================  ===============
Path group (endpoint of the worst setup path)           Cells  Leakage (mW)  Worst setup (ps)  Mean setup (ps)
======================================================  =====  ============  ================  ===============
tile replay pins (wb_rep_data, _row, _layout)           348    0.0761        13.5              16.8
top registers: collision buffer control                 23     0.0015        14.9              16.0
top clock gate enables                                  21     0.0028        13.3              15.0
tile valid pins (ld_valid, wb_rep_valid, wb_new_valid)  12     0.0015        13.6              14.9
tile pin wb_new_data                                    1      0.0000        15.9              15.9
tile pin rst_n                                          1      0.0001        20.3              20.3
all                                                     406    0.0820
======================================================  =====  ============  ================  ===============

1.4 (509eac9, run top_1g15_signoff_4)

=============================================  =====  ============  ================  ===============
Path group (endpoint of the worst setup path)  Cells  Leakage (mW)  Worst setup (ps)  Mean setup (ps)
=============================================  =====  ============  ================  ===============
tile replay pins (wb_rep_data, _row, _layout)  532    0.1154        12.3              16.3
top clock gate enables                         20     0.0025        12.2              13.1
top registers: collision buffer control        18     0.0015        12.2              14.6
top registers: port target registers           8      0.0011        12.6              12.6
hold repair buffers                            1      0.0001        12.6              12.6
all                                            579    0.1205
=============================================  =====  ============  ================  ===============

No SLVT cell's worst path ends at a tile's valid pin in 1.4 (12 in
1.3).  Of the top's 0.1963 mW of leakage in 1.4, RVT cells draw 0.0301,
LVT 0.0457 and SLVT 0.1205 mW (1.3: 0.0319, 0.0541 and 0.0820).

1.4 The replay paths
--------------------

The worst flat path into tile 0's replay pins, at SS (ps):

===================================  ==========================  ==========================
Part                                 1.3                         1.4
===================================  ==========================  ==========================
Start                                ``u_buffer.valid_q[2]``     ``u_buffer.valid_q[5]``
Launch clock at the register         499.5                       447.6
Capture clock at the tile register   457.1 after the edge        423.8 after the edge
Register to the tile's D pin         781.2                       801.9
Slack                                +13.9                       +12.3
===================================  ==========================  ==========================

Both paths run from the collision buffer's valid registers, in the
south band's middle (x about 215 to 235 um of 438 um), through the
replay select to the bit's multiplexer and then to the tile.  In 1.4
that multiplexer stood at x 406 um and its repeaters ran back to tile
0 at x 3 to 54 um; in 1.3 at x 316 um.  The multiplexer's output net
reaches the same pin of all eight tiles, so its half perimeter does not
change wherever it stands between the end tiles; the placer leaves it
by the bit's entry registers, and it put 595 of 1.3's and 592 of 1.4's
1,024 entry data registers in the band's outer fifths (x under 88 or
over 351 um).

2 Causes
========

The top's leakage.  The replay paths carry 532 of the top's 579 SLVT
cells and 0.1154 of its 0.1205 mW of SLVT leakage (1.3: 348 cells,
0.0761 mW).  They are long because each bit's multiplexer stands by
its entry registers at one end of the band, while the select comes from
the middle and the bit goes to the far tile: such a path crosses up to
about 590 um of the band, and the repair meets it with SLVT repeaters
that the threshold recovery cannot take back without missing its
margin.  1.4's clock, 52 ps earlier at the launching registers and 33
ps earlier at the gated capture, left the worst replay path 19 ps more
time than in 1.3, and the path came out 21 ps longer.  The block's row
follows from the top's, since the tiles' leakage (0.0327 mW each) is
under 1.3's.

The top's register spread.  The extremes are the operand registers
(earliest) and the collision buffer entries (latest), but neither group
alone sets it: both spread over 36 to 37 ps in 1.4 (32 and 26 in 1.3).
Two causes show.  The entries' latest registers sit behind gate copies
with long clock wires, 69 to 71 ps behind their clock pins against 63
ps on average (54 ps in 1.3, where the widest runs had the ICGx8DC
gates that 1.4 bars); and the tree is balanced on estimated wires whose
error from leaf to leaf (11 ps standard deviation) is of the order of
the whole margin, so that the order of the leaves after extraction is
not the one that the tree builder balanced.

3 Layouts
=========

Each row is a layout of the grade's top from its make against the tile
of 1.4 (unchanged), with the change that made it.  Leakage of the flow
is the SLVT cells that its threshold recovery kept; flat and spread are
``make hier-flat-timing`` and ``make hier-clock`` on the layout.  Rows
1 to 5 and 7 ran from working copies at 5 to 8 threads; row 6 is the
flow of commit bbb0f8e at 8 threads, and a build of the same settings
at 6 threads gave the same route report and SLVT count.

====  ========================================  ==============================================================
#     Change                                    Result
====  ========================================  ==============================================================
1     Entry registers and their gates fenced    global placement overflow 139,688 (1.4: 20), the whole south
      to the band's middle 160 um               band congested: the fence kept the ports and control out of
                                                the middle; stopped
2     The same over 240 um                      overflow 181,252; stopped
3     Entries and the replay cells up to the    placement overflow 423; 552 SLVT cells kept; flat func SS
      tiles' replay nets drawn toward the       -8.72 ps; not taken further
      middle to 0.5 of their distance; gate
      copies within 40 um in x
4     Gate copies within 40 um in x alone       146 copies; 531 SLVT; spread SS 44.8 ps, FF 34.5 ps; flat
                                                func SS +2.98 ps (``ld_tile[0]`` to
                                                ``u_buffer.load_hits_q[4]``), under the +5 ps target
5     Row 3 with the factor 0.7                 134 copies; 129 SLVT; flow setup +3.4 ps (``wb_valid`` to the
                                                writeback port's target register); flat func SS +9.48 ps,
                                                FF hold +7.05 ps; spread SS 53.1 ps (operand register 413.7
                                                to entry 466.8 ps)
6     Row 5 with the leaf drivers sized on the  two leaves one size down (flow's spread 48.0 to 46.0 ps); 141
      first extracted wires                     SLVT; spread SS 49.7 ps, FF 33.8 ps; flat +9.48 / +7.14 ps;
                                                whole sign-off: top's own leakage 0.1076 mW, block 39.093
                                                mW, top's own 12.888 mW, setup +6.0 ps, hold +5.3 ps
7     Row 4 with the same sizing, and a parent  no step narrowed the spread: the latest leaf one size up
      one size up or a delay buffer as further  came 0.2 ps later, its parent was at the largest size, the
      steps                                     earliest (an ICGx1 copy) had no smaller size, and a buffer
                                                in front of it left another register earlier (419.0 ps)
====  ========================================  ==============================================================

Row 6 is the release.  Its whole sign-off run on the working build
failed three checks that do not judge the layout: ``rebuilt`` (the
committed top views were 1.4's), ``levels`` (the working build held a
stale tile run) and ``record`` (wire length 2.84e5 um against the
2.95e5 recorded for 1.4); the views were committed, and the release
build below runs both levels from an empty folder with ``--record``.
Row 6's flat worst path is inside tile 6 (a configuration register to
a bank's read register).

Two other ways were weighed against the causes and not tried: a valid
register for each tile, since no SLVT cell of 1.4 has its worst path at
a valid pin (section 1.3), and a recovery margin for each path group,
which was not needed once the replay paths were shorter.

4 Release 1.4.1
===============

A clean clone of commit 4512ac7, with no folder beside it, an empty
build folder and an empty HOME, ran ``make release THREADS=8
SIGNOFF_ARGS=--record`` to exit 0 in 100 min 11 s.  Both grade levels
gave ``SIGNOFF PASS`` in their whole runs with ``--record``
(``tile_1g15_signoff_4``, 27 checks, and ``top_1g15_signoff_5``, 29) and
in their runs with the release bars (``tile_1g15_release_4``, 28, and
``top_1g15_release_3``, 30).  ``signoff/pending`` is gone, and every
check of the grade passed, the three rows of 1.4 among them.  In the
same make releases 1.2 and 1.2.1 signed off again (``tile_signoff_10``,
``top_signoff_12``, ``eco_signoff_6`` and ``eco_release_4``) with GDS
SHA-256 equal to their recorded streams (22add86d..., a0f371aa...,
f5bc22c0...).  The grade's streams were 3f84b24a... (tile, 1.4's) and
66c556c4... (top).  A second clean clone of the same commit, with an
empty build folder and HOME, ran ``make tile-1g15 top-1g15 THREADS=8``
and gave the same two streams.  A clean clone of 1.4's release commit
509eac9 ran the same targets and gave 1.4's recorded streams
(3f84b24a..., e38356e9...).  After the make, ``git status`` showed only
``runs/signoff.csv`` (the top's recorded figures) and the grade top's
picture.  The record commit carries both, and the integration tables
in ``doc/generated``, made again from the same build with ``make
integration-tables`` once ``runs/runs.csv`` named the new runs.

The release's figures beside those of 1.3 and 1.4 (each from its own
clean-checkout release build):

==================================  ==================  ==================  ==================
Figure                              1.3 (7cc0d3a)       1.4 (509eac9)       1.4.1 (4512ac7)
==================================  ==================  ==================  ==================
Tile setup SS / hold FF             +11.2 / +5.6 ps     +14.8 / +6.9 ps     +14.8 / +6.9 ps
Top setup SS / hold FF              +8.7 / +5.9 ps      +11.1 / +5.7 ps     +6.0 / +5.3 ps
Flat func setup SS / hold FF        +1.24 / +6.0 ps     +8.23 / +5.9 ps     +9.48 / +7.14 ps
Flat worst setup                    operand register    writeback port      inside tile 6, a
                                    to scan_out[35]     data to tile 0      configuration
                                                                            register to a
                                                                            bank's read
                                                                            register
Worst top to tile setup, flat       not recorded        +8.23 ps            +10.1 ps, load
                                                                            port data to
                                                                            tile 7
Register spread SS, tile / top      22.8 / 33.2 ps      16.4 / 51.2 ps      16.4 / 49.7 ps
Register spread FF, tile / top      not recorded        11.1 / 33.6 ps      11.1 / 33.8 ps
Mean arrival, top registers, SS     483.8 ps            454.0 ps            435.0 ps
Tile / top's own / block power      4.161 / 13.036 /    3.276 / 12.914 /    3.276 / 12.888 /
                                    46.324 mW           39.119 mW           39.093 mW
Leakage SS, tile / top / block      0.0332 / 0.1679 /   0.0327 / 0.1963 /   0.0327 / 0.1076 /
                                    0.4333 mW           0.4580 mW           0.3694 mW
Top leakage, RVT / LVT / SLVT       0.0319 / 0.0541 /   0.0301 / 0.0457 /   0.0303 / 0.0546 /
                                    0.0820 mW           0.1205 mW           0.0228 mW
SLVT cells, top                     406                 579                 145
SLVT share, tile / top / block      0.2 / 2.4 / 0.5%    0.1 / 3.6 / 0.7%    0.1 / 0.9 / 0.2%
LVT cells, top                      1,660               1,525               1,966
Top gate copies / over 40 um in x   120 / 16            120 / 26            134 / 0
Entry data registers in the band's  595 of 1,024        592                 257
outer fifths
Drop at 1.25 x peak, worst rail     1.134%              1.151% (top VSS)    1.068% (top VSS)
South band, final guides            0 edges over        0 edges over        0 edges over
Spare reach, tile / top             20.6 / 30.4 um      20.5 / 30.3 um      20.5 / 30.5 um
Block placed cells                  108,189             102,484             102,486
Top Liberty against flat timing     within 2.63 ps      within 2.10 ps      within 1.58 ps
==================================  ==================  ==================  ==================

Leakage and power are the whole sign-off runs' power check at SS at the
peak-load workload, with the workload, seed, activity source and power
corner of 1.3 and 1.4 (``make grade-power``; the top's own is the
block's less eight tiles).  Spread is ``make hier-clock``, flat timing
``make hier-flat-timing``, both on the layouts' own extraction.

The top's setup at sign-off fell from +11.1 to +6.0 ps.  Its worst
path is now a replay path, from ``u_buffer.valid_q[1]`` to tile 0's
``wb_rep_data[116]`` at the tile's view, where 1.4's was the collision
buffer's load hits to tile 7 (+11.1 ps): the threshold recovery of the
top keeps 15 ps on the flow's extraction, and with most replay cells
back at LVT the replay paths now stand near that margin (the flow's own
worst is ``wb_valid`` into the writeback port's target registers at
+6.0 ps, an input port path that the drawn-in entries lengthened).
Flat timing, which joins both levels, reads the replay paths at +10 ps
and more.

The top's register clock arrivals and SLVT cells of 1.4.1, from the
same scripts on the release build:

1.4.1 (4512ac7, release build), routed and extracted

================================  ====  =====  =====  =====  ======  =============  ============================================  ========  ==========  ===============
Group                             Regs  Min    Mean   Max    Spread  Buffer levels  Gate cells                                    Gate CLK  Gate delay  Leaf driver out
================================  ====  =====  =====  =====  ======  =============  ============================================  ========  ==========  ===============
collision buffer entries (gated)  1136  431.5  443.9  466.5  35.0    6:1136         ICGx1:3 ICGx2:9 ICGx3:55 ICGx4:949 ICGx5:120  381.9     60.7        431.0-463.4
collision buffer control          46    450.6  454.3  460.9  10.3    7:46           -                                             -         -           449.7-457.1
port target registers             17    454.6  456.9  461.0  6.4     7:17           -                                             -         -           450.9-460.0
load port registers               135   429.1  443.4  458.9  29.8    6:134 7:1      ICGx3:44 ICGx4:90                             383.2     59.4        428.9-457.1
writeback port registers          137   441.4  449.8  464.1  22.7    6:134 7:3      ICGx3:33 ICGx4:101                            390.7     58.2        441.0-463.0
operand output registers          2048  416.8  427.7  462.8  46.0    7:2048         -                                             -         -           410.7-459.3
output control registers          22    417.0  434.3  456.7  39.7    7:22           -                                             -         -           411.0-450.9
spare flops                       32    420.1  445.0  461.1  41.0    7:32           -                                             -         -           412.9-460.0
reset register                    1     455.3  455.3  455.3  0.0     7:1            -                                             -         -           452.9-452.9
scan chain ends                   4     453.7  458.4  460.9  7.2     7:4            -                                             -         -           449.7-457.1
all top registers                 3578  416.8  435.0  466.5  49.7
================================  ====  =====  =====  =====  ======  =============  ============================================  ========  ==========  ===============

1.4.1 at the tree stage, wires estimated from placement

================================  ====  =====  =====  =====  ======  =============  ============================================  ========  ==========  ===============
Group                             Regs  Min    Mean   Max    Spread  Buffer levels  Gate cells                                    Gate CLK  Gate delay  Leaf driver out
================================  ====  =====  =====  =====  ======  =============  ============================================  ========  ==========  ===============
collision buffer entries (gated)  1136  458.3  470.6  496.4  38.1    6:1136         ICGx1:3 ICGx2:9 ICGx3:55 ICGx4:949 ICGx5:120  406.8     62.7        458.0-493.0
collision buffer control          46    472.0  475.8  483.1  11.1    7:46           -                                             -         -           471.3-478.0
port target registers             17    475.1  478.7  486.5  11.4    7:17           -                                             -         -           471.3-485.5
load port registers               135   464.8  476.4  481.9  17.1    6:134 7:1      ICGx3:44 ICGx4:90                             416.0     60.0        464.6-481.3
writeback port registers          137   456.4  469.8  490.1  33.7    6:134 7:3      ICGx3:33 ICGx4:101                            410.0     59.2        456.2-489.2
operand output registers          2048  464.8  488.4  518.8  54.0    7:2048         -                                             -         -           462.1-511.9
output control registers          22    474.8  484.3  509.3  34.5    7:22           -                                             -         -           462.1-499.3
spare flops                       32    466.1  481.7  506.4  40.3    7:32           -                                             -         -           466.1-492.7
reset register                    1     476.3  476.3  476.3  0.0     7:1            -                                             -         -           474.0-474.0
scan chain ends                   4     475.6  480.4  483.1  7.5     7:4            -                                             -         -           471.3-478.0
all top registers                 3578  456.4  481.2  518.8  62.4
================================  ====  =====  =====  =====  ======  =============  ============================================  ========  ==========  ===============

1.4.1 (4512ac7): the 4 latest and the 4 earliest of 134 gate copies

======================================  =====  =====  =====  =====  ========  ======
Gate copy                               Cell   Flops  CLK    Delay  Earliest  Latest
======================================  =====  =====  =====  =====  ========  ======
u_buffer.g_entry[5].u_gate.u_icg_copy8  ICGx5  12     393.1  70.3   464.1     466.5
u_buffer.g_entry[2].u_gate.u_icg_copy8  ICGx4  12     393.9  69.1   463.9     465.8
u_writeback_port.u_capture_gate.u_icg   ICGx4  11     400.1  62.9   463.3     464.1
u_buffer.g_entry[0].u_gate.u_icg_copy9  ICGx4  11     394.7  65.8   460.9     462.9
u_load_port.u_capture_gate.u_icg        ICGx4  11     371.1  57.8   429.1     429.8
u_buffer.g_entry[4].u_gate.u_icg_copy3  ICGx4  12     371.0  60.0   431.5     432.6
u_buffer.g_entry[7].u_gate.u_icg_copy3  ICGx4  12     371.9  59.8   432.2     433.0
u_buffer.g_entry[0].u_gate.u_icg_copy4  ICGx4  12     372.0  59.2   432.0     433.6
======================================  =====  =====  =====  =====  ========  ======


1.4.1 (4512ac7, run of the release build)

=============================================  =====  ============  ================  ===============
Path group (endpoint of the worst setup path)  Cells  Leakage (mW)  Worst setup (ps)  Mean setup (ps)
=============================================  =====  ============  ================  ===============
tile replay pins (wb_rep_data, _row, _layout)  127    0.0213        13.6              16.2
top registers: port target registers           13     0.0012        17.0              29.5
top registers: collision buffer control        5      0.0002        25.6              25.9
all                                            145    0.0228
=============================================  =====  ============  ================  ===============


5 Failed, open and unchecked
============================

- No target of release 1.4.1 is left open.  The three rows of 1.4 are met
  on the release build: the top's own leakage 0.1076 mW (limit 0.1763),
  the block's 0.3694 mW (0.4550), the top registers' spread at SS 49.7
  ps (50), and ``signoff/pending`` is removed.
- The spread is met by 0.3 ps.  The gate copies within 40 um did not
  lower the latest copies' delay (72.9 ps on a run of 37 um in 1.4.1,
  71.4 ps on 63 um in 1.4), and the leaf sizing on extracted wires took
  two steps and then found none that narrowed the spread (row 6; row 7
  found none on the layout of row 4).  The latest registers are still
  entries behind their gate copies (466.5 ps) and the earliest operand
  registers (416.8 ps).  Why the top's gates drive their flops 6 to 9 ps
  slower on average than in 1.3 (60.7 and 63.0 against 54.1 ps) is not
  settled: 1.3's widest runs had ICGx8DC gates, which the grade bars
  since 1.4, and no layout here tried them back at the top alone after
  1.4's row 15 (54.2 ps).
- The top's sign-off setup is +6.0 ps against 1.4's +11.1 ps, on a
  replay path at the tile's view; flat timing, the grade's own check
  across both levels, is +9.48 ps.
- Rows 1 and 2 of section 3 (the fence) ran from a working copy whose
  fence code was not committed; rows 3 to 5 and 7 ran at 5 to 7
  threads, whose layouts may differ from those at 8.
- The tables of section 1 read the release builds of 1.3 and 1.4 kept
  on this machine from their own records' runs; they were not rebuilt
  for this record.  1.4's build was checked once more by the clean
  clone of 509eac9 above, whose streams equal the recorded ones.
- The weaknesses of 1.4 that the README lists stand: tile clock power
  that depends on the tree builder's leaf clusters, recovery judged on
  the flow's extraction, the gate bench with ``scan_en`` low, decap and
  filler leakage missing from the Liberty, and DRC on a sample.
