.. ====================================================================
.. grade_1g15.rst   The 1.15 GHz grade from 1.2's paths to sign-off
.. ====================================================================

===================================
The 1.15 GHz grade, release 1.3
===================================

The grade runs both levels at 869 ps with release 1.2's outlines and
pins and release 1.2.1's function in its RTL.  This record gives the
paths of the released layouts at the grade's constraints, the layouts
that led to the signed-off grade, and the grade's figures.  The release
build itself is recorded in section 4.

1 Paths of 1.2 and 1.2.1 at 869 ps
==================================

The released layouts were timed at the grade's constraints before any
layout of the grade (``make grade-paths``, at SS in mode ``func``, with
the tile's ports re-split as in the design specification, section
12.4).  The tables of every class, with the cell, wire and skew shares
of each class's worst path, are generated into runs/grade_1g15_paths.rst.
The failing endpoints are summarized below.

=========================================  =====  =====  =====  ==========  ==========
Class (worst slack in ps)                  Tile   Top    Flat   Top 1.2.1   Flat 1.2.1
=========================================  =====  =====  =====  ==========  ==========
Top steering to the tile pins              none   -115   -114   -122        -120
Tile read select and read registers        -48    none   -48    none        -48
Tile collision decision and write          -22    none   -22    none        -22
Ready registers and load-port inputs       none   -42    -42    -49         -49
Collision buffer's own paths               none   -40    -40    -51         -51
Tile input stage, operand outputs, others  none   none   none   none        none
Failing endpoints                          90     493    1,199  520         1,331
=========================================  =====  =====  =====  ==========  ==========

Every worst path is over 90% cell delay.  The worst, from the collision
buffer's valid register to tile 7's writeback register, spends 84 ps in
the register, about 330 ps in the replay select and data mux, about
330 ps in six BUFx3 repeaters across the south band, and 126 ps in the
tile, 63 ps of it in a hold buffer at the replay bus pin.  The
broadcast of 1.2.1 adds 6 to 11 ps to the top's classes.  The tile's
read select runs from the phase register through the bank's read mux
with 97% cell delay.

2 Layouts
=========

Each row below is a layout of both levels from the grade's make, read
by a sign-off run of timing and clocks (``--only
slack,electrical,clocks``) or a whole run.  The flow's threshold
recovery is described in the design specification, section 12.4.

====  ================================================  ======================  ======================
#     Change                                            Tile setup / hold (ps)  Top setup / hold (ps)
====  ================================================  ======================  ======================
1     Synthesis at 869 ps with RVT, LVT and SLVT; the   flow -0.2 / +4.4        floorplan stopped
      tile's width followed its smaller area (50.652
      um) and the top's pins fell outside its die
2     Tile core fixed at 912 sites (51.408 um), 10 ps   flow +14.0 / +4.9       flow +13.1 / +8.2
      setup margin; SLVT fill cells at the top
3     Threshold recovery to 10 ps after routing         +6.7 / -6.6 (shift),    +3.0 / +5.3
                                                        clock edge 63.6 ps
4     Replay bus minimum in both modes; a stronger      +12.9 / +4.5, clock     -1.1 / +3.6
      gate cell on rows over 80 um                      edge 68.6 ps
5     Buffers below gates over 70 um; recovery on the   +11.2 / +5.6            +7.8 / +5.9
      routed stage's own extraction, at 15 ps; top's
      routed margin 25 ps
6     The top's routed repair routed afresh with the    as 5                    see section 3
      band rounds
====  ================================================  ======================  ======================

Layout 1 missed by the flow's own timing only in the tile, by 0.2 ps,
but its SLVT share told the real cost: the tile's logic leaked 3.25
times and the top's 5.3 times release 1.2's by the Liberty's mean
leakage.  The recovery after routing returned 1,036 of the tile's 1,043
SLVT cells and 2,558 of the top's 2,831 to LVT, and most LVT cells to
RVT, within 10 ps of setup (layout 3).

Sign-off of layout 3 failed the tile's hold in mode ``shift`` on the
replay bus, whose 40 ps minimum the constraints then set in mode
``func`` alone, and one bank row's clock edge at TT: its 16 flops spread
over 97 um of half perimeter, where 1.2's widest spread over 87 um.  A
stronger gate cell made that edge worse (68.6 ps, layout 4), since the
wire, not the drive, sets it.  Gates over 70 um now get tree buffers
below them (14 of 256).

