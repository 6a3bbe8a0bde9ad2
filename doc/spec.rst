.. ====================================================================
.. spec.rst   Finial-TRF design specification
.. ====================================================================

===============================
Finial-TRF design specification
===============================

1 Design
========

Finial-TRF is a transposing register file for 8x8 BF16 matrix fragments.
It sits between a GPU sub-partition's load/store unit and its matrix
engine and is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V,
100 C).  Eight identical tiles (``trf_tile``) hold the fragments.  The
top level (``trf_top``) owns the load and writeback ports, the steering
broadcast, the collision buffer, the configuration decoder and the
2,048-bit operand output pipeline.  The tile is hardened once and placed
eight times, and the top is built around the eight tile abstracts.

The ports, registers and transfer rules are given in the interface
specification.  This document gives the
organization, pipeline, clocking, floorplan and budgets.

2 Organization
==============

2.1 Sizing parameter
--------------------

The package ``trf_pkg`` holds ``BANK_ROWS = 16``.  A fragment occupies
eight consecutive rows that start at a multiple of 8, and a partial
fragment cannot hold its transpose, so elaboration stops unless
``BANK_ROWS`` is a multiple of 8.  The statement of work accepts 12 to
20 rows, and 16 is the only value in that range that holds whole
fragments.

2.2 Tile
--------

Each tile has a lane bank and a row bank of 16 rows of 128 bits, 4,096
bank flops in all.  Bank writes are clock gated per element of each row,
so 16 flops share one gate and the tile has 256 bank clock gates.  Every
bank bit has two write sources, the direct write and the transposed
write, and at most one of them is active in a cycle.  At 16 rows each
input bit fans out to 32 direct and 32 transposed destinations.

The tile's ports are listed below.  The three broadcast rows arrive on
the south edge and the read data leaves on the north edge.

================  =====  =====  =======================================
Port              Dir    Width  Description
================  =====  =====  =======================================
clk               in     1      Core clock
rst_n             in     1      The top's registered reset
ld_valid          in     1      The load row targets this tile
ld_data           in     128    Load row data (broadcast)
ld_row            in     5      Load row index (broadcast)
ld_layout         in     1      Load layout bit (broadcast)
wb_rep_valid      in     1      The replay row targets this tile
wb_rep_data       in     128    Replay row data (broadcast)
wb_rep_row        in     5      Replay row index (broadcast)
wb_rep_layout     in     1      Replay layout bit (broadcast)
wb_new_valid      in     1      The new writeback targets this tile
wb_new_data       in     128    New writeback data (broadcast)
wb_new_row        in     5      New writeback row index (broadcast)
wb_new_layout     in     1      New writeback layout bit (broadcast)
op_lane_data      out    128    Lane bank read register
op_row_data       out    128    Row bank read register
op_lane_valid     out    1      Lane bank read enable, registered
op_row_valid      out    1      Row bank read enable, registered
scan_en           in     1      Scan shift enable
scan_in           in     4      Scan chain inputs
scan_out          out    4      Scan chain outputs
================  =====  =====  =======================================

2.3 Top
-------

The top holds the port registers of both ports and the reset register at
the centre of its south band, the collision buffer of eight entries, the
configuration decoder, the steering broadcast of three rows with a valid
bit for each tile, the phase counter that drives ``op_phase`` and the
operand output registers in the north band.

3 Pipeline
==========

Stages are counted in clock edges from the acceptance edge (edge 0).  No
stage holds more than one cycle of logic.

====  ================================================  ==================
Edge  Stage                                             Placed in
====  ================================================  ==================
0     Port registers of both ports, reset register      top, south centre
1     Decode, collision buffer and steering.  Each      tile, south edge
      tile captures the load in its load input
      register and the replay or new writeback in its
      writeback input register
2     Collision decision (the load wins over the new    tile, whole height
      writeback), source select, transposed write and
      the enables of both banks' clock gates
3     Read row select and tile read registers           tile, north edge
4     Operand output registers, which drive ``op_*``    top, north band
====  ================================================  ==================

A row is readable at the operand outputs after edge 4, against the limit
of 7 cycles.  The tile takes the collision decision from its own input
registers.  The top holds a new writeback that meets the load from the
same comparison of tile indices, taken one cycle earlier, so the two
never disagree.

4 Clocks, reset and test
========================

4.1 Clocks
----------

There is one clock, ``clk``.  In mode ``func`` it runs at 1.0 GHz, the
HBM3E 8.0 Gb/s pin rate divided by eight.  In mode ``shift`` the same
port runs the scan shift at 100 MHz with ``scan_en`` high.  Neither is
asynchronous to anything in the block.  Setup uncertainty is 30 ps and
hold uncertainty 8 ps in both modes, with 5% derates early and late on
cells and nets.

4.2 Reset
---------

``rst_n`` is synchronous and active low.  The top registers it once
(``reset register``) and each tile registers the top's copy again.  Only
control state is reset: valid bits, the collision buffer's occupancy and
order, the starvation count, the ready registers, the configuration and
phase registers, and the error pulses.  Bank, data and pipeline data
flops have no reset.

The minimum reset length is 4 cycles.  The reset passes the top's
reset register and then the tile's, and while it is held every control
register behind them is cleared.  The operand valid registers take the
cleared read enables one edge later.  From an unknown state, a reset of
two cycles is therefore the shortest after which no control output is
unknown, and the four-state simulation of the netlist confirms it (one
cycle leaves ``op_lane_valid`` and ``op_row_valid`` unknown).  The other
two cycles are margin against a later change of the reset pipeline.

4.3 Scan
--------

The design is full scan with 36 chains: four in each tile
(``scan_in[4k+3:4k]`` for tile k) and four in the top's own logic
(``scan_in[35:32]``).  Chains start and end at top ports, so no chain
crosses a tile boundary and no lockup latch is needed.  Chains are
stitched after the first global placement and balanced to within 10% in
length within each level.  In the tile the 16 flops of each bank clock
gate form one run of a chain, and the runs follow a serpentine over
their centres, so that a hop launches and captures on one clock net and
needs no hold padding.  The top's chains follow location alone.  ASAP7 scan flops have only an
inverting output, so chains invert.  Every clock gate has its test enable
tied to ``scan_en``.

Until the chains are stitched, each ``scan_out`` is driven low: the
tile ties its four and the top its own four.  The RTL bench of
``scan_out`` (``check-scan-out-rtl``) checks all 36 bits at the top's
ports in both modes and fails on copies with either tie set high.
Stitching disconnects each ``scan_out`` from its tie and buffer, removes
them and connects the chain's last flop, so in the layouts the value of
the tie shows at no port.

4.4 Clock distribution
----------------------

The tile's tree starts at ``clk`` on the south edge.  A root BUFx12 and
two levels of BUFx8 and BUFx12 reach about 290 leaf drivers, which are
the 256 bank clock gates and the leaf buffers of the 540 ungated flops
(input, read and configuration registers).  Each bank clock gate stands
at the centre of its 16 flops, which placement keeps within about two
rows, and drives them directly as a leaf of the tree.  The gates are
ICGx4 and ICGx5, since a smaller gate gives the 40 um row an edge of
110 ps or more at SS.  The tree above the gates is balanced against
their delay.  The design figures are listed below, with those of the
sign-off run of release 1.1 beside them.

====================================  =============  ==================
Tile clock figure                     Design         Sign-off, 1.1
====================================  =============  ==================
Clock buffers                         about 90       78
Insertion delay at SS, mean           210 to 235 ps  205.8 ps
Skew at SS                            at most 30 ps  13.4 ps
Slew at the flops at TT               under 60 ps    49.9 ps
====================================  =============  ==================

The top's tree is built by the tree builder from ``clk`` at the south
centre to the top's 3,545 flops, its clock gates and the eight tile
pins, whose insertion delay comes from the tile's Liberty
(``max_clock_tree_path``).  Each of the top's 10 clock gates clocks 134
to 142 flops spread along the strip, so each is copied once for every
run of up to 12 of its flops in x, with the same enables, and every
copy (120 in all) drives its flops directly as a leaf.  The leaves of
the tree take at most 32 sinks and aim at a 60 ps edge at SS, and the
tree is routed on M5 to M7 without a non-default rule.  Each tile pin
then gets none to two BUFx4 in front of it, chosen by the hold slack at
the tile's inputs and at the operand registers that its read data
feeds, because the tile's read registers sit near the early end of its
insertion range.  A custom H-tree from the pin to one tap under
each tile was tried three ways and not kept (runs/top_clock_1_1.rst).

5 Size
======

Both levels were counted at their first synthesis, at full size, with
every RTL register kept and flops restricted to those with a scan twin.
The counts are listed below against the first estimate.

