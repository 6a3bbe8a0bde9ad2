.. ====================================================================
.. integration.rst   Finial-TRF chip integration notes
.. ====================================================================

============================
Finial-TRF integration notes
============================

1 Block
=======

Finial-TRF (``trf_top``) is a hard block in ASAP7 that sits between a
GPU sub-partition's load/store unit, on its south edge, and the matrix
engine, on its north edge.  It holds eight hardened tiles (``trf_tile``)
in a row along the north edge and the top's own logic in bands below and
above them.  Both levels are signed off at 1.0 GHz at the SS corner
(0.63 V, 100 C) in mode ``func`` and at 100 MHz in the scan shift mode
``shift``.

The ports and transfer rules are given in the interface specification
(Finial-TRF interface), and the organization, floorplan and budgets in
the design specification (Finial-TRF design specification).  The tables
that depend on the layouts are generated from the final layouts and
their sign-off runs by ``make integration-tables``, and each names the
run that it comes from.

Release 1.2 keeps the outline, the pins and the port budgets of
release 1.0: the PIN sections, SIZE and ORIGIN of both LEF abstracts
equal those of 1.0 (``make pins-check``), and so does the rest of each
abstract.  It adds spare cells to both levels (design specification,
section 11), so the cells, the clock trees, the insertion delays
(section 4.2), the Liberty views, the supply current and the GDS
changed, and the chip must take them over.  The top's registers are
now clocked 432 ps after ``clk`` at SS on average, and the chip's tree
must balance ``clk`` to the mean arrival of section 4.2.

Release 1.2.1 changes the top by metal alone: the masks of M2 to M7 and
V1 to V6.  Its LEF abstract equals 1.2's and the tile is unchanged.  Its
Liberty views are in ``views/trf_top_eco1/`` of its release commit
da4ad5a, within 1.94 ps of flat timing, and its GDS, netlist, SPEF and
constraints come from ``make eco-handoff`` there.  The chip takes over all of them but the LEF; the clock
tree, the insertion delays, the pins and the supply are those of 1.2.
A configuration packet with ``ld_data`` bit 16 set now configures every
tile, so a matrix engine built for 1.2 must keep that bit clear on
one-tile packets.  Five spare flops hold the new broadcast register.
They stay off the scan chains, whose order and lengths are those of
1.2, so the register and the decode that only it reads are not tested
by the chains.

Release 1.3 is the same block at 1.15 GHz, in the same outline with the
same pins, and carries the broadcast in its RTL.  Section 8 lists what
differs for chip integration between the grades.

Release 2.0 builds both grades from one RTL, that of the 1.15 GHz grade,
and replaces 1.2.1 as the 1.0 GHz part.  Section 9 lists what differs
for chip integration between 1.2.1 and 2.0.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle whose origin is its lower-left corner.  It is
placed in orientation R0, so that its south edge (y = 0) faces the
load/store unit and its north edge faces the matrix engine.

.. include:: generated/outline.rst

2.2 Pins
--------

Signal pins lie on the south and north edges only.  They are grouped
below by interface, and each tile's scan pins lie below that tile and
its operand outputs above it.

.. include:: generated/pins.rst

The offset of every pin is listed in the generated pin list
``generated/trf_top_pins.csv`` beside these notes, and the LEF abstract
of section 7 holds the same shapes.

2.3 Abutment
------------

The load/store unit abuts the south edge.  It drives the load and
writeback ports and takes ``ld_ready``, ``wb_ready`` and the two error
pulses, within the spans of the load port and writeback port rows of
section 2.2.  ``clk``, ``rst_n`` and ``scan_en`` enter between those two
spans.  The matrix engine abuts the north edge and takes the operand
outputs of tile k above tile k.  Every output was timed into a load of
5 fF, so the neighbour's input and its wire to the pin must stay within
that load, or the neighbour must buffer at the edge.

The supply straps end at the outline as pins.  The M9 straps run the
whole height, the M8 straps end at the west and east edges and the M7
straps at the south and north edges.  A neighbour's grid may join them
on the same net at the listed offsets.

.. include:: generated/supply_pins.rst

2.4 Routing layers
------------------

