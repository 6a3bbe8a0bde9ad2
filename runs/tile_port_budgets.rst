.. ====================================================================
.. tile_port_budgets.rst   Placed tile timing, misses at the ports
.. ====================================================================

=======================================
Placed tile timing, misses at the ports
=======================================

1 Result
========

The tile was placed with scan flops, clock gates, 5% derates and 30 ps
of setup uncertainty, and repaired at SS.  Its worst setup slack is
-57.9 ps against the -50 ps that placement may leave, and every failing
end is a port path.  No register-to-register path misses, so the write
cycle (collision decision, source select and both banks' clock gate
enables) closes.  The worst register-to-register path is the read select into
``read_data_q``, with 124 ps to spare at placement and 64 ps after
routing and extraction.

The failing ends at placement (333 rows, ideal clocks, mode func) are
listed below.

=========================================  =====  ==========
Ends                                       Count  Worst (ps)
=========================================  =====  ==========
``u_input.wb_data_q[*]``, ``wb_row_q``     134    -57.9
``op_row_data[*]``, ``op_lane_data[*]``    256    -41.6
``op_*_valid``                             2      -39.3
``u_input.ld_data_q[*]``                   7      -11.4
=========================================  =====  ==========

2 Cause
=======

The tile's port budget is 100 ps on each side: an input delay and an
output delay of 870 ps in a 1,000 ps cycle with 30 ps of uncertainty.
At SS that is less than the scan flops need by themselves.  SDFHx1 has
a setup time of 40 to 60 ps and SDFHx4 a clock to QN of 95 ps.  Three
RTL paths meet that budget with logic in it.

The writeback input register selects between the replay and the new
writeback row at the register (``trf_tile_input``, ``wb_data_q <=
wb_rep_valid ? wb_rep_data : wb_new_data``), so ``wb_rep_valid`` fans
out to 135 selects within the 100 ps:

::

   870.0  870.0 v input external delay
     7.6  877.6 v wb_rep_valid (in)
    28.0  905.9 v rebuffer481/Y (BUFx6f_ASAP7_75t_L)
    28.7  935.1 v rebuffer846/Y (BUFx6f_ASAP7_75t_L)
    15.9  958.5 ^ rebuffer848/Y (INVx2_ASAP7_75t_L)
    29.6  988.2 ^ _11886_/Y (AO32x1_ASAP7_75t_L)
               988.2   data arrival time
   -39.7  930.3   library setup time
                -57.9   slack (VIOLATED)

The read registers drive the north pins through an inverter, because
the scan flop has only QN:

::

    95.2   95.2 v u_lane_bank.read_data_q[111]/QN (SDFHx4_ASAP7_75t_R)
    50.0  145.2 ^ _09020_/Y (INVx3_ASAP7_75t_L)
               100.0   data required time (870 ps output delay)
                -45.6   slack (VIOLATED)

The load and writeback input registers sit behind clock gates whose
enables come straight from ``ld_valid`` and ``wb_*_valid``.  Once the
tree is built, a clock gate is clocked about 120 ps ahead of the mean
register, and its enable has a setup time of 60 to 115 ps, so these two
ends miss by about 150 ps at the final stage:

::

   1146.9  input external delay (870 ps from the mean arrival)
   1173.2 ^ u_input.u_writeback_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R)
   1160.4 ^ u_input.u_writeback_gate.u_icg/CLK
                -152.8   slack (VIOLATED)

Hold fails on the same inputs for the opposite reason.  With a minimum
input delay of 0, the gated input registers, clocked 40 to 50 ps after
the mean arrival, need that much hold delay, which the setup side
cannot give.

3 Fix
=====

No setting was swept.  The misses come from the budget split and the
RTL, and need one of these changes:

* a split that gives the tile about 200 ps on each side (the top's
  steering path is about 470 ps at SS with derates, so 720 ps covers
  it), with a hold budget of 50 ps at the tile inputs;
* writeback select in the top, or after the tile's input register;
* input registers that load every cycle, or take their enable through a
  flop, rather than clock gates enabled from the ports.

4 Not checked
=============

The top's side of these budgets was not timed, since the top has no
layout yet.  The flat timing across both levels was not run.

The RTL has since dropped the writeback input clock gate, and the
fourth run in ``tile_layout_to_gds.rst`` gives its figures.
