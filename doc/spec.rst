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
specification (doc/interface.rst).  This document gives the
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

The minimum reset length is 4 cycles.  It follows from the two reset
registers in series, one edge for the control registers of the tile to
clear behind the second of them, and one edge for the operand valid
registers to take the cleared enables.  With ``rst_n`` low for 4 cycles
every control output is driven from reset state by the edge that ends
reset, from any start state.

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
