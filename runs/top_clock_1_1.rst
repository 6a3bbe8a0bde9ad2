.. ====================================================================
.. top_clock_1_1.rst   Top clock distribution trials of release 1.1
.. ====================================================================

===============================
Top clock distribution trials
===============================

1 Structure
===========

The top's clock reaches the eight tile ``clk`` pins, 2,070 operand and
valid registers in the north band, 1,136 buffer-entry flops behind eight
entry clock gates, 290 port registers (268 of them behind the two
capture gates) and 49 others.  Each entry gate clocks 142 flops spread
from x = 20 to 417 um along the south band, so a tree behind one gate
spans the strip.  The top's registers must be clocked with the tiles'
registers, about 245 ps at SS after the tile pin (the view's
``max_clock_tree_path`` at the pin's edge rate), so their insertion is
the way to a tile pin plus that delay.

All trials ran on the tile of release 1.1, from the top's placement, and
were judged at the tree stage and after routing.  The spread of the
top's registers is the timer's latest arrival at their clock pins at SS,
as the own clock check reads it (limit 50 ps).  The south band is judged
by ``make top-band`` on the global routes (no edge over its fixed
capacity).

2 Designed trunk
================

The first trials replaced the tree builder's trunk with an H-tree.  It
takes ``clk`` from its pin at the south centre through a root, two
halves and four pairs of BUFx16f to one tap under each tile pin, with
branches of equal length (190 um), and the tree builder then builds a
tree below each tap.

=====  ==========================================  ==========  =====  ======  =========  ==========
Trial  Tree                                        Clock bufs  Hold   Cells   Setup      Clock mW
=====  ==========================================  ==========  =====  ======  =========  ==========
s0     tree builder, tile pins delayed for hold    433         1,792  17,739  +30.5      1.479
s1     s0 without the tile pin delays              423         1,906  17,836  n/a        n/a
a1     H-tree to 8 taps, one build of taps+gates   n/a         n/a    24,298  -103.4     n/a
a2     a1, trees behind the gates built first      n/a         1,862  17,591  +1.0       n/a
a3     a1 with 85 regional gate copies as leaves   336         2,147  17,577  +5.0       2.155
c1     s0 with the builder's gate copies           297         2,305  18,319  +1.0       n/a
=====  ==========================================  ==========  =====  ======  =========  ==========

Clock cells count the tree's buffers with the tile pin delays and the
H-tree, hold the hold cells, and cells all placed cells with the eight
tiles, on the final layout (s1, a1, a2 and c1 at the tree stage).
Setup is the worst slack in ps (sign-off's partial run for s0 and a3,
the tree stage's for the others), and clock power the tree's at the
peak-load workload, from sign-off's per-instance power.

- a1 built the trees below the taps and behind the gates in one call.
  The gates were balanced as plain sinks, so the entry flops were
  clocked at 897 ps, 480 ps after the tiles, and repair broke down.
- a2 built the trees behind the gates first.  The taps were then
  balanced, but the top's registers came out at the same insertion as
  the tree builder's own tree, because each tap tree meets the tile's
  latest register 67 ps below the tap and the trunk itself takes
  205 ps.
- a3 gave each gate a copy for every group of up to 24 of its flops in
  one tap's region, each driving its flops directly.  Timing and size
  were as good as s0, but the eight tap trees each climb to the north
  band on their own, and the clock took 2.16 mW against 1.48 mW.
- c1 let the tree builder copy gates where it can prove them.  It made
  12 copies, and the insertion stayed at 254 to 513 ps.

The insertion of the top's registers is set by the tile's own (about
245 ps at SS) plus the way to the tile pins, and a designed trunk could
shorten only the second part, by some 50 ps, at the cost above.  The
tree builder's trunk was kept.

3 Spread, edge and band
=======================

With the 1.1 tile the tree builder's tree left the top's registers
spread over 69 to 72 ps, and three to four band edges one track over.
Two causes were found.  The entry gates' trees, one for each gate over
the whole strip, reached their flops over 66 ps, and the north band's
leaves of up to 64 sinks drove rows of flops some 50 um long.  The
clock's non-default rule and its routes on M4 also took tracks from the
full band.

=====  ================================================  ======  =====  =====  ==============================
Trial  Change from the line before                       Spread  Band   Cells  Result
=====  ================================================  ======  =====  =====  ==============================
s2     leaves aim at a 60 ps edge                        68.8    4      17577  clock 1.13 mW, spread over
k1     leaves of at most 32 sinks                        47.2    2      17230  band over
k2     no non-default rule, clock on M5 to M7, M2 0.35   71.5    0      17477  spread over
f3     gate copies of 16 flops as leaves                 31.7    2      16304  band over
f4     f3 with the clock on M4                           44.4    0      16769  setup -20.1 ps (stage)
t8     f3 with eight turn-up rows                        70.6    0      18809  spread over, hold -4.4 ps
t7     f3 with seven turn-up rows                        41.3    0      16180  1,734 pins moved
p1     t7, pins from the 1.0 abstract                    48.0    0      16647  slew 61.9 ps at TT, hold -2.9
p2     copies of 12 flops, routed hold margin 8 ps       45.9    1      16195  all sign-off checks pass
p6     copies within 16 um, routed clock balance         43.2    0      17573  top 11.34 mW, block 39.47 mW
p9     p1, gates sized or split, hold margin 6 ps        37.8    0      16927  setup -7.9 ps at sign-off
kept   p2 with setup repaired on routed wires            45.9    1      16195  flat setup +17.5 ps
=====  ================================================  ======  =====  =====  ==============================

Spread is in ps at SS, band the count of edges over, cells all placed
cells with the tiles.  Each change was made for a cause read off the
layout (the registers of one gate or leaf, the crowded band rows, the
copies whose flops lay farthest apart), and each moved the three
figures in ways that routing in a full band decides.  Trial t7 also
showed that the pin placer follows the floorplan's blockages: it moved
1,734 of the top's pins, which ``make pins-check`` caught, and the top
now places its signal pins from the 1.0 abstract.

The kept layout meets every target but the band, where one M3 edge at
x = 361.95 um, y = 6.84 um carries 9 routes against a capacity of 8.
The trials that cleared the band missed the skew limit (k2, t8), setup
(f4, p9) or the block power target (p6), so the miss is listed in
``signoff/pending``.  Detailed routing of the kept layout is clean.

4 Kept tree
===========

The tree builder builds the trunk and the leaves (at most 32 sinks, a
60 ps edge at SS, no non-default rule, M5 to M7).  The top's 10 clock
gates are copied once for every run of up to 12 of their flops in x, at
the flops' centre, and the 120 gates drive their flops as leaves.  Each
tile pin has none to two BUFx4 in front of it, chosen by hold slack.
The routed stage sizes setup to 10 ps and repairs hold to 8 ps on the
extraction.  The figures of the whole sign-off run are in the README.

5 South band at the route stage
===============================

Three more trials changed only the route stage of the kept layout, on the
databases of the clean-checkout rebuild of commit 8df3a20 up to the
clock tree (4 threads), so that placement, the tree and its skew stayed
as they were.  The baseline route reproduced the listed miss: one M3
edge at x = 361.95 um, y = 6.84 um, demand 9 against 8, and the
router's own report had this edge as its only M3 overflow (350 edges
over the derated capacity in all, all in the band, the rest on M2, M4
and M6).

=====  ==================================================  ===========================  ==============
Trial  Change to the fresh global route                    Band check                   Extracted setup
                                                                                        before repair
=====  ==================================================  ===========================  ==============
q0     none (kept layout)                                  1 M3 edge over (9 / 8)       +3.6 ps
q1     at most 50 and then 100 rounds of overflow removal  1 M3 edge over, unchanged    +3.6 ps
q2     M3 derated by 0.35 over the whole band              M3 clear, 1 M2 edge over     -0.1 ps
                                                           (x 315.78, y 15.96, 10 / 9)
q3     edges over by the check derated by 0.5,             none over after 3 rounds     +0.4 ps
       route again, at most 4 rounds
=====  ==================================================  ===========================  ==============

The router ends its rounds once every gcell edge that is over its
derated capacity still has a free physical track, after three rounds
here, and more rounds given on the command line did not change that
(q1).  Derating M3 in the band (q2), as M2 already is, took the router's
M3 capacity below the check's and cleared M3, but the nets it moved went
to M2, where one edge came out one track over instead.  Neither trial
was kept.

A third trial (q3) took the cause, the router's stop, as given and
worked on the edges that it leaves: after the fresh global route the
stage runs the band check on the guides, derates each edge that the
check finds over by half on its own layer, in the two gcells that the
edge joins, and routes the whole top again, for at most four rounds.
On the same databases it took three rounds: the M3 edge at x = 361.95
um moved the miss to an M2 edge at x = 383.61 um, y = 17.10 um, that
one to an M3 edge at x = 75.81 um, y = 15.39 um, and the fourth check
found no edge over.  The extracted setup before the routed repair was
+0.4 ps (q0: +3.6 ps); after it the stage's own report read setup
+10.6 ps at SS and hold +8.0 ps at FF (q0: +13.9 and +8.0), with no
detailed-route violation.  Placement and the clock tree are those of
q0, byte for byte (the DEF of the clock tree stage has the same SHA-256).
Sign-off's partial runs on this layout gave setup +9.0 ps, hold +6.6 ps
and 39.207 mW for the block (q0: +12.5 ps, +6.9 ps, 39.201 mW).  Trial
q3 is the kept route stage (``band_route_rounds`` and
``band_edge_derate`` in ``flow/top/config.tcl``), and the row
``top_south_band`` left ``signoff/pending``.
