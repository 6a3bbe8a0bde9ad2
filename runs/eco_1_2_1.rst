.. ====================================================================
.. eco_1_2_1.rst   Broadcast packet as a metal-only change, trials
.. ====================================================================

=====================================================
Release 1.2.1: broadcast packet as a metal-only change
=====================================================

The change makes a configuration packet with ``ld_data`` bit 16 set
configure every tile (interface specification, sections 4.2 and 5.4,
meeting cases M17 to M19).  It was carried onto the routed release 1.2
top with the spares of the specification's section 11 and judged with
its own sign-off configuration.  Function, equivalence and the frozen
layout pass.  Setup does not: the change's new term misses by 161 ps at
SS, and the change is not signed off.  Figures are from the layouts of
commit 3d2abe4 (1.2 top of commit 1dfad66), with sign-off 1.6d.

1 The change
============

Two register groups take a new term in their next state:

* the load port's tile targets (``u_load_port.target_q[7:0]``), so that
  a broadcast reaches every tile and counts as a load to every tile in
  the hold decision;
* the collision buffer's load-hit registers (``u_buffer.load_hits_q``),
  so that no held writeback is replayed in the broadcast's steering
  cycle, which the tile would drop, and the oldest is passed over.

The term is ``rst_n & ld_valid & ready_q & (ld_row == 31) &
ld_data[16]``.  The gate patch (eco/broadcast_cells.tcl) has 27 cells:
16 OR2 into the next states, three buffers and eight gates of decode.
Sign-off's equiv check proves the changed
netlist equal to the resynthesized patched RTL (6 of 6 items), and the
rtl check equal to the patched RTL.

The locked testbench fills the ignored bits of a one-tile packet with
random data, so on the 1.2.1 RTL its packets turn into broadcasts and
its runs fail.  The patched testbench keeps bit 16 clear on one-tile
packets and adds the run ``broadcast``.  On the patched copy all 12
runs pass, the top's mutants are caught at 30 of 30 and 20 of 20, and
coverage is 100% of lines and branches.  The patched testbench fails
on the unpatched RTL (runs ``broadcast`` and ``random``, first lines
``op_row_valid is 11110101, model 10000000``).  No drawn mutant fell
in the broadcast's lines; three hand-broken copies of the patched RTL
(buffer ignores the broadcast, broadcast misses a tile, bit 16 acts on
every row) each failed ``broadcast`` and both ``random`` runs.

2 Trials
========

