.. ====================================================================
.. census_1_0.rst   Cells, power and hold chains of release 1.0
.. ====================================================================

==============================
Release 1.0 layout census
==============================

1 Layouts
=========

Finial-TRF consists of eight hardened ``trf_tile`` instances under
``trf_top``.
The census below counts the placed cells of each level's final layout,
their power at the peak-load workload and the hold cells that the
layout added.  It ran on a frozen copy of the release 1.0 layouts, those
of commit ad5ee14 (identical in content through 0f6e26e), with the
per-instance power of the sign-off runs tile_signoff_2 and
top_signoff_4.  The power is sign-off's at the run
``test=workload,seed=1``, mode func, corner SS.  The hold timing is at
FF in mode func.

The figures are reproduced with ``make census``, whose inputs default to
the current build folders and can be pointed elsewhere.  With ``COPY``
the folder of the frozen copy, the run was::

    make census TILE_DIR=COPY/trf_tile TOP_DIR=COPY/trf_top CENSUS_DIR=build/census_base \
        CENSUS_TILE_LIB_SS=views/trf_tile/trf_tile_ss.lib CENSUS_TILE_LIB_FF=views/trf_tile/trf_tile_ff.lib

The top reads the tile views committed in ``views/trf_tile``, which
differ from the tile flow's own only in their header line.  Both levels
took 10 s in all.

2 Kinds of cell
===============

Each placed cell is given one kind, by the first rule below that fits.
Fill, decap and tap cells (masters ``FILLER*``, ``DECAP*``,
``TAPCELL*``, and names ``PHY_EDGE_ROW*``) are physical only, so they
are not counted and are listed apart.

===============  ====================================================
Kind             Rule
===============  ====================================================
tile             master ``trf_tile``
hold             name ``hold<N>``
clock_tree       name ``clkbuf_*``, ``clkload*`` or ``tile_clock_delay_<N>``
repair           name ``rebuffer<N>``, ``split<N>``, ``remap<N>``,
                 ``wire<N>``, ``max_cap<N>``, ``max_length<N>`` or
                 ``load_slew<N>``
port_buffer      name ``input<N>`` or ``output<N>``
scan_flop        master ``SDFH*``
clock_gate       master ``ICG*``
logic            name ``_<N>_``, as synthesis numbers its cells
other            anything else, printed by name group
===============  ====================================================

Neither DEF holds a ``split``, ``wire``, ``max_cap`` or ``clkload``
cell, and ``other`` is empty at both levels.  The repair cells of the
tile are 571 ``rebuffer`` and 482 ``remap``, and those of the top are
5,486 ``rebuffer``, 417 ``remap``, 181 ``load_slew`` and 61
``max_length``.  Note that the ``remap`` cells are gates (AO22, AND2,
OR2, INV and others), which the repair put in place of synthesized
logic, and not buffers.  The top's clock tree is 365 ``clkbuf`` cells
and 6 ``tile_clock_delay`` buffers, one in front of the clk pin of
tiles 1 to 6.

3 Cells and power
=================

The placed cells of each level and their power are listed below, for
the top its own cells alone.  Power is the sum of ``total_w`` over the
kind's instances in the run's ``power/instances.tsv``, and leakage the
sum of ``leakage_w``.

============  ========  ========  =========  ========  ========  =========
Kind          Tile      Tile      Tile       Top       Top       Top
              cells     mW        leak. uW   cells     mW        leak. uW
============  ========  ========  =========  ========  ========  =========
logic         4,164     0.678     7.10       3,111     0.307     9.08
scan_flop     4,636     1.319     17.39      3,545     3.917     14.27
clock_gate    256       0.101     1.65       10        0.015     0.07
clock_tree    1,289     1.022     9.54       371       1.367     2.34
hold          4,088     0.214     6.17       2,019     0.233     0.77
repair        1,053     0.407     6.18       6,145     3.932     78.88
port_buffer   518       0.303     4.26       2,416     1.546     2.59
tile          0         0         0          8         0         0
other         0         0         0          0         0         0
Total         16,004    4.044     52.30      17,625    11.317    108.01
============  ========  ========  =========  ========  ========  =========

The tile's synthesized logic, scan flops and clock gates come to 9,056
cells.  The physical cells, which draw no power in either run, are
listed below.

=======  =======  ========
Master   Tile     Top
=======  =======  ========
DECAP    7,623    31,092
FILLER   7,388    12,505
TAPCELL  833      7,171
=======  =======  ========

The top's run gives each tile instance 0 W and holds no instance inside
a tile.  Each tile therefore counts with the 4.044 mW of the tile's own
run, as sign-off does for the block's total.  The block totals are
listed below, and they equal the release figures.

