.. ====================================================================
.. release_1_2.rst   Release 1.2 and 1.2.1 from a clean checkout
.. ====================================================================

=========================================
Release 1.2 and 1.2.1 from a clean build
=========================================

Release 1.2 adds spare cells to both levels on the outline, pins, port
budgets and function of release 1.1.  Release 1.2.1 carries the
broadcast packet onto the 1.2 top by metal alone.  Both were built
from a clean clone of commit c56e7d9 with an empty build folder.
Both levels of 1.2 are signed off; 1.2.1 is not, since its setup misses
by 161 ps (runs/eco_1_2_1.rst).

1 Build
=======

The clone, with no folder beside it and an empty ``HOME``, ran the
command below from 21:33 to 22:27 UTC (54 min 26 s).

.. code-block:: text

    make release THREADS=8 SIGNOFF_ARGS=--record

The three whole sign-off runs finished as listed below.  The make then
stopped in the project's own checks, which had not been run on a layout
with spares: the flat timing counted the 1,848 open spare outputs of
the block as drivers without parasitics, and the scan check counted
the spare flops as flops on no chain.  Both checks were corrected
(commits f4b8486 and 93ac3e1, each seen to fail on a bad input), as was
the same annotation check in the top's Liberty comparison (888456d).
The clone was then moved to 888456d, whose layout scripts are those of
c56e7d9 but for the change stage's guide output, and the rest of the
release ran on the same build: ``make -k checks hier-checks
tile-targets top-check eco-masks eco-masks-moved eco-band`` (6 min 38 s),
``make handoff`` (9 s, since the sign-off targets had built the views),
then ``make handoff-compare integration-tables figures pins-check
census`` (1 min 25 s).  The change
stage ran again there for its guides and gave the same DEF and stream.

======================  ==============  ===========================================
Run                     Verdict         Main figures
======================  ==============  ===========================================
``tile_signoff_6``      SIGNOFF PASS    27 checks; setup +6.8 ps, hold +5.1 ps;
                                        3.490 mW, clock 0.748 mW; 11,436 cells
``top_signoff_8``       SIGNOFF PASS    29 checks; setup +17.8 ps, hold +4.6 ps;
                                        block 39.213 mW; 16,917 cells
``eco_signoff_2``       SIGNOFF OPEN    29 checks; setup -161 ps (listed); hold
                                        +4.6 ps; 39.219 mW; frozen with 0 cells
                                        added and 62 nets rerouted
======================  ==============  ===========================================

The lock check had nothing to judge in the clone, which has no lock
folder beside it, and the record check none under ``--record``.  The
runs wrote runs/signoff.csv, which is committed.

``signoff run ... --release`` then ran on both levels of the same build
at commit 888456d.  The tile gave ``SIGNOFF PASS`` with 28 checks (run
``tile_release_4``) and the top ``SIGNOFF PASS`` with 30 (run
``top_release_4``), each with its record check judged.  The rows of
signoff/pending belong to 1.2.1 and do not name either level.

2 Own checks
============

The project's checks on the same layouts are listed below.

===================================  ======================  ==============
Check                                Result                  1.1
===================================  ======================  ==============
Flat setup, func SS                  +17.44 ps               +12.72 ps
Flat hold, func FF                   +6.78 ps                +7.5 ps
Flat setup and hold, shift SS / FF   +4,980.9 / +22.31 ps,
                                     +5,207.5 / +6.78 ps
Register skew at SS, tile / top      19.0 / 38.9 ps          17.1 / 48.2 ps
Drop at 1.25 x peak, worst rail      0.921% (VSS, top)       1.022%
SLVT share                           0% at both levels       0%
Block placed cells (census)          108,413                 106,207
Spares, tile / top                   210 / 320, reach 20.3   none
                                     / 30.6 um
Scan shift, tile / top               5 of 5, 37 of 37        5/5, 37/37
Four-state reset, netlists and RTL   pass, short and cut     pass
                                     resets fail
Tile floorplan and scan targets      pass (chains 2.1%)      pass
South band, edges over               0                       0
Pins and outline against 1.0         equal                   equal
Top Liberty against flat timing      1.94 ps at most         1.79 ps
Hand-off files                       20, 174.9 MB            20, 173.3 MB
1.2.1 masks                          M2 to M7, V1 to V6      none
1.2.1 south band, edges over         16 (listed)             none
===================================  ======================  ==============

The flat timing and the clock report ran on the layout tool, with each
gate input timed alone as sign-off does (runs/flat_timing_1_1.rst).
Each check that the table names was seen to fail once on a bad input:
a tile with one spare cluster taken out, a 1.2 stream with one cell
moved, a top read with the tile's SPEF, damaged scan chains, and short
and cut resets.

3 Two builds
============

The working build, made stage by stage while the spares were placed,
and the clean build of c56e7d9 gave the same bytes for both levels'
final DEF and GDS and for the changed top's GDS.  Both levels' streams
are now written with zero date fields.

=========================  ====================  ==========================
Stream                     SHA-256, first bytes  Builds
=========================  ====================  ==========================
``trf_tile.gds``           22add86d889d196f      both equal
``trf_top.gds`` (1.2)      a0f371aa9dcbe74f      both equal
``trf_top.gds`` (1.2.1)    4a4d1e73e0229406      both equal
=========================  ====================  ==========================

The checksums of the 1.2 top's database and stream are recorded in
eco/release_1_2.sha256, and the change stage runs only on a top that
matches them.

4 Margins
=========

Block power is 39.213 mW against 39.3 mW, 0.087 mW under, as in 1.1.
The tiles fell by 0.025 mW each and the top's own logic rose by
0.21 mW.  The top's register skew at SS fell from 48.2 to 38.9 ps,
since the spare flops and the moved cells changed the top's tree.  The
tile's setup rose from +5.3 to +6.8 ps and its hold fell from +6.7 to
+5.1 ps.

5 Not run
=========

The flat timing and the clock report were not run on the changed top.
``signoff run ... --release`` was not run on 1.2.1, whose slack is
open.
