.. ====================================================================
.. release_1_1.rst   Release 1.1 clean-checkout rebuild and release runs
.. ====================================================================

=====================================
Release 1.1 rebuild and release runs
=====================================

Release 1.1 is commit c4ff641.  Sections 1 to 4 record its build;
section 5 records the earlier rebuild of commit 8df3a20, whose layout
still left one south band edge over and which the route stage's band
rounds then replaced.

1 Clean checkout
================

Commit c4ff641 was cloned into an empty folder with an empty build
folder, and ``make release THREADS=4 SIGNOFF_ARGS=--record`` ran on the
installed tools alone: synthesis and layout of both levels, both whole
sign-off runs with ``--record`` (4 threads), the own checks, the
hand-off views, the comparison of the top's Liberty with flat timing,
the generated tables of the documents and the layout pictures.  It
started at 16:26:47 UTC on 2026-12-23 and ended at 17:21:00 UTC, a wall
time of 54 min 13 s, with exit status 0 and a peak resident size of 4.5
GB.  ``make pins-check`` and ``make census``, which ``make release`` does
not run, were run on the same build afterwards.

The figures are listed below against those of the 1.1 layout before the
band rounds (runs ``tile_signoff_3`` and ``top_signoff_5`` of commit
272dee7).  The tile's final DEF is the same file as in the rebuild of 8df3a20
(section 5; equal SHA-256), and the top's differs only from the route stage on.

=====================================  ========================  ====================
Figure                                 Release build (c4ff641)   272dee7
=====================================  ========================  ====================
Tile whole sign-off                    PASS, 28 checks           PASS, 28 checks
Top whole sign-off                     PASS, 30 checks           PASS, 30 checks
Tile setup / hold                      +5.338 / +6.679 ps        +5.3 / +6.7 ps
Top setup / hold                       +9.043 / +6.631 ps        +12.5 / +6.9 ps
Power, tile / top                      3.515 / 39.207 mW         3.515 / 39.20 mW
Placed cells, tile / top (sign-off)    11,253 / 16,175           11,253 / 16,187
Block placed cells (census)            106,207                   106,219
Flat setup, func SS / hold, func FF    +12.72 / +7.50 ps         +17.5 / +7.5 ps
Clock skew, tile / top, SS             17.1 / 48.2 ps            17.1 / 46.1 ps
Top mean insertion at SS               414.1 ps                  409.1 ps
Static drop, tile / top                0.270% / 0.817%           0.270% / 0.817%
Drop at 1.25 x peak, block             VSS 1.022%                VSS 1.022%
SLVT share                             0% at both levels         0%
South band edges over                  0                         1
Scan shift, tile / top                 5 / 37 passed             5 / 37 passed
Pins check, tile / top                 PASS / PASS               PASS
Hand-off files                         20, 173.3 MB              20, 173.5 MB
Top Liberty against flat timing        1.79 ps at most           1.77 ps
=====================================  ========================  ====================

The route stage took three band rounds, as in trial q3 of the top's
clock record, and the band check found no edge over.  The whole runs
with ``--record`` count 28 and 30 checks, since they write the record
rather than judge it; the scan lines of the log also list the check's
own bad-input cases, which fail as they must.

2 What the build changed
========================

The build wrote ``runs/signoff.csv`` (``--record``: the top's setup,
hold, power, cell area and wire length changed, the tile's figures did
not), and the generated tables and pictures of the top.  The hand-off
manifest names the commit as ``c4ff641...-dirty``, since the record had
been written before the hand-off step.  The sign-off rows
``tile_signoff_4`` and ``top_signoff_6`` were then added to
``runs/runs.csv`` and ``make integration-tables figures`` was run again
on the same build, so that the generated tables name those runs; their
figures did not change.  All of these files are taken over unchanged in
the commit that adds this record.  The GDS streams differ from build to
build in their date fields, as in release 1.0.

3 Release runs
==============

``signoff run ... --release`` ran on both levels (8 threads, each with
its own ``--out``) on the release build after it had ended, with the
``runs/signoff.csv`` that its whole runs had written.  Both gave ``SIGNOFF PASS`` with the
release bars, and ``signoff/pending`` was empty.

========  =========================  ==========  ================================
Level     Verdict                    Run time    Figures
========  =========================  ==========  ================================
trf_tile  SIGNOFF PASS, 29 checks    about 6     setup +5.338 ps, hold +6.679 ps,
                                     min         3.5154 mW; record 19 of 19
trf_top   SIGNOFF PASS, 31 checks    about 12    setup +9.043 ps, hold +6.631
                                     min         ps, 39.207 mW; record 19 of 19
========  =========================  ==========  ================================

4 Worst paths and pictures
==========================