The tile routes its signals on M2 to M6 and the top on M2 to M7, within
the sign-off limits of M6 and M7 for the two levels.  M8 and M9 carry no
signal wire and hold only the VDD and VSS straps, as the routed wire of
each layer shows.

.. include:: generated/layers.rst

The chip routes no signal over the block.  M1 to M7 hold the block's
cells, signals and straps across the whole outline, and M8 and M9 its
grid, on which the bumps land.  The chip may continue its own supply
straps into the block's M8 and M9 straps of the same net, and nothing
else.

3 Supply
========

3.1 Bumps
---------

The grid is fed only from a bump array at a pitch of 50 um, whose origin
is the outline's lower-left corner.  Bump (i, j) sits at (50i, 50j) um,
VDD where i + j is even and VSS where it is odd, each on a 16 um pad.
Inside each pad the bump meets the M9 straps of its own net at a point
every 2 um along each strap, clipped to the outline.  Sign-off holds the
supply ideal at exactly these points, so the block must be placed with
its lower-left corner on a VDD bump of the chip's array, and the chip's
bump map must hold a bump of the listed net on every position below.

.. include:: generated/bumps.rst

3.2 Current
-----------

Sign-off takes the power at SS, the corner of the timing limit, from the
gate-level activity of the peak-load workload in mode ``func``, and each
tile counts with the power of its own run.  Each rail carries that power
divided by the supply voltage.

.. include:: generated/supply_current.rst

3.3 Static drop
---------------

The limit is a static drop of at most 3% of the supply on each rail at
1.25 times the peak-load power, counted from the supply to the cells.
Sign-off measures each level's drop at the peak-load power itself, with
the supply held ideal at the bump feed points for the top and at the M6
supply pins for the tile.  Static drop in a resistive grid is linear in
the load currents, so the drop of every node at 1.25 times the load is
1.25 times its measured drop, and the drops of the two levels add at the
tiles' cells.

.. include:: generated/ir_drop.rst

The package, the bumps and the chip's supply network up to the bump
feed points must stay within what is left on each rail, at 1.25 times
the peak-load power.

The maps below show the worst drop in each bin at 1.25 times the
peak-load power, in bins of 1 um for the top and 0.25 um for the tile,
north up.  Red is the level's share of the 3% at that load, 2.0%
(12.6 mV) on the top's maps and 1.0% (6.3 mV) on the tile's, and dark
grey bins hold no supply pin.  ``make ir-maps`` draws them with the
table above.

.. image:: figures/trf_top_ir_vdd_125.png
   :alt: VDD drop of the top at 1.25 times the peak-load power

.. image:: figures/trf_top_ir_vss_125.png
   :alt: VSS drop of the top at 1.25 times the peak-load power

.. image:: figures/trf_tile_ir_vdd_125.png
   :alt: VDD drop of the tile at 1.25 times the peak-load power

.. image:: figures/trf_tile_ir_vss_125.png
   :alt: VSS drop of the tile at 1.25 times the peak-load power

4 Clock and port timing
=======================

4.1 Clock
---------

The block has one clock, ``clk``, whose pin lies at the centre of the
south edge.  It runs at 1.0 GHz in mode ``func`` and at 100 MHz for scan
shift in mode ``shift``, on the same pin.  Both levels were closed with
30 ps of setup and 8 ps of hold uncertainty, 5% early and late derates on
cells and nets, and a propagated clock.  The constraints set no clock
transition.  Every input, ``clk`` included, is driven by a
BUFx4_ASAP7_75t_R instead, so the block expects at its clock pin an edge
as sharp as that buffer gives into the pin, and its insertion delays
include that buffer.

4.2 Insertion delay and skew
----------------------------

.. include:: generated/clock_insertion.rst

The tiles' registers are clocked after the top's on purpose, so that the
broadcast keeps its hold margin at the tile pins (Finial-TRF design
specification, section 6.1).  Paths between the levels are judged by
the flat timing of both levels, which passed at every mode and corner on
the signed-off layouts of release 1.1 (commit c4ff641), with setup
+12.7 ps in mode ``func`` at SS and hold +7.5 ps at FF (run
hier-flat-timing).

