.. ====================================================================
.. top_clock_tree.rst   Top clock tree against the tiles' insertion delay
.. ====================================================================

=====================================
Top clock tree and hold repair
=====================================

1 Tree against the tile views
=============================

The tree runs from ``clk`` to the top's 3,545 scan flops, its 10 clock
gates and the eight tile ``clk`` pins.  The tiles' pins are sinks whose
insertion delay comes from their Liberty (``max_clock_tree_path``, 263
to 335 ps at SS and 147 to 184 ps at FF), so the builder reaches the
tile pins early and the top's own registers late.  The first tree
(tile views of 23:06) read as follows, placement wires, mode merged.

==========================  ==============  ==============
Arrival of ``clk``          SS (ps)         FF (ps)
==========================  ==============  ==============
Tile pins                   185 to 233      103 to 136
Top registers               491 to 547      261 to 308
==========================  ==============  ==============

The tile pins plus the view's insertion delay meet the top's registers
at SS, as meant.  Hold then failed at 1,498 operand registers in the
north band (worst -37.6 ps at FF), because the tile's read registers
sit near the early end of its insertion range, while the tree meets the
latest register.  The same offset cost the replay row 12.7 ps of setup
at the far tiles.  Hold repair took 5,209 buffers.

2 Tile pins moved later
=======================

Each tile's ``clk`` pin now gets BUFx4 cells in front of it, one at a
time, while the worse of two hold slacks grows: at the tile's inputs
and at the operand registers that its read data feeds.  One buffer
adds about 15 ps at FF and 30 ps at SS.  A trial with the same count
on every tile gave the figures below.

=======  ================  ===============  ===============
Buffers  Operand hold      Tile input hold  Tile input setup
=======  ================  ===============  ===============
0        -37.6 (1,498)     +25.2            -12.7
1        -22.6 (593)       +8.3             +24.4
2        -7.3 (44)         -8.9 (10)        +54.1
3        +8.1              -26.2 (31)       +83.8
=======  ================  ===============  ===============

Slacks are worst ends in ps, with the failing count in brackets.  The
stage report ``7_cts.tile_clock.rpt`` gives the count that each tile
took, one or two in the final run.

3 Hold repair
=============

Ports see the deep tree too: inputs are timed from the mean arrival
(``-min 0``), and the 5% derates on 470 ps of tree leave the port
registers 40 to 62 ps short of hold at SS.  The repair also padded ends
that met its margin, and inserted thousands of cells for a few
hundred failing ends.  Two changes were made.  Hold repair alone may
use the HB delay cells, which the platform bars elsewhere, and the
repair is asked for failing ends only, through the router's option in
``HOLD_TOOL_ARGS``, which these runs gave on make's command line.  The
margin is 3 ps after the tree and on global routes,
and 2 ps on extracted wires.

The stage figures below are mode merged on placement wires.  The last
column ran on the tile views of 23:33, the others on those of 23:06.

===========================  ===========  ===========  ===========
Figure                       First tree   Pins later   Now
===========================  ===========  ===========  ===========
Setup WNS, SS (ps)           +4.5         +6.6         +36.0
Hold WNS, FF (ps)            +5.0         +8.3         +3.5
Hold buffers after the tree  5,209        2,103        1,038
Cells (tiles out)            18,052       14,734       16,708
===========================  ===========  ===========  ===========

4 Not checked
=============

The tile views carry one insertion range for all of a tile's
registers, so the offset is judged on the top's side only.  Flat timing
through the tiles has not been run.
