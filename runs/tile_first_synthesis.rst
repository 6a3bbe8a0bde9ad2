.. ====================================================================
.. tile_first_synthesis.rst   First synthesis of both levels
.. ====================================================================

============================
First synthesis, both levels
============================

Both levels were synthesized once at full size, at SS with RVT and LVT
cells, keeping every RTL register and its polarity, and with flops
restricted to those with a scan twin.  The top was built with the tile
as a black box.  The counts below were taken from the netlists.

==========  =======  =====  ===========  =======  ==========  ==========
Level       Cells    Flops  Clock gates  Buffers  Inverters   Area (um2)
==========  =======  =====  ===========  =======  ==========  ==========
trf_tile    9,170    4,636  258          4        560         1,904.7
trf_top     6,866    3,537  10           4        2,415       1,257.7
==========  =======  =====  ===========  =======  ==========  ==========

The top's count includes its eight tile instances.  The estimate of
26,000 cells a tile and 16,000 for the top's own logic is high by a
factor of 2.8 and 2.3.  The tile is mostly its 4,096 bank flops, each
fed straight from a shared write source, so there is little logic
beside them.  Layout adds buffers for fanout, the clock tree and hold
(14,186 cells in the final tile).

Synthesis already timed the tile's port paths as its latest ones, from
``u_lane_bank.read_data_q[2]`` to ``op_lane_data[2]``, and missed the
1,000 ps clock by 173 ps on its own layout estimate.  The top met its
clock on the same estimate, with the tile pins timed from guessed
black-box delays, because no tile view existed yet.  The tool's own
lines are kept under ``tools/logs``.