The clock report times mode ``func`` only.  In mode ``shift``
``scan_en`` opens every clock gate and the tree is the same, and the
sign-off run gives the same arrivals in both modes.

.. include:: generated/clock_ports.rst

The chip's clock tree must treat the ``clk`` pin as a sink whose
insertion delay is that mean arrival, so that the block's port registers
are clocked in step with the registers of the load/store unit and the
matrix engine.  Any difference counts against the port budgets of
section 4.3.

4.3 Port budgets
----------------

The block was closed against the port budgets listed below.  Every delay
counts from the mean clock arrival of section 4.2, not from the ``clk``
pin.  Each input was driven by a BUFx4_ASAP7_75t_R and each output
loaded with 5 fF, in both modes.

===============  =========  =========  ==========  ========  ====================================
Group            Direction  func (ps)  shift (ps)  Min (ps)  Ports
===============  =========  =========  ==========  ========  ====================================
Inputs           input      450        4,500       0         Every input but ``clk``
South outputs    output     450        4,500       0         ``ld_ready``, ``wb_ready``,
                                                             ``ld_row_error``, ``wb_row_error``,
                                                             ``scan_out``
Operand outputs  output     350        3,500       0         ``op_*``
===============  =========  =========  ==========  ========  ====================================

The chip must hold its side of each port to the rules listed below, at
each corner, with the same uncertainty and derates.

===============  ==================================================
Group            The chip must
===============  ==================================================
Inputs           deliver each input at its pin at most 450 ps after
                 the mean arrival (4,500 ps in mode ``shift``), and
                 change it no earlier than the mean arrival.  Each
                 input is driven at least as strongly as a
                 BUFx4_ASAP7_75t_R.
South outputs    fit the path from the pin to the capturing
                 register, plus that register's setup time, less
                 the delay of its clock behind the mean arrival,
                 into 450 ps (4,500 ps in mode ``shift``).
Operand outputs  fit the same sum into 350 ps (3,500 ps in mode
                 ``shift``).
Every output     keep the capturing register's hold time, plus the
                 delay of its clock behind the mean arrival, less
                 the shortest path from the pin, at 0 ps or below,
                 and the load on the pin at 5 fF or below.
===============  ==================================================

5 Reset
=======

``rst_n`` is synchronous and active low, with a minimum length of 4
cycles.  The top registers it once and each tile registers the top's
copy again.  Reset clears only control state: the valid bits, the
collision buffer's occupancy and order, the starvation count, the ready
registers, the configuration and phase registers and the error pulses.
Bank contents and the data and pipeline data flops are not reset.  A
writeback held in the collision buffer at the reset edge is discarded.
A row offered at the reset edge is discarded too, although ready was
high before that edge, so the load/store unit must not count it.

The state of each port after reset is listed below.  The cycle after
reset is the cycle that follows the first edge that samples ``rst_n``
high.

===================================  ========================================
Port                                 After reset
===================================  ========================================
``ld_ready``, ``wb_ready``           Low in every cycle that follows an edge
                                     sampling ``rst_n`` low, and high in the
                                     first cycle after reset.  Each port
                                     accepts its first transfer at the edge
                                     that ends that cycle.
``ld_row_error``, ``wb_row_error``   Low
``op_lane_valid``, ``op_row_valid``  Low until a configuration packet takes
                                     effect
``op_phase``                         0 for the first four cycles after reset,
                                     then one step a cycle, modulo 8
``op_lane_data``, ``op_row_data``    Not reset.  A row not written since
                                     power-up reads an unknown value.
``scan_out``                         Not reset
===================================  ========================================

The rules are given in full in the interface specification (Finial-TRF
interface, section 7) and the reset pipeline in the design specification
(Finial-TRF design specification, section 4.2).  The four-state
simulation of the final netlists left no control output unknown after a
reset of 4 cycles from an unknown state (check-reset-top on the
signed-off layouts of commit ad5ee14).

6 Test
======

The block is full scan with 36 chains, which start and end at top ports
and do not cross a tile boundary.  Chains 4k to 4k+3 lie in tile k and
chains 32 to 35 in the top's own logic.  Their pins are listed in
section 2.2.  The chains of release 2.0's final netlists at 1.0 GHz are
listed below, from the scan shift simulation (check-scan-top in the
release run of 2.0, 37 checks passed); k is a tile's index, 0 to 7.

