.. ====================================================================
.. signoff_both_levels.rst   Both levels signed off on one commit
.. ====================================================================

==================================
Both levels signed off, one commit
==================================

1 Runs
======

Both levels ran their whole sign-off with ``--record`` on commit
ad5ee14, under the corrected limits (planned cells 20,000 and 14,000,
die-area goals), with ``make tile-signoff`` and ``make top-signoff`` (8
threads).  The tile's layout is byte for byte the one signed off at
3dd01be, rebuilt from this commit.  The top's layout carries the south
band change of commit 2c9a527.  The testbench run ``model_cases`` is now
part of the gate-level simulation of both levels, on the synthesized and
the final netlists.  The results are listed below.

====================  ========================  ========================
Figure                ``trf_tile``              ``trf_top``
====================  ========================  ========================
Verdict               SIGNOFF PASS, 28 checks   SIGNOFF PASS, 30 checks
Run time              6 min 39 s                11 min 5 s
Setup slack           +3.8 ps                   +20.9 ps
Hold slack            +4.2 ps                   +0.9 ps
Die area (goal)       4,733.1 um2 (4,700 to     52,210 um2 (at most
                      4,760)                    53,300)
Synthesized cells     10,239 of 20,000          6,908 of 14,000
Power, peak load      4.04 mW                   43.67 mW
Static drop, worst    VSS 0.335%                VSS 0.779%
Gate-level runs       22 of 22                  22 of 22
Mutants               29 of 30, 19 of 20        30 of 30, 20 of 20
====================  ========================  ========================

The project's own checks ran on the same layouts (``make checks
hier-checks tile-targets top-check``) and all passed, as listed below.

===========================================  ====================================
Check                                        Result
===========================================  ====================================
Flat timing, func SS                         setup +6.2 ps, hold +20.4 ps
Flat timing, func FF                         setup +262.0 ps, hold +2.2 ps
Flat timing, shift SS and FF                 setup +4,982.7 ps, hold +2.2 ps
Clock skew, tile registers, SS / FF          38.7 / 19.3 ps (limit 50)
Clock skew, top registers, SS / FF           45.9 / 40.1 ps (limit 50)
SLVT share                                   0% at both levels
Drop summed at 1.25 x peak, worst rail       VSS 0.974% (limit 3%)
Scan shift, tile and top                     5 and 37 checks passed
Scan shift, broken chains                    swap and cut both failed
Four-state reset, netlists and RTL           pass; short and cut reset fail
Tile floorplan and scan targets              7 passed
Top floorplan, bumps, south band             pass, 0 edges over
===========================================  ====================================

2 Worst paths
=============

The worst setup paths of each level and of the flat timing are listed
below, with what limits each.

=========  ========  ==================================================  =========================================
Timing     Slack     Start and end                                       Limited by
=========  ========  ==================================================  =========================================
Tile, SS   +3.8 ps   ``wb_rep_data[91]`` to                              the tile's 200 ps port budget: the
                     ``u_input.wb_data_q[91]``                           input buffer and the select between the
                                                                         replay and the new writeback row
Top, SS    +20.9 ps  ``u_buffer.valid_q[4]`` to tile 7's                 the broadcast from the collision buffer
                     ``wb_rep_data[119]``                                to the east end, through its repeater
                                                                         chain, which now starts below the
                                                                         turn-up rows
Flat, SS   +6.2 ps   ``u_buffer.valid_q[3]`` to tile 7's                 the same broadcast: 754 ps in the top
                     ``u_input.wb_data_q[119]``                          (share 720), 66.6 ps of clock OCV and
                                                                         skew (share 50) and 143 ps in the tile
                                                                         (share 200)
=========  ========  ==================================================  =========================================

The worst hold paths are listed below.

=========  ========  ==================================================
Timing     Slack     Start and end
=========  ========  ==================================================
Tile, FF   +4.2 ps   ``ld_data[78]`` to ``u_input.ld_data_q[78]``
Top, FF    +0.9 ps   ``u_buffer.g_entry[6].data_q[43]`` to
                     ``u_buffer.g_entry[7].data_q[25]`` (SI)
Flat, FF   +2.2 ps   ``u_buffer.g_entry[2].data_q[55]`` to
                     ``u_buffer.g_entry[4].data_q[55]`` (SI)
Flat, FF   +4.9 ps   tile 5's ``u_lane_bank.read_data_q[75]`` to
                     ``u_output.op_lane_data[715]`` (worst across the
                     levels)
=========  ========  ==================================================

Hold at the top is a scan hop between two entries of the collision
buffer, whose gated branches of the tree differ by a few picoseconds.
The flow repairs hold on the extracted wires to a 2 ps margin, and
sign-off's own extraction left 0.9 ps.  Compared with the layout of
82bd833, setup at the top fell from +66.8 to +20.9 ps and flat setup
from +26.2 to +6.2 ps, because the broadcast's repeaters no longer sit
in the six rows below the tiles; hold rose from +0.4 to +0.9 ps.

3 Not judged
============

Sign-off's DRC ran on a sample of windows (36 of 60 in the tile, 106 of
528 at the top), as it does for dies of that size.  The two tile mutants that survive are a
lost reset on registers that take a cleared value one edge later, which
only a reset shorter than the specified 4 cycles can reach.  The flat
timing is the project's own check, with the levels' netlists and SPEFs.