=====================  =========  ========  ======  ===========  ==========
Level                  Estimate   Measured  Flops   Clock gates  Area (um2)
=====================  =========  ========  ======  ===========  ==========
``trf_tile``           26,000     9,170     4,636   258          1,904.7
``trf_top`` own logic  16,000     6,858     3,537   10           1,257.7
Block, 8 tiles + top   224,000    80,218    40,625  2,074        16,495
=====================  =========  ========  ======  ===========  ==========

The estimate was high by a factor of 2.8 for the tile and 2.3 for the
top.  The tile is mostly its 4,096 bank flops, which are written through
clock gates from shared sources, so there is little logic beside them.
The planned size is therefore corrected to the measured one.  Nothing is
added to reach a size, and ``BANK_ROWS`` stays at 16.  Layout adds scan,
the clock tree, port buffers and hold buffers, and the counts after
layout are given in the release notes with the run that made them.

The sign-off limits set the planned size at twice the first synthesis,
20,000 cells for the tile and 14,000 for the top's own logic, and allow
1.5 times that after layout.

6 Timing budgets
================

6.1 Tile port budgets
---------------------

The broadcast rows leave the top's port registers and collision buffer
and are captured by the tile's input registers at its south pins.  The
cycle is split as listed below.

=========================================  ==========
Share of the 1,000 ps cycle                Budget
=========================================  ==========
Top steering, port register to tile pin    720 ps
Clock OCV and top-to-tile skew             50 ps
Tile pin to input register                 200 ps
Setup uncertainty                          30 ps
=========================================  ==========

The tile's input and output delays are therefore 770 ps from the mean
clock arrival at its registers.  A first split of 100 ps for the tile
did not close, because a scan flop at SS needs 40 to 60 ps of setup by
itself, and the read registers drive the north pins through an inverter
after a 95 ps clock-to-QN.  The top's steering path was measured at
about 470 ps at SS, so 720 ps leaves it margin.  The flat timing across
both levels is the judge of this split.  Within each level the clock
skew between registers must stay within 50 ps, the share held back for
clock OCV and skew.  The tiles' registers are clocked after the top's on
purpose, so that the broadcast keeps its hold margin at the tile pins,
and the skew between the levels is judged by the flat timing.  The tile's inputs have a hold
budget of 0 ps from the mean clock arrival, so the top keeps its
earliest arrival at a tile pin after the tile's mean clock edge.

6.2 Block ports
---------------

Inputs on the load/store edge have an input delay of 450 ps and the
ready and error outputs an output delay of 450 ps.  The operand outputs
have 350 ps to the abutting matrix engine.  Every port is driven by a
BUFx4 and loaded with 5 fF.  In mode ``shift`` the delays are ten times
as long, at 4,500 and 3,500 ps.

7 Floorplan
===========

7.1 Tile
--------

The tile's outline follows its data flow.  The three broadcast rows,
``clk``, ``rst_n`` and the scan pins enter on the south edge, in bit
order on M3 and M5, and the read data and valids leave on the north
edge.  The input registers sit along the south edge and the read
registers along the north edge, and the write wiring spans the tile's
height in the cycle between them.

The outline is derived from the measured cell area at 52% utilization,
as listed below.

=======================================  ===================
Figure                                   Value
=======================================  ===================
Synthesized cell area                    1,963.2 um2
Scan growth (plain flop to scan flop)    338.0 um2
Core area at 52% utilization             4,427.9 um2
Core, 333 rows of 0.27 um                49.248 x 89.910 um
Die, with 1.08 um margins                51.408 x 92.070 um
=======================================  ===================

The height was chosen so that the block keeps a strip of about 3.5:1.
A taller tile of 119 um would have given 2.3:1.

7.2 Top
-------

The eight tiles sit in one row along the north edge, tile 0 at the
west, and the top's own logic fills a south band with the port
registers and collision buffer at its centre.  The broadcast of three
rows of 134 wires and 24 valid bits, 426 wires in all, runs east and
west in the south band on M4 and M6 and turns north into each tile's
south pins.  A north band above the tiles holds the 2,064 operand output
registers, each group fenced above its own tile.  Pins are placed by
interface: ``ld_*`` west of the south centre, ``wb_*`` east of it,
``clk``, ``rst_n`` and ``scan_en`` at the centre, each tile's scan pins
below it and its operand bits above it.

The top's outline is listed below.

=======================================  ===================
Figure                                   Value
=======================================  ===================
Die                                      438.480 x 119.070 um
Aspect ratio                             3.68:1
South band                               20.52 um
North band                               6.48 um
Channels between tiles and end margins   3.024 um
Tile k lower-left corner                 (3.024 + 54.432k, 20.52) um
Bump rows at y = 0, 50 and 100 um        3
=======================================  ===================

The die is under 150 um tall, so it keeps three bump rows.  The north
band was first planned at 5 um.  At 5.4 um the placer put 518 operand
registers into the south band, so the band was raised to 6.48 um and
the registers were fenced.

7.3 South band routing
----------------------

Every broadcast wire passes each vertical cut of the south band once on
its way to the tiles on that side, so the band carries about 430 wires
east and west of its centre.  Its demand at global route is held against
a capacity that the layout alone fixes, not the router's own derated
capacity, whose layer adjustments are settings of the flow.  The
capacity of a gcell edge on a layer is the number of that layer's tracks
that no supply shape (rail, strap or via landing, with its spacing)
blocks in either gcell, less a pin-access reserve.  Each standard-cell
pin is reached on M2 through V1 and leaves on M3, so gcells that can hold
cells keep a quarter of their free M2 and M3 tracks for pin access.  The
routed band of the first layout held 28,399 cell pins in 7,952 occupied
gcells of 0.57 um, 3.6 pins each, against 12 free M2 tracks.  Gcells in
which no cell can be placed keep no reserve.  A wire counts once for each
edge that its guide crosses, and a net with the clock tree's
non-default rule counts twice.  No edge may be over.

The capacity of a gcell edge in the band is listed below.

=====  ==========================  =====================================
Layer  Free tracks at a 0.57 um    Capacity
       gcell
=====  ==========================  =====================================
M2     12 to 13 (rails excluded)   9 where cells can be placed, else 13
M4     11 to 12                    8 to 10 (via landings at the straps)
M6     8 to 9                      9, and 0 to 5 under the M6 pairs
=====  ==========================  =====================================

The first layout left 4 M2 edges over, all in the upper rows of the
band, where the broadcast turns up to the tiles' pins and the repeaters
that drive those pins were placed.  The rows below the tiles' halo
therefore take no cells, six in release 1.0 and seven in 1.1, and the
router's adjustment on M2 is 0.35 (0.3 in 1.0), so that its own M2
capacity stays below the one above.  The top's clock tree is routed on
M5 to M7 and has no non-default rule, so that it takes no track of the
band's M2 to M4.  The router still ends its rounds once every edge
over its own derated capacity has a free physical track, which in 1.1
left one M3 edge one track over the capacity above.  In 1.1 the route
stage therefore runs the band check on its own guides, derates each
edge that it finds over by half on that layer, in the two gcells that
the edge joins, and routes again, for at most four rounds.  The check is
``make top-band``, and the run records of the south band and of the
top's clock in 1.1 list the trials that led to this.

8 Power
=======

Supply comes from the bump array at a 50 um pitch from the die's
lower-left corner, VDD where i+j is even and VSS where it is odd, each
bump on a 16 um pad.  The grid is fed only at the M9 points of each
bump's own net inside its pad.

The static drop adds across the levels, and the limit of 3% applies at
1.25 times the peak-load power.  Sign-off measures the drop at the
peak-load workload itself, so the budget is 3% / 1.25 = 2.4%, shared as
1.6% for the top's grid (bumps to tile pins and the top's own cells) and
0.8% for the tile's own grid.

The straps are listed below.

=====  ========  =============================  =========================
Layer  Width     Pitch                          Level
=====  ========  =============================  =========================
M1/M2  rails     every row                      tile and top
M5     0.120 um  5.4 um a net                   tile, and the top's bands
M6     0.288 um  5.4 um a net, supply pins      tile
M7     0.544 um  10.8 um a net                  top, lands on tile M6
M8     2.000 um  a pair every 6.25 um           top
M9     2.000 um  a pair every 6.25 um           top, bump layer
=====  ========  =============================  =========================

The top's budget of 1.6% of 0.63 V is about 10.1 mV.  Each VDD bump feeds
about 10 mA over a radius of about 40 um from its pad, and the drop of
such a feed is roughly 0.18 times the current times the sheet resistance
of the mesh, which needs an effective sheet under 3.4 ohm a square.  At
0.4 ohm a square on M9 the ratio of pitch to width must stay under about
8.5, which the 2.0 um straps every 6.25 um meet.  A first grid of 1.6 um
straps every 25 um gave a drop of 4 to 5%.

9 RTL freeze
============

