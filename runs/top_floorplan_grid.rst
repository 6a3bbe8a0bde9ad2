.. ====================================================================
.. top_floorplan_grid.rst   Top outline and bump-fed supply grid
.. ====================================================================

=================================
Top outline and bump-fed grid
=================================

1 Outline
=========

The outline follows from the tile abstract of the tile flow (50.274 by
92.07 um, 341 rows).  The eight tiles sit in one row at y = 20.52 um,
tile 0 at x = 3.024 um and every next one 53.298 um further east, so
each channel is 3.024 um wide.  The floorplan report gives the figures
below.

==================  ==================
Item                Value
==================  ==================
Die                 429.408 x 119.070
Aspect ratio        3.61
South band          20.52 um, 76 rows
North band          6.48 um, 24 rows
Channels and ends   3.024 um
Bumps               9 x 3 (y = 0, 50, 100)
==================  ==================

The north band was first 5.4 um.  At that height the placer put 518 of
the 2,064 operand registers into the south band, so that their read
data crossed the tiles twice on M7 (M7 use rose from 11% to 46% of its
tracks).  The band is now 6.48 um, and the registers that each tile's
read data feeds are fenced above that tile, with the inverters and port
buffers that follow them.  The fence admits no other cell, and without
those the port buffers were pushed into the south band.

2 Grid
======

The grid was sized by ``make top-ir``: vectorless power at SS with the
inputs switching every other cycle and other nets a quarter of the
cycles, and 8 mW drawn at each tile's M6 pins.  At the same activity
the synthesized tile reads 7.6 mW without wires, and the routed tile
17 mW, which counts every gated clock as running.  That is 72.8 mW in all, 116 mA on each
rail, or 1.4 W/mm2.  The budget is 1.6% of 0.63 V, 10.1 mV.

M8 and M9 are 0.4 ohm a square.  A VDD bump of the checkerboard feeds
about 10 mA over 5,000 um2, a circle of 40 um radius, entering at its
8 um pad.  Over an even sheet the drop is about
I x Rs x (ln(40/8) - 0.5) / 2 pi = 0.177 x I x Rs, so 6 mV needs an
effective sheet of 3.4 ohm a square, a pitch over width below 8.5 on
each layer.  The first grid had 1.6 um straps every 25 um (15.6).  M7
(0.544 um every 10.8 um a net) carries tile current at most 6 um to an
M8 strap, and by the same kind of estimate drops under 0.5 mV.

The drops measured at each step are listed below.  The first four rows
ran on an earlier outline with a stand-in tile abstract (39.15 by
118.80 um, boundary registers only), at 70.6 mW.  The last two ran on
the tile flow's views.

==============================================  ========  ========  ========
Grid                                            VDD (%)   VSS (%)   Overflow
==============================================  ========  ========  ========
M8, M9 1.6 um every 25 um (stand-in)            3.97      5.18      44
M8, M9 1.6 um every 12.5 um (stand-in)          3.31      2.95      44
M8, M9 1.6 um every 6.25 um (stand-in)          2.64      2.44      44
Three M6 pairs in the south band (stand-in)     1.85      2.17      11
M8, M9 2.0 um, M5 every 10.8 um a net           1.79      1.54      18
M5 every 5.4 um a net                           0.98      1.07      10
==============================================  ========  ========  ========

The worst points left were the rails of the south band, not the mesh.
With M5 every 10.8 um a net, the worst pin was a buffer-entry clock gate
(``u_buffer.g_entry[5].u_gate.u_icg``), which drives its whole entry
before the clock tree, on rails that reach the next strap 5.4 um away.
The tiles' pins see 0.52% (VDD) and 0.69% (VSS).  The overflow of the
same two runs fell from 18 to 10, but the placements differ, so that
change is not all the straps' doing.

The grid that stands is listed below.

=====  ========  ==============  ========================================
Layer  Width     Pitch a pair    Placement
=====  ========  ==============  ========================================
M1-M2  0.018     rails           Cell rows of both bands
M5     0.120     5.4 um          Bands, nets 2.7 um apart
M6     0.288     pairs           Three in the south band, one in the north
M7     0.544     10.8 um         Whole die, onto the tiles' M6 pins
M8     2.000     6.25 um         Whole die, first VDD centred at 1.2 um
M9     2.000     6.25 um         Whole die, supply pins, bump landing
=====  ========  ==============  ========================================

Every pad of 16 um holds M9 of its own bump's net, the half pads on the
west and south edges too.  ``scripts/top_bumps.py`` writes the 497
feed points (304 VDD, 193 VSS) into ``signoff/trf_top.toml`` and fails
when they differ from the grid.

3 Not checked
=============

The power is an estimate, not the workload.  The 2.0 um M8 and M9
straps (the layers' widest) and the M6-M7 cut pitch of 0.34 by 0.08 um
have not been through DRC yet.  Sign-off's ir check has not run.
