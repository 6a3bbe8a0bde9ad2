.. ====================================================================
.. interface.rst   Finial-TRF ports, registers and transfer rules
.. ====================================================================

=========================
Finial-TRF interface
=========================

1 Overview
==========

Finial-TRF (``trf_top``) receives rows of 8x8 BF16 matrix fragments from
the load/store unit on two valid/ready ports, stores each row in one of
eight tiles (``trf_tile``) in both lane-major and row-major layout, and
presents one row of each layout of every tile to the matrix engine in
every cycle.  All ports are synchronous to the rising edge of ``clk``.

A row is 128 bits and holds eight BF16 elements.  Element 0 is in bits
15:0 and element ``e`` in bits ``16e+15`` to ``16e``.

2 Top-level ports
=================

2.1 Clock, reset and scan
-------------------------

The clock, reset and test ports are listed below.  They enter at the
centre of the south (load/store) edge.

=============  =====  =====  ==========================================
Port           Dir    Width  Description
=============  =====  =====  ==========================================
clk            in     1      Core clock, 1.0 GHz (mode ``func``) or
                             100 MHz scan shift (mode ``shift``)
rst_n          in     1      Synchronous reset, active low
scan_en        in     1      Scan shift enable, also the test enable of
                             every clock gate
scan_in        in     36     Scan chain inputs.  Bits 4k+3:4k feed the
                             four chains of tile k, bits 35:32 the four
                             chains of the top's own logic
scan_out       out    36     Scan chain outputs, numbered as ``scan_in``
=============  =====  =====  ==========================================

Scan chains are inserted during layout.  In the RTL ``scan_out`` is
driven low.  ASAP7 scan flops have an inverting output, so a chain
delivers each bit inverted once for every flop whose QN output feeds the
next stage.

2.2 Load port
-------------

The load port carries fragment rows and configuration packets from the
load/store unit.

==============  =====  =====  =========================================
Port            Dir    Width  Description
==============  =====  =====  =========================================
ld_valid        in     1      A load row is offered
ld_ready        out    1      Registered.  The block accepts a load
ld_data         in     128    Row data, or a configuration packet
ld_tile         in     3      Target tile
ld_row          in     5      Target row.  31 marks a configuration
                              packet
ld_layout       in     1      0: the row is lane-major, 1: row-major
ld_row_error    out    1      Registered.  One-cycle pulse for a load
                              whose row is out of range
==============  =====  =====  =========================================

2.3 Writeback port
------------------

The writeback port carries accumulator rows from the matrix engine's
result path.

==============  =====  =====  =========================================
Port            Dir    Width  Description
==============  =====  =====  =========================================
wb_valid        in     1      A writeback row is offered
wb_ready        out    1      Registered.  The block accepts a writeback
wb_data         in     128    Row data
wb_tile         in     3      Target tile
wb_row          in     5      Target row
wb_layout       in     1      0: the row is lane-major, 1: row-major
wb_row_error    out    1      Registered.  One-cycle pulse for a
                              writeback whose row is out of range
==============  =====  =====  =========================================

2.4 Operand outputs
-------------------

The operand outputs drive the abutting matrix engine on the north edge.
Tile k occupies bits ``128k+127`` to ``128k`` of each data bus and bit k
of each valid bus.  Every operand output is a register output.

===============  =====  =====  ========================================
Port             Dir    Width  Description
===============  =====  =====  ========================================
op_lane_data     out    1024   One row of each tile's lane bank
op_row_data      out    1024   One row of each tile's row bank
op_lane_valid    out    8      The tile's lane bank read is enabled
op_row_valid     out    8      The tile's row bank read is enabled
op_phase         out    3      Phase of the rows on the data buses
===============  =====  =====  ========================================

3 Transfers
===========

3.1 Valid/ready rules
---------------------

A transfer takes place at a rising edge of ``clk`` at which both valid
and ready of a port are high.  The edge is called the row's acceptance
edge.  The usual rules apply: valid must not depend combinationally on
ready, and a master that has raised valid keeps valid and its payload
until the transfer.  The block's ready outputs are register outputs and
do not depend on the valid inputs of the same cycle.

``ld_ready`` is high outside reset, except for single cycles in which
the collision buffer forces a replay (section 5.4).

``wb_ready`` is computed from the collision buffer's state after the
current edge.  It is high when the buffer holds at most six writebacks
after that edge, so that the writeback in the port register and one more
accepted in the next cycle always fit.

From an empty collision buffer, both ports accept a row in every cycle
for as long as the load and the writeback of each cycle target different
tiles.

3.2 Row kinds
-------------

The kind of a transfer follows from its row index, as listed below.
``BANK_ROWS`` is 16.

==========================  ===========  ==============================
Row index                   Port         Kind
==========================  ===========  ==============================
0 to BANK_ROWS-1            both         Bank write
31                          load         Configuration packet
31                          writeback    Out of range
BANK_ROWS to 30             both         Out of range
==========================  ===========  ==============================