The RTL is frozen at commit f8f1efe, the last commit that changed
``rtl/``.  Its last changes were made for reasons that the layout runs
gave: the tile's input registers lost their clock gates, whose enables
could not meet setup inside the tile's port budget, and the writeback
input register selects its row by the new writeback's valid instead of
the replay valid, which missed setup by 12.7 ps in sign-off.

The outline follows from the measured cell area at the frozen RTL, as
listed below.

=======================================  =========================
Figure                                   Value
=======================================  =========================
Tile synthesized cell area               1,963.2 um2
Tile cell area with scan flops           2,301.2 um2
Tile core at 52% utilization             4,427.9 um2
Tile die                                 51.408 x 92.070 um, 4,733.1 um2
Top die                                  438.480 x 119.070 um, 52,209.8 um2
=======================================  =========================

Eight tiles of 51.408 um with nine gaps of 3.024 um give the die width,
and the tile height with the 20.52 um south band and the 6.48 um north
band gives its height.

The sign-off limits hold both outlines to these sizes: the tile's die
area between 4,700 and 4,760 um2, and the top's at most 53,300 um2,
which leaves room for a south band about 2.5 um taller and nothing else.

10 Model checking
=================

The collision buffer's ordering and replay rules were model-checked in
Murphi before and while its RTL was written.  ``make model`` runs both
models outside CI.

10.1 Models
-----------

The ordering and replay rules of the collision buffer are checked in two
Murphi models with the Rumur model checker.  Both apply the hold
decision, the replay choice, the buffer rules, the registered
``wb_ready`` rule and the starvation count of the interface
specification (sections 3, 5, 6 and 7, reset in the steering model
only) to two tiles, and both explore every
sequence of port inputs.

* The message model (``model/trf_messages.m``) treats the load port, the
  writeback port, the top and each tile as separate parties.  A port
  offers a row and holds it until the top accepts it.  The top takes one
  steering step per clock edge and sends each tile one message that
  holds the load row and at most one writeback row.  A tile takes its
  messages in order, at any time before the next step, and a message
  that its state does not expect is an error.
* The steering model (``model/trf_steering.m``) is cycle accurate.  One
  rule is one clock edge.  It holds the port registers, the buffer in
  arrival order, the replay choice, the top's hold decision, the tile
  input registers, the tile's collision decision, the bank writes, the
  ready registers, the starvation count with its one-cycle ``ld_ready``
  low cycle, and synchronous reset of at least four cycles.

The sizes of the models are listed below against those of the design.
The ``wb_ready`` rule is scaled with the buffer, so that it is high
while the buffer holds at most two entries fewer than its depth.

===============================  ========  ==========  ===========
Parameter                        Design    Message     Steering
===============================  ========  ==========  ===========
Tiles                            8         2           2
Rows per tile                    16        1           1
Data values per row              2^128     2           2
Buffer entries                   8         3           3
``wb_ready`` high at occupancy   0 to 6    0 to 1      0 to 1
Starvation limit                 8         8           8
Top to tile latency, cycles      1         1           1
Reset                            yes       no          yes
===============================  ========  ==========  ===========

Writebacks carry an identifier that is a scalarset, so states that
differ only in the naming of identifiers are explored once.  The
expected contents of every row come from a reference buffer inside each
model, which applies the stated hold and replay rules to the accepted
rows and does not read the design state.

10.2 Checks
-----------

Every check is a Murphi invariant, a rule assertion or an error
statement, as listed below.  Rumur also reports a state from which no
rule leads to a different state (deadlock).

=====================================================  ==========  ======================================================
Check                                                  Form        Fails when
=====================================================  ==========  ======================================================
writeback lost                                         invariant   An accepted writeback that is neither written nor
                                                                   discarded by reset has no copy in a port register,
                                                                   a buffer entry, a tile input register or a message
writeback written twice (or after reset)               assertion   A bank write carries a writeback that was already
                                                                   written or discarded
writeback order within a tile                          assertion   A bank write carries a writeback that is not the
                                                                   oldest one outstanding for its tile
row contents differ from the stated outcome            invariant   A row with no write pending in the design or in the
                                                                   reference buffer differs from the reference outcome
buffer does not drain with idle ports                  invariant   After D+2 edges (steering) or D+1 steps (message)
                                                                   without an accepted row, where D is the buffer depth,
                                                                   the buffer, a port register or a tile input register
                                                                   still holds a row
collision buffer overflow                              assertion   A writeback is held while all entries are in use
oldest held writeback exceeds its maximum hold time    invariant   The oldest entry is still the oldest after 10 edges
load ready low for more than one cycle                 invariant   ``ld_ready`` is low in two consecutive cycles
                                                                   outside reset
two writebacks broadcast to one tile                   assertion   The replay row and the new writeback name one tile
tile received a replay row beside a load               error       Message model only
stated rules overflow the buffer                       assertion   The reference buffer overflows
=====================================================  ==========  ======================================================

10.3 Results
------------

Both models pass with the documented rules.  The runs of ``make -C model
model``, with two checker threads, are listed below.

========  ===========  ============  ========  ==============
Model     States       Rules fired   Time      Result
========  ===========  ============  ========  ==============
Message   1,953,225    7,212,990     53 s      No error found
Steering  55,975       3,580,198     39 s      No error found
========  ===========  ============  ========  ==============

