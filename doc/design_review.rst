.. ====================================================================
.. design_review.rst   Plan review findings and their coverage
.. ====================================================================

=============================
Finial-TRF plan review
=============================

1 Findings of the first review
==============================

The plan was reviewed before design work by working concrete cases
through it.  Each finding below was corrected in the plan, and no
requirement was eased.  The table gives the failing case, its severity,
the fix and the test or run that covers it.

====  ======================================  ========  ==============================  ==================================
#     Failing case                            Severity  Fix                             Covered by
====  ======================================  ========  ==============================  ==================================
R1    One global FIFO order in the            serious   Order kept per tile only.       Testbench run ``burst``.
      collision buffer.  A 16-row load                  The replay row is the oldest    Murphi order check in both models.
      burst to tile 5 holds W5 at the head,             held writeback whose tile the
      W6 and W7 queue behind it, and W6                 load does not target.
      reaches the outputs 15 cycles after
      acceptance although nothing touched
      tile 6.
R2    One writeback lane cannot drain the     serious   A third broadcast row (the      Testbench runs ``random`` (two
      buffer.  With random tiles a                      replay row) lets two            seeds): acceptance rate and peak
      collision comes about 1 cycle in 8                writebacks be written per       occupancy printed.
      and acceptance settles near 7/8.                  cycle on different tiles.
R3    A writeback forwarded and also held     serious   Forward a new writeback only    Murphi steering model (loss,
      is written twice, or W2 is written                when no held writeback          duplication, order, deadlock).
      before an older W1 to one tile.                   targets its tile.  The tile     Counterexamples as testbench cases.
                                                        drops only a new writeback
                                                        that meets the load, which the
                                                        top computes from the same
                                                        tile indices.
R4    A ``BANK_ROWS`` of 12 or 20 leaves a    serious   ``BANK_ROWS`` fixed at 16 and   Elaboration check seen to fail at
      partial fragment whose transpose has              rejected at elaboration unless  12.  Cell count at the first
      no rows.                                          a multiple of 8.  The planned   synthesis in runs/ and in the
                                                        size is corrected to the        specification.
                                                        measured one.
R5    The broadcast was counted as 272        serious   South band of 20 um.  Six rows  Global route of the routed top
      wires and a 12 um band.  It is                    (seven in 1.1) below the        against a fixed track capacity
      3 x 134 + 24 = 426 wires on M4 and                tiles' halo take no cells,      (make top-band): no edge over.
      M6, about 17 um at 70% track use.                 where the broadcast turns up    Check seen to fail on broken
                                                        to the pins.  In 1.1 edges      inputs in CI, picture committed.
                                                        that the router leaves over
                                                        are routed again.
R6    The top-to-tile budget split summed     serious   Tile about 100 ps from pin to   Flat timing script across the
      to the whole cycle with nothing for               register, top about 820 ps,     hierarchy at SS and FF in both
      clock OCV.                                        about 50 ps held back.          modes, worst paths in a run record.
R7    "The load wins" named the arbitration   minor     The data outcome is stated for  Meeting-case table of the interface
      but not the data outcome.  A held                 every pair of requests that     specification.  Testbench run
      writeback overwrites a newer load to              can meet.                       ``meeting``, one case per row.
      the same row.
R8    Scan chains balanced within 10%         minor     Balance within each level.      Scan check script: chain lengths
      across levels is impossible.                                                      per level.
R9    The outline had 4 um before a fourth    minor     Die under 150 um tall, growth   Floorplan check script: die height,
      bump row, and write fanout was quoted             taken in width.  Fanout stated  bump rows, channel widths.
      as a fixed 64.                                    as 32 direct plus 32
                                                        transposed.
R10   ``wb_ready`` falling at "cannot take    minor     ``wb_ready`` is registered      Testbench run ``fill``: no
      two more rows" is only safe when                  from the buffer's next state.   overflow, no lost row.
      computed from the next state.
====  ======================================  ========  ==============================  ==================================

2 Findings of the second review
===============================

A second reading of the plan and the requirements found the case below.
It held for the plan and was fixed in the design.

====  ======================================  ========  ==============================  ==================================
#     Failing case                            Severity  Fix                             Covered by
====  ======================================  ========  ==============================  ==================================
S1    A steady stream of loads to one tile    serious   The top counts the cycles in    Testbench run ``starve``: hold
      passes over a held writeback to that              which the oldest held           bound asserted, single-cycle
      tile without limit.  Further                      writeback is passed over.  At   ``ld_ready`` bubbles checked.
      writebacks to it fill the buffer,                 8, ``ld_ready`` is low for one  Murphi steering model: bounded age
      ``wb_ready`` falls and writebacks to              cycle so that it replays.  The  invariant.
      idle tiles stop.  A load accepted                 maximum hold time is stated in
      later is overwritten when the loads               the interface specification.
      pause, and no bound exists.
====  ======================================  ========  ==============================  ==================================