==========  ========================================  ======  ====================
Chains      Ports                                     Flops   At ``scan_out``
==========  ========================================  ======  ====================
4k          ``scan_in[4k]``, ``scan_out[4k]``         1,151   Inverted
4k + 1      ``scan_in[4k+1]``, ``scan_out[4k+1]``     1,173   Inverted
4k + 2      ``scan_in[4k+2]``, ``scan_out[4k+2]``     1,180   True
4k + 3      ``scan_in[4k+3]``, ``scan_out[4k+3]``     1,133   Inverted
32          ``scan_in[32]``, ``scan_out[32]``         887     Inverted
33          ``scan_in[33]``, ``scan_out[33]``         884     True
34          ``scan_in[34]``, ``scan_out[34]``         887     Inverted
35          ``scan_in[35]``, ``scan_out[35]``         888     True
==========  ========================================  ======  ====================

Each scan flop (SDFH) stores its scan input and drives the next flop's
scan input from its inverting output QN, and no inverter lies between
flops.  Flop n of a chain, counted from 1 at ``scan_in``, therefore holds
the ``scan_in`` bit inverted n - 1 times, and a chain of odd length
delivers its bits inverted at ``scan_out``.  The flow records each
chain's order from ``scan_in`` to ``scan_out`` in ``scan_chains.txt``
beside each level's layout.

Shift runs with ``scan_en`` high and ``clk`` at up to 100 MHz, under the
budgets of mode ``shift``.  ``scan_en`` is also the test enable of every
clock gate, so the gated bank flops shift with the rest.  Sign-off
times ``scan_en`` as a constant in each mode and does not time a change
of it.  The layout flow timed the paths from ``scan_en`` against 10 ns
(section 7), so the chip must change ``scan_en`` only while ``clk`` is
stopped, or at least 10 ns before the next rising edge and no earlier
than the mean clock arrival of the last one.

7 Hand-off views
================

``make handoff`` writes the views of both levels into
``build/handoff/trf_top`` and ``build/handoff/trf_tile``, and the LEF
and Liberty views are committed under ``views/trf_top`` and
``views/trf_tile``.  The views of the top are listed below.  The tile's
carry the same names with ``trf_tile``.

===========  =======================================  ============================================
View         Files                                    Use
===========  =======================================  ============================================
GDS          ``trf_top.gds``                          Layout with the eight tiles merged in
LEF          ``trf_top.lef``                          Abstract for placement and routing, with the
                                                      pins of section 2 and every layer blocked
                                                      over the outline
Liberty      ``trf_top_ss.lib``, ``trf_top_tt.lib``,  Timing model of each corner in mode
             ``trf_top_ff.lib``                       ``func``, without input drivers
Netlist      ``trf_top.v``                            Logic only, without physical cells, for
                                                      simulation and equivalence, with the
                                                      tile's ``trf_tile.v``
Netlist      ``trf_top_physical.v``                   With tap, fill and decap cells and supply
                                                      pins, for layout-versus-schematic
Parasitics   ``trf_top.spef``                         Extracted wires of the top, for flat
                                                      timing with the tile's ``trf_tile.spef``
                                                      on each tile
Constraints  ``trf_top_func.sdc``,                    One file a mode, resolved on the final
             ``trf_top_shift.sdc``                    layout
===========  =======================================  ============================================

The Liberty views also carry the spread of the ``clk`` insertion delay
at their corner (``min_clock_tree_path`` and ``max_clock_tree_path``).
The port budgets count from the mean arrival of section 4.2, which lies
inside that spread, so the chip's tree balances the pin to that mean and
not to either end.  No Liberty view covers mode ``shift``, which is
timed on the netlists and parasitics with its constraints.  The kit's
clock gate Liberty conditions its clock arc on ``(ENA) + (!ENA * SE)``,
so mode ``shift`` must be timed with that condition removed from the
sequential Liberty, or every flop behind a clock gate is left unclocked.
The constraints of the repository also hold a mode ``merged``, which
only the layout flow uses.  It leaves ``scan_en`` free so that hold is
repaired on the shift paths, and gives the paths from ``scan_en`` a
multicycle of 10 cycles for setup and 9 for hold.  Sign-off and the
hand-off constraints use modes ``func`` and ``shift`` alone, which do
not carry that multicycle.