The message model was also run once with messages that may wait two
steps before a tile takes them (``SIZES="DEPTH=2 LINK_DEPTH=2
STARVE_LIMIT=2"``).  It found no error in 4,440,325 states and 310 s,
which is over the five-minute limit, so ``make model`` keeps the link
depth at 1.  The top reads no tile state, so a longer latency to the
tiles cannot change any decision of the top.

The limits of the checks are tight.  With the hold time limit at 9
edges, or the drain limit at D+1 edges in the steering model, the
documented rules fail, so the oldest held writeback can take the full
10 steering cycles of interface section 5.4, and the last bank write after the
ports go idle can come D+2 edges after the last accepted row.  For the
design this is edge ``a+10`` after a last acceptance at edge ``a``
(derived, not run at depth 8).

10.4 Omissions
--------------

The models leave out the following.

* Data width, elements and the transposed write.  A row write is one
  value, and the order of writes to a tile is the same for the direct
  and the transposed write.
* Rows beyond one per tile.  Every rule of the buffer works on tile
  indices, and with one row every two writes to a tile meet.
* Configuration packets.  A packet steers exactly as a load to its tile,
  so the loads of the models cover its effect on writebacks.
* Out-of-range rows.  They target no tile and meet no request, so for
  the buffer they are the same as an idle port.
* Reads, the phase counter and the operand outputs.
* Scan and the second reset register in each tile.
* Reset in the message model.
* The bound of 80 cycles for any held writeback, which is not checked
  directly.  It follows from the bound on the oldest entry, since at
  most seven entries are ahead of a new one.

10.5 Decisions
--------------

The documents leave the points below open.  The models take the choice
given here.

1. The starvation count rises in every steering cycle that starts with
   a non-empty buffer and does not replay the oldest entry, and is
   cleared otherwise.  ``ld_ready`` is low only in the cycle after the
   edge at which the count becomes 8.  The count reaches 9 when the load
   accepted in the last cycle before that also targets the tile, and
   ``ld_ready`` stays high at 9.  Holding ``ld_ready`` low while the
   count is 8 or more gives a low time of two cycles, against the single
   cycle of interface section 3.1.
2. At the reset edge the steering cycle that ends at that edge completes
   as usual.  Rows in the tile input registers are written one edge
   later.  The steering cycle after the reset edge broadcasts no row, and
   every writeback in the buffer after the reset edge is discarded,
   including one that was held at that edge.
3. A writeback that enters the buffer in the cycle in which another
   entry leaves is the youngest entry.
4. Bank contents start equal in the design and the reference.  On the
   design they are unknown after power-up, so a test writes its rows
   first.
5. The steering model offers ``ld_valid`` and ``wb_valid`` only while
   the matching ready is high, since the block ignores valid otherwise.
   The message model holds an offer until it is accepted.

10.6 Broken variants
--------------------

Each check was seen to fail on a broken variant of a model, made by a
sed edit in ``make -C model mutants``.  The target runs each checker on
one thread and fails unless the listed check fires.  The variants and
the checks that fired are listed below.

====================  =================================================  =============================================
Variant               Change                                             Check fired (steering, message)
====================  =================================================  =============================================
replay-ignores-load   The replay row may name the load's tile            writeback lost, tile received a replay row
                                                                         beside a load
no-hold-on-load       A new writeback that meets the load is not held    writeback lost (both)
tile-wb-wins          The tile writes the writeback over the load        writeback written twice (both)
tile-wb-wins-unheld   As tile-wb-wins, and the top does not hold it      row contents differ (both)
hold-behind-any-load  A new writeback is held whenever a load is          row contents differ (both)
                      present
replay-youngest       The replay takes the youngest entry                writeback order within a tile (both)
forward-behind-held   A new writeback is forwarded although a held one    two writebacks broadcast to one tile (both)
                      targets its tile
ready-current-state   ``wb_ready`` from the buffer before the edge        collision buffer overflow (both)
ready-one-high        ``wb_ready`` high up to D-1 entries                collision buffer overflow (steering)
replay-needs-load     The replay waits for a load to another tile        buffer does not drain (both)
reset-keeps-buffer    Reset does not clear the buffer                    buffer does not drain (steering)
no-bubble             ``ld_ready`` ignores the starvation count          oldest held writeback exceeds its maximum
                                                                         hold time (both)
long-bubble           ``ld_ready`` low while the count is 8 or more      load ready low for more than one cycle (both)
age-bound             Hold time limit of 9 edges                         oldest held writeback exceeds its maximum
                                                                         hold time (both)
drain-bound           Drain limit of D+1 edges                           buffer does not drain (steering)
====================  =================================================  =============================================

The whole target took 6 min 43 s with two variants run side by side
(``make -j 2 mutants``).

10.7 Test cases
---------------

No counterexample was found against the documented rules.  Each trace of
a broken variant is kept below as a case of the testbench run
``model_cases``, as input sequences
on tiles 0 and 1 and row 0.  Data A and B are two different rows, and
row 0 of both tiles holds A before each case.  Cycle ``n`` is the cycle
that ends at edge ``n``, counted from the first cycle after reset, and
every row offered is accepted at that edge unless noted.  The message
model gave the same inputs as the steering model for every variant
that both share.

The cases are listed below, with the outcome that the design must show.

====  =======  ==============  ==============  ======================================================
Case  Cycle    Load            Writeback       Variants and expected outcome
====  =======  ==============  ==============  ======================================================
T1    1        tile 0, A       tile 0, A       no-hold-on-load, tile-wb-wins.  The load is written
      2 to 4   idle            idle            at edge 3 and the writeback at edge 4, after its replay
                                               at edge 3.  With B as the writeback, the row reads A
                                               after edge 3 and B after edge 4.
T2    1        tile 0, A       tile 0, A       forward-behind-held.  The first writeback is replayed
      2        idle            tile 0, A       at edge 3 and written at edge 4.  The second is held
      3        idle            idle            at edge 3 behind it and written at edge 5.  With B as
                                               the second writeback, the row ends with B.
T3    1        tile 0, A       tile 0, A       replay-ignores-load.  The load of cycle 2 passes the
      2        tile 0, A       idle            held writeback over at edge 3.  Loads are written at
      3 to 4   idle            idle            edges 3 and 4 and the writeback at edge 5.  With B as
                                               the writeback, the row ends with B.
T4    1        tile 0, A       tile 0, A       tile-wb-wins-unheld.  Writes are A (load) at edge 3,
      2        tile 0, B       idle            B (load) at edge 4 and A (writeback) at edge 5, so
      3 to 4   idle            idle            the row ends with A.
T5    1        tile 0, A       tile 1, A       hold-behind-any-load.  The writeback is not held and is
      2        tile 1, B       idle            written at edge 3.  The load to tile 1 is written at
      3 to 5   idle            idle            edge 4, so tile 1 ends with B.
T6    1        tile 0, A       tile 0, A       replay-youngest.  The writebacks are replayed at edges
      2        tile 0, A       tile 0, A       4 and 5 and written at edges 5 and 6.  With B as the
      3 to 5   idle            idle            second writeback, the row ends with B.
T7    1 to 9   tile 0, A       tile 0, A       ready-current-state, ready-one-high.  ``wb_ready`` is
                                               low from cycle 9, so eight writebacks are accepted and
                                               the ninth waits with ``wb_valid`` high.  The buffer
                                               holds eight entries after edge 9.
T8    1        tile 0, A       tile 0, A       no-bubble, long-bubble, age-bound.  ``ld_ready`` is low
      2 to 10  tile 0, A       idle            in cycle 11 only.  The writeback is held at edge 2,
      11       idle            idle            replayed at edge 12 and written at edge 13.  With B as
      12       tile 0, A       idle            the writeback and loads kept up, the row reads B after
                                               edge 13 and A again after edge 14.
T9    1        tile 0, A       tile 0, A       replay-needs-load.  Same as T1.  The buffer is empty
      2 to 6   idle            idle            after edge 3.
T10   1 to 8   tile 0, A       tile 0, A       drain-bound.  The buffer is empty after edge 17 and the
      9 to 18  idle            idle            last writeback is written at edge 18 (derived).
T11   1        tile 0, A       tile 0, A       reset-keeps-buffer.  ``rst_n`` is low from cycle 2 to
      2 to 5   idle, reset     idle, reset     cycle 5.  The load is written at edge 3.  The
      6 to 10  idle            idle            writeback is discarded, so with B as the writeback the
                                               row keeps A after reset.
====  =======  ==============  ==============  ======================================================

The traces for T7 and T10 come from models with three buffer entries.
For T7 the inputs above, at the design's depth of eight, were run in the
steering model with one tile, one data value and eight entries, where
both variants overflow at edge 10.  T10 at depth eight is derived by
hand from the three-entry trace, in which the last write comes at edge 8
after three collisions.  T8 needs no scaling, since the starvation limit
is the design's.  In T8 the inputs up to cycle 11 are those of the
traces, except that the no-bubble trace also accepts a load in cycle
11, which the design's ``ld_ready`` refuses, and cycle 12 is added to
show the order against later loads.  The reset-keeps-buffer trace held
``rst_n`` low to cycle 6, where its check fired, and T11 uses a reset of
the minimum length instead.

10.8 Points settled in the interface specification
--------------------------------------------------

The models raised four points, which the interface specification now
states: ``ld_ready`` is low in exactly one cycle after the count becomes
8 (section 5.4), the writebacks that a reset discards (section 7), the
order of a load accepted at or after the edge at which a held writeback
leaves the buffer (row M2 of section 6), and the drain time of the
buffer with idle ports (section 5.4).  A tile that wrote the writeback
instead of the load, while the top also held it, would leave the same
final contents as the stated outcome (case T1), so the testbench checks
every row at the edges of interface section 4.3, not only at the end.

11 Spare cells and metal-only changes
=====================================

From release 1.2 both levels carry spare cells, so that a change of
function after the base masks are made needs new metal and via masks
only.  The spares are placed in clusters, each with its own tie cell,
on a grid that follows the level's data flow.

11.1 Mix
--------

The kinds follow the cell usage of each level's final netlist in
release 1.1.  The tile is mostly scan flops (4,521 SDFHx1), write
selects (1,023 OA332x1, 319 OA211x2, 256 OA22x2) and NAND2x1 (1,013),
with BUFx2 to BUFx12 and INVx1 to INVx4 beside them.  The top's own
logic is mostly buffers and inverters (about 9,000 of its 16,000
placed cells), with OAI21, OA22, OA222, OA332, OR2, AND2 and NAND2
from the port decode and the collision buffer.  The kit has no MUX2
cell, so an AO22 with an inverter serves as one.  Each cluster holds
the cells listed below, all RVT, which is the threshold of the
registers and of most logic at both levels.

=============  =========  ========  ============================================
Kind           Tile       Top       Use
=============  =========  ========  ============================================
TIELOx1        1          1         Holds every spare input low
INVx2          2          1         Inversion, MUX2 with an AO22
BUFx4          1          1         Repeater for a new net of up to 100 um
NAND2x1        2          1         Decode
NOR2x1         1          1         Decode
AOI22x1        1          1         Write select, or NAND2 with B1, B2 low
OAI22x1        1          none      Write select (tile)
AO21x1         1          1         OR into a next state, or AND2 with B low
AO22x1         1          1         Write select, MUX2, OR or AND2
OA22x2         1          none      Write select (tile)
XOR2x1         1          1         Parity, compare or count
SDFHx1         1          1         A new register
=============  =========  ========  ============================================

The tile has 15 clusters of 14 cells (210, 1.9% of its 11,226 other
placed cells) and the top 32 clusters of 10 (320, 1.9% of 16,597).  The
tie cells and flops are counted in the share.

11.2 Distribution
-----------------

The tile's clusters stand in three columns at one sixth, one half and
five sixths of the core width, and five rows at 0.12, 0.34, 0.56, 0.78
and 0.94 of its height.  The first row lies just north of the input
registers along the south edge, three rows cover the bank rows and the
last lies among the read registers on the north edge.  A first row at
0.06, among the input registers, moved them and their tree leaves, and
their port paths then missed setup by 2 ps.

The top's south band carries a cluster every half tile (27.216 um),
16 columns in all.  Over the port registers and the collision buffer's
control, from x = 68 to 272 um, each column holds two clusters, at 0.3
and 0.75 of the band's placeable height, and elsewhere one at its
middle.  The north band holds one cluster above the centre of each
tile, inside that tile's operand fence, since the fence keeps other
cells out.

The design figure is the greatest distance, centre to centre, from any
standard cell to the nearest spare of each kind.  It is the farthest
corner of the core from its nearest cluster point, plus half a
cluster's width of about 1.7 um for the kind's place in the cluster.

=========  =====================================  ========  ================
Level      Farthest corner                        Figure    Release 1.2
=========  =====================================  ========  ================
Tile       South-west corner: 8.2 um in x and     22 um     20.3 um
           10.8 um in y to the first cluster,
           19.0 um, plus 1.7 um
Top        North-east corner of the north band:   35 um     30.6 um
           28.5 um in x and 3.0 um in y to the
           cluster above tile 7, 31.5 um, plus
           1.7 um
=========  =====================================  ========  ================

The check (``make check-spares-tile`` and ``check-spares-top``) counts
the spares of each kind and measures that distance on the final
layout.  A tile with its north-west cluster taken out fails it on both
count and reach (``make check-spares-removed``).

11.3 Tying
----------

Every spare input is tied low by the cluster's TIELOx1, and every
output is left open.  The gates and the tie nets are dont_touch, so
that no repair removes or resizes them.  The spare flops take the root
clock net as their clock and stay outside the scan chains.  On the
clock tree, a spare flop can be used with no change to the tree's cells
and sinks, which a metal-only change must keep.  Their scan enable is
tied low, so in shift a used spare flop keeps loading its D input, and
neither it nor the logic that only it feeds is tested by the chains.
Where that matters, a change can splice a used flop onto the end of a
chain by metal, tying its scan enable to ``scan_en``, at a cost of one
flop in 886 to that chain's length.  No spare flop has a reset, so a
new register with one needs an AND in front of it.  The flops are left free of dont_touch, since the tree
builder stops on a sink that it may not touch.

Leakage at SS of the spares, from the Liberty averages, is 13.4 nW a
tile cluster and 9.7 nW a top cluster, or 1.9 uW for the block, 0.5%
of the block's leakage.  At the peak-load workload the block's power
moved from 39.207 mW in release 1.1 to 39.213 mW in release 1.2.  The
tile's fell from 3.515 to 3.490 mW and the top's own logic rose by 0.213
mW, most of it from the spare flops: their clock pins draw 31 uW, and
the clock tree that reaches them at 32 sites grew by 21 buffers and 174
uW.  The hold buffers added 18 uW, and the repair buffers' leakage fell
by 16 uW (run record of release 1.2.1, section 4).

11.4 Metal-only change procedure
--------------------------------

The procedure below made release 1.2.1.  Its patch, flow and make
targets are kept in that release's commit (da4ad5a); release 2.0 carries
the change in its RTL, and its tree holds the spare cells and their
checks but no patch.

A change starts from the routed database of the released top.  Its RTL,
model, testbench and interface text are a patch in eco/, which make
applies to a copy in the build folder, so that the release's own files
and databases are untouched.  The patched RTL is synthesized again
with the release's script and is the reference of the change's
equivalence.

No tool computes the gate patch.  It is written out in eco/ as a
list of cells, each given by its function (NAND2, NOR2, AND2, OR2, AO21,
AO22, INV, XOR2, BUF or a flop) and its pins, in terms of ports,
register outputs and their buffered copies, the nets at the pins of the
cells that compute a register's next state, and new nets.  A patch can
also hand every load of a net, or a single pin, to one of its new nets;
scan inputs keep their nets.  The change's stage (``make eco-layout``)
checks the kinds of the cells that the patch names by position, then
maps each cell, in the patch's order, to the nearest free spare of a
kind that gives the function, aimed at the placed cells and already
mapped patch cells that share its nets, or at a point that the patch
gives.  Unused spare pins stay on the tie net, so an AO21 with B low is
an AND2.  The stage then moves the pins, removes the wires of every
touched net, and routes those nets again by incremental global and
detailed routing, which keeps the guides and wires of every other net.  It fails if any cell was
added, removed, moved or resized.  Fill cells stay as they are, since
no cell moves.  Extraction, the GDS, the hand-off views and the change's
own sign-off follow as for the top.

Only the signal routing layers may change: M2 to M7 and V1 to V6.  The
wells, fins, gates, gate cut, diffusion, implants, local interconnect,
V0, threshold marks and cell boundaries may not, nor M1, which holds the
cells' own pins and rails, nor the supply layers M8, M9, V7 and V8.  The
change is made only on the released 1.2 top, whose database and stream
must match the checksums in eco/release_1_2.sha256.  ``make eco-masks``
compares the two streams layer by layer and fails if any layer outside
the routing layers differs.  It fails on a copy of the 1.2 stream with one spare NAND2
moved by a site (``make eco-masks-moved``).

Timing can be repaired with spares only: a spare buffer on a long new
net, a nearer spare, or a copy of a spare flop for each group of loads.
No cell is added, resized or moved.  A spare gate in series with an
existing path costs 30 to 150 ps at SS, by its wire, so a patch must not
put one in front of a register whose next state closes with less.  It
acts instead at an input of that register's next-state cell that
arrives early, or a cycle ahead, in a spare flop that takes the same
edge as the register.  The south band is judged on the change's own
nets: ``make eco-band`` fails where one of them crosses an edge over
the band's fixed capacity.  The
change's sign-off configuration holds the top's limits and a [frozen]
table with the 1.2 top as its start, keeping its base layers, placement,
clock tree, pins, pin order, outline and ports.

11.5 Release 1.2.1
------------------

The broadcast packet (interface specification, sections 4.2 and 5.4)
is carried onto the 1.2 top with 39 spares and 85 rerouted nets, and
proved equal to the resynthesized patched RTL, with its base layers,
placement and clock tree unchanged.  The load port registers a
broadcast packet at the edge that accepts it, in five copies held by
spare flops, and the steering cycle acts on it: the tile targets and
the hold decision take it next to the target registers, each entry of
the collision buffer stays through one pin of its next-state cell that
the replay select drives early, and the pass-over count advances.  Setup
at SS is +12.1 ps and hold at FF +4.55 ps, against +17.8 and +4.56 ps
for 1.2.

Two earlier forms missed.  The first put the broadcast into the next
state of the tile targets and the load-hit registers, behind the load
port's input delay, and missed by 161 ps.  A decode in the steering
cycle from the load port's registers, without a register, missed by 501
ps, since the row registers stand 90 um from the targets.  The run
record of 1.2.1 gives the trials.

12 The 1.15 GHz grade
=====================

The grade runs the core clock at the HBM3E pin rate of 9.2 Gb/s divided
by eight, 1.15 GHz, with a period of 869 ps.  It keeps every latency in
cycles and every cycle of behaviour at the ports, and carries the
function of release 1.2.1, the configuration broadcast included, in its
RTL.  Its limits are those of 1.0 GHz but for the period and the top's
port budgets in mode ``func``: input delay and ready/error output delay
391 ps (45%), operand output delay 304 ps (35%).  Mode ``shift`` stays
at 100 MHz.  The grade is built as release 1.3 by the targets of
``flow/grade/grade.mk`` into a build folder of its own, and releases 1.2
and 1.2.1 keep their targets and results.

12.1 What stays as in 1.2
-------------------------

- Outlines and die areas: tile 51.408 x 92.070 um, top 438.48 x 119.07 um.
  The tile's core width is fixed at 912 sites, since its width would
  otherwise follow the grade's smaller synthesized area.
- Pins: the top's LEF pins equal release 1.0's, and the tile's pins stay
  where 1.2 has them; a tile pin that moves needs a path report as its
  reason.
- Floorplans, layers (tile M2 to M6, top M2 to M7), the power grid from
  the same bumps, 36 scan chains balanced within 10% a level, clock
  gating on bank writes, spare cells at 1.2's mix and reach (22 um in the
  tile, 35 um at the top), GDS with fixed date fields.
