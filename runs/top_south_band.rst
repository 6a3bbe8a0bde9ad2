.. ====================================================================
.. top_south_band.rst   South band capacity check and its fix
.. ====================================================================

=============================
South band capacity and fix
=============================

1 Check
=======

The south band used to be judged by the router's own overflow summary,
which counts against capacity derated by the router's layer
adjustments.  Lowering the adjustment on M4 and M6 from 0.25 to 0.2 had
taken one database from 23 edges over to 3, so that figure could not show
that the band is wide enough.  ``scripts/band_capacity.py`` now counts the
demand from the global route's guides and holds it against a capacity
that the layout fixes: the free tracks of each layer in each gcell, less
a quarter of M2 and M3 for pin access where cells can be placed (design
specification, section 7.3).  ``make top-band`` runs it on the routed
top, and ``tests/targets/band_bad_inputs.sh`` (in CI) sees it fail on a
crowded M2 edge, an M4 strap over a row, a missing guide file and a
guide line that is not understood.

On the signed-off layout of commit 82bd833 the check found 4 M2 edges
over, at y = 17.1 and 19.4 um near the band's centre, each one track
over::

    over M2 edge x = 275.880 um y = 17.100 um  demand 10 capacity 9
    over M2 edge x = 232.560 um y = 19.380 um  demand 10 capacity 9
    over M2 edge x = 210.330 um y = 17.100 um  demand 10 capacity 9
    over M2 edge x = 205.200 um y = 17.100 um  demand 10 capacity 9

M4 and M6 had no edge over.  The nets through those edges were the
broadcast's repeater chains (a buffer driving one tile's ``ld_data``,
``wb_new_data`` or ``wb_rep_data`` pin and the next buffer), and the
picture ``top_south_band_before.png`` shows the upper half of the band
near full and the lower half at a third.

2 Trials
========

Each trial ran the top from its netlist through detailed routing on the
same tile views (4 threads, about a minute), and was judged by the check
at global route.  The results are listed below.

=====  ====================================================  ============  ==============  ===============
Trial  Change from commit 912d88b                            Edges over    Router's own    Flow setup at
                                                             (check)       overflow        global route
=====  ====================================================  ============  ==============  ===============
base   none (layout of 82bd833)                              4 (M2)        15              +15.0 ps
e1     south band 22.68 um (84 rows)                         25 (M2)       5               -47.5 ps
e2     e1, two M6 pairs in the band instead of three         14 (M2)       2               -39.0 ps
e3     six rows below the halo kept free of cells            2 (M2)        10              -78.0 ps
e4     e1 and e3                                             14 (M2)       0               -54.7 ps
e5     router adjustment 0.4 on the band's upper 4 um        321           4,484           -32.4 ps
e6     e3, router adjustment 0.3 on M2                       0             9               -63.6 ps
e7     e3 with eight rows                                    2 (M2)        10              -36.3 ps
e8     e1, e3 and the M2 adjustment of e6                    5 (M2)        0               -72.6 ps
=====  ====================================================  ============  ==============  ===============

The taller band (e1, e2, e4, e8) left its misses in the top gcell row,
which it shares with the tiles: with the band at 22.68 um that row is
0.45 um of band under 0.12 um of tile, and the router, which sees a whole
gcell, put 8 or 9 wires where 7 fit.  No band height between 20.52 and
23.0 um keeps the tiles' edge on the 0.57 um gcell grid with whole pairs
of rows.  The region adjustment (e5) moved the broadcast into the lower
rows and overflowed there.  Keeping cells out of the rows where the
broadcast turns up to the pins (e3) removed the misses at the centre,
and the last two edges were M2 edges that the router loaded to its own
capacity of 10.  Held to 0.3 on M2 (e6), the router's M2 capacity is
below the check's, and no edge is over.  The flow's setup at global
route is an estimate before repair, and each trial met setup after
extraction.

3 Result
========

Trial e6 is the layout flow of this change: ``turn_up_rows`` in
``flow/top/config.tcl`` and the blockage in ``1_floorplan.tcl``, and M2 in
the layer adjustments.  ``make top`` from a clean top folder reproduced
its guides byte for byte.  The check on that route::

    layer   capacity    demand  edges over
    M2        260880    136071           0
    M4        304529    145099           0
    M6        219132     95589           0
    edges_over 0

Of the 27,648 M2 edges of the band, 2,824 are exactly at capacity and
3,865 one track below it, so the band is full in its upper rows and has
no margin there (``top_south_band_after.png``).  M6 has 1,510 edges at
capacity and M4 13.  Detailed routing ended with no violation.  A
partial sign-off of the trial (slack, electrical, placement, routing)
passed with setup +20.9 ps and hold +0.9 ps, against +66.8 ps and
+0.4 ps on the layout of 82bd833: the repeaters moved down from the pin
row, and their longer wires took 46 ps of setup.

The whole sign-off of the top on this layout is recorded in
``runs/signoff.csv``.
