.. ====================================================================
.. release_1_0.rst   Release 1.0 runs and clean-checkout rebuild
.. ====================================================================

==========================
Release 1.0 runs
==========================

1 Release runs
==============

``signoff run ... --release`` ran on both levels in the working copy of
commit 2615530, on the layouts of the whole runs of commit ad5ee14 (8
threads).  Both gave ``SIGNOFF PASS``, as listed below.

========  =========================  ==========  ================================
Level     Verdict                    Run time    Beyond the whole run
========  =========================  ==========  ================================
trf_tile  SIGNOFF PASS, 29 checks    5 min 49 s  record: 17 figures within 2% of
                                                 ``runs/signoff.csv``
trf_top   SIGNOFF PASS, 31 checks    9 min 49 s  record: 19 figures within 2%
========  =========================  ==========  ================================

Beyond a whole run, the release bar judged the record check, which a
whole run with ``--record`` writes rather than compares, and required
that nothing stand open, so ``signoff/pending`` had to be empty.  It
drew the same DRC windows as the whole runs (36 of 60 in the tile, 106
of 528 at the top).

2 Clean checkout
================

Commit 1294959 was cloned into an empty folder with an empty build
folder, and ``make release THREADS=4`` ran on the installed tools alone:
synthesis and layout of both levels, both whole sign-off runs, the own
checks, the hand-off views, the comparison of the top's Liberty with
flat timing, the generated tables of the documents and the layout
pictures.  It started at 05:08:27 UTC and ended at 05:55:46 UTC, a wall
time of 47 min 19 s, with exit status 0.

An earlier attempt on commit 2615530 stopped after 2 min 38 s: make
took ``signoff`` as up to date because ``signoff/`` is a folder, skipped
both runs, and ``make ir-maps`` then failed on the missing drop files.
Commit 1294959 makes the target phony.

The results are listed below against the README.

=====================================  ====================  ====================
Figure                                 Clean checkout        README
=====================================  ====================  ====================
Tile whole sign-off                    PASS, 29 checks       PASS
Top whole sign-off                     PASS, 31 checks       PASS
Tile setup / hold                      +3.8 / +4.2 ps        +3.8 / +4.2 ps
Top setup / hold                       +20.9 / +0.9 ps       +20.9 / +0.9 ps
Power, tile / top                      4.04 / 43.67 mW       4.04 / 43.67 mW
Flat setup, func SS / hold, func FF    +6.21 / +2.18 ps      +6.2 / +2.2 ps
Clock skew, tile / top, SS             38.7 / 45.9 ps        38.7 / 45.9 ps
Drop at 1.25 x peak, block             VSS 0.974%            VSS 0.974%
South band edges over                  0                     0
Scan shift, tile / top                 5 / 37 passed         5 / 37 passed
Hand-off files                         20, 186.1 MB          186 MB
Top Liberty against flat timing        3.20 ps at most       3.2 ps
=====================================  ====================  ====================

Both whole runs judged their record check against ``runs/signoff.csv``
(every figure within 2%), and it passed.  The routed DEFs of both levels
are byte for byte those of the runs of ad5ee14, and after the run ``git
status`` showed no change to any committed file: the generated tables of
the integration notes and the drop table, the drop maps and the layout
pictures came out identical.

3 Not the same
==============

The GDS streams of both levels differ from the earlier build in 1,000
(tile) and 1,080 (top) bytes, all in the date fields of the library and
structure records, which the stream writer fills with the time of
writing.  The files have the same size, and the manifest's SHA-256 of
each GDS therefore changes from one build to the next.
