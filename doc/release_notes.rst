.. ====================================================================
.. release_notes.rst   Finial-TRF release 1.0 notes
.. ====================================================================

=============================
Finial-TRF release 1.0 notes
=============================

1 Release
=========

Release 1.0 of Finial-TRF is the transposing matrix-fragment register
file in ASAP7 at 1.0 GHz: eight hardened tiles (``trf_tile``) under a
top (``trf_top``), 145,657 placed cells, full scan, with its grid fed
from the bump array.  Both levels are signed off on the current locked
limits from commit ad5ee14, and the RTL is frozen at commit f8f1efe.

2 Contents
==========

The release holds the items listed below.

=========================  =================================================
Item                       Content
=========================  =================================================
RTL                        ``rtl/``, one module a file, clock gates behind
                           ``trf_clock_gate``
Testbench and models       ``tb/``, the reference model, the Murphi models
                           of the collision buffer in ``model/``
Constraints                ``constraints/``, modes ``func`` and ``shift``
Flow                       synthesis in ``tools/``, layout in ``flow/``,
                           hand-off views in ``flow/handoff/``
Committed views            LEF and Liberty (SS, TT, FF) of both levels in
                           ``views/``
Built views                GDS, netlists, SPEF and standalone constraints
                           of both levels, from ``make handoff``
Drop maps                  both levels at 1.25 times the peak load, in
                           ``doc/figures/``
Documents                  design specification, interface specification,
                           integration notes, design review
Sign-off                   ``signoff/`` configuration and locked limits
=========================  =================================================

3 Runs
======

The runs that make up the release are listed below.

==========================  ==============================================
Run                         Result
==========================  ==============================================
``tile_signoff_2``          SIGNOFF PASS, 28 checks, setup +3.8 ps, hold
                            +4.2 ps, 4.04 mW
``top_signoff_4``           SIGNOFF PASS, 30 checks, setup +20.9 ps, hold
                            +0.9 ps, 43.67 mW
Own checks                  flat timing, skew, SLVT, summed drop, scan
                            shift, four-state reset, floorplan, south band:
                            all pass
``--release``, both levels  SIGNOFF PASS, 29 and 31 checks (commit 2615530)
Clean checkout rebuild      ``make release`` of commit 1294959: every run
                            and check passed with the same figures in
                            47 min 19 s, no committed file changed
``make ci``                 passes on a clean checkout
==========================  ==============================================

4 Listed misses and known weaknesses
====================================

No check fails and ``signoff/pending`` is empty.  The weaknesses that
remain are listed below.

* Flat setup is +6.2 ps.  The broadcast from the collision buffer to
  tile 7 takes 754 ps in the top against its share of 720 ps.
* Top hold is +0.9 ps at FF, on a scan hop inside the collision buffer.
* The upper rows of the south band have no spare M2 track.
* Two tile mutants survive, reachable only with a reset shorter than
  the specified 4 cycles.
* Sign-off's DRC samples windows at both levels (36 of 60 and 106 of
  528).
* One SPEF a level serves both RC corners, since the kit has one rule
  set.
* The top's Liberty view differs from flat timing by up to 3.2 ps on
  scan ports through the tiles, and its output arcs carry no derate.
* The GDS streams carry the time of writing in their date fields, so
  their SHA-256 changes from one build to the next.
* The planned size of the statement of work (about 224,000 cells) was
  corrected to the measured one at the first synthesis.
