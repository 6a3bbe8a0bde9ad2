.. ====================================================================
.. top_route.rst   Top routing, final database and GDS
.. ====================================================================

===================================
Top routing, final database and GDS
===================================

1 Run
=====

The top ran from its netlist to GDS with ``make top-gds`` (4 threads,
about a minute) on the tile views of 23:32 to 23:33 (LEF 51.408 by
92.07 um, GDS of 23:33).  The die is 438.480 by 119.070 um, with the
tiles at y = 20.52 um and 3.024 um channels.  Signals route on M2 to
M7, and M8 and M9 carry only the grid.  The final figures are listed
below, flow timing on the extracted wires of ``9_final``.

==================================  ===============  ===============
Figure                              func             shift
==================================  ===============  ===============
Setup WNS, SS (ps)                  +28.9            +5,012.5
Hold WNS, SS (ps)                   +14.5            +14.5
Hold WNS, FF (ps)                   +2.3             +2.3
TNS, setup and hold (ps)            0.0              0.0
==================================  ===============  ===============

Detailed routing ended with no violation.  The top holds 17,057 cells
and 2,539 um2 of cell area, 1,387 of them hold cells, and 302 mm of
signal wire.

2 South band overflow
=====================

The router ends once every gcell edge has free tracks, so what stays
over the derated capacity is what was left at that point.  Its
timing-driven mode kept the critical nets on the straight way at the
tiles' pin row, where the whole broadcast turns up, and gave 422 edges
over on the first tree.  Routing by congestion alone, and a derate of
0.2 in place of 0.25 on M4 and M6, where the broadcast's straight runs
need less room for pin access, gave the figures below on that same
database.

========================================  ========
Global route                              Overflow
========================================  ========
Timing-driven, 0.25 on every layer        422
By congestion, 0.25 on every layer        23
By congestion, 0.2 on M4 and M6           3
========================================  ========

Across five databases the last setting left 0 to 10 edges, each one
track over.  They lie in the gcell columns beside the M5 straps (x =
2.7 um plus multiples of 2.7 um), where the stacked vias from the rails
to M5 take M3 and M4 tracks, or, with the band straps moved to M3, in
the rows of the M6 pairs.  Moving the M6 pairs into the lower half of
the band left 3 edges, and both changes together left 10 to 19, so
neither was kept.  The final route leaves 15 edges in the upper half of
the band, each one track over, and ``make top-check`` fails on them.
The map of the band is ``top_south_band_congestion.png`` beside this
record (white squares are the edges over).

3 Faults met and their fixes
============================

The first detailed route left 395 violations, all on the north and
south edges of the die.  The band's M5 straps reached the die edge and
met the M5 pins placed before the grid.  They now end at the core, and
the route closes with none.

``repair_design`` on global routes buffered 3,364 nets into the tiles
for sharper edges, 4,004 cells that no limit asked for, and setup fell
to -47.7 ps.  It now runs only when a slew, load or fanout limit is
broken.

Scan hops between gated branches of the tree lost up to 12 ps of hold
from global routes to extraction (-7.9 ps at FF with a 3 ps margin,
-4.7 ps with 10 ps).  Hold is therefore repaired once more on the
extracted wires of the routed top, and the touched nets are routed
again.  Sign-off then found two input ports 0.4 ps short of hold at SS,
which the flow read 13 ps better, because the two pick their reference
register for the mean arrival apart.  That repair now takes the inputs
15 ps early.

The first sign-off run could not judge placement, because OpenROAD's
``check_placement`` stops on a core whose rows leave out the span of
the tiles (a range error at row 433 of 96).  Rows now also run in the
channels and end margins, two sites clear of the tiles (rows that
touched them gave 10,944 shorts of the rails against them).  Cells
placed in those rows drew current over the band straps alone, which
failed the drop check (``top_signoff.rst``), so placement blockages
keep the rows between the bands empty but for their end caps.

===============================  =================  =================
Figure                           First final        Final
===============================  =================  =================
Setup WNS func, SS (ps)          -25.8              +28.9
Hold WNS, FF (ps)                +2.9               +2.3
Cells (tiles out)                23,010             17,057
Hold cells in routing            4,222              349
Router violations                0                  0
South band overflow              4                  15
===============================  =================  =================

4 Open
======

The south band keeps 15 edges one track over the derated capacity,
against none in the plan review, while detailed routing closes.  Hold
at FF passes by 0.4 ps in sign-off.  The slack is judged on the tile
views, not flat.