The worst paths of both levels, from the whole runs of the release
build, and of the flat timing (``make hier-flat-timing``) are listed
below.  All are in mode ``func``; slacks are in ps.

============  ======  ======  ==============================================================
Level         Check   Slack   Path
============  ======  ======  ==============================================================
trf_tile      setup   +5.3    input ``wb_new_valid`` (770 ps after the port reference) through
              SS              an inverter of fanout 45, one hold buffer and an AO32 to
                              ``u_input.wb_data_q[58]``
trf_tile      hold    +6.7    input ``wb_new_data[31]`` to ``u_input.wb_data_q[31]``
              FF
trf_top       setup   +9.0    ``u_buffer.valid_q[0]`` (clocked at 450 ps) through the steering
              SS              logic and the broadcast's repeaters to ``g_tile[0].u_tile``
                              pin ``wb_rep_data[109]`` (clock pin at 204 ps)
trf_top       hold    +6.6    ``u_buffer.g_entry[0].row_q[4]`` to
              FF              ``u_buffer.g_entry[3].data_q[18]``
flat          setup   +12.7   ``u_buffer.valid_q[0]`` to ``g_tile[7].u_tile/u_input.wb_data_q[17]``:
              SS              758.1 ps in the top, 54.6 ps of skew, 144.5 ps in the tile
flat          hold    +7.5    inside tile 7, ``u_row_bank.g_row[10].g_element[5].element_q[11]``
              FF              to ``g_row[0].g_element[5].element_q[11]``
============  ======  ======  ==============================================================

The flat worst setup path is the top's worst path with the tile's own
input stage behind it.  The layout pictures of this build are
``doc/figures/trf_top_final.png`` and ``doc/figures/trf_tile_final.png``
(``make figures``), the drop maps ``doc/figures/trf_*_ir_*_125.png``
(``make ir-maps``), and the band's demand map of the route stage is
``build/trf_top/8_route_band.png`` (``make top-band``).

5 Earlier rebuild of commit 8df3a20
===================================

5.1 Clean checkout
------------------

Commit 8df3a20 was cloned into an empty folder with an empty build
folder, and ``make release THREADS=4`` ran on the installed tools alone:
synthesis and layout of both levels, both whole sign-off runs (4
threads, without ``--record``, so that each judged its record check
against ``runs/signoff.csv``), the own checks, the hand-off views, the
comparison of the top's Liberty with flat timing, the generated tables
of the documents and the layout pictures.  It started at 12:38:10 UTC
on 2026-12-23 and ended at 13:28:41 UTC, a wall time of 50 min 31 s,
with exit status 0 and a peak resident size of 5.5 GB.  ``make
pins-check`` and ``make census``, which ``make release`` does not run,
were run on the same build afterwards.

The results are listed below against the README, whose figures come
from the runs ``tile_signoff_3`` and ``top_signoff_5`` of commit
272dee7.

=====================================  ========================  ====================
Figure                                 Clean checkout            README
=====================================  ========================  ====================
Tile whole sign-off                    PASS, 29 checks           PASS
Top whole sign-off                     PASS, 31 checks           PASS
Record check, tile / top               19 of 19 / 19 of 19       (written by --record)
Tile setup / hold                      +5.338 / +6.679 ps        +5.3 / +6.7 ps
Top setup / hold                       +12.456 / +6.863 ps       +12.5 / +6.9 ps
Power, tile / top                      3.515 / 39.201 mW         3.515 / 39.20 mW
Tile clock power                       0.770 mW                  0.770 mW
Placed cells, tile / top               11,253 / 16,187           11,253 / 16,187
Block placed cells (census)            106,219                   106,219
Flat setup, func SS / hold, func FF    +17.54 / +7.49 ps         +17.5 / +7.5 ps
Clock skew, tile / top, SS             17.1 / 46.1 ps            17.1 / 46.1 ps
Static drop, tile / top                0.270% / 0.817%           0.270% / 0.817%
Drop at 1.25 x peak, block             VSS 1.022%                table in the README
SLVT share                             0% at both levels         0%
South band edges over                  1, listed                 1, listed
Scan shift, tile / top                 5 / 37 passed             5 / 37 passed
Pins check, tile / top                 PASS / PASS               PASS
Hand-off files                         20, 173.5 MB              186 MB (1.0)
Top Liberty against flat timing        1.77 ps at most           3.2 ps (1.0)
=====================================  ========================  ====================

The checks counted in a whole run include the record check, which a run
with ``--record`` writes rather than judges: that is why the runs of
272dee7 list 28 and 30 checks and these 29 and 31.  The scan lines also
list the check's own bad-input cases (a broken and a cut chain), which
fail as they must.

5.2 What the rebuild changed
----------------------------

