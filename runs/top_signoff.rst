.. ====================================================================
.. top_signoff.rst   Whole sign-off runs of the routed top
.. ====================================================================

==================================
Whole sign-off runs of the top
==================================

1 Runs
======

Both runs took the top's GDS, DEF and netlist of ``top_route.rst`` and
the tile views of 23:32 to 23:33, and found the tile's own whole run
(SIGNOFF PASS, on the same GDS) by ``-D tile_report``.  Each took about
18 minutes on 4 threads, most of it in drc (106 of 528 windows) and the
mutants.  They were recorded (``--record``).

2 First run: drop in the channels
=================================

Every check but the drop passed::

    FAIL  ir           1 of 2 items passed, 359 s
            fail drop/VSS: 1.8114 % (at most 1.6), 11.4 mV at clkbuf_4_1__f_clk (220.104, 42.93)

The worst pin was a clock buffer in the channel between tiles 3 and 4,
42.9 um up.  The rows that the placement check had called for in the
channels took 139 cells, 93 of them flops, and their rails reach the
grid only through the band straps, 22 um away.  Outside the channels
the worst VSS drop was 1.28%.  Placement blockages now keep those rows
empty but for their end caps.

3 Second run
============

The second run passed every check but one::

    FAIL  ir           2 of 3 items passed, 352 s
            fail pending/drop/VSS: nothing fails under the pending row trf_top:ir:drop/VSS: remove the row
    SIGNOFF FAIL trf_top (not signed off): 28 passed; failed: ir; ...

The drop itself passed, and only the pending row written after the
first run still stands.  Its figures are listed below.

===============================  ===============  ===============
Figure                           First run        Second run
===============================  ===============  ===============
Setup slack, func SS (ps)        +52.2            +66.8
Hold slack, func and shift FF    +0.8             +0.4
Drop, VSS (%)                    1.81             0.75
Drop, VDD (%)                    1.20             0.62
Power at the workload (mW)       43.5             43.6
Clock latency / skew (ps)        477 / 44.5       488 / 29.1
Port skew / clock slew (ps)      26.1 / 44.0      17.6 / 34.3
Cells / cell area (um2)          16,226 / 2,405   17,057 / 2,539
===============================  ===============  ===============

Drc passed on its windows, with 101,873 markers in the 14 rules that
stock blocks break too.  Lvs traced the top's metal to every pin, the
tiles' included, and levels found the tile's whole run.  The drop maps
are ``build/trf_top/ir_vdd.png`` and ``ir_vss.png``.

4 Third run: SIGNOFF PASS
=========================

With the stale pending row removed, the same layout (commit 82bd833)
was run once more with ``--record``::

    SIGNOFF PASS trf_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Its figures equal the second run's: setup +66.8 ps at SS, hold +0.4 ps
at FF, 43.6 mW at the peak-load workload and a drop of 0.62% on VDD and
0.75% on VSS.  The flat timing of both levels on the same netlists
passed at every mode and corner (func SS setup +26.2 ps, func FF hold
+2.4 ps), and the drop of both levels summed at 1.25 times the peak
load is at most 0.95% a rail, against 3%.

5 Open
======

Hold at FF is 0.4 ps from failing, so any change to the top needs a
fresh run.  The south band keeps 15 gcell edges one track over the
derated capacity at global route, listed in ``signoff/pending``.