The kit has one set of extraction rules, so each level has one SPEF,
which serves the slow and the fast corner alike.  The top's Liberty
view was compared with flat timing of both levels on 336 figures (input
setup and hold, output delays, 28 ports, three corners) and differed by
at most 3.2 ps, on the scan ports that pass through the tiles' views
(``make handoff-compare``).  Its clock-to-output arcs carry no derate,
while its setup and hold already do, so a timer that reads the view
must apply the 5% derates of section 4.1 to the outputs itself.
``build/handoff/manifest.csv`` lists every file with its size, SHA-256,
commit and the layout stage it comes from.

8 The 1.15 GHz grade
====================

Releases 1.3 and 1.4 are the same block at 1.15 GHz.  Chip integration
places either grade in the same outline with the same pins: the PIN
sections, SIZE and ORIGIN of both grade abstracts equal release 1.0's
(``make pins-check`` in the grade), the bumps and supply grid are those
of 1.2, and so are the reset, the scan chains and their lengths.  What
differs is listed below.

==================  ======================  ======================  ======================
Item                1.0 GHz (1.2, 1.2.1)    1.15 GHz, 1.3           1.15 GHz, 1.4
==================  ======================  ======================  ======================
Clock ``clk``       1.0 GHz, 1,000 ps       1.15 GHz, 869 ps        the same as 1.3
Inputs, ready and   450 ps                  391 ps                  the same as 1.3
error outputs
Operand outputs     350 ps                  304 ps                  the same as 1.3
Mode ``shift``      100 MHz, 4,500 /        the same                the same
                    3,500 ps
Block power, peak   39.213 mW (1.2)         46.324 mW               39.119 mW
Leakage at SS       0.339 mW                0.433 mW                0.458 mW
Mean clock arrival  432 ps at SS (1.2)      459 ps at SS (top       425 ps at SS (flat
at the top's                                sign-off)               timing)
registers
Tile input stage    free-running            free-running            clock gated by row
                                                                    target
Configuration       1.2: one tile a         in the RTL, as 1.2.1    the same as 1.3
broadcast           packet; 1.2.1: by
                    metal on the top
Views               ``views/trf_*``,        commit 7cc0d3a          ``views/trf_*_1g15``,
                    ``views/trf_top_eco1``                          ``build/1g15/handoff``
==================  ======================  ======================  ======================

Both 1.2.1 and the grade configure every tile from a configuration
packet with ``ld_data`` bit 16 set (interface specification, sections
4.2 and 5.4), so software sees one function on every part but release
1.2.  The grade's budgets keep the same share of the cycle as at 1.0
GHz (45% and 35%), and the chip's tree must balance ``clk`` to the
grade's own mean arrival, which its Liberty views carry as at 1.0 GHz.
The grade uses SLVT cells beside RVT and LVT in its logic, never in
flops or the clock tree.

Release 1.4 changes the block's power and its Liberty views, not its
ports or timing budgets at the block's pins.  Each tile's input
registers now hold their last row while no row targets the tile, so the
block draws 7.2 mW less at the peak-load workload; an integration power
model should take 1.4's figure, or scale its activity to the load.  The
top's Liberty of 1.4 was within 2.10 ps of flat timing on 336 figures
(``make handoff-compare-1g15``), and its views come from ``make
handoff-1g15`` into ``build/1g15/handoff`` with a manifest.  The 1.0
GHz grade keeps 1.2's free-running input stage.

Release 1.4.1 keeps 1.4's ports, pins, outlines, budgets, function, tile
and tile views; only the top is laid out again, so for chip integration
it differs from 1.4 in the figures below and in the top's Liberty
views, which ``views/trf_top_1g15`` now holds (those of 1.4 build from
commit 509eac9).

===============================  ======================  ======================
Item                             1.4                     1.4.1
===============================  ======================  ======================
Block power, peak load           39.119 mW               39.093 mW
Leakage at SS, block             0.458 mW                0.369 mW
Mean clock arrival at the top's  425 ps at SS (flat      406 ps at SS (flat
registers                        timing)                 timing)
Top Liberty against flat timing  within 2.10 ps          within 1.58 ps
Top setup at sign-off, SS        +11.1 ps                +6.0 ps
===============================  ======================  ======================