Each trial was judged on the changed top's own timing after extraction
(the stage's report) and the last by sign-off.  The table lists the
worst setup slack at SS of the new term and what each trial changed.

=====  ====================================================  ==========
Trial  Mapping                                               Setup (ps)
=====  ====================================================  ==========
1      Decode from the ports, cells in patch order, the      -534.6
       nearest spare of the exact kind, one buffer per
       register group
2      Cells given by function (an AO21 or AO22 as OR2 or    -197.7
       AND2, an AOI22 as NAND2), the registers' OR cells
       mapped first and each cell aimed at the cells
       mapped before it, a root buffer and one buffer per
       group, the port nets taken ahead of hold buffers
3      As trial 2, with the decode taken from the net that   -344.3
       all eight tile targets already share (the accepted
       load that targets a tile), to save three levels
4      Trial 2 on a 1.2 top repaired with 40 ps of setup     -194.8
       room at both register groups
=====  ====================================================  ==========

Trial 2 is kept.  Sign-off reads it at -161 ps on 16 endpoints
(-2.066 ns in all), all of them the two register groups.  Its worst
path is listed below (func, SS).

.. code-block:: text

    0.4500    0.8902 ^ input external delay
    0.0912    0.9831 ^ hold14820/Y (HB3xp67_ASAP7_75t_R)
    0.0680    1.0511 ^ spare_s7_0_AO21x1_6/Y (AO21x1_ASAP7_75t_R)
    0.0703    1.1214 ^ spare_s6_0_AO21x1_6/Y (AO21x1_ASAP7_75t_R)
    0.0276    1.1490 v spare_s5_0_NAND2x1_3/Y (NAND2x1_ASAP7_75t_R)
    0.0518    1.2008 ^ spare_s5_0_NOR2x1_4/Y (NOR2x1_ASAP7_75t_R)
    0.0902    1.2910 ^ spare_s4_1_BUFx4_2/Y (BUFx4_ASAP7_75t_R)
    0.0820    1.3730 ^ spare_s3_1_BUFx4_2/Y (BUFx4_ASAP7_75t_R)
    0.0874    1.4604 ^ spare_s2_1_AO21x1_6/Y (AO21x1_ASAP7_75t_R)
              1.4641   data arrival time
              1.3031   data required time
             -0.1610   slack (VIOLATED)

The capture clock of ``target_q[7]`` arrives 57 ps before the port
budget's reference register, so the new term has 413 ps from the
input's arrival to the required time, and the port's own hold buffer
takes 91 of them.  Each spare stage costs 50 to 90 ps, because the
cells are x1 RVT and the clusters stand 27 um apart, so the seven
stages of trial 2 take 477.  Trial 3 saved levels, but the shared
net arrives late (1,170 ps), behind the port decode of the original
logic.  Even with the new term free, the load-hit registers close at 4
to 15 ps in 1.2, and the OR2 alone costs 30 to 40 ps there.  Trial 4
shows that the flow's repair cannot widen that: with 40 ps of room
asked, the load-hit registers still closed at 4 to 15 ps, and the top's
own setup fell from +11.1 to +4.0 ps, so the room was not kept in 1.2.

Hold on the new paths is not at risk.  The worst hold path through a
used spare at FF, from the change's own timing after extraction, has
71.7 ps of slack:

.. code-block:: text

      0.0  220.4 ^ input external delay
     15.0  238.9 ^ input137/Y (BUFx3_ASAP7_75t_L)
     17.4  256.3 ^ rebuffer8472/Y (BUFx3_ASAP7_75t_L)
     14.9  271.2 ^ _10073_/Y (OR3x1_ASAP7_75t_L)
     21.9  293.0 ^ rebuffer5191/Y (BUFx2_ASAP7_75t_L)
     15.7  308.8 v _10074_/Y (NOR2x1_ASAP7_75t_R)
      9.2  318.0 v spare_s3_0_AO22x1_7/Y (AO22x1_ASAP7_75t_R)
           318.1   data arrival time
     71.7   slack (MET), u_load_port.target_q[3]

Sign-off's worst hold of the changed top is +4.56 ps at FF, on a path
that does not pass through the change.

3 Finding against the plan
==========================

The spare plan gives kinds and reach, but not the timing that a change
at the load port's registers needs.  A change of the collision decision
ends at registers that the load port's inputs reach within the port
budget, and at the load-hit registers, which also start the replay
select, the design's critical path.  Such a change can only be carried
by metal if those registers keep setup room that 1.2 does not have, or
if the change registers its decode and acts one cycle later, which the
interface's timing rule of section 4.2 does not allow for the hold
decision.  A wider mix or a denser grid would shorten the wires but not
give the 30 to 40 ps that the load-hit registers lack.  The design
review lists this as finding E5.

4 Layout of the change
======================

The stage used 27 spares and changed 62 nets.  Sign-off's frozen check
found no change to base layers, placement, clock tree, pins, pin order,
outline or ports (cells added 0, removed 0, resized 0, moved 0, nets
rerouted 62).  The streams of 1.2 and 1.2.1 differ on the layers below,
and on no base layer (``make eco-masks``).

=========  ==========  ===================
Layer      GDS number  XOR area (um2)
=========  ==========  ===================
M2         20/0        5.557
V1         21/0        0.066
V2         25/0        0.121
M3         30/0        4.057
V3         35/0        0.070
M4         40/0        8.415
V4         45/0        0.052
M5         50/0        1.841
V5         55/0        0.042
M6         60/0        10.713
V6         65/0        0.039
M7         70/0        0.758
=========  ==========  ===================

M1 and the layers above M7 did not change.  The check failed, as it
must, on a copy of the 1.2 stream with one spare NAND2 moved by a site
(13 layers differ, 12 of them base layers).

The change's global routes, written by the change stage, put 16 gcell
edges of the south band one track over the band's fixed capacity (6 on
M2, 1 on M4, 9 on M6, ``make eco-band``), against none in 1.2.  They are
a fresh global route of every net, without the rounds of the 1.2 route
stage that derate the band's over edges, so they do not separate the
changed nets' own share.  A count on guides rebuilt from the routed
wires gave one M4 edge over (demand 10, capacity 9, at x = 140.8 um),
on the old next-state nets of two load-hit registers that now run to
their spare.  Detailed routing of the change is clean.  The row
``eco_south_band`` of signoff/pending lists it.

The other sign-off checks of the change pass: routing (6 of 6), DRC (0
violations in the sampled windows), LVS, grid, drop, power (39.219 mW at
the peak-load workload, against 39.213 mW for 1.2), hold (+4.56 ps at
FF), gate simulation of the 12 runs, clocks, constraints and the views
(the LEF equals 1.2's).  The record check had no row for the new
configuration on this first run.

5 What was not run
==================

The change was not taken through ``--release``, which its open slack
would stop.  The flat timing and clock report across the hierarchy
were not run on the changed top, whose tile and clock tree are those of
1.2.
