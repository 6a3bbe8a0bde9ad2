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
build itself is recorded in section 5.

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
