.. ====================================================================
.. tile_layout_to_gds.rst   Tile from netlist to GDS and views
.. ====================================================================

==================================
Tile from netlist to GDS and views
==================================

1 Runs
======

The tile flow ran from the synthesized netlist to GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF and SDC, all stages in mode merged (func
with ``scan_en`` left free).  The first run used 432 rows (39.15 by
118.80 um).  The outline was then set to 333 rows (50.17 by 92.07 um),
so that eight tiles with the top's bands make a strip of about 3.6:1,
and the whole flow was run again.  Both outlines hold the synthesized
area with its scan growth at 52.0%.

The figures of the second run at each stage are listed below.  Setup is
at SS in mode func, hold the worse of SS and FF.

==============  ========  ==========  =========  ==========  =======
Stage           WNS (ps)  TNS (ps)    Hold (ps)  Area (um2)  Cells
==============  ========  ==========  =========  ==========  =======
6 placement     -57.9     -13,504.6   -10.8      2,300.4     9,804
7 clock tree    -156.2    -25,451.9   -54.6      2,744.3     12,862
8 global route  -161.7    -35,324.3   1.0        2,851.4     14,186
9 final         -152.8    -33,613.5   -5.0       2,851.4     14,186
==============  ========  ==========  =========  ==========  =======

Utilization rose from 52.0% to 66.1% of the core, most of it from 411
clock buffers and 2,256 hold buffers.  The detailed route ended
with no violation.  Global routing left 10 gcell edges over the
adjusted capacity, all with free tracks.  The four scan chains hold
1,159 flops each, with 1,230 to 1,268 um of wire by location.

2 Cause of the misses
=====================

All 531 setup ends that miss at the final stage are port paths: 261
input registers, the two input clock gates and 258 outputs.  Their
cause is in ``tile_port_budgets.rst``.  The 28 hold misses (worst
-5.0 ps at FF) are load input registers whose setup side has no room
for more delay.

The clock tree has a latency of 246.5 to 269.9 ps and 23.4 ps of skew
among registers.  The bank clock gates are clocked about 150 ps ahead of
their last flops, which is what sets the input clock gates' miss.  Hold
repair stopped at its cap of 2,256 buffers with the input misses left.
The tools' own lines are kept under ``tools/logs``.

3 Sign-off on the routed tile
=============================

Sign-off ran on the routed tile of the second run with ``--only
timing,layout,decks``.  Placement, grid, routing, parasitics, clocks,
corners, constraints, DRC and LVS passed.  Slack failed at the ports as
above, and ``electrical`` failed because six ports (``ld_valid``,
``wb_new_valid``, ``scan_out``) met logic with no buffer.  Power and
drop could not run without a testbench in the design description.

The third run put a buffer on every port before repair, and raised the
cap on hold buffers from 20% to 40% of the cells, because hold repair
had stopped at the cap with scan hops left.  Sign-off was then run with
``--only slack,electrical``.

============================  ===========  ===========
Figure                        Second run   Third run
============================  ===========  ===========
Placed WNS (ps)               -57.9        -64.4
Final WNS at SS (ps)          -152.8       -197.5
Sign-off setup slack (ps)     -163.2       -207.1
Sign-off hold slack (ps)      0.9          -2.6
Ports without a buffer        6            0
Hold buffers                  2,256        3,526
Final utilization (%)         66.1         68.2
============================  ===========  ===========

The port buffers cost the port paths about 40 ps, which they had no room
for.  Two scan hops from a read register into a bank flop still miss
hold at FF by 2.6 ps.

4 Writeback register without a clock gate
=========================================

The RTL then dropped the clock gate of the writeback input register
(257 clock gates), and the flow was run again from synthesis.  Only the
port paths changed.

============================  ===========  ===========
Figure                        Third run    Fourth run
============================  ===========  ===========
Placed WNS (ps)               -64.4        -46.2
Final WNS at SS (ps)          -197.5       -193.0
Sign-off setup slack (ps)     -207.1       -182.2
Sign-off hold slack (ps)      -2.6         -5.1
Final cells                   15,065       14,068
Final utilization (%)         68.2         66.3
============================  ===========  ===========

The placed slack now meets the -50 ps allowed before the clock tree.
Behind the tree the ungated writeback register is clocked ahead of the
mean arrival, which costs its select path the time it gained, and the
load input clock gate (``ld_valid`` to ``u_load_gate``) is the worst
end at -182.2 ps.  One load input misses hold by 5.1 ps at FF.

5 Port budget of 200 ps, no input clock gates
==============================================

The port budget was then set to 200 ps on each side of the tile (input
and output delays of 770 ps), and the RTL dropped the load input clock
gate too (256 clock gates, 10,065 cells at synthesis).  The flow ran
again from synthesis, with the outline now 51.14 by 92.07 um.

============================  ===========  ===========
Figure                        Fourth run   Fifth run
============================  ===========  ===========
Placed WNS (ps)               -46.2        41.8
Final WNS at SS (ps)          -193.0       -7.5
Final TNS at SS (ps)          -42,577.4    -10.0
Sign-off setup slack (ps)     -182.2       -12.7
Sign-off hold slack (ps)      -5.1         1.1
Final cells                   14,068       15,666
Final utilization (%)         66.3         66.9
============================  ===========  ===========

Ten writeback input registers still miss by up to 12.7 ps at SS in
sign-off, through the replay select of ``wb_rep_valid``.  The route
ended with no violation, the chains hold 1,159 flops each, and the
stitched netlist is equivalent to the RTL.

6 Not checked
=============

Power, drop, the testbench, gate simulation and the equivalence check of
sign-off were not run.  Flat timing with the top was not run.
Mode shift times only the ungated flops in the flow, because the timer
stops the clock at a clock gate whose test enable is held high; mode
merged repairs hold on the shift paths into the gated flops instead.
