.. ====================================================================
.. release_2_0.rst   Run record of release 2.0, one RTL
.. ====================================================================

====================================
Release 2.0: one RTL for both grades
====================================

Release 2.0 builds both speed grades from the RTL of the 1.15 GHz grade
of release 1.4.1 (design specification, section 14).  The 1.0 GHz part
is laid out again from it; the 1.15 GHz grade is built with 1.4.1's
settings.  All layouts ran at ``THREADS=8``.

1 First 1.0 GHz layout
======================

The first layout took the settings that the one RTL and the targets of
both grades need (ICG*DC gates barred, chains ending at input register
runs, the band's fresh route, flops of a gate pulled within 40 um, the
tile's 912 sites) and none of those that depend on the clock.  Its
whole sign-off runs failed only the checks that a new layout fails
before its views are committed and recorded (``rebuilt``, ``record``
and, at the top, ``levels`` on the tile's verdict).  The figures are
listed below.

==============================  ==================  ==================
Figure                          First layout        Target
==============================  ==================  ==================
Tile setup SS / hold FF         +5.4 / +7.7 ps      0 ps
Top setup SS / hold FF          +37.1 / +3.4 ps     0 ps
Flat func setup SS / hold FF    +33.18 / +6.2 ps    +6.2 / +2.2 ps
Tile power, peak load           2.793 mW            2.95 mW
Top's own power                 11.18 mW            11.40 mW
Block power                     33.524 mW           35.0 mW
Tile leakage at SS              0.0377 mW           0.0320 mW
Top's own leakage at SS         0.1014 mW           0.1004 mW
==============================  ==================  ==================

The tile's worst setup path is a load data input
(``ld_data[32]`` to ``u_input.ld_data_q[32]``), whose hold buffer takes
103 ps, as in 1.2.  The top's worst is a replay bit from the collision
buffer's ``valid_q[4]`` to tile 7; in flat timing its steering took
789 ps of the cycle against a 720 ps share and closed with 33 ps, since
the tile's part took 82 ps of its 200.

Power met its targets at both levels and leakage missed at both.  The
sign-off power report of the tile put 0.0095 of its 0.0377 mW in 1,162
L logic cells, and that of the top 0.0740 of 0.1014 mW in 3,219 L
logic cells.  (The flow's settings give 2,190 and 11,101, counts that
take in the L fill and decap cells, which carry no leakage.)  That names the cause of one
clock-dependent setting, the threshold recovery.  No path of this
layout missed, and the clock report, run on the second layout, read the
top's register spread at 44.3 ps at SS, within 50 ps without the 1.15
GHz grade's replay pull, gate copy span or leaf sizing, so those stay
out at 1.0 GHz.

2 Second layout: threshold recovery
===================================

The threshold recovery of the final stage (design specification,
section 12.4) now runs at 1.0 GHz with the 1.15 GHz margins, 10 ps in the
tile and 15 ps at the top.  In the tile it swapped 1,074 of 1,162
candidate L cells to R, and at the top 2,043 of 2,723 (680 taken back);
88 and 680 L logic cells are left.
Nothing else changed.

==============================  ==================  ==================
Figure                          First layout        Second layout
==============================  ==================  ==================
Tile setup SS / hold FF         +5.4 / +7.7 ps      +5.4 / +7.7 ps
Top setup SS / hold FF          +37.1 / +3.4 ps     +13.5 / +1.8 ps
Flat func setup SS / hold FF    +33.18 / +6.2 ps    +12.24 / +6.6 ps
Tile power / leakage            2.793 / 0.0377 mW   2.769 / 0.0304 mW
Top's own power / leakage       11.18 / 0.1014 mW   11.188 / 0.0597 mW
Block power                     33.524 mW           33.342 mW
Register spread SS, tile / top  not run             17.4 / 44.3 ps
==============================  ==================  ==================

The recovery cost the top 24 ps of setup on its worst path, a replay
bit to tile 7, and flat timing's worst path moved to the broadcast
register ``u_load_port.broadcast_q`` to tile 7's load gate enable, at
+12.24 ps.  The second layout is the one released; a build of the same
settings in an empty build folder gave the same streams (tile
993a6c54..., top ae0cbd52...).

3 Release run
=============

A clean clone of commit bbe15cb, with no folder beside it and an empty
build folder and HOME, ran ``make release THREADS=8
SIGNOFF_ARGS=--record`` to exit 0 in 85 min 15 s.  A first start of the same
run, on commit fd5d125, stopped in the 1.0 GHz top's GDS merge on a full
disk (errno 28), which a faulty first form of the README length check
had filled with a padding file; the check was mended before it landed,
space was freed and the run was started again on bbe15cb, whose code
differs from fd5d125 in the bank depth elaboration check alone.  The
whole runs are listed below.

===================  ==============  ======================  ====================
Run                  Level           Verdict                 Setup / hold (ps)
===================  ==============  ======================  ====================
tile_signoff_11      trf_tile        SIGNOFF PASS, 27        +5.4 / +7.7
top_signoff_13       trf_top         SIGNOFF PASS, 29        +13.5 / +1.8
tile_release_5       trf_tile        SIGNOFF PASS, 28        release bars
top_release_5        trf_top         SIGNOFF PASS, 30        release bars
tile_1g15_signoff_5  trf_tile_1g15   SIGNOFF PASS, 27        +14.8 / +6.9
top_1g15_signoff_6   trf_top_1g15    SIGNOFF PASS, 29        +6.0 / +5.3
tile_1g15_release_5  trf_tile_1g15   SIGNOFF PASS, 28        release bars
top_1g15_release_4   trf_top_1g15    SIGNOFF PASS, 30        release bars
===================  ==============  ======================  ====================

3.1 Power by level, part and kind
---------------------------------

The power check of each grade read the whole runs against release 1.2's
figures, typed in (tile 3.490 mW and 0.0305 mW of leakage, top's own
11.293 and 0.0956 mW, block 39.213 and 0.339 mW).

=====  ==========  ==========  ==========  ==========  =======  =======
Level  1.2 power   2.0 power   1.2 leak    2.0 leak    L cells  SL cells
       (mW)        1.0 GHz     (mW)        1.0 GHz
=====  ==========  ==========  ==========  ==========  =======  =======
tile   3.490       2.769       0.0305      0.0304      88       0
top    11.293      11.188      0.0956      0.0597      680      0
block  39.213      33.342      0.339       0.3027      1,384    0
=====  ==========  ==========  ==========  ==========  =======  =======

The tile's power by part, against a power-only sign-off run of the tile
that a clean clone of da4ad5a rebuilt (``make power-compare``), shows
where the 0.721 mW went: the input registers and their fan-out, which
no longer take rows that target other tiles.

===================================  ========  ========
Part of the tile (mW)                1.2       2.0
===================================  ========  ========
Load and writeback data registers    0.385     0.092
Their fan-out to the banks           0.431     0.267
Bank storage flops                   0.475     0.326
Clock gates of the input registers   0         0.017
Clock network and bank clock gates   0.748     0.663
Everything else                      1.450     1.405
Tile                                 3.490     2.769
===================================  ========  ========

By kind at the top's own cells, the release's largest changes against
1.2 are the clock tree (-82.9 uW) and the repair cells (-50.7 uW, their
leakage from 69.3 to 37.2 uW); the port buffers draw 23.2 uW more.

3.2 Other figures
-----------------

The project's own checks on the 1.0 GHz layouts gave the figures listed
below, beside those of the 1.15 GHz layouts in the same run.

==================================  ==================  ==================
Figure                              1.0 GHz             1.15 GHz
==================================  ==================  ==================
Flat func setup SS / hold FF        +12.24 / +6.6 ps    +9.48 / +7.14 ps
Register spread SS, tile / top      17.4 / 44.3 ps      16.4 / 49.7 ps
Register spread FF, tile / top      8.8 / 32.8 ps       11.1 / 33.8 ps
Summed drop at 1.25 x peak, worst   0.941% (top VSS)    1.068% (top VSS)
SLVT share, block                   0%                  0.2%
South band edges over, final        0                   0
Spare reach, tile / top             20.2 / 30.2 um      20.5 / 30.5 um
Scan balance, tile / top            4.0% / 0.45%        3.6% / 0.6%
Block census                        103,453             102,486
Top Liberty against flat timing     within 3.93 ps      within 1.58 ps
==================================  ==================  ==================

The top's spread is 5.7 ps inside its limit at 1.0 GHz and 0.3 ps at
1.15 GHz, where the cause of the top's gates' slower drive against 1.3
is still not settled.

3.3 Worst paths
---------------

At 1.0 GHz the tile's worst setup path is the load data input
``ld_data[32]`` to ``u_input.ld_data_q[32]`` through a 103 ps hold
buffer, and its worst hold path runs between two lane bank flops.  The
top's worst setup path runs from the collision buffer's ``valid_q[1]``
to tile 7's replay pins, and its worst hold path (+1.8 ps at FF) ends at
``u_buffer.g_entry[2].data_q[41]``.  Flat timing's worst setup path
runs from the broadcast register ``u_load_port.broadcast_q`` to tile
7's load gate enable (+12.24 ps), and no scan port ends it.

3.4 Streams and earlier releases
--------------------------------

The GDS streams of the release run are listed below.  The 1.0 GHz pair
equals a build of commit fd5d125 in an empty build folder of the working
checkout, and the 1.15 GHz pair equals release 1.4.1's and a build of
the one RTL in a copy of the working tree.

===============  ======================  ======================
Level            1.0 GHz                 1.15 GHz
===============  ======================  ======================
Tile             993a6c54...             3f84b24a...
Top              ae0cbd52...             66c556c4...
===============  ======================  ======================

A clean clone of release 1.2.1's commit da4ad5a (no folder beside it,
empty build folder and HOME, ``make eco-gds THREADS=8``, 158 s) rebuilt
its three streams (tile 22add86d..., 1.2 top a0f371aa..., 1.2.1 top
f5bc22c0...), and one of release 1.4.1's commit 4512ac7 (``make
tile-1g15 top-1g15 THREADS=8``, 163 s) rebuilt its two (3f84b24a...,
66c556c4...).

4 Failed or unchecked
=====================

- The first start of the release run stopped on a full disk (section 3).
- The first layout's clock report was not run; its spread is not known.
- The 1.15 GHz grade's clock-dependent top settings were not tried at
  1.0 GHz.
- The top's sign-off hold at 1.0 GHz is +1.8 ps at FF.
- The power comparison by part and kind ran on 1.2's power-only sign-off
  runs, not whole runs, of the da4ad5a rebuild.
- Sign-off's DRC ran on a sample of windows, as in every release.
