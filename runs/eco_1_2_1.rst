.. ====================================================================
.. eco_1_2_1.rst   Broadcast packet as a metal-only change, trials
.. ====================================================================

======================================================
Release 1.2.1: broadcast packet as a metal-only change
======================================================

The change makes a configuration packet with ``ld_data`` bit 16 set
configure every tile (interface specification, sections 4.2 and 5.4,
meeting cases M17 to M19).  It is carried onto the routed release 1.2
top with the spares of the specification's section 11 and judged with
its own sign-off configuration.  A first form, which put the broadcast
into the next state of the load port's tile targets and the buffer's
load-hit registers, missed setup by 161 ps (section 1).  The second
form registers the broadcast at the load port in spare flops and acts
on it in the steering cycle (section 2).  It meets setup and hold, the
band and the mask rules, and is the change of release 1.2.1.  Figures
of the first form are from the layouts of commit 3d2abe4, those of the
second form from the working build of commit 875f7a3 and its
clean-checkout release run (runs/release_1_2_1.rst), with sign-off
1.6d.

1 First form
============

1.1 The change
--------------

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
in the broadcast's lines; three deliberately broken copies of the patched RTL
(buffer ignores the broadcast, broadcast misses a tile, bit 16 acts on
every row) each failed ``broadcast`` and both ``random`` runs.

1.2 Trials
----------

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

1.3 Finding against the plan
----------------------------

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

1.4 Layout of the change
------------------------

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
``eco_south_band`` of signoff/pending listed it until 1.2.1 closed.

The other sign-off checks of the change pass: routing (6 of 6), DRC (0
violations in the sampled windows), LVS, grid, drop, power (39.219 mW at
the peak-load workload, against 39.213 mW for 1.2), hold (+4.56 ps at
FF), gate simulation of the 12 runs, clocks, constraints and the views
(the LEF equals 1.2's).  The record check had no row for the new
configuration on this first run.

The first count of the band above was wrong about its cause.  The
change stage's incremental route keeps the guides of every untouched
net, and those guides are the 1.2 top's final ones, written after its
routed repair.  They already put 16 edges of the band one track over,
while the 1.2 band check had read the guides of the route stage before
that repair.  Section 2.5 gives the count on the change's own nets.

2 Second form
=============

2.1 The change
--------------

The load port gets one register, ``broadcast_q``, which is set at the
edge that accepts a configuration packet with bit 16, the edge at which
the tile targets and the row registers take the packet.  In the
steering cycle that follows, the broadcast acts in three places:

* the steering targets are the tile targets or the broadcast, so every
  tile takes the packet as a load and the hold decision holds any new
  writeback (case M17);
* every entry of the collision buffer stays, since the tiles drop a
  replay in that cycle (case M18);
* the oldest entry is passed over whenever the buffer holds an entry,
  so the count of section 5.4 of the interface specification advances.

Nothing is added to the next state of the tile targets or the load-hit
registers, and the broadcast acts in the same cycle as in the first
form, so the finding of section 1.3 that a registered decode comes a
cycle late does not hold.  The register does not take the raw reset:
all that it drives in the steering cycle is gated by the reset
register.  The first form's patched testbench passes unchanged on the
second form's RTL (12 runs), so both forms behave alike at the ports.

The run ``broadcast`` now ends with a directed case, written from the
interface text without reading the RTL.  In each of
12 rounds it holds writebacks of two or three tiles, then has a
broadcast accepted at the same edge as a writeback, so that the hold
decision and the replay select of one steering cycle both see it, and
lets the buffer drain and the hold limit be reached.  It fails itself
unless all 12 edges meet a writeback with at least two tiles held and
the model's counts of held and passed writebacks rise by 12 each.  The
case is also the run ``broadcast_collide``, which the bench does not
list, since sign-off allows 12 runs.  Run alone it fails on the 1.2 RTL
(``op_lane_data tile 1 is c8fa237c...``, edge 101) and on two broken
copies of the second form's RTL: the broadcast kept out of the buffer's
hold decision (edge 152) and entries not kept in the broadcast's cycle
(edge 102).

2.2 Gate patch
--------------

The gate patch (eco/broadcast_cells.tcl) maps onto 39 spares, listed
below by group.  The map report of the change stage,
``build/eco/trf_top/reports/eco_map.rpt``, names each spare.

==================  =====  =================================================
Group               Cells  Spares and place
==================  =====  =================================================
Broadcast register  5      Spare flops of the four target clusters (x = 68,
                           95 and 123 um) and one for the entries
Decode              7      West of the pins' crowded band edges, at x = 177
                           um, and a BUFx4 for the net to the flops
Tile targets        8      AO21 or AO22 next to each target register; each
                           target's QN net hands its loads but the scan
                           input to the cell
Kept entries        10     One AO21 or AO22 at each entry's replay-select
                           pin of its next state, an inverter and a buffer
Pass-over           9      Four NAND2 reading the entries' registers, the
                           OR tree and the AO21 into the count's next state
==================  =====  =================================================

Each entry's next state is one AO21 (an AOI21 and an inverter for entry
5) that takes the replay select early, with 194 to 420 ps of slack, and
the hold decision late.  The broadcast clears the select at that pin
alone, so the hold decision's path into the occupancy's adders, which
closes at 89 ps in 1.2, gains no cell.  The patch names each pin by its
way from the register's D pin, and the stage checks the kind of each
cell on the way before it maps anything.