===============================  =========  =========  =========
Part                             Cells      mW         Leak. uW
===============================  =========  =========  =========
Top, own cells and 8 tile cells  17,625     11.317     108.0
Tiles, 8 x the tile              128,032    32.356     418.4
Block                            145,657    43.672     526.4
===============================  =========  =========  =========

4 Hold chains by end
====================

A hold chain is a run of hold cells, each driving the next, followed
forward from a hold cell whose input no hold cell drives.  The tile's
4,088 hold cells form 3,567 chains (3,182 of one cell, 249 of two, 136
of three), and three of them fork, so they have 3,570 ends.  The top's
2,019 hold cells form 1,786 chains (1,558, 223 and 5) with one end each.
The ends are listed below by the cell and pin that they reach, with
like pins grouped.

=========================================  ========  ========
End                                        Tile      Top
=========================================  ========  ========
Scan flop SI (SDFHx1 to x4)                3,158     439
Scan flop D                                112       1,315
Scan flop SE                               0         1
AO22x1 and AO22x2, repair's ``remap``      263       0
AO32x1, synthesized logic                  11        0
Other synthesized logic (INVx1, AND2x2)    1         1
Input port buffer                          25        6
Tile ``scan_in`` pin                       0         24
Total                                      3,570     1,786
=========================================  ========  ========

Of the tile's SI ends, 3,113 are on SDFHx1.  The top's D ends are
mostly the operand registers ``u_output.op_row_data`` (540) and
``u_output.op_lane_data`` (510), whose data come from the tiles.

5 Hold chains by clock skew
===========================

Each chain was timed by ``report_checks -path_delay min -through`` at
the input pin of its first hold cell, at FF in mode func, on the
levels' own SPEF files.  The skew of a chain is the capture clock's
arrival at the capturing register's clock pin less the launch clock's
arrival at the launching one.  Both are the timer's arrivals with the
on-chip derates, and the common-path credit is not taken off (the
median is 4.2 ps for the tile's register hops and 11.8 ps for the
top's).  An input port launches at its budget's reference register,
which sits at the mean clock arrival.  The histograms of the
register-to-register hops and of those to or from a port are listed
below.

===========  ========  ========  ========  ========
Skew, ps     Tile      Tile      Top       Top
             register  port      register  port
===========  ========  ========  ========  ========
10 to 15     27        0         0         0
15 to 20     549       372       2         60
20 to 25     1,687     40        19        79
25 to 30     822       0         60        126
30 to 35     66        0         134       8
35 to 40     4         0         115       0
40 to 45     0         0         60        0
45 to 50     0         0         30        0
50 to 55     0         0         17        0
55 to 60     0         0         1         0
Chains       3,155     412       438       273
===========  ========  ========  ========  ========

No chain of either level has a skew below 5 ps.  The least is 11.6 ps
in the tile and 15.8 ps at the top, and the medians of the register
hops are 23.1 ps and 35.1 ps.

The hold lines of the tile's summary from ``make census`` were::

    hold chains 3,567 of 4,088 cells, 3,570 ends; cells a chain 1: 3182, 2: 249, 3: 136
      ends at SDFHx1 SI (scan_flop): 3113
      ends at SDFHx1 D (scan_flop): 101
      ends at AO22x2 A2 (repair): 68
      ends at AO22x2 B2 (repair): 66
    worst hold slack at FF 3.81 ps; chains timed 3,567, untimed 0
      register to register  3,155 chains, skew < 5 ps: 0; skew from 11.6 to 36.7 ps, median 23.1 ps
      to or from a port       412 chains, skew < 5 ps: 0; skew from 16.4 to 24.0 ps, median 18.7 ps

At the top, 1,074 chains start or end at a tile pin, where the timer
sees the tile only as its Liberty view.  Their arrival is taken at the
tile's clk pin, which leaves out the tile's own tree.  The 1,050 hops
out of the tiles into the operand registers come to 152 to 171 ps, and
the 24 hops into the tiles' ``scan_in`` pins to -115 to -94 ps.  The
view's ``min_clock_tree_path`` at FF is 129 to 132 ps for the slews of
12.5 to 20.4 ps at those pins.  With it added, both groups would fall
between about 16 and 41 ps, which is an estimate and not a measurement.
These chains are left out of the histogram above.

6 Not checked
=============

The census times on the SPEF that each level's flow extracted, not on
sign-off's.  Its worst hold slack at FF is 3.81 ps for the tile and
2.14 ps for the top, against 4.21 ps and 0.93 ps at sign-off.  One top
chain is not timed in mode func: it ends on the SE pin of
``u_buffer.g_entry[2].data_q[7]``, and mode func holds ``scan_en`` low.
A chain that forks is timed on its worst path alone.  The tiles' power
inside the block is the tile's own run, so the tiles' activity as the
top drives them is not in the block's figure.
