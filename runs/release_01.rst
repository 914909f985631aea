Release 01: make release from a fresh clone of commit c79b8c8
=============================================================

``make release`` ran from a fresh clone of commit c79b8c8 with an empty build folder, an empty home folder and only
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``PATH`` set, on this machine (15 cores, the router at 8 threads), beside
other runs. It took 132 minutes and ended with status 0. In order it ran:

#. ``make signoff``: synthesis and layout of both levels, the tile's views and reports, the top's layout and reports,
   the comparison of the committed feed points, the whole sign-off of the tile (run signoff_tile_06, SIGNOFF PASS, 30
   checks) and of the top (run signoff_top_05, SIGNOFF PASS, 31 checks), and the own checks;
#. ``make views``: the hand-off views of both levels and their trial;
#. the whole sign-off of both levels again with ``--release``: tile (run release_tile_01, SIGNOFF PASS, 30 checks) and
   top (run release_top_01, SIGNOFF PASS, 31 checks).

The routed DEFs are byte-identical to those of the main build and of run records tile_17 and top_12 (MD5 tile 3e73e0a6,
top 960363f5), so the DRC runs of further seeds (run record drc_seeds_01) judged the release layouts. The release
runs' verdict lines are in ``runs/excerpts/signoff_bfp_tile.txt`` and ``signoff_bfp_top.txt``, the clock-trunk reports
in ``runs/excerpts/clock_trunk_bfp_*.txt``, and the pictures in ``runs/pictures/``.

Sign-off figures (both runs of each level gave the same figures):

============================== ==================== ====================
Item                           bfp_tile             bfp_top
============================== ==================== ====================
setup at SS, aged              +41.6 ps             +72.8 ps
hold at FF                     +9.1 ps              +10.7 ps
IR drop VDD / VSS              0.393% / 0.487%      0.692% / 0.750%
power                          63.84 mW             546.00 mW
gate-level runs                18 of 18             24 of 24
mutants, all / control         30 / 30, 20 / 20     29 / 30, 19 / 20
coverage, lines / branches     98.2% / 98.0%        99.2% / 98.9%
DRC windows                    45 of 221            516 of 2,576
die area (goal)                21,307 um2 (22,260)  253,857 um2 (263,550)
faults                         2 of 2               5 of 5
============================== ==================== ====================

The top's mutant survivors are 16 (the enable of ``g_stage[2]``'s payload clock gate held at 1) and 92 (bit 18 of a
tile's probe count held at 1); the README gives why neither reaches an output of the top.

Own checks, all passing::

    scan_shift: bfp_tile, 0 misses         (4 chains of 1,210 and 1,211)
    scan_shift: bfp_top, 0 misses          (38 chains, the longest 1,666)
    xcheck: bfp_tile and bfp_top            no cycle with unknowns
    slvt_share: 0 misses                   (0.00% at both levels)
    channel_widths: 0 misses               (11.718 um)
    func SS                                setup +38.67 ps, hold +28.80 ps, late data derate 1.0920
    func FF                                setup +276.85 ps, hold +9.42 ps
    aged (aging on every cell), SS         tile +29.34 ps, top with the tile view +63.52 ps, flat +30.36 ps
    skew through both levels at SS         core_clk 59.3 ps, fabric_clk 34.1 ps
    ir_sum: 0 misses                       (3.069 + 4.723 = 7.792 mV, limit 12.6 mV)
    utilization                            51.93% in the band of 51% to 53%
    clock trunks                           tile 6,840 um on M5-M6, top 8,038 um on M6-M7, none below the floor

The cell report of the run counted the tile's 12 macros and the top's 8 tiles among the synthesized cells (16,224,
20,181, block 149,973); commit bccbc75 takes them off, which gives 16,212, 20,173 and 149,869 from the same logs. The
placed and final counts are 23,684 and 28,010 for the tile, 56,903 and 69,568 for the top, and 246,375 and 293,648 for
the block.

Hand-off views: every file of ``make views`` was written, and the trial of the top's views matched all 2,865 pins and
met the port budgets at the three corners (setup +152.6, +266.2 and +325.4 ps; hold +97.2, +60.6 and +32.2 ps).
