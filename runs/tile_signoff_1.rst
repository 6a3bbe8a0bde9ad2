.. ====================================================================
.. tile_signoff_1.rst   Whole sign-off of the tile
.. ====================================================================

==========================
Whole sign-off of the tile
==========================

1 Run
=====

The tile was rebuilt from commit 3dd01be (RTL of f8f1efe, the writeback
row selected by the new writeback's valid, and the hold ECO stage) with
``make tile`` on 4 threads, and the sign-off command ran every check on
it with ``--record``.  The verdict is the command's own::

    SIGNOFF PASS trf_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

The main figures of the run are listed below.

================================  ==================
Figure                            Value
================================  ==================
Setup slack, worst mode/corner    +3.8 ps
Hold slack, worst mode/corner     +4.2 ps
Clock skew / latency (SS)         33.7 ps / 278.9 ps
Clock slew (TT)                   30.0 ps
Synthesized cells                 10,239
Placed cells                      16,004
Cell area / core area             2,922.6 / 4,427.9 um2
Utilization after layout          66.6%
Power at the peak-load workload   4.04 mW
Static drop                       0.33% (2.1 mV), limit 0.8%
Mutants                           all and control bars passed
Coverage                          lines and branches over 90%
================================  ==================

2 What led here
===============

Three earlier runs failed.  The first placed tile missed the tile's
100 ps port budget on every input and output (run record
``tile_port_budgets``).  After the split was moved to 200 ps and the
input clock gates were removed, sign-off setup was -12.7 ps on ten
writeback input registers, whose D input selected between the replay
row and the new writeback by the replay valid, the last signal of the
top's steering cycle.  Selecting by the new writeback's valid, which
the top takes from its registers, gave +5.5 ps.  Five scan hops then
missed hold by 3.1 ps at FF, which the hold ECO on the routed database
repaired with extracted parasitics.  A whole run before the reference
model followed the specification's phase rule failed bench, power and
ir on ``op_phase`` in the cycles after reset.

======================  ==========  ==========  ======
Run                     Setup (ps)  Hold (ps)   Result
======================  ==========  ==========  ======
Budget 100 ps, final    -207.1      -2.6        fail
Budget 200 ps           -12.7       +1.1        fail
Early writeback select  +5.5        -3.1        fail
Hold ECO (this run)     +3.8        +4.2        pass
======================  ==========  ==========  ======

3 Not judged
============

Two mutants survived, both a lost reset whose register takes a cleared
value one edge later anyway (``u_input.wb_valid_q`` and
``u_config.row_valid_q``).  They differ from the RTL only with a reset
shorter than the specification's minimum, so no legal test reaches them.
The DRC deck ran on 36 of the die's 60 windows.  Antennas are not
judged, since the kit has no antenna rules.