- The tile's RTL.  The grade's own files are the four that carry the
  broadcast (12.2).
- Clock tree targets: the tile's tree builder bounds skew at 30 ps with a
  60 ps leaf edge at SS, and the top balances to the tile's view.

12.2 Function
-------------

The broadcast of release 1.2.1 is written into the top's RTL in
``grade_1g15/rtl``: the package gains the broadcast bit, the load port
registers a broadcast packet in one register at the edge that accepts
it, the top's steering treats it as a load to every tile, and the
collision buffer keeps every entry and counts a pass-over in that
cycle.  These are the RTL files of release 1.2.1's patch, in one module
a file; the released ``rtl/``, ``model/``, ``tb/trf_tb.sv``,
``doc/interface.rst`` and ``design.json`` stay byte for byte as released.
From release 2.0 these files are the project's one RTL, reference model
and interface text (section 14).
The grade's interface text, ``grade_1g15/doc/interface.rst``, gives the
broadcast in sections 4.2 and 5.4 and in meeting cases M17 to M19.  The
grade's bench is the locked ``tb/trf_tb_broadcast.sv`` with 1.2.1's
reference model, ``grade_1g15/model/trf_ref_model.sv``.

12.3 Paths of 1.2 at 869 ps
---------------------------

The released 1.2 layouts were timed at the grade's constraints before
any layout of the grade (``make grade-paths``: each level alone and flat
with the eight tiles, at SS in mode ``func``).  The failing endpoints by
class, with the cell and wire shares of each class's worst path, are in
the grade's run record (runs/grade_1g15.rst, section 1).  In short:

=========================================  =========  ========  ==========
Class                                      Endpoints  Worst ps  Cell share
=========================================  =========  ========  ==========
Top steering to the tile pins (flat)       444        -113.6    93%
Tile read select and read registers        53         -48.4     97%
Tile collision decision and write          37         -21.5     96%
Ready registers (top)                      1          -42.3     98%
Load-port inputs (top)                     9          -41.1     63%
Collision buffer's own paths (top)         22         -40.3     95%
Tile input stage, operand outputs          0          none      -
=========================================  =========  ========  ==========

Cells, not wires, make the paths: every worst path is over 90% cell
delay but the load-port inputs', whose wire share is their input
buffers' drive of the south band.  The steering path to tile 7 runs
through six BUFx3 repeaters of about 45 ps each and, inside the tile,
a 63 ps hold buffer at the replay bus pin.

12.4 What changes
-----------------

- Thresholds by path.  Synthesis maps for 869 ps with RVT, LVT and SLVT
  cells; repair may use all three.  Flops, clock gates and clock buffers
  stay RVT.  After routing, each level's final stage returns every logic
  cell to the slowest threshold that keeps 15 ps of setup slack on the
  extracted wires (``flow/common/leakage.tcl``), SLVT to LVT and then LVT
  to RVT, so that low-threshold cells stay only where a path needs them.
  Footprints and pins are equal across thresholds, so no wire moves.
- Sizes and repeaters: the stock repair at each stage, with a 10 ps
  setup margin in the tile and 25 ps on the top's extracted wires, where
  sign-off read the broadcast to tile 7 11 ps under the flow's own
  extraction in the first layout.
- Layers: long nets stay within M7 at the top and M6 in the tile, as in
  1.2; the first layouts met timing without a layer rule.
- Tile port budgets at 869 ps.  The tile keeps its 200 ps from pin to
  input register and from read register to pin, and the 50 ps held back
  for skew, so the broadcast inputs and read outputs have 639 ps and the
  scan ports 541 ps (391 + 100 top buffering + 50 skew).  The top's
  steering budget falls from 720 to 589 ps.  The replay bus
  (``wb_rep_*``) gets a minimum input delay of 40 ps, which the top's
  replay select gives, so that the tile puts no hold buffer on it; the
  top's own timing holds it at the tile's view, and flat timing checks
  hold at FF across the edge.
- Clock gates: a bank clock gate whose 16 flops spread over more than
  70 um (half perimeter) gets tree buffers below it; in the first
  layout such a row had a 63.6 ps edge at TT, over the 60 ps limit.
- South band: the top's repair on extracted wires is routed afresh with
  the band rounds of section 7.3, not incrementally, so that the final
  guides, which detailed routing follows, keep every band edge within
  its fixed capacity.  ``make top-band-final`` judges those guides.
- Useful skew: none.  RTL: none beyond 12.2.  Floorplan: as 1.2.

12.5 Power, leakage and drop
----------------------------

Block power at the peak-load workload may reach 46.5 mW at 1.15 GHz
(40.4 pJ a cycle); 1.2's 39.213 mW scaled to the clock gives about
45.1 mW.  Leakage at SS, from the whole sign-off runs' power check, is
budgeted below the ceiling of 2.5 times 1.2's:

==========  ============  =================  ==============
Level       1.2 (mW)      Budget, 2.0 times  Ceiling, 2.5 times
==========  ============  =================  ==============
Tile        0.0305        0.061              0.076
Top own     0.0956        0.191              0.239
Block       0.340         0.679              0.849
==========  ============  =================  ==============

SLVT stays under 25% of cells at each level and in the block.  The
summed drop at 1.25 times peak power was 0.92% in 1.2 and grows with the
power, to about 1.06%, within the 3% limit.

12.6 Hold and mode shift
------------------------

Faster cells and a faster tree shorten the minimum paths too.  Hold is
repaired at FF as in 1.2 (5 ps margin in the tile, 8 ps on the top's
extracted wires), the threshold recovery only slows cells, and flat
timing checks hold across the tile edge at FF.  Mode ``shift`` keeps its
10 ns period and 1.2's budgets; the replay bus's 40 ps minimum holds in
both modes, since the top's path to it is the same.

13 Release 1.4: gated input registers
=====================================

Release 1.4 is a power recovery of the 1.15 GHz grade.  Every tile of
1.3 takes the load row and the writeback rows at every edge, whichever
tile they target, so each tile's input registers are clocked in every
cycle and the random load data of the peak-load workload reaches the
write fan-out and the bank D pins of all eight tiles.  In the tile's
sign-off power of 1.3 (4.161 mW) the input data registers, their fan-out
and the bank storage flops draw 0.454, 0.530 and 0.543 mW, 37% of the
tile.  In 1.4 a tile's input registers take a row only when that row
targets the tile.  The function, every latency in cycles, the outlines,
the block's pins and the locked limits stay those of 1.3.

13.1 Enables
------------

The load register (``ld_data_q``, ``ld_row_q``, ``ld_layout_q``) and the
writeback register (``wb_data_q``, ``wb_row_q``, ``wb_layout_q``) are
clock gated.  The valid bits (``ld_valid_q``, ``wb_valid_q``) and the
tile's reset register stay on the free clock, so that a valid falls in
the cycle after its row and a synchronous reset reaches them at every
edge.  Each enable is the same signal as the valid bit's D input, so a
register's gate opens in exactly the cycles in which its valid bit is
set:

==================  ==================================  ==========================
Register            Enable                              Includes
==================  ==================================  ==========================
Load                ``ld_valid``                        loads to the tile and every
                                                        configuration packet, also
                                                        one sent as a broadcast
Writeback           ``wb_rep_valid | wb_new_valid``     the replay and the new
                                                        writeback
==================  ==================================  ==========================

The top sends a broadcast packet to every tile through ``ld_valid``
(``ld_steer_target`` of section 12.2), so the tile needs no knowledge of
the broadcast.  An enable taken from the top's registered tile target
alone would miss it (item P1 of the design review, section 7).

Each register is cut into eight groups of 16 flops with a clock gate at
each group.  Group g holds bits 2g and 2g + 1 of every element, the two
pin slices that lie together on the south edge (section 7.1), and row
and layout join the two middle groups beside the centre pins, which
gives 19 flops there.  Sixteen gates a tile are added, each a leaf of
the clock tree like a bank gate.  A gate's test enable is ``scan_en`` or
the inverted reset register, so the gates also open in shift and while
reset is held, and the input registers leave reset with the bus values
of the reset cycles.

13.2 Write select
-----------------

The write sources of 1.3 take the load register whenever ``ld_valid_q``
is set and the writeback register otherwise, so a targeted tile's bank
D pins swing to a load's row and back to the held writeback.  In 1.4
the select holds its last source while neither valid bit is set
(``select_load_q`` in ``trf_tile_write``, reset to the writeback), so the
bank D pins change only when a row is written.  The select is
``ld_valid_q | (!wb_valid_q & select_load_q)`` and keeps the stage-2
cycle.

13.3 Enable timing
------------------

The enables reach the gates late in the cycle.  Each broadcast input has
the 639 ps input delay of section 12.4 from the tile's mean clock
arrival, and a gate needs its enable one setup time (about 66 ps at SS
for ``ICGx2`` to ``ICGx5``, 107 ps for the kit's ``ICG*DC`` cells, which
the grade bars) before its own clock pin, which the tree reaches one
gate delay (about 85 ps) before the mean.  The writeback enable also
passes an OR of the two valids.  In the first layouts the writeback
gates held the tile's worst setup, at +1.5 to +3.5 ps in the flow, with
the port buffer, the OR and the fan-out taking 45 ps.  Two budget
changes of the tile's ports give them room:

==================================  ========  ========  ======================
Tile input                          1.3 (ps)  1.4 (ps)  Reason
==================================  ========  ========  ======================
``wb_rep_valid``, ``wb_new_valid``  639 max   619 max   end at clock gates
``wb_new_*`` minimum                0         40        as ``wb_rep_*`` in 1.3
==================================  ========  ========  ======================