An out-of-range row is accepted, writes nothing, meets no other request
and raises the port's ``*_row_error`` output for exactly one cycle.  For
a row accepted at edge ``a`` the pulse is registered at edge ``a+1``.
Two out-of-range rows on consecutive edges give a two-cycle pulse.

4 Storage and reads
===================

4.1 Banks
---------

Each tile has a lane bank and a row bank of ``BANK_ROWS`` rows of 128
bits.  Rows ``8f`` to ``8f+7`` of a bank hold fragment ``f``.  A bank
write of data ``d[0..7]`` to row ``r`` with layout bit ``L`` makes two
writes at the same edge:

* the direct write stores ``d`` in row ``r`` of the lane bank (``L`` = 0)
  or of the row bank (``L`` = 1);
* the transposed write stores ``d[i]`` as element ``r mod 8`` of row
  ``8*floor(r/8) + i`` of the other bank, for ``i`` = 0 to 7.

Bank contents are not reset.  A row that has not been written since
power-up reads an unknown value.

From release 1.4 each tile's input registers take a row only in a cycle
in which the row targets that tile: a load to the tile, a configuration
packet to it or to every tile, or a writeback or replay to it.  An
untargeted tile's input registers hold the last row that targeted it, or
the values on its buses in the last reset cycle, and nothing in the tile
reads them until a row targets it again.  None of this is visible at the
block's ports.

4.2 Reads and configuration
---------------------------

Every tile reads one row of each bank in every cycle.  The row is
``8*fragment + phase``, where ``fragment`` is the bank's configured
fragment and ``phase`` is a 3-bit counter that all tiles run in step.
``op_phase`` gives the phase of the rows that the data buses show.  It
is 0 in the first four cycles after reset and then advances by one,
modulo 8, in every cycle.  The data buses
always show the selected row, whether or not the read is enabled.  The
valid bits give the read enable of each bank.

A read that is made in the cycle in which its row is written returns the
old contents.

A configuration packet sets the read enable and fragment of both banks of
the tile that ``ld_tile`` names.  With the broadcast bit (``ld_data`` bit
16) set, it sets them in every tile and ``ld_tile`` is ignored.  Its
fields are listed below.  All other bits of ``ld_data``, and
``ld_layout``, are ignored.

==============  =====================================================
``ld_data``     Field
==============  =====================================================
0               Lane bank read enable
1               Row bank read enable
11:8            Lane bank fragment.  Bits above bit 0 are ignored
15:12           Row bank fragment.  Bits above bit 0 are ignored
16              Broadcast to every tile
==============  =====================================================

Reset clears both read enables and both fragments of every tile.  For a
packet accepted at edge ``a``, the new setting is in force for every
operand output registered at or after the first edge ``e >= a+4`` at
which ``op_phase`` becomes 0, until a later packet to the same tile takes
effect by the same rule.  Where two packets to one tile take effect at
the same edge, the later packet wins, whether either is a broadcast or
not.  For the collision buffer a broadcast is a load to every tile.

4.3 Latency
-----------

A bank write accepted at edge ``a`` and not held in the collision buffer
is written at edge ``a+2``.  The row first appears on the operand outputs
in an output registered at edge ``a+4``, if that output's phase selects
the row.  The row latency is therefore 4 cycles, against the
specification's limit of 7.  A held writeback that is replayed in the
steering cycle that ends at edge ``c`` is written at edge ``c+1``.

5 Collision buffer
==================

5.1 Steering
------------

The top's port registers capture accepted rows at the acceptance edge
``a``.  In the steering cycle that ends at edge ``a+1`` the top broadcasts
three rows to the tiles, each with a valid bit for every tile:

* the load row, if it is a bank write or a configuration packet;
* the replay row, which is the oldest held writeback whose tile the load
  does not target;
* the new writeback, if it is a bank write and no held writeback targets
  its tile.

A load that is out of range, or an empty load port register, targets no
tile.  A new writeback that a held writeback targets is held at once.
A forwarded new writeback whose tile the load also targets is dropped by
the tile, which writes the load, and the top holds it from the same
comparison of tile indices.  The replay row never meets the load.  At
most one writeback targets a tile in each cycle, so a tile's two input
registers carry at most one load and one writeback.

5.2 Buffer rules
----------------

The buffer holds up to eight writebacks in order of arrival.  In each
steering cycle at most one writeback enters (the new writeback, when
held) and at most one leaves (the replay row).  Buffer decisions use the
buffer's contents at the start of the cycle.  Writebacks to one tile are
written in their order of acceptance.  Writebacks to different tiles
share no bit and may be written in any order.

5.3 Write order
---------------

A held writeback is written after every load to its tile that was
accepted before the writeback leaves the buffer.  It can therefore
overwrite a newer load to the same row or element.  Section 6 states the
outcome for each pair of requests.