Commit 8df3a20 still carried the generated tables of the integration
notes and the drop table (``doc/generated/``), the drop maps and the
layout pictures of release 1.0, since they had not been regenerated
from the 1.1 layouts before that commit.  The clean rebuild wrote them
from the 1.1 layouts and runs, and the commit that adds this record
takes them over unchanged.  No other committed file changed.  With
them, the summed drop at 1.25 times the peak load is 0.742% (VDD) and
1.022% (VSS) for the block, against 0.914% and 0.974% in 1.0: the
top's worst VSS point rose from 0.779% to 0.817% at the peak load, and
the limit is 3%.

The GDS streams differ from build to build in their date fields, as in
release 1.0, so the manifest's SHA-256 of each GDS changes too.

5.3 Release runs
----------------

``signoff run ... --release`` ran on both levels (8 threads, each with
its own ``--out``) on the layouts of the clean-checkout build of commit
8df3a20 above, after it had ended.  Both gave ``SIGNOFF PASS`` with the
release bars, as listed below.

========  =========================  ==========  ================================
Level     Verdict                    Run time    Figures
========  =========================  ==========  ================================
trf_tile  SIGNOFF PASS, 29 checks    about 6     setup +5.338 ps, hold +6.679 ps,
                                     min         3.5154 mW; record 19 of 19
trf_top   SIGNOFF PASS, 31 checks    about 10    setup +12.456 ps, hold +6.863
                                     min         ps, 39.201 mW; record 19 of 19
========  =========================  ==========  ================================

The release bar requires that no item of a sign-off check stand open.
The one open row of ``signoff/pending``, ``top_south_band``, is keyed
by a name of the project's own and not by a sign-off check, so the
command takes it as the project's own item and the bar passed with it
open.  The south band miss is therefore not closed by these runs: it
stays open in ``signoff/pending``, and ``make top-band`` still reports
it as listed (one M3 edge, demand 9 against 8).  Release 1.0 had
found the bar passing with an empty ``signoff/pending``; the README of
commit 8df3a20 said that the open row would keep the bar from passing,
which these runs showed to be wrong.

Lines of both release runs' output (tile first), from their logs::

    PASS  slack        30 of 30 items passed, 42 s
    PASS  power        3 of 3 items passed, 262 s
    PASS  ir           2 of 2 items passed, 292 s
    PASS  drc          3 of 3 items passed, 306 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trf_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    PASS  slack        36 of 36 items passed, 45 s
    PASS  power        3 of 3 items passed, 203 s
    PASS  ir           2 of 2 items passed, 264 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trf_top: 31 passed; not applicable: frozen, antenna, faults

5.4 Worst paths and pictures
----------------------------

The worst paths of both levels, from the whole runs of the clean
checkout (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``
of each run), and of the flat timing (``make hier-flat-timing``), are
listed below.  All are in mode ``func``.

============  ======  ======  ==============================================================
Level         Check   Slack   Path
============  ======  ======  ==============================================================
trf_tile      setup   +5.3    input ``wb_new_valid`` (770 ps after the port reference) through
              SS              an inverter of fanout 45, one hold buffer and an AO32 to
                              ``u_input.wb_data_q[58]``
trf_tile      hold    +6.7    input ``wb_new_data[31]`` to ``u_input.wb_data_q[31]``
              FF
trf_top       setup   +12.5   ``u_buffer.valid_q[0]`` (clocked at 446 ps) through the steering
              SS              logic and the broadcast's repeaters to ``g_tile[7].u_tile``
                              pin ``wb_rep_data[0]`` (clock pin at 200 ps)
trf_top       hold    +6.9    ``u_buffer.g_entry[3].data_q[30]`` to
              FF              ``u_buffer.g_entry[5].data_q[30]``
flat          setup   +17.5   ``u_buffer.valid_q[0]`` to ``g_tile[7].u_tile/u_input.wb_data_q[0]``:
              SS              746.7 ps in the top, 57.3 ps of skew, 148.5 ps in the tile
flat          hold    +7.5    inside tile 0, ``u_row_bank.g_row[10].g_element[5].element_q[11]``
              FF              to ``g_row[0].g_element[5].element_q[11]``
============  ======  ======  ==============================================================

Slacks are in ps.  The flat worst setup path is the top's worst path
with the tile's own input stage behind it; its hold is a path inside one
tile, 0.8 ps better than the tile's own worst hold, which is a port path
that the flat timing replaces with the top's real driver.  The layout
pictures of this build are ``doc/figures/trf_top_final.png`` and
``doc/figures/trf_tile_final.png`` (``make figures``), and the drop maps
``doc/figures/trf_*_ir_*_125.png`` (``make ir-maps``).
