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
Setup WNS, SS (ps)                  +39.9            +4,997.0
Hold WNS, SS (ps)                   +17.6            +17.6
Hold WNS, FF (ps)                   +2.2             +2.2
TNS, setup and hold (ps)            0.0              0.0
==================================  ===============  ===============

Detailed routing ended with no violation.  The top holds 16,226 cells
and 2,405 um2 of cell area, 1,398 of them hold cells, and 283 mm of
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
neither was kept.  The final route leaves 4 edges in the south band,
and ``make top-check`` fails on them.  The map is
``build/trf_top/8_route_congestion.png``.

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
again.

The first sign-off run could not judge placement, because OpenROAD's
``check_placement`` stops on a core whose rows leave out the span of
the tiles (a range error at row 433 of 96).  Rows now also run in the
channels and end margins, two sites clear of the tiles.  Rows that
touched the tiles gave 10,944 shorts of the rails against them.

===============================  =================  =================
Figure                           First final        Final
===============================  =================  =================
Setup WNS func, SS (ps)          -25.8              +39.9
Hold WNS, FF (ps)                +2.9               +2.2
Cells (tiles out)                23,010             16,226
Hold cells in routing            4,222              613
Router violations                0                  0
South band overflow              4                  4
===============================  =================  =================

4 Sign-off, partial
===================

``make top-signoff-partial`` (``--only
slack,electrical,clocks,placement,routing``) passed every item::

    PASS  placement    4 of 4 items passed, 9 s
    PASS  electrical   13 of 13 items passed, 89 s
    PASS  slack        36 of 36 items passed, 90 s
    PASS  routing      6 of 6 items passed, 116 s
    PASS  clocks       10 of 10 items passed, 189 s
    figures: ... setup_slack_ns=0.052153 hold_slack_ns=0.000808

Its clock figures are 477 ps of latency, 44.5 ps of skew, 26.1 ps of
port skew and 44.0 ps of clock slew.

5 Open
======

The south band keeps 4 edges one track over the derated capacity.
Hold at FF passes by 0.8 ps in sign-off.  The slack is judged on the
tile views, not flat.  Drop, DRC, LVS and the other whole-run checks
are in ``top_signoff.rst``.