The top's share of the two valids falls from 589 to 569 ps.  The top's
own timing reads the tile's view, which carries the gates' real setup,
and flat timing judges the whole path.  The new writeback bus leaves the
top's writeback port register and its repeaters, which give more than
40 ps at FF, so the tile needs no hold buffer ahead of its writeback
select.  No tile pin is added or moved.

13.4 What an untargeted tile holds
----------------------------------

An untargeted tile's load and writeback registers hold the last row
that targeted it, or the bus values of the last reset cycle.  Nothing
reads them while their valid bits are low: the collision decision writes
only when ``ld_valid_q`` or ``wb_valid_q`` is set, the row decode and the
write enables are forced low otherwise, the configuration logic takes a
packet only with ``ld_valid_q`` and row 31, the write sources only keep
the bank D pins still, and the read path never reads the input
registers.

13.5 Placement of the gated flops
---------------------------------

Section 4.4 keeps each bank gate's 16 flops within about two rows, yet
in 1.3 14 of 256 bank gates reached over 70 um of half perimeter and
took tree buffers below them (about 56 uW a tile).  The placer pulls
each flop toward its own data, which the transposed write spreads
across the tile.  In 1.4, after global placement, the flops of every
gate that spread over 40 um are drawn toward their centre until they fit
(``GATE_SPREAD_UM``), and the legalizer then places them.  Every gate,
bank or input, is then a leaf of the tree, and no gate needs the wide
gate buffers of section 12.4.

13.6 Scan
---------

Each of the top's four chains ends at the flop nearest its scan-out
pin, taken from whichever chain holds it (``SCAN_END_AT_PORT``).  In 1.3
the easternmost strip's chain ended at an operand register in the north
band, and in mode ``func`` its path across the strip to ``scan_out[35]``
was the worst of flat timing (+1.24 ps); the nearest flop of the strip's
own chain still stood 71 um from the pin.  Each of the tile's four
chains ends with an input register run (``SCAN_END_GROUP``), whose gates
open in reset, so that every ``scan_out`` is known after reset while the
banks' contents are not.  The new gates' flops form chain runs as the
bank gates' do (section 4.3).

13.7 Power budget
-----------------

At the peak-load workload each tile receives a load in about one cycle
in eight and a writeback in about one in eight.  In 1.3 an untargeted
tile's writeback register mostly held the replay bus's zero row, so its
bank D pins switched about 0.22 times a bit a cycle, not every cycle.
Gating and the held select bring that to about 0.125, one change for
each row that lands.  The budget of 1.4 against the sign-off power of
1.3 (measured by ``scripts/power_split.py``):

==========================================  ==========  ==========
Part                                        1.3 (mW)    1.4 budget
==========================================  ==========  ==========
Load and writeback data registers           0.454       0.11
Their fan-out to the banks' D pins          0.530       0.37
Bank storage flops                          0.543       0.38
Clock gates of the input registers          0           0.02
Clock network and bank clock gates          0.917       0.75
Rest of the tile                            1.716       1.72
Tile                                        4.161       3.35
Top's own logic                             13.036      13.10
Block (eight tiles and the top)             46.324      40.0
==========================================  ==========  ==========

Leakage at SS may rise at most 5% at each level and in the block over
1.3's (0.0332, 0.1679 and 0.4333 mW), which leaves room for the gates.
The tile's threshold recovery keeps 10 ps of setup in the grade, where
the top's keeps 15 ps.

13.8 What stays as in 1.3
-------------------------

The top's RTL and floorplan, the tile's outline and pins, the port
budgets but those of section 13.3, the thresholds, the spare cells, the
power grid and the 1.0 GHz grade, which keeps 1.2's input stage.  The
top is laid out again against the 1.4 tile's view, and a fresh route
that leaves its setup under 10 ps takes one more round of repair and
fresh route.  The grade's files were ``grade_1g15/rtl/trf_tile_input.sv``,
``grade_1g15/rtl/trf_tile_write.sv`` and ``grade_1g15/rtl/trf_tile.sv``
(in ``rtl/`` from release 2.0)
beside those of section 12.2.  The attempts, their figures and the worst
paths are in the run record of 1.4 (runs/power_1_4.rst).

13.9 Release 1.4.1: replay placement and the top's clock leaves
----------------------------------------------------------------

Release 1.4.1 changes neither RTL nor the tile (its stream is 1.4's);
the top is laid out again with three changes to its flow, each set in
the grade's make and left out of the 1.0 GHz grade.

Replay placement.  Each bit of the replay bus leaves the top from a
multiplexer that drives the same pin of all eight tiles.  The
multiplexer's output net has one half perimeter wherever the multiplexer
stands between the end tiles, so the placer leaves it by that bit's
entry registers, and in 1.3 and 1.4 it put 58% of the entry data
registers in the south band's outer fifths (25% in 1.4.1).  The select
comes from the collision buffer's control in the band's middle, so the
replay path of a bit at one end runs out to that end and back across the
band to the far tile, and the top met it with SLVT repeaters: in 1.4 532
of the top's 579 SLVT cells sit on replay paths.  In 1.4.1, after the
second global placement, the entry registers and the cells from them up
to the nets on the tiles' replay pins (2,320 cells) are drawn toward the
die's middle in x to 0.7 of their distance from it
(``TOP_REPLAY_PULL``), and the legalizer and repair follow.  A fence of
the entries over the band's middle 160 or 240 um kept other cells out of
it and overflowed global placement; a factor of 0.5 left flat timing at
-8.7 ps.

Gate copies.  Section 12.4's copies of the top's clock gates each took
a run of up to 12 flops in x.  Some runs reached 55 to 84 um, and the
copies of runs of 55 to 63 um drove their flops 69 to 71 ps after their
clock pins, the latest of the top's registers in 1.4.  A run wider than
40 um in x is now cut at its widest gap (``TOP_GATE_SPAN_UM``).  In
1.4.1 that did not lower the latest copies' delay, which reached 72.9
ps on a run of 37 um with 58 um of clock wire.

Clock leaves on extracted wires.  The tree is built on wires estimated
from placement, against which the extracted wires of 1.4 read each leaf
27 to 79 ps earlier, not by one offset.  After the first detailed route
and extraction, the leaf driver of the top's latest register goes one
size up (or its parent does) and that of the earliest one size down
(or gets a delay buffer in front), one step at a time, while the spread
of the top's registers narrows (``TOP_CLOCK_BALANCE``; from release
2.0 the three settings are ``replay_pull``, ``gate_span_um`` and
``clock_balance_steps`` in the top's settings); the repair and
fresh route that follow route the changes.

What the three changes gave, and how much margin each row keeps, is in
the run record of 1.4.1 (runs/closure_1_4_1.rst).

14 Release 2.0: one RTL for both grades
=======================================

Release 2.0 builds both speed grades from one RTL.  The sources of the
1.15 GHz grade of release 1.4.1, which carry the configuration broadcast
in the steering cycle (section 12.2) and gate each tile's input registers
by row target (section 13), are the project's RTL in ``rtl/``, with the
reference model in ``model/`` and the interface text in the interface
specification.  The 1.0 GHz part (``trf_tile``, ``trf_top``) is laid out
again from them on release 1.2's outlines, pins, spares and grid, and
the 1.15 GHz grade (``trf_tile_1g15``, ``trf_top_1g15``) is built from
them with 1.4.1's settings.  The function at the block's ports, every
latency in cycles, the outlines, the pins and the locked limits are those
of 1.4.1.  Release 1.2.1, which carried the broadcast as a metal-only
change with its broadcast flops off the scan chains, stays buildable from
its release commit.

14.1 Grades
-----------

The grades differ only in ``TRF_GRADE``, which the constraints read for
the func period and the port budgets, and in the flow's settings of
section 14.3.  The tile's core is 912 sites (49.248 um) at both grades,
so the tile outline, the top's tile slots, channels and bump feed points
and both LEF pin sets stay those of 1.2.  The width that the 1.0 GHz
tile's synthesized area gives at 52% is 890 sites, and the floorplan
stops on any die width but 51.408 um.

14.2 Tile port budgets at 1.0 GHz
---------------------------------

The gated input stage brings 1.4's two budget changes (section 13.3) to
1.0 GHz.  A clock gate needs its enable about 66 ps before its own clock
pin at SS, and the tree reaches the gate one gate delay (about 85 ps at
1.15 GHz, 55 ps at 1.0 GHz in the first 1.0 GHz layout) before the
registers' mean arrival, against 17 ps of setup at a flop.  The tile's
gate paths do not scale with the clock, so the valids keep the same
220 ps of tile share at either period, and the top's steering budget for
them falls from 720 to 700 ps.  The budgets of the tile's inputs are
listed below.

==================================  ==========  ==========  ==========
Tile input                          1.2 (ps)    2.0 (ps)    1.15 GHz
==================================  ==========  ==========  ==========
``ld_*``, ``wb_*`` data, ``rst_n``  770 max     770 max     639 max
``wb_rep_valid``, ``wb_new_valid``  770 max     750 max     619 max
``wb_rep_*``, ``wb_new_*`` minimum  0           40          40
==================================  ==========  ==========  ==========

In the first 1.0 GHz layout the top's worst steering path to a tile pin
took 789 ps at SS (a replay bit from the collision buffer to tile 7),
over its 720 ps share, and the path still closed with 33 ps in flat
timing, since the tile's part took 82 ps of its 200.  The 40 ps minimum
is given by the top's replay select and writeback port register, and
flat timing holds at FF across the edge (27 ps on the worst top-to-tile
hold path in that layout).

14.3 Settings of each grade
---------------------------

Settings that the one RTL or the targets shared by both grades need are
set for both grades from the first layout.  Settings that depend on the
clock were left out of the first 1.0 GHz layout and are kept at 1.0 GHz
only where a paths, clock or power report of a 1.0 GHz layout names
their cause.  The settings are listed below by stage; they stand in
``flow/common/platform.mk``, ``flow/tile/config.mk`` and
``flow/top/config.tcl``, each beside the other grade's value.

=========  ====================================  ==========  ==========  ==========================================
Stage      Setting                               1.0 GHz     1.15 GHz    Reason
=========  ====================================  ==========  ==========  ==========================================
Cells      Thresholds                            R, L        R, L, SL    SLVT only where 869 ps needs it (12.4)
Cells      ICG*DC gates barred                   yes         yes         107 ps enable setup; input gates (13.3)
Floorplan  Tile core width                       912 sites   912 sites   outline and pins of 1.2 (14.1)
Place      Tile repair setup margin              0           10 ps       flow against sign-off at 869 ps (12.4)
Place      Flops of a gate pulled within         40 um       40 um       every gate a leaf (13.5)
Place      Replay cone drawn to the band middle  no          0.7         replay SLVT cells at 1.15 GHz (13.9)
Scan       Chains end at input register runs     yes         yes         scan_out known after reset (13.6)
Scan       Top chains end nearest scan_out       yes         yes         flat worst path at a scan port (R14-2)
Tree       Buffers under gates wider than        70 um       70 um       clock edge limit, not the period
Tree       Top gate copy span in x               none        40 um       top spread at 1.15 GHz (13.9)
Route      Repair routed afresh, band rounds     yes         yes         band edges on the final guides (12.4)
Route      Top routed setup margin               10 ps       25 ps       sign-off against flow at 869 ps (12.4)
Route      Top fresh-route setup margin          none        10 ps       fresh route at 1.15 GHz (13.8)
Route      Top leaf drivers sized                none        100 steps   top spread at 1.15 GHz (13.9)
Final      Tile threshold recovery margin        10 ps       10 ps       tile leakage (section 14.4)
Final      Top threshold recovery margin         15 ps       15 ps       top leakage (section 14.4)
=========  ====================================  ==========  ==========  ==========================================

14.4 Power and leakage at 1.0 GHz
---------------------------------

The 1.0 GHz targets of 2.0 are 2.95 mW a tile, 11.40 mW for the top's
own logic and 35.0 mW for the block at the peak-load workload, and
leakage at SS at most 5% over release 1.2's (0.0305, 0.0956 and
0.339 mW, so 0.0320, 0.1004 and 0.356 mW).  Release 1.4.1's 3.276 and
12.888 mW at 1.15 GHz scale to about 2.85 and 11.2 mW at 1.0 GHz; 1.2
drew 3.490, 11.293 and 39.213 mW.

