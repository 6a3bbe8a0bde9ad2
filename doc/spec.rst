.. ====================================================================
.. spec.rst   Finial-TRF design specification
.. ====================================================================

==============================
Finial-TRF design specification
==============================

1 Design
========

Finial-TRF is a transposing register file for 8x8 BF16 matrix fragments.
It sits between a GPU sub-partition's load/store unit and its matrix
engine and is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C).  Eight identical tiles (``trf_tile``) hold the fragments.  The
top level (``trf_top``) owns the load and writeback ports, the steering
broadcast, the collision buffer, the configuration decoder and the
2,048-bit operand output pipeline.  The tile is hardened once and placed
eight times, and the top is built around the eight tile abstracts.

The ports, registers and transfer rules are given in the interface
specification.  This document gives the
organization, pipeline, clocking, floorplan and budgets.

2 Organization
==============

2.1 Sizing parameter
--------------------

The package ``trf_pkg`` holds ``BANK_ROWS = 16``.  A fragment occupies
eight consecutive rows that start at a multiple of 8, and a partial
fragment cannot hold its transpose, so elaboration stops unless
``BANK_ROWS`` is a multiple of 8.  The statement of work accepts 12 to
20 rows, and 16 is the only value in that range that holds whole
fragments.

2.2 Tile
--------

Each tile has a lane bank and a row bank of 16 rows of 128 bits, 4,096
bank flops in all.  Bank writes are clock gated per element of each row,
so 16 flops share one gate and the tile has 256 bank clock gates.  Every
bank bit has two write sources, the direct write and the transposed
write, and at most one of them is active in a cycle.  At 16 rows each
input bit fans out to 32 direct and 32 transposed destinations.

The tile's ports are listed below.  The three broadcast rows arrive on
the south edge and the read data leaves on the north edge.

================  =====  =====  =======================================
Port              Dir    Width  Description
================  =====  =====  =======================================
clk               in     1      Core clock
rst_n             in     1      The top's registered reset
ld_valid          in     1      The load row targets this tile
ld_data           in     128    Load row data (broadcast)
ld_row            in     5      Load row index (broadcast)
ld_layout         in     1      Load layout bit (broadcast)
wb_rep_valid      in     1      The replay row targets this tile
wb_rep_data       in     128    Replay row data (broadcast)
wb_rep_row        in     5      Replay row index (broadcast)
wb_rep_layout     in     1      Replay layout bit (broadcast)
wb_new_valid      in     1      The new writeback targets this tile
wb_new_data       in     128    New writeback data (broadcast)
wb_new_row        in     5      New writeback row index (broadcast)
wb_new_layout     in     1      New writeback layout bit (broadcast)
op_lane_data      out    128    Lane bank read register
op_row_data       out    128    Row bank read register
op_lane_valid     out    1      Lane bank read enable, registered
op_row_valid      out    1      Row bank read enable, registered
scan_en           in     1      Scan shift enable
scan_in           in     4      Scan chain inputs
scan_out          out    4      Scan chain outputs
================  =====  =====  =======================================

2.3 Top
-------

The top holds the port registers of both ports and the reset register at
the centre of its south band, the collision buffer of eight entries, the
configuration decoder, the steering broadcast of three rows with a valid
bit for each tile, the phase counter that drives ``op_phase`` and the
operand output registers in the north band.

3 Pipeline
==========

Stages are counted in clock edges from the acceptance edge (edge 0).  No
stage holds more than one cycle of logic.

====  ================================================  ==================
Edge  Stage                                             Placed in
====  ================================================  ==================
0     Port registers of both ports, reset register      top, south centre
1     Decode, collision buffer and steering.  Each      tile, south edge
      tile captures the load in its load input
      register and the replay or new writeback in its
      writeback input register
2     Collision decision (the load wins over the new    tile, whole height
      writeback), source select, transposed write and
      the enables of both banks' clock gates
3     Read row select and tile read registers           tile, north edge
4     Operand output registers, which drive ``op_*``    top, north band
====  ================================================  ==================

A row is readable at the operand outputs after edge 4, against the limit
of 7 cycles.  The tile takes the collision decision from its own input
registers.  The top holds a new writeback that meets the load from the
same comparison of tile indices, taken one cycle earlier, so the two
never disagree.

4 Clocks, reset and test
========================

4.1 Clocks
----------

There is one clock, ``clk``.  In mode ``func`` it runs at 1.0 GHz, the
HBM3E 8.0 Gb/s pin rate divided by eight.  In mode ``shift`` the same
port runs the scan shift at 100 MHz with ``scan_en`` high.  Neither is
asynchronous to anything in the block.  Setup uncertainty is 30 ps and
hold uncertainty 8 ps in both modes, with 5% derates early and late on
cells and nets.