5.4 Maximum hold time
---------------------

A held writeback is passed over while every load targets its tile.  A
broadcast configuration packet targets every tile.  The
top counts the consecutive steering cycles in which the oldest held
writeback is passed over.  The count is cleared when the oldest held
writeback leaves the buffer or the buffer is empty.  ``ld_ready`` is low
in the one cycle after the edge at which the count becomes 8, and high
again after that even if the count reaches 9, so that the load port
register is empty in a later steering cycle and the oldest writeback is
replayed.  The oldest held writeback therefore leaves the buffer within
10 steering cycles of becoming the oldest, and any held writeback leaves
within 80 cycles of being held.

With both ports idle after a last acceptance at edge ``a``, the buffer
is empty after edge ``a+9`` and the last bank write takes place at edge
``a+10`` at the latest.

6 Meeting cases
===============

The table below gives the outcome for every pair of requests that can
meet on one row, one element, one tile or the collision buffer.  "Before"
and "after" refer to the edges at which the bank writes take place.

===  ===================================  ===================================
#    Requests                             Outcome
===  ===================================  ===================================
M1   Load and writeback to the same       The load is written at ``a+2``.
     tile, accepted at the same edge      The writeback is held and written
                                          later, so it wins on every shared
                                          bit.
M2   Load to a tile that a held           A load accepted before the edge at
     writeback targets, same row or       which the writeback leaves the
     element                              buffer is written first, and the
                                          writeback wins.  A load accepted at
                                          that edge or later is written after
                                          the writeback and wins.
M3   Two loads to the same row            Written in acceptance order.  The
                                          later one wins.
M4   Two writebacks to the same tile      Written in acceptance order, held
                                          or not.  The later one wins.
M5   Writebacks to different tiles        Order is free.  No bit is shared.
M6   Loads to different tiles             Order is free.  No bit is shared.
M7   Load and writeback to different      Both written at ``a+2``.
     tiles, same edge
M8   Direct write of one row and          Written in the order in which the
     transposed write of a later row      writes reach the tile.  Only one
     on a shared element                  row is written per tile per cycle.
M9   Read and write of one row in the     The read returns the old contents.
     same cycle
M10  Configuration packet and writeback   The packet counts as a load.  The
     to the same tile, same edge          writeback is held, as in M1.
M11  Two configuration packets to one     Each takes effect at its own phase
     tile before they take effect         0 boundary.  At a shared boundary
                                          the later packet wins.
M12  Configuration packet and reads       The setting changes at the phase 0
                                          boundary given in section 4.2.
M13  Out-of-range row and any request     No meeting.  The row writes nothing
                                          and is reported.
M14  Replay row and new writeback to      The new writeback is held behind
     the same tile                        the replayed one.
M15  Held writebacks and reset            Discarded, unless replayed before
                                          the reset edge (section 7).
M16  Writeback passed over by a stream    Replayed within the maximum hold
     of loads to its tile                 time of section 5.4.
M17  Broadcast packet and writeback to    The packet counts as a load to
     any tile, same edge                  every tile.  The writeback is held,
                                          as in M1.
M18  Broadcast packet and held            No held writeback is replayed in
     writebacks                           the packet's steering cycle.  The
                                          oldest is passed over and counts
                                          toward the maximum hold time of
                                          section 5.4.
M19  Broadcast and one-tile packet        At a shared phase 0 boundary the
     before they take effect              later packet wins in the tile that
                                          both set, as in M11.
===  ===================================  ===================================

7 Reset
=======

``rst_n`` is synchronous and active low.  The block enters reset at the
first edge that samples ``rst_n`` low (the reset edge) and leaves it at
the first edge that samples ``rst_n`` high.  The minimum reset length is
4 cycles.

* ``ld_ready`` and ``wb_ready`` are low in every cycle that follows an
  edge sampling ``rst_n`` low, and both are high in the first cycle after
  reset.
* Valid at the reset edge is discarded, since ready was still high
  before that edge.  The load/store unit must not count such a row.
* A row accepted before the reset edge is written, unless it is held in
  the collision buffer at the reset edge.  Held writebacks are discarded.
* Reset clears the read configuration of every tile, packets accepted
  before the reset edge included, and the phase counters, and drives
  ``op_lane_valid``, ``op_row_valid``, ``ld_row_error`` and
  ``wb_row_error`` low.  These outputs keep their course in the cycle
  after the reset edge and are low, with ``op_phase`` at 0, from the
  next edge until reset ends.  Bank contents are kept.
* No control output is unknown after a reset of the minimum length,
  whatever the state before it.  The control outputs are ``ld_ready``,
  ``wb_ready``, ``ld_row_error``, ``wb_row_error``, ``op_lane_valid``,
  ``op_row_valid`` and ``op_phase``.  The data buses and ``scan_out``
  show register contents, which reset does not clear.
