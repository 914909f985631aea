Release 02: make release from a fresh clone of commit 9a53595
=============================================================

``make release`` ran from a fresh clone of commit 9a53595 with an empty build folder, an empty home folder and only
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``PATH`` set, on this machine (15 cores, the router at 8 threads). It
took 87 minutes and ended with status 0. In order it ran:

#. ``make signoff``: synthesis and layout of both levels, the tile's views and reports, the top's layout and reports,
   the comparison of the committed feed points, the whole sign-off of the tile (run signoff_tile_07, SIGNOFF PASS, 30
   checks) and of the top (run signoff_top_06, SIGNOFF PASS, 31 checks), and the own checks;
#. ``make views``: the hand-off views of both levels and their trial;
#. the whole sign-off of both levels again with ``--release``: tile (run release_tile_02, SIGNOFF PASS, 30 checks) and
   top (run release_top_02, SIGNOFF PASS, 31 checks).

The routed DEFs are byte-identical to those of the main build and of run records tile_18 and top_13 (MD5 tile
889e8cd3, top 84c5b2b1). The release runs' verdict lines are in ``runs/excerpts/signoff_bfp_tile.txt`` and
``signoff_bfp_top.txt``, the clock-trunk reports in ``runs/excerpts/clock_trunk_bfp_*.txt``, and the pictures in
``runs/pictures/``.

Sign-off figures (both runs of each level gave the same figures):

============================== ==================== ====================
Item                           bfp_tile             bfp_top
============================== ==================== ====================
final cells (goal)             21,764 (26,000)      49,555 (55,000)
cell area (goal)               3,824.5 um2 (3,850)  8,156.0 um2 (8,500)
die area (goal)                20,773 um2 (21,310)  248,989 um2 (253,860)
setup at SS, aged              +31.1 ps             +27.5 ps
hold at FF                     +1.1 ps              +4.5 ps
IR drop VDD / VSS              0.484% / 0.522%      0.594% / 0.596%
power                          63.96 mW             544.74 mW
gate-level runs                18 of 18             24 of 24
mutants, all / control         30 / 30, 20 / 20     29 / 30, 19 / 20
DRC windows                    45 of 221            516 of 2,576
faults                         2 of 2               5 of 5
============================== ==================== ====================

The top's mutant survivors are 16 and 92, as in release 1.0.

Own checks, all passing::

    scan_shift: bfp_tile, 0 misses         (4 chains)
    scan_shift: bfp_top, 0 misses          (38 chains)
    xcheck: bfp_tile and bfp_top            no cycle with unknowns
    slvt_share: 0 misses                   (0.00% at both levels)
    channel_widths: 0 misses               (11.988 um)
    utilization                            51.91% against 51% to 53%
    func SS                                setup +21.10 ps, hold +18.08 ps
    func FF                                setup +283.28 ps, hold +4.17 ps
    aged (aging on every cell), SS         tile +15.80 ps, top with the tile view +19.64 ps, flat +15.80 ps
    skew through both levels at SS         core_clk 72.6 ps, fabric_clk 73.8 ps
    ir_sum                                 7.04 mV against 12.6 mV
    cell counts                            hold buffers 483 (tile) and 3,583 (top)

Not checked in this run: DRC beyond the default draw of windows (run record drc_seeds_01 judged further seeds on the
layouts of release 1.0 only).