4.2 Reset
---------

``rst_n`` is synchronous and active low.  The top registers it once
(``reset register``) and each tile registers the top's copy again.  Only
control state is reset: valid bits, the collision buffer's occupancy and
order, the starvation count, the ready registers, the configuration and
phase registers, and the error pulses.  Bank, data and pipeline data
flops have no reset.

The minimum reset length is 4 cycles.  The reset passes the top's
reset register and then the tile's, and while it is held every control
register behind them is cleared.  The operand valid registers take the
cleared read enables one edge later.  From an unknown state, a reset of
two cycles is therefore the shortest after which no control output is
unknown, and the four-state simulation of the netlist confirms it (one
cycle leaves ``op_lane_valid`` and ``op_row_valid`` unknown).  The other
two cycles are margin against a later change of the reset pipeline.

4.3 Scan
--------

The design is full scan with 36 chains: four in each tile
(``scan_in[4k+3:4k]`` for tile k) and four in the top's own logic
(``scan_in[35:32]``).  Chains start and end at top ports, so no chain
crosses a tile boundary and no lockup latch is needed.  Chains are
stitched by location after the first global placement and balanced to
within 10% in length within each level.  ASAP7 scan flops have only an
inverting output, so chains invert.  Every clock gate has its test enable
tied to ``scan_en``.

5 Size
======

Both levels were counted at their first synthesis, at full size, with
every RTL register kept and flops restricted to those with a scan twin.
The counts are listed below against the first estimate.

=====================  =========  ========  =====  ===========  ==========
Level                  Estimate   Measured  Flops  Clock gates  Area (um2)
=====================  =========  ========  =====  ===========  ==========
``trf_tile``           26,000     9,170     4,636  258          1,904.7
``trf_top`` own logic  16,000     6,858     3,537  10           1,257.7
Block, 8 tiles + top   224,000    80,218    40,625 2,074        16,495
=====================  =========  ========  =====  ===========  ==========

The estimate was high by a factor of 2.8 for the tile and 2.3 for the
top.  The tile is mostly its 4,096 bank flops, which are written through
clock gates from shared sources, so there is little logic beside them.
The planned size is therefore corrected to the measured one.  Nothing is
added to reach a size, and ``BANK_ROWS`` stays at 16.  Layout adds scan,
the clock tree, port buffers and hold buffers, and the counts after
layout are given in the README with the run that made them.

6 Timing budgets
================

6.1 Tile port budgets
---------------------

The broadcast rows leave the top's port registers and collision buffer
and are captured by the tile's input registers at its south pins.  The
cycle is split as listed below.

=========================================  ==========
Share of the 1,000 ps cycle                Budget
=========================================  ==========
Top steering, port register to tile pin    720 ps
Clock OCV and top-to-tile skew             50 ps
Tile pin to input register                 200 ps
Setup uncertainty                          30 ps
=========================================  ==========

The tile's input and output delays are therefore 770 ps from the mean
clock arrival at its registers.  A first split of 100 ps for the tile
did not close, because a scan flop at SS needs 40 to 60 ps of setup by
itself, and the read registers drive the north pins through an inverter
after a 95 ps clock-to-QN.  The top's steering path was measured at
about 470 ps at SS, so 720 ps leaves it margin.  The flat timing across
both levels is the judge of this split.  Within each level the clock
skew between registers must stay within 50 ps, the share held back for
clock OCV and skew.  The tiles' registers are clocked after the top's on
purpose, so that the broadcast keeps its hold margin at the tile pins,
and the skew between the levels is judged by the flat timing.  The tile's inputs have a hold
budget of 0 ps from the mean clock arrival, so the top keeps its
earliest arrival at a tile pin after the tile's mean clock edge.

6.2 Block ports
---------------

Inputs on the load/store edge have an input delay of 450 ps and the
ready and error outputs an output delay of 450 ps.  The operand outputs
have 350 ps to the abutting matrix engine.  Every port is driven by a
BUFx4 and loaded with 5 fF.  In mode ``shift`` the delays are ten times
as long, at 4,500 and 3,500 ps.

7 Floorplan
===========

7.1 Tile
--------

The tile's outline follows its data flow.  The three broadcast rows,
``clk``, ``rst_n`` and the scan pins enter on the south edge, in bit
order on M3 and M5, and the read data and valids leave on the north
edge.  The input registers sit along the south edge and the read
registers along the north edge, and the write wiring spans the tile's
height in the cycle between them.