The top's recovery of layout 4 ran on an extraction made in the final
stage's own session before the database was saved, which drops the
router's patches; that extraction read the top 6.5 ps better than the
final one, and sign-off read -1.1 ps.  From layout 5 the recovery reads
the routed stage's last extraction, written after its last save, and the
top's repair on extracted wires aims at 25 ps.  Sign-off of layout 5
passed at both levels: the tile's whole run (``tile_1g15_signoff_1``)
and the top's (``top_1g15_signoff_1``, 30 checks, block 46.372 mW).

The top's final guides of layout 5 put 3 south-band edges over (x =
247 to 275 um): the routed repair's incremental route had rewritten the
guides of the nets it touched.  Rerouting the nets across those edges
with the edges derated, in three rounds, made 26, then 40, then 69
edges over, so that was dropped.  In layout 6 the grade routes the
repaired top afresh, with the band rounds of the route stage, and its
final guides have no edge over.

3 The signed-off grade
======================

3.1 Timing
----------

Layout 6 is the released grade.  Sign-off's slacks and the flat timing
of the top with its eight tiles are listed below.

==========================  ===============  ===============  ===============
Figure                      Tile             Top              Flat
==========================  ===============  ===============  ===============
Setup, func, SS             +11.2 ps         +8.7 ps          +1.2 ps
Hold, func, FF              +5.6 ps          +5.9 ps          +6.0 ps
Setup, shift, SS            +5,120.8 ps      +5,036.7 ps      +5,023.2 ps
Register skew, SS           22.8 ps          33.2 ps          -
Mean clock arrival, SS      211.5 ps         459.2 ps         -
==========================  ===============  ===============  ===============

The worst path of each level, with its cell and wire shares, is listed
below (``make grade-worst-paths``, the layout tool's timer).  Each ends
at a port, so no clock skew enters it.

=====  ===================================================  =======  ==========  ==========
Level  Path                                                 Slack    Cell delay  Wire delay
=====  ===================================================  =======  ==========  ==========
Tile   ``u_row_bank.read_data_q[56]`` to ``op_row_data``    +8.8     161.3 ps    3.1 ps
Top    ``u_output.op_lane_data[884]`` to ``scan_out[35]``   +1.2     377.0 ps    17.8 ps
Flat   the same as the top                                  +1.2     377.0 ps    17.8 ps
=====  ===================================================  =======  ==========  ==========

The top's own sign-off reads the ``scan_out[35]`` path 7.5 ps better
than flat timing, because it counts the port budget from another
register near the mean clock arrival.  Across the tile edge the worst
setup path runs from the writeback port's data register to tile 0
(+7.7 ps): 674.9 ps in the top, 13.3 ps of skew and 143.1 ps in the
tile, against shares of 589, 50 and 200 ps.  The tile's input stage
gives back what the top's steering takes beyond its share, since the
replay bus and the new writeback share the input register's mux and
neither carries a hold buffer now.  The worst hold across the edge is
+92.8 ps, so the replay bus's 40 ps minimum costs the top nothing.
From the tile back to the top the skew reads 82.4 ps against a share of
50 ps, on paths with 527 ps of slack.

3.2 Thresholds, leakage and power
---------------------------------

The threshold mix and leakage at SS are listed below from the whole
sign-off runs' power checks, beside release 1.2's (``make
grade-power``).

.. code-block:: text

    Level  1.2 (mW)    Grade (mW)  Ratio  LVT      SLVT     SLVT %  LVT (mW)  SLVT (mW)
    tile       0.0305      0.0332   1.09      288       18     0.2    0.0024     0.0017
    top        0.0956      0.1679   1.76    1,660      406     2.4    0.0541     0.0820
    block      0.3393      0.4333   1.28    3,964      550     0.5    0.0734     0.0954

    Block power 46.324 mW (1.2: 39.213 mW), at most 46.5 mW

Every level stays within its budget of twice 1.2's leakage.  The top's
406 SLVT cells, 2.4% of its logic, leak half of its total; they sit on
the steering and the collision buffer's paths that the recovery could
not slow.  Block power rose 18.1% against 15.0% from the clock alone.
By cell kind (``make grade-power-kinds``) the tile rose 671 uW, 153 uW
of it in the clock tree (67 cells in 1.2, 112 now, with the buffers
below the wide gates), and the top's own logic 1,740 uW, 693 uW of it
in repair buffers and 580 uW in scan flops.

3.3 Drop, band, spares and size
-------------------------------

The summed drop at 1.25 times peak power is 1.134% at worst (VSS,
anywhere in the top), against 0.921% in 1.2; the tile's own grid drops
0.288% and the top's 0.907% at the peak load.  The south band has no
edge over its fixed capacity on the final guides.  The spares keep
1.2's mix, with a reach of 20.6 um in the tile and 30.4 um at the top.
The block holds 108,189 placed cells by the census: 11,432 in each tile
and 16,733 in the top's own logic.

3.4 Two builds
--------------

A second clean clone of commit fc20d9f, whose flow and settings equal
the release commit's (7cc0d3a changed only the order of the sign-off
runs), built the grade's layouts alone (``make tile-1g15 top-1g15
THREADS=8``).  Its streams equal the working build's and the release
build's:

