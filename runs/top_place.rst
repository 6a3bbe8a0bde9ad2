.. ====================================================================
.. top_place.rst   Top placement, scan chains and south band route
.. ====================================================================

==========================================
Top placement and south band congestion
==========================================

1 Run
=====

The top ran from its synthesized netlist through floorplan, grid, scan
swap (3,545 flops to SDFH), a first global placement, stitching of its
four chains by location and a timing-driven placement with repair, on
the tile flow's views (``make top-place``, 4 threads, under a minute).
The timing below is mode func at SS and FF with ideal clocks, 5%
derates, 30 ps setup and 8 ps hold uncertainty and placement wire
estimates (``make top-report STAGE=6_place``).

==========================  =========
Figure                      Value
==========================  =========
Setup WNS, SS               +68.5 ps
Setup TNS, SS               0.0 ps
Hold WNS, FF (ideal)        +4.6 ps
Cells, tiles and taps out   12,363
Cell area                   1,987.8 um2
Chains 32 to 35             886 to 887 flops (0.11%)
Overflow, south band        10 gcell edges
==========================  =========

The worst setup path runs from the input ``ld_row[1]``, 450 ps into the
cycle, through the buffer's hit logic to ``u_buffer.load_hits_q[1]``.
The paths into the tiles' south pins have more room, since the tile
views put the tile's input registers 263 to 335 ps into its clock tree,
which the ideal top clock does not yet match.
The early sign-off run on ``6_place.def`` passed lock, taps, sdc,
constrained and exceptions.

2 Congestion of the south band
==============================

The broadcast (426 wires) runs along the top of the south band, where
it turns up into the tiles' pins.  The router's report and its map
(``build/trf_top/6_place_congestion.png``) show the band's upper half
at about three quarters of the derated capacity.  Every edge left over
is over the 25% derate only::

    [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10
    tracks; all have free tracks.

The settings tried are listed below, overflow counted over the whole
die (all of it in the south band).  Rows marked with a star ran on the
development outline with the stand-in tile abstract.

=========================================================  ========  =========
Change                                                     Overflow  WNS (ps)
=========================================================  ========  =========
Density 0.55, M5 every 10.8 um a net (*)                   44        +147.9
M5 every 21.6 um a net, density 0.35 (*)                   8         +97.8
Three M6 pairs in the south band (*)                       7         +104.6
Cells padded one site each side (*)                        2,812     +83.5
Density held to 30% under the tiles' pins (*)              169       +103.7
North band 6.48 um (*)                                     6         +86.2
Operand registers fenced above their tile (*)              340       +65.9
Density 0.25, routability target 0.7, exponent 4 (*)       33        +104.6
Same, tile views, M5 every 10.8 um a net                   18        +69.7
Same, tile views, M5 every 5.4 um a net                    10        +68.5
=========================================================  ========  =========

Without the fences the overflow was lowest, but a quarter of the
operand registers sat in the south band, which the floorplan does not
allow.  A derate of 0.2 on M4 and M6 took the overflow to 1 edge on the
same placement, which only moves the bar, so it was not kept.

3 Open
======

The south band still has 10 edges over the derated capacity, so the
review's aim of no overflow is not met yet.  Clock tree, routing, GDS
merge and the top's sign-off run have not been done.  Hold is read
before the clock tree.