2.3 Trials
----------

Each trial was judged on the change stage's own timing after
extraction, and the later ones also by sign-off's slack check.  The
table lists the worst setup slack of the changed top at SS.

=====  ====================================================  ========  ========
Trial  Mapping                                               Stage     Sign-off
                                                             (ps)      (ps)
=====  ====================================================  ========  ========
1      Broadcast decoded in the steering cycle from the      -636.9
       load port's registers, without a new register
2      As 1, with a BUFx4 at the row registers for the       -501.3
       long net to the targets, and the decode aimed at
       the registers
3      Decode registered at the port in one spare flop,      -132.5
       one BUFx4 to the eight targets
4      Four copies of the flop, one at each pair of          -51.3
       targets, the decode next to the pins
5      to 9: the same with other orders of mapping and       -77.5 to  -18.3
       the targets' clusters named                           -39.5     (trial 8)
10     Kept entries at their replay-select pins, off the     +9.3      +14.5
       hold decision's path
11     to 15: band: decode behind input buffers, pass-over   -32.2 to  +8.6
       from an any-entry tree, entries read next to their    +7.9      (15)
       registers
16     Entries 4 to 7 read from their slackest copies        +8.6      +12.2
17     to 19: no raw reset, port inputs behind buffers,      +8.9 to   +12.1
       decode west of the pins' crowded edges                +9.7      (19)
=====  ====================================================  ========  ========

Trials 1 and 2 are the second form as section 11.5 of the specification
had named it.  The row registers stand 90 um from the tile targets, and
the decode, the long net and the target cell took 850 ps from the
clock against a required 730 ps, so the decode was registered in spare
flops from trial 3.  In trials 4 to 9 each kept entry took an OR in
series with its next state, after the hold decision, at 60 to 150 ps
each against 89 to 144 ps of slack there.  Trial 10 moved the entries'
cells onto the replay-select pins and met timing.  Trials 11 to 15
mended the band, and trials 17 to 19 sign-off's electrical check (a
port feeding a spare without a buffer).  Trial 11 showed that a tap on the reset's hold
buffer took its 18 ps into the load-hit registers.  Trial 19 is kept.

2.4 Paths
---------