The first 1.0 GHz layout of the one RTL, without threshold recovery,
met the power targets (tile 2.793 mW, top's own 11.18 mW) and missed
leakage at both levels: the tile leaked 0.0377 mW at SS, 0.0095 mW of it
in 1,162 L cells, and the top's own cells 0.1014 mW, 0.0740 mW of it in
3,219 L cells.  The threshold recovery of section 12.4 therefore runs at
1.0 GHz too, with the same margins; the tile then leaked 0.0304 mW at
2.769 mW.  The figures of the released layouts are in the release notes
and the run record of 2.0 (runs/release_2_0.rst).

15 Release 2.1: the 1.15 GHz top's gate copies and replay paths
===============================================================

Release 2.1 set out to take back the thin margins of the 1.15 GHz top
of 2.0 (register spread 49.7 ps at SS against 50, sign-off setup +6.0
ps) at their causes, to 45.0 ps and +10.0 ps, with the RTL, the 1.0 GHz
part, the 1.15 GHz tile, the outlines, the pins and the locked limits
unchanged and without giving back the top's power (13.00 mW), leakage
(0.1130 mW) or hold.  Its layouts found the cause and ways past it, but
none met the two targets without giving one of those back, so the 1.15
GHz top of 2.1 is 2.0's layout and the two targets are open in
``signoff/pending``.  The run record is ``runs/release_2_1.rst``.

15.1 Why the gate copies drove their flops late
-----------------------------------------------

The top's clock gates are copied for runs of up to 12 flops, and every
copy drives its flops as a leaf of the tree (section 12.4).  An ICG's
delay from its clock pin to its output follows the edge at its clock
pin.  In 2.0 at 1.15 GHz the tree reached the 134 copies through 10
cells, 15.8 copies each over 49 um of wire, and the edge at the copies
came to 73 ps on average and 95 ps at worst at SS; the copies took 59
ps on average and up to 73 ps.  Release 1.3 fed 120 copies from 29 cells
(5.1 each), with edges of 46 and 72 ps and delays of 54 and 61 ps.  The
flops' spread in y, the copies' place, their load and their output wire
are alike in both and do not make the difference.  The 134 copies were
made by release 1.4.1's cut of every run at 40 um in x, and for them the
tree builder built a tree of 7 levels and 130 cells, where the same
placement without the cut gave 8 levels and 144 cells, edges of 36 and
50 ps at the copies and a spread of 38 ps.  So the late copies of 1.4.1
and 2.0 came from the tree above them, not from their runs' width.

15.2 Layouts of 2.1
-------------------

Two changes at the tree stage met the spread: clones of each tree cell
that feeds more than five copies, each at the centre of its run of
copies (``gate_feed_copies``; 44.1 ps on 2.0's tree), and leaving out
the 40 um cut and the leaf sizing (38.2 to 38.5 ps).  With both, and the
port budgets read again on extracted wires (``port_budgets_routed``,
since the layout's pick of the register at the mean arrival, made before
any wire is estimated, arrived 21.5 ps before flat timing's), a layout
met the spread (38.5 ps), sign-off setup (+14.6 ps) and hold (+6.4 ps)
and flat timing (+9.47 ps).  It drew 13.159 mW at the top and leaked
0.2054 mW: the sharper tree took 90 to 112 uW more in each of the four
layouts whose power was split by kind, and the threshold recovery, which keeps 15 ps of setup on the flow's
timing, left 621 SLVT cells on replay paths that finished the route
with 12 to 20 ps.  Layouts that took those cells back (lower recovery
margins, a second fresh route) lost the setup or flat timing into the
tiles.  Without the output port buffers (2,104 BUFx2, 1.65 mW in 2.0)
the top drew 12.730 mW with the spread at 44.2 ps, but hold at sign-off
fell to +2.9 ps and leakage rose to 0.1633 mW.

15.3 Replay placement
---------------------

The replay pull of section 13.9 stays 0.7.  Laid out at 0.5, 0.6, 0.7
and 0.8 with the settings of the 38.5 ps layout, the replay paths held
at placement at every setting (worst 67 to 73 ps), at global route at
0.5 to 0.7 (18 to 27 ps; 0.8 left one path at -2.2 ps and 18 pins under
10 ps) and at sign-off at all four (+12.7 to +18.8 ps).  The layouts at
0.7 and 0.8 met the timing targets (0.8 with a spread of 44.9 ps); at
0.5 and 0.6 sign-off hold and flat timing missed on paths that are not
replay paths.  The replay
paths close either with SLVT cells, as in the 2.1 layouts, or with thin
setup, as in 2.0, whose recovery took all but 145 SLVT cells back.

15.4 Settings
-------------

The settings that 2.1's layouts took stand in ``flow/top/config.tcl``,
off at both grades, so that each layout of the run record can be built
again from the environment: ``gate_feed_copies`` (``TOP_GATE_FEED``),
``port_budgets_routed`` (``TOP_PORT_BUDGETS_ROUTED``),
``output_port_buffers`` (``TOP_OUTPUT_BUFFERS``, on at both grades) and
the routed hold margin (``TOP_HOLD_MARGIN_ROUTED``).  The settings of
section 14.3 are unchanged, the 40 um cut and the leaf sizing among
them: without them the tree costs the top about 0.2 mW.  The clock
report of the gate copies (``make top-gate-copies``) and the replay
paths report (``make top-replay-paths STAGE=...``) are the flow's own.
