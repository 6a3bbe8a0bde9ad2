.. ====================================================================
.. census_1_1.rst   Cells, power and hold chains of release 1.1
.. ====================================================================

==============================
Release 1.1 layout census
==============================

1 Layouts
=========

The census below counts the placed cells of each level's final layout
of release 1.1 (commit 272dee7, sign-off runs tile_signoff_3 and
top_signoff_5) by kind, with their power at the peak-load workload
(mode ``func``, corner SS), as ``make census`` gives it.  The release
1.0 figures of the same census are in runs/census_1_0.rst.

2 Cells and power
=================

The placed cells and power of each level are listed below, for the top
its own cells alone, against release 1.0.

============  ======  ======  ========  ========  ======  ======  ========  ========
Kind          Tile    Tile    Tile mW   Tile mW   Top     Top     Top mW    Top mW
              1.0     1.1     1.0       1.1       1.0     1.1     1.0       1.1
============  ======  ======  ========  ========  ======  ======  ========  ========
logic         4,164   4,474   0.678     0.786     3,111   3,107   0.307     0.288
scan_flop     4,636   4,636   1.319     1.301     3,545   3,545   3.917     3.907
clock_gate    256     256     0.101     0.105     10      120     0.015     0.124
clock_tree    1,289   78      1.022     0.664     371     156     1.367     1.277
hold          4,088   446     0.214     0.044     2,019   813     0.233     0.098
repair        1,053   693     0.407     0.335     6,145   6,026   3.932     3.877
port_buffer   518     670     0.303     0.281     2,416   2,420   1.546     1.507
tile          0       0       0         0         8       8       0         0
Total         16,004  11,253  4.044     3.515     17,625  16,195  11.317    11.078
============  ======  ======  ========  ========  ======  ======  ========  ========

The block (eight tiles and the top's own cells) holds 106,219 placed
cells against 145,657, and draws 39.20 mW against 43.67 mW.  The
clock gates of the top are the 10 gates of the RTL and their 110
copies, each of which drives up to 12 flops as a leaf of the tree.

3 Hold chains
=============

The hold chains of the tile end on a scan flop's SI pin 0 times
(3,158 in 1.0), on a D pin 123 times, on the port buffers 99 times and
on the write selects (AO32) 120 times.  Of the top's 652 chains, 111
end on an SI pin (439 in 1.0) and 425 on the D pin of a scan flop,
mostly the north band's operand registers behind the tiles' read data.
The skew between a hop's launch and capture clocks at FF is 14 to 23 ps
on the tile's chains (median 17 ps) and 17 to 48 ps on the top's own.

4 Reproduction
==============

``make census`` on the build of the release gives these figures in
``build/census``, in about 10 s.  The tile's power per kind comes from
its own sign-off run, which the top's run counts for each tile.

The figures above are those of the layout of commit 272dee7.  On the
release build of commit c4ff641, whose top was routed again around the
south band, ``make census`` gave 106,207 placed cells and 39.207 mW for
the block: the tile is unchanged, and the top's own logic holds 16,183
cells (801 hold cells, 6,026 repair buffers) for 11.084 mW
(``runs/release_1_1.rst``).
