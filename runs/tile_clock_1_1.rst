.. ====================================================================
.. tile_clock_1_1.rst   Tile clock tree, scan order and hold of 1.1
.. ====================================================================

==========================================
Tile clock tree, scan order and hold cells
==========================================

1 Cause
=======

The release 1.0 tile placed 16,004 cells for 4,636 flops and 256 bank
clock gates, of which 1,289 were clock buffers and 4,088 hold cells
(runs/census_1_0.rst).  Its tree stage reported the figures below.

::

    [INFO CTS-0018]     Created 1289 clock buffers.
    [INFO CTS-0016]     Fanout distribution ... 3:154, 4:365, 5:253, 6:104 ...
    [INFO CTS-0901]  Latency 277.5 - 298.3 ps, skew 20.8 ps, largest slew at a register 37.8 ps, wire 58213 um
    [WARNING CTS-0927] clk reaches a clock gate or divider 143.5 ps before its last register.

The 16 flops of one bank clock gate lay 39.6 um apart in x and 51.0 um
in y (medians over the 256 gates, placement of 1.0), which is most of
the 51 x 92 um tile.  Each gate therefore drove a subtree of its own,
two levels deep, across the tile, and the leaves aimed at a 37.5 ps
edge with four sinks each.  The chains were stitched by location, so a
hop joined flops of different gates, whose clocks differed by 12 to
37 ps at FF (median 23 ps).  Against a clock-to-QN of 38 ps, a hold time
of 6 ps and 8 ps of hold uncertainty, three of every four hops needed
padding, and 3,158 hold chains ended on an SI pin.

2 Fix
=====

The tree and the chain order were designed together.

- The chains are stitched by clock driver.  The 16 flops of a gate form
  one run, in nearest-neighbour order, and the runs follow a serpentine
  over their centres.  The chain nets then pull each gate's flops
  together in the second placement: the median span of a gate became
  37.0 um in x and 2.2 um in y, a row of about two cell rows.
- Each gate moves to the centre of its flops, is sized to ICGx5 and
  drives them directly, as a leaf of the tree.  The tree above the
  gates is balanced against their delay.
- Hold repair may use the kit's HB delay cells at every stage.
- The routed ECO times the extraction through a SPEF for each corner.
  In 1.0 it repaired on placement estimates, since the timer takes no
  extraction otherwise (``EST-0328 no estimated parasitics`` in its
  log).  It now sizes setup before hold, at 4 ps margins.
- The leaves aim at a 60 ps edge at SS.

The gate size was chosen on one gate's net (16 flops, 20.9 fF), with the
edges listed below at the gate's output.

============  =============  ==============  ==========
Gate          Slew at SS     Delay at SS     Area (um2)
============  =============  ==============  ==========
ICGx1         317.1 ps       125.6 ps        0.26
ICGx2         161.8 ps       76.4 ps         0.28
ICGx3         111.0 ps       62.7 ps         0.29
ICGx4         85.9 ps        57.5 ps         0.31
ICGx5         72.3 ps        56.3 ps         0.32
ICGx8DC       45.7 ps        39.8 ps         0.70
============  =============  ==============  ==========

ICGx8DC has a 5.9 fF clock pin against 2.2 fF for the others, which on
256 gates would cost more than it saves, so ICGx5 was taken.  Repair
sizes most gates back to ICGx4.

3 Trials
========

Each trial is judged at the tree stage and, where it held, by sign-off's
timing, clock and power checks on the routed tile.

=====  ===============================  ==========  =======  ======  ============  ============  ==========
Trial  Change                           Clock bufs  Hold     Cells   Setup (ps)    Hold (ps)     Power (mW)
=====  ===============================  ==========  =======  ======  ============  ============  ==========
1.0    release 1.0                      1,289       4,088    16,004  +3.8          +4.2          4.044
t1     chains by gate, leaf gates       88          427      11,231  -1.1          -1.7          n/a
t2     ECO on extraction, setup first   88          427      11,241  +7.1          +4.0          3.553
t3     recover power at 60 ps margin    88          427      11,238  n/a           n/a           n/a
t4     leaves aim at 60 ps (kept)       78          445      11,253  +5.3          +6.7          3.515
=====  ===============================  ==========  =======  ======  ============  ============  ==========

Trial t1 missed at two port paths (setup ``wb_new_valid`` to
``u_input.wb_valid_q``, hold ``ld_data[96]``), which the ECO, repairing
on placement estimates, had not seen.  Trial t3 sized nothing, since
the repair took the margin as a setup target, and was dropped.  The
figures of t1 to t4 are sign-off's partial runs (slack, clocks, power)
on the routed tile.

4 Cost
======

The rows of gate flops make the chains longer.  By placement distance
the four chains measure 6,775 to 7,409 um on the final layout, against
1,844 to 2,982 um in 1.0.  Scan nets toggle only in mode shift, and the
routed wire of the tile fell from 149,743 to 140,340 um.

5 Result
========

The whole sign-off run of the kept layout is recorded in
runs/signoff.csv and quoted in the README.