The outline is derived from the measured cell area at 52% utilization,
as listed below.

=======================================  ===================
Figure                                   Value
=======================================  ===================
Synthesized cell area                    1,963.2 um2
Scan growth (plain flop to scan flop)    338.0 um2
Core area at 52% utilization             4,427.9 um2
Core, 333 rows of 0.27 um                49.248 x 89.910 um
Die, with 1.08 um margins                51.408 x 92.070 um
=======================================  ===================

The height was chosen so that the block keeps a strip of about 3.5:1.
A taller tile of 119 um would have given 2.3:1.

7.2 Top
-------

The eight tiles sit in one row along the north edge, tile 0 at the
west, and the top's own logic fills a south band with the port
registers and collision buffer at its centre.  The broadcast of three
rows of 134 wires and 24 valid bits, 426 wires in all, runs east and
west in the south band on M4 and M6 and turns north into each tile's
south pins.  A north band above the tiles holds the 2,064 operand output
registers, each group fenced above its own tile.  Pins are placed by
interface: ``ld_*`` west of the south centre, ``wb_*`` east of it,
``clk``, ``rst_n`` and ``scan_en`` at the centre, each tile's scan pins
below it and its operand bits above it.

The top's outline is listed below.

=======================================  ===================
Figure                                   Value
=======================================  ===================
Die                                      438.480 x 119.070 um
Aspect ratio                             3.68:1
South band                               20.52 um
North band                               6.48 um
Channels between tiles and end margins   3.024 um
Tile k lower-left corner                 (3.024 + 54.432k, 20.52) um
Bump rows at y = 0, 50 and 100 um        3
=======================================  ===================

The die is under 150 um tall, so it keeps three bump rows.  The north
band was first planned at 5 um.  At 5.4 um the placer put 518 operand
registers into the south band, so the band was raised to 6.48 um and
the registers were fenced.

8 Power
=======

Supply comes from the bump array at a 50 um pitch from the die's
lower-left corner, VDD where i+j is even and VSS where it is odd, each
bump on a 16 um pad.  The grid is fed only at the M9 points of each
bump's own net inside its pad.

The static drop adds across the levels, and the limit of 3% applies at
1.25 times the peak-load power.  Sign-off measures the drop at the
peak-load workload itself, so the budget is 3% / 1.25 = 2.4%, shared as
1.6% for the top's grid (bumps to tile pins and the top's own cells) and
0.8% for the tile's own grid.

The straps are listed below.

=====  ========  =============================  =========================
Layer  Width     Pitch                          Level
=====  ========  =============================  =========================
M1/M2  rails     every row                      tile and top
M5     0.120 um  5.4 um a net                   tile, and the top's bands
M6     0.288 um  5.4 um a net, supply pins      tile
M7     0.544 um  10.8 um a net                  top, lands on tile M6
M8     2.000 um  a pair every 6.25 um           top
M9     2.000 um  a pair every 6.25 um           top, bump layer
=====  ========  =============================  =========================

The top's budget of 1.6% of 0.63 V is about 10.1 mV.  Each VDD bump feeds
about 10 mA over a radius of about 40 um from its pad, and the drop of
such a feed is roughly 0.18 times the current times the sheet resistance
of the mesh, which needs an effective sheet under 3.4 ohm a square.  At
0.4 ohm a square on M9 the ratio of pitch to width must stay under about
8.5, which the 2.0 um straps every 6.25 um meet.  A first grid of 1.6 um
straps every 25 um gave a drop of 4 to 5%.

9 RTL freeze
============

The RTL is frozen at commit f8f1efe, the last commit that changed
``rtl/``.  Its last changes were made for reasons that the layout runs
gave: the tile's input registers lost their clock gates, whose enables
could not meet setup inside the tile's port budget, and the writeback
input register selects its row by the new writeback's valid instead of
the replay valid, which missed setup by 12.7 ps in sign-off.

The outline follows from the measured cell area at the frozen RTL, as
listed below.

=======================================  =========================
Figure                                   Value
=======================================  =========================
Tile synthesized cell area               1,963.2 um2
Tile cell area with scan flops           2,301.2 um2
Tile core at 52% utilization             4,427.9 um2
Tile die                                 51.408 x 92.070 um, 4,733.1 um2
Top die                                  438.480 x 119.070 um, 52,209.8 um2
=======================================  =========================

Eight tiles of 51.408 um with nine gaps of 3.024 um give the die width,
and the tile height with the 20.52 um south band and the 6.48 um north
band gives its height.
