.. ====================================================================
.. spares_1_2.rst   Spare clusters of release 1.2, placement trials
.. ====================================================================

==========================================
Release 1.2: spare clusters at both levels
==========================================

Release 1.2 adds the spare clusters of the specification's section 11
to both levels.  They are inserted after the timing-driven global
placement of stage 6, at the grid's points, and legalized with the rest
(flow/common/spares.tcl).  Figures below are the flow's own timing of
stage 9 at SS and FF, and the spare check on the final layouts.

1 Tile
======

The first grid put its south row at 0.06 of the core height, among the
input registers.  The tile's worst setup path then went from 2.4 ps in
1.1 to -2.1 ps, on the port paths into ``u_input.wb_data_q``, which now
carry an HB2xp67 hold buffer of 59 ps:

.. code-block:: text

    770.0 1010.7 v input external delay
     31.8 1043.8 v input1380/Y (BUFx2_ASAP7_75t_R)
     58.7 1102.7 v hold2247/Y (HB2xp67_ASAP7_75t_R)
     53.4 1156.2 v _13906_/Y (AO32x1_ASAP7_75t_R)
     -2.1   slack (VIOLATED)

At the clock tree stage the port hold at FF had gone from +4.4 to
-7.0 ps, because the clusters moved the input registers and their tree
leaves (skew from the reference register to the input registers 21.1
against 18.3 ps).  Hold repair then added the buffers that cost setup.
Sign-off read the same layout at -2.0 ps on 10 endpoints.  Three
placements of the grid were tried side by side, each as a whole tile
run:

=====  =================================  =========  =========  =========
Trial  Rows (fraction of core height)     Setup SS   Hold FF    Note
=====  =================================  =========  =========  =========
0      0.06 0.28 0.50 0.72 0.94           -2.1       -0.3       first
A      0.10 0.30 0.50 0.70 0.90           -2.9       +0.9
B      as 0, without the spare flops      +3.0       +2.3       no flops
C      0.12 0.34 0.56 0.78 0.94           +5.4       +4.1       kept
=====  =================================  =========  =========  =========

Trial C puts the south row just north of the input registers, which
stay where 1.1 placed them, and keeps the spare flops.  The same
layout came out of runs at 4 and 8 threads.  The whole sign-off of it
passed (run tile_signoff_5): setup +6.8 ps, hold +5.1 ps, power
3.490 mW (1.1: 3.515 mW), equivalence and rtl with the spares in.

2 Top
=====

The first top run put the eight north clusters outside the operand
fences: the detailed placement moved them to the channels between the
fences, and cells at the north-east corner were 55.6 um from the
nearest spare of each kind, against the design figure of 35 um.  The
north clusters now join the fence of the tile below them.  After that
the top's flow timing was +11.1 ps setup at SS and +4.8 ps hold at FF
(1.1: +10.6 and +8.0), the south band had no gcell edge over its fixed
capacity, and every cell was within 30.6 um of a spare of each kind.

3 Spare check
=============

The counts and reach on the final layouts are listed below
(``make check-spares-tile``, ``check-spares-top``).

=========  ========  ======  ========  ==========  =========
Level      Clusters  Spares  Figure    Worst       Mean
=========  ========  ======  ========  ==========  =========
Tile       15        210     22 um     20.3 um     9.0 um
Top        32        320     35 um     30.6 um     12.5 um
=========  ========  ======  ========  ==========  =========

With the tile's north-west cluster taken out, the check failed on every
kind's count and on reach (25.8 to 26.8 um), as it must.