The chip's tree balances ``clk`` to the grade's own mean arrival, which
the top's Liberty views of 1.4.1 carry; a chip that balanced to 1.4's
views sees the top's registers 19 ps earlier with 1.4.1's, which its
own timing against the new views shows.

9 Release 2.0 at 1.0 GHz
========================

Release 2.0 lays the 1.0 GHz block out again from the one RTL on 1.2's
outline, pins, bumps, grid and spares.  The PIN sections, SIZE and
ORIGIN of both abstracts equal release 1.0's (``make pins-check``), so
the chip places 2.0 where it placed 1.2.1.  The Liberty views of both
levels have the same pins and timing arcs as 1.2.1's (2,422 pins and
2,737 arcs at the top, 674 and 1,086 in the tile,
``scripts/liberty_arcs.py``); their values change with the new layout
and must be taken over with the GDS, netlists, SPEF and constraints of
``make handoff``.  The differences are listed below (figures of the
release run of 2.0, ``runs/release_2_0.rst``).

===============================  ======================  ======================
Item                             1.2.1                   2.0
===============================  ======================  ======================
Clock, port budgets at the       1.0 GHz; 450 and 350    the same
block's pins                     ps
Tile input budgets (inside the   770 ps, minimum 0       valids 750 ps; writeback
block)                                                   buses minimum 40 ps
Configuration broadcast          by metal; 5 spare       in the RTL, as 1.3 and
(``ld_data`` bit 16)             flops off the chains    1.4; its register on a
                                                         chain
Tile input stage                 free-running            clock gated by row
                                                         target
Block power, peak load           39.219 mW               33.342 mW
Leakage at SS, block             0.339 mW (1.2)          0.3027 mW
Mean clock arrival at the top's  432 ps at SS (1.2)      417.6 ps at SS (flat
registers                                                timing)
Summed drop at 1.25 x peak       0.921% (1.2)            0.941%
Top Liberty against flat timing  within 1.94 ps          within 3.93 ps
Thresholds                       RVT, LVT                RVT, LVT
===============================  ======================  ======================

Software sees the function of 1.2.1 and of the 1.15 GHz grade: a
configuration packet with ``ld_data`` bit 16 set configures every tile.
The broadcast register and the decode that only it reads are now on the
scan chains, whose number (36) and balance hold, though their order
and lengths differ from 1.2.1's (section 6).  The chip's tree must balance ``clk`` to 2.0's mean arrival,
which the Liberty views carry, and a chip balanced to 1.2.1's views
sees the top's registers earlier with 2.0's, which its own timing
against the new views shows.

The 1.15 GHz grade of 2.0 gives release 1.4.1's GDS streams (tile
3f84b24a..., top 66c556c4...), so its views in ``views/trf_*_1g15`` are
1.4.1's and section 8 holds for it unchanged.


10 Release 2.1
==============

Release 2.1 gives release 2.0's GDS streams at both grades (1.0 GHz tile
993a6c54..., top ae0cbd52...; 1.15 GHz tile 3f84b24a..., top
66c556c4...), from a clean-checkout build of the release commit.  Its
views, netlists, SPEF, constraints and manifest are therefore 2.0's, and
so are the arcs, port budgets, power and drop of sections 8 and 9; the
LEF pins of both tops equal release 1.0's (``make pins-check``) and
each top's Liberty stays within 5 ps of flat timing
(``handoff-compare``, ``handoff-compare-1g15``).  The 1.15 GHz top's
register spread at SS (49.7 ps against release 2.1's 45 ps) and sign-off
setup (+6.0 ps against +10 ps) are open (``signoff/pending``).  A later
1.15 GHz top that closes them with the layouts of the 2.1 run record
would change its output drivers (no output port buffers, 0.43 mW less at
the top) and its clock latency; its views would then have to be taken
over whole.
