Run record base_12: the ECO-ready base of release 1.2
=====================================================

Both levels laid out again with the revision ties and the spare islands, on the flow of release 1.1 (commits
edbd256 and fea9d0c), at 8 threads. The tile took one minute to GDS, the top about a minute and a half.

Spare islands
-------------

The first tile placement put 351 islands where 24 stood on the lattice: each lattice island went to the placed cell
nearest its point, up to 20 um from it, so the cells on the far side were out of reach and the pass that adds
islands for them ran on. With the islands on the free sites nearest the lattice points, it still added islands for
four cells that global placement had left over a macro's halo, in rows with no free site; those cells are passed
over, since legalization moves them. The tile then has 40 islands. At the top the same pass gave 109 islands (2.8% of
the cell area, over the band of 2.5%); with a reach of 35 um and each added island moved 70% of the reach toward the
uncovered cells around it, 90 islands (2.22%).

====================================  ==================  ==================
Figure                                Tile                Top
====================================  ==================  ==================
Islands, spare cells                  40, 680             90, 1,530
Spare area, share of the cell area    83.4 um2, 2.10%     187.6 um2, 2.22%
Worst distance of a cell to an island 19.0 um (<= 25)     168.1 um (<= 40), 20 cells beyond
====================================  ==================  ==================

The top's 20 cells beyond reach are the clock entry and trunk buffers near the north edge, which the tree step
places after the islands where global placement had put no cell (``make check-spares``)::

    bfp_top: worst distance to an island 168.08 um (limit 40 um), fabric_clk_entry (BUFx16f_ASAP7_75t_R) at (276.43, 449.69) um, nearest island 032
    MISS bfp_top: 20 cells farther than 40 um from an island, the worst fabric_clk_entry at 168.08 um

Not fixed in this run: a second pass of islands after the tree would reach them.

Top global route
----------------

The first global route of the top left 9 edges over the reserve (7 on M4, 2 on M2) in the spine, each by a track,
with the router reporting free tracks on all of them. An M4 reserve of 0.12 in place of 0.15 left one M2 edge at
(351.1, 216.6) um, among the merge chain's control cells, one track over; an M2 reserve of 0.19 in place of 0.20 left
the same edge and added one on M6. With 0.20 on M2 and 0.12 on M4, detailed routing was let go on with that one track
(``TOP_GRT_OVERFLOW``), and it ended with no violation.

Sign-off
--------

=====================================  =============  =============  =============  =============
Figure (sign-off)                      Tile 1.1       Tile 1.2       Top 1.1        Top 1.2
=====================================  =============  =============  =============  =============
Final cells (``placed_cells``)         21,764         24,207         49,555         51,504
Hold buffers (``make cell-counts``)    483            452            3,583          3,653
Cell area                              3,824.5 um2    3,967.0 um2    8,156.0 um2    8,453.5 um2
Worst setup at SS, aged                +31.1 ps       +31.1 ps       +27.5 ps       +32.8 ps
Worst hold at FF                       +1.1 ps        +5.6 ps        +4.5 ps        +3.0 ps
Power                                  63.96 mW       64.32 mW       544.7 mW       34.4 mW (no tiles)
=====================================  =============  =============  =============  =============

The tile's whole run (signoff_tile_08, with ``--record``) gave SIGNOFF PASS, 29 checks. The top's whole run
(signoff_top_07, with ``--record``) passed 29 checks and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bfp_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL bfp_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

The tile's stream had been written again by a later make call after the tile's run began (its DEF is unchanged, MD5
cba94303); without a tile run on that stream, the top's power also leaves the tiles out. A second whole tile run on
the new stream gave SIGNOFF PASS with 30 checks (signoff_tile_09, the record check now compared), and the top's
``levels`` check alone then passed (``signoff run signoff/bfp_top.toml --only levels``). The top's whole run was not
repeated, so the top is not signed off on these layouts.

Hold margin
-----------

``make hold-margin`` compares the tile's hold slack at FF endpoint by endpoint between the repairing stage (4_cts,
with its own parasitics) and sign-off's netlist with sign-off's extracted parasitics. Over the 173 endpoints within
13 ps at the stage, sign-off is at most 6.7 ps lower (``g_bank[0].bank.ram.ram/addr_in[3]``, +12.4 ps at the stage,
+5.7 ps at sign-off), against the 8 ps margin; the worst at sign-off is +5.6 ps. The 4,860 scan-enable pins that the
stage times are constant in sign-off's functional mode and are not compared. The script was seen to fail on a report
with one endpoint at -3.0 ps (a difference of 15.4 ps).