Sign-off reads setup at SS at +12.1 ps and hold at FF at +4.55 ps on
the changed top, on paths that pass no used spare.  The setup path runs
from entry 3's register into tile 7's replay data, whose register's QN
net now also drives a spare NAND2 of the pass-over.  1.2 read +17.8
and +4.56 ps.  The worst paths through a used spare, from the change
stage's own timing after extraction, are listed below: setup at SS from
the load port's valid into a copy of the broadcast register, and hold
at FF from a tile target into an entry's tile register.

.. code-block:: text

     450.0   904.6 ^ input external delay (ld_valid)
       2.1  1064.8 ^ spare_s6_1_AOI22x1_5/A2 (AOI22x1_ASAP7_75t_R)
      28.3  1093.0 v spare_s6_1_AOI22x1_5/Y (AOI22x1_ASAP7_75t_R)
      27.1  1120.2 ^ spare_s6_1_NOR2x1_4/Y (NOR2x1_ASAP7_75t_R)
      70.1  1190.7 ^ spare_s6_0_BUFx4_2/Y (BUFx4_ASAP7_75t_R)
      16.2  1206.9 ^ spare_s2_0_SDFHx1_9/D (SDFHx1_ASAP7_75t_R)
            1300.3   data required time
              93.4   slack (MET)

     238.1 v spare_s3_0_AO21x1_6/A1, from u_load_port.target_q[3]
     253.5 v spare_s3_0_AO21x1_6/Y (AO21x1_ASAP7_75t_R)
     273.1   data arrival time, u_buffer.g_entry[3].tile_q[0]
      52.8   slack (MET)

Flat timing of the changed top with its eight 1.2 tiles (``make
eco-hier``) gives ``func`` setup at SS of +11.16 ps and hold at FF of
+6.78 ps, and register skew of 19.0 ps in the tile and 38.9 ps at the
top at SS, as in 1.2.

2.5 Band
--------

The change stage routes the touched nets alone: its incremental route
keeps the start guides of every other net (19,004 of the 19,043 nets of
1.2 in trial 19), and the start guides equal the 1.2 database's for all
19,043.  ``make eco-band`` counts the
band on the change's guides and takes an edge as over only where a net
of the change crosses it (``--base`` with the start guides).  The 1.2
guides put 16 edges one track over, at the load port's pins (x = 187
to 195 um, 6 on M2, 10 on M6), and no net of the change crosses any of
them.  Trial 13 crossed one M4 edge at x = 140.8 um with a copy of entry
2's register, and trials 17 and 18 crossed ten M6 edges with row bit
4's input net, and both were moved (section 2.3).  The
test of the band check fails on a changed net across an over edge.

2.6 Masks
---------

The streams of 1.2 and 1.2.1 differ on the layers below and on no base
layer (``make eco-masks``).  M1 gains 42 shapes, all on existing M1
(XOR area 0), so its mask does not change.  The check still fails on
the 1.2 stream with one spare NAND2 moved by a site.

=========  ==========  ===================
Layer      GDS number  XOR area (um2)
=========  ==========  ===================
M2         20/0        7.637
V1         21/0        0.082
V2         25/0        0.189
M3         30/0        5.798
V3         35/0        0.118
M4         40/0        11.641
V4         45/0        0.076
M5         50/0        2.065
V5         55/0        0.053
M6         60/0        14.978
V6         65/0        0.066
M7         70/0        1.688
=========  ==========  ===================

2.7 Function and equivalence
----------------------------

On the patched copy the bench's 12 runs pass, the top's mutants are
caught at 30 of 30 and 20 of 20, and coverage is 100% of lines (118)
and branches (36).  Sign-off's equiv check proves the changed netlist
equal to the resynthesized patched RTL, in which the five spare flops
stand for the one register, and the rtl check proves it equal to the
patched RTL.  The frozen check finds no change to base layers,
placement, clock tree, pins, pin order, outline or ports: 0 cells
added, removed, resized or moved, 85 nets rerouted.  The five used
spare flops stay off the scan chains.