.. code-block:: text

    trf_tile_1g15  8f55d91cb2b664319e78f248693f14e43d124b5bf8a57d42965c930aae2177a7
    trf_top_1g15   36840e8ed2cf30b0f4e55af35ac607c0ee0a476e9c50f729bb63194cf91aa743

4 Release build
===============

A clean clone of commit 7cc0d3a, with no folder beside it, an empty
build folder and an empty ``HOME``, ran the command below from 07:48
UTC to 09:13 UTC (85 min 6 s) and ended with exit status 0 (run
``release_1_3`` of runs/runs.csv).  It left ``git status`` clean but for
the two new pictures of the grade, which are committed from it.

.. code-block:: text

    make release THREADS=8 SIGNOFF_ARGS=--record

Its sign-off verdicts are listed below.

=========================  ============  ========================================
Run                        Verdict       Main figures
=========================  ============  ========================================
``tile_1g15_signoff_2``    SIGNOFF PASS  27 checks; setup +11.2 ps, hold +5.6 ps, 4.161 mW
``top_1g15_signoff_3``     SIGNOFF PASS  29 checks; setup +8.7 ps, hold +5.9 ps, 46.324 mW
``tile_1g15_release_2``    SIGNOFF PASS  28 checks, release bars, the same figures
``top_1g15_release_1``     SIGNOFF PASS  30 checks, release bars, the same figures
``tile_signoff_8``         SIGNOFF PASS  1.2 tile, figures of tile_signoff_7
``top_signoff_10``         SIGNOFF PASS  1.2 top, figures of top_signoff_9
``eco_signoff_4``          SIGNOFF PASS  1.2.1, figures of eco_signoff_3
``eco_release_2``          SIGNOFF PASS  1.2.1 release bars
=========================  ============  ========================================

The streams of 1.2 and 1.2.1 equal those recorded in
runs/release_1_2_1.rst (tile 22add86d..., 1.2 top a0f371aa..., 1.2.1 top
f5bc22c0...), and their flat timing gave the recorded +17.44 and
+11.16 ps.  The grade's streams equal those of section 3.4.  An earlier
clean release of commit fc20d9f built and signed off 1.2 and 1.2.1 the
same way and stopped at the grade, because sign-off refuses the release
bars in a run that also writes the record (row ``release_1_3_first``).

5 Open and unchecked
====================

Nothing of the grade stands in ``signoff/pending``, and no target needed
a second or third attempt of the kind that the job foresaw (register
copies, a new floorplan or useful skew).  What stays thin or unchecked
is listed below.

- Flat setup at SS is +1.2 ps, on the top's operand register to
  ``scan_out[35]`` in mode ``func``, and block power is 0.176 mW under
  its ceiling.
- The tile's clock power rose 22.6% against 15% from the clock; the
  buffers below the 14 widest bank clock gates cost about 56 uW a tile.
- Decap and filler cells of LVT and SLVT have no leakage in the
  Liberty, so the leakage figures leave them out.
- The threshold recovery judges setup on the flow's extraction only;
  sign-off's slack is the judge, and hold is only judged by sign-off
  and flat timing, since the recovery only slows cells.
- Sign-off's DRC samples windows, as at 1.0 GHz.
