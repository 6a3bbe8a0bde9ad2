.. ====================================================================
.. release_1_2_1.rst   Release 1.2.1 from a clean checkout
.. ====================================================================

===================================
Release 1.2.1 from a clean checkout
===================================

Release 1.2.1 carries the broadcast packet onto the released 1.2 top by
metal alone, in the second form of runs/eco_1_2_1.rst.  Release 1.2 and
1.2.1 were built and judged from a clean clone of commit da4ad5a with an
empty build folder, and every figure below comes from that one run.
Both levels of 1.2 and the changed top are signed off.

1 Build
=======

The clone, with no folder beside it and an empty ``HOME``, ran the
command below from 02:48:46 to 03:45:02 UTC (56 min 16 s) and ended with exit
status 0.

.. code-block:: text

    make release THREADS=8 SIGNOFF_ARGS=--record

The whole sign-off runs gave the verdicts below, and ``signoff run
signoff/trf_top_eco1.toml --release`` (``make eco-release``) ran on the
same build within the make.

======================  ==============  ===========================================
Run                     Verdict         Main figures
======================  ==============  ===========================================
``tile_signoff_7``      SIGNOFF PASS    27 checks; setup +6.8 ps, hold +5.1 ps;
                                        3.490 mW, clock 0.748 mW; 11,436 cells
``top_signoff_9``       SIGNOFF PASS    29 checks; setup +17.8 ps, hold +4.6 ps;
                                        block 39.213 mW; 16,917 cells
``eco_signoff_3``       SIGNOFF PASS    30 checks; setup +12.1 ps, hold +4.5 ps;
                                        block 39.219 mW; frozen, 0 cells added,
                                        removed, resized or moved, 85 nets
                                        rerouted
``eco_release_1``       SIGNOFF PASS    31 checks, release bars of the changed top
======================  ==============  ===========================================

The lock check had nothing to judge in the clone, which has no lock
folder beside it, and the record check none under ``--record``.  The
runs wrote runs/signoff.csv, which is committed; its rows of the tile
and the 1.2 top did not change.  An earlier clean run of commit
b4de344, which lacked only the last three targets of the make, gave the
same verdicts and figures.

2 Own checks
============

The project's own checks of the same make gave the figures below.

=======================================  ===========================  ===========================
Check                                    Release 1.2                  Release 1.2.1
=======================================  ===========================  ===========================
Flat ``func`` setup SS / hold FF         +17.44 / +6.78 ps            +11.16 / +6.78 ps
Register skew SS, tile / top             19.0 / 38.9 ps               19.0 / 38.9 ps
Drop at 1.25 x peak, worst rail          0.921% (top VSS)             not run; sign-off 0.737%
SLVT share                               0% at both levels            not run; no cell resized
South band, edges over                   0 on the route stage's       0 crossed by the change's
                                         guides                       nets; 16 on the 1.2 guides
Block placed cells (census)              108,413                      108,413, run outside the make
Liberty against flat timing              within 1.94 ps               within 1.94 ps (336 figures)
Masks changed against 1.2                none                         M2 to M7, V1 to V6
Pins and outline against 1.0             equal                        LEF equal to 1.2
Spares, reach                            tile 20.3 um, top 30.6 um    39 of the top's 320 used
=======================================  ===========================  ===========================

The scan shift and four-state reset simulations of both levels passed,
the spare check failed as it must on a tile with one cluster removed,
and the mask check failed as it must on the 1.2 stream with one spare
moved.  The hand-off holds 20 files, 174.9 MB.  Its manifest names the
commit with the suffix ``-dirty``, because the sign-off runs had
written runs/signoff.csv before it.  The drop, the SLVT share and the
census of the changed top are not targets of the make: the change
resizes and adds no cell, and its sign-off's drop and power checks
passed.  Its census was run outside the release target on the same build (``make census``
with the changed top's DEF, database, SPEF and power).

3 Streams of two builds
=======================

The SHA-256 of each stream, listed below, is the same in this build, in
the earlier clean build of commit b4de344 and in the working build of
commit 875f7a3, and those of 1.2 equal the ones in
eco/release_1_2.sha256 and runs/release_1_2.rst.

======================  ====================================================================
Stream                  SHA-256
======================  ====================================================================
Tile                    22add86d889d196f3b4ce76bf6f338b7dde62c22fb62e4bd9029233872340f62
Top, 1.2                a0f371aa9dcbe74f0b68799d78a4cd47393dc5156ee449c5970358eed18e150d
Top, 1.2.1              f5bc22c07f6835a12e17612038384854ef6fc3ebe8f3221e0e97283c916b5021
======================  ====================================================================

4 Block power
=============

The top's own logic drew 0.213 mW more in release 1.2 than in 1.1, and
1.2.1 adds 5.2 uW.  The table below splits the top's own power at the
peak-load workload by the census's kinds of cell.  The 1.1 figures come
from its layout rebuilt from commit c4ff641, whose power check, run
again, gave the recorded 11.084 mW for the top's own logic and 3.515 mW
a tile.  The figures of 1.2 and 1.2.1 come from ``top_signoff_9`` and
``eco_signoff_3``.  The table is the output of ``scripts/power_by_kind.py``
on the three DEFs and power files of this build and of the rebuilt 1.1, each kind the sum of its internal,
switching and leakage power.

===========  ======  ======  ======  ========  ========  ========
Kind         Cells   Cells   Cells   1.1 (uW)  1.2 (uW)  1.2.1
             1.1     1.2     1.2.1                       (uW)
===========  ======  ======  ======  ========  ========  ========
logic        3,107   3,049   3,049   288.3     287.3     287.4
scan_flop    3,545   3,545   3,545   3,906.7   3,905.9   3,906.0
clock_gate   120     120     120     124.3     128.1     128.2
clock_tree   156     177     177     1,279.1   1,452.8   1,453.0
hold         801     894     894     96.8      114.5     114.5
repair       6,026   6,392   6,392   3,881.1   3,862.6   3,863.9
port_buffer  2,420   2,420   2,420   1,507.2   1,514.7   1,516.1
spare        0       320     320     0.0       31.0      32.9
Total        16,175  16,917  16,917  11,083.6  11,296.9  11,302.0
===========  ======  ======  ======  ========  ========  ========

The spares explain 205 of the 213 uW.  Their own share is 31 uW, almost
all the internal power of the 32 spare flops' clock pins at 1 GHz.  The
spare flops are sinks of the clock tree at 32 sites along the south band
and in the operand fences: 19 leaf nets of the tree reach them, four of
them reach spare flops alone, and the tree holds 21 more buffers than
in 1.1 (177 against 156), which draw 108 uW more internal power and 66
uW more switching power on their wires.  The other kinds moved with the
layout: 93 more hold buffers drew 18 uW more, the port buffers and clock
gates 11 uW more, and the repair buffers 19 uW less, 16 uW of it
leakage: 1.2 has 2,194 low-threshold repair buffers against 2,322 in
1.1, and 4,198 regular ones against 3,704.  Nets follow
the cells: the top's own logic has 742 more placed cells in 1.2, 320 of
them spares whose outputs stay open.

Release 1.2.1's 5.2 uW is switching power (4.4 uW) and internal power
(0.7 uW) of the used spares and of the port and repair buffers whose
nets the change loads.  The block draws 39.219 mW, 0.081 mW under its
limit of 39.3 mW.
