.. ====================================================================
.. weaknesses.rst   Known weaknesses of Finial-TRF
.. ====================================================================

================
Known weaknesses
================

The weaknesses listed here are known in the design of Finial-TRF, in
its checks and in the layouts of its releases.  The two open targets of
release 2.1, the 1.15 GHz top's spread and setup, are rows of
``signoff/pending`` and are described here too.  Items that name no
grade hold for both grades of releases 2.0 and 2.1, whose layouts are
the same.  They are thin margins, settings that have been seen to work at
one value, behaviour that no bench case covers, and limits of the kit
and of the checks.  Section 5 concerns only releases 1.2 and 1.2.1,
which are built from commit da4ad5a.

1 Timing and clock
==================

* The writeback valids end at the enables of the tile's input register
  gates, and a gate's enable setup (about 66 ps at SS) falls one gate
  delay before the registers' edge.  The tile's budget gives the two
  valids 750 ps at 1.0 GHz and 619 ps at 1.15 GHz, and the top 700 and
  569 ps of steering.  The top meets the gates' real setup through the
  tile's view.  The worst flat path into a tile is the broadcast
  register to tile 7's load gate enable at 1.0 GHz (+12.24 ps) and the
  load port's data to tile 7 at 1.15 GHz (+10.1 ps).
* At 1.0 GHz the top's sign-off hold at FF is +1.8 ps, on a collision
  buffer entry's data register, and the threshold recovery took the
  top's setup from +37.1 to +13.5 ps at sign-off.  The tile's sign-off
  setup is +5.4 ps, on a load data input whose hold buffer takes 103 ps,
  as in 1.2.
* Both writeback buses keep a 40 ps minimum input delay, which the top
  holds at the tile's view.  Flat hold at FF is +7.14 ps.
* The threshold recovery keeps 10 ps of setup in the tile and 15 ps at
  the top, as the flow's own extraction reads it.  The top's final
  extraction read 4 to 7 ps under the recovery's figure, and the
  reading of sign-off decides.
* After global placement the top's replay cells are drawn toward the
  middle of the south band by a factor of their distance
  (``TOP_REPLAY_PULL``, 0.7 at 1.15 GHz).  With release 2.1's tree the
  replay paths held at placement at 0.5 to 0.8, at global route at 0.5
  to 0.7 and at sign-off at all four; with 2.0's tree a factor of 0.5
  left flat timing at -8.7 ps.
* Open: the 1.15 GHz top's register spread at SS is 49.7 ps against
  release 2.1's target of 45 ps (and the limit of 50 ps).  Its latest
  registers sit behind clock gate copies whose clock edges reach 95 ps,
  since the tree feeds the 134 copies from 10 cells; the 40 um cut of
  their runs made the tree so.  Layouts with the copies' feeds cloned or
  without the cut met 45 ps and drew about 0.2 mW more at the top.
* Open: the 1.15 GHz top's sign-off setup is +6.0 ps against release
  2.1's +10 ps, on a replay path into tile 0.  The threshold recovery
  took all but 145 SLVT cells back, since the flow read its worst replay
  path at 14.3 ps; layouts with +10 ps or more kept 434 to 675 SLVT
  cells on those paths.
* The top's register spread moved by up to 11 ps between 2.1 layouts
  that differed only in their repairs, through the routes of the tree's
  upper nets (about 200 um on M5 to M7), which the fresh routes of the
  band rounds lay anew.

2 Power
=======

* At 1.0 GHz the top's own power is 11.188 mW against its 11.40 mW
  target, 0.212 mW of margin; the tile's is 2.769 mW against 2.95 mW.

* The tile's clock tree power depends on the leaf clusters that the
  tree builder picks.  Layouts of 1.4 gave 47, 53 and 80 buffers and
  0.72 to 0.87 mW of clock network.  The tile released in 1.4, which
  1.4.1 keeps, has 53.
* The grade's fill lists take decap and filler cells of each threshold
  in use.  The Liberty gives these cells no leakage, so the leakage
  figures leave them out.

3 Test and verification
=======================

* The grade's input gate bench ties ``scan_en`` low.  The gates' test
  enable is therefore exercised only by the scan shift simulation and
  the four-state reset runs.
* No bench case checks that the input gates open while reset is held.
  The tile's four-state reset run (``check-reset-tile``) covers it,
  because each tile chain ends at an input register run.
* The bench is limited to 12 runs, so the directed case of a broadcast
  beside held writebacks runs at the end of the run ``broadcast``.  Its
  buffer holds at most 5 entries, and a broadcast that fails to hold a
  writeback shows in 7 of its 12 rounds at seed 12.
* The tile's scan chains are about 7,000 um each by placement distance.
* Two mutants of the tile survive.  Each is a lost reset on a register
  that takes a cleared value one edge later, which is visible only
  under a reset shorter than the specified 4 cycles.

4 Flow and checks
=================

* Sign-off's DRC ran on a sample of the windows.
* The kit has one set of extraction rules, so one SPEF a level serves
  both the slow and the fast corner.  The output arcs of the top's
  Liberty carry no derate.
* By default the router's timer treats the gate inputs on one net as
  switching together.  On the flat setup path of 1.1 this read 3 ps
  worse than sign-off, and the checks across the hierarchy follow
  sign-off.

5 Releases 1.2 and 1.2.1
========================

The items below concern only releases 1.2 and 1.2.1, built from commit
da4ad5a.

* The 1.2 top's band check (``make top-band``) reads the guides of the
  route stage before its routed repair.  The top's final guides, which
  detailed routing follows and 1.2.1 keeps, put 16 edges of the south
  band one track over its fixed capacity, at the load port's pins
  (x = 187 to 195 um, 6 on M2 and 10 on M6).  Detailed routing is clean
  there, and the 1.2 check is kept as released.  The grade's check on
  the final guides (``make top-band-final``) fails on the 1.2 top with
  those 16 edges and passes on the grade's top.
* Block power is 0.081 mW under its target in 1.2.1 and 0.087 mW under
  it in 1.2.  The spare flops and the clock tree that reaches them draw
  0.205 mW of the block's power (run record Release 1.2.1 from a clean
  checkout, section 4).
* The 1.2.1 patch is written out as a cell list and mapped by a script,
  and no tool computes it.  It names cells of the 1.2 netlist by their
  path from a register's D pin, which fits only the released 1.2 top.
  The five spare flops that hold the broadcast register stay off the
  scan chains, so neither they nor the decode that only they read is
  tested by the chains.
* The locked testbench of 1.2 sends random data in bit 16 of one-tile
  packets, so it fails on the 1.2.1 RTL.  The patched testbench keeps
  that bit clear.
