Release 04: make release from a fresh clone of commit d4a81d5 (release 1.2)
============================================================================

``make release`` ran from a fresh clone of commit d4a81d5 with an empty build folder, an empty home folder and only
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``PATH`` set, on this machine (15 cores, the router at 8 threads),
beside the top trial ECO's sign-off for its first half hour. It took 108 minutes and ended with status 0.
In order it ran:

#. ``make signoff``: synthesis and layout of both levels, the tile's views and reports, the top's layout and reports,
   the comparison of the committed feed points, the whole sign-off of the tile (run signoff_tile_11, SIGNOFF PASS, 30
   checks) and of the top (run signoff_top_09, SIGNOFF PASS, 31 checks), and the own checks;
#. ``make views``: the hand-off views of both levels and their trial;
#. the whole sign-off of both levels again with ``--release``: tile (run release_tile_03, SIGNOFF PASS, 30 checks) and
   top (run release_top_03, SIGNOFF PASS, 31 checks).

The routed DEFs are byte-identical to those of the main build (MD5 tile cba94303, top 1a3f2522), on which the top's
sign-off with ``--record`` (run signoff_top_08) wrote the figures that this run's record check compared. The release
runs' verdict lines are in ``runs/excerpts/signoff_bfp_tile.txt`` and ``signoff_bfp_top.txt``, the clock-trunk
reports in ``runs/excerpts/clock_trunk_bfp_*.txt``, and the pictures in ``runs/pictures/``.

The run before it, a fresh clone of 9cb9b6d (run release_03), gave the tile SIGNOFF PASS and failed the top in
``clocks`` (port skew of a reset synchronizer on ``fabric_clk``) and ``record``; run record top_15 tells how both were
mended.

Sign-off figures (both runs of each level gave the same figures):

============================== ==================== ====================
Item                           bfp_tile             bfp_top
============================== ==================== ====================
final cells (goal)             24,207 (26,000)      50,771 (55,000)
cell area (goal)               3,967.0 um2 (3,980)  8,445.3 um2 (8,500)
die area (goal)                20,773 um2 (21,310)  248,989 um2 (253,860)
utilisation                    52.62%               (tiles and channels)
setup at SS, aged              +31.1 ps             +38.6 ps
hold at FF                     +5.6 ps              +3.7 ps
clock skew, port skew          20.5 ps, 12.7 ps     61.2 ps, 45.3 ps
IR drop VDD / VSS              0.484% / 0.522%      0.617% / 0.618%
power                          64.32 mW             549.28 mW
mutant survivors               none                 16 and 92, as before
============================== ==================== ====================

Own checks, all passing::

    scan_shift: bfp_tile 4 of 4 chains, bfp_top 38 of 38 chains; spare flip-flops 80 and 150, on no chain
    xcheck: bfp_tile and bfp_top, 0 cycles with unknowns
    slvt_share: 0.00% at both levels and the block
    channel_widths: six channels of 11.988 um, spine 96.120 um
    flat timing: func SS setup +22.67 ps, hold +11.83 ps; func FF setup +295.27 ps, hold +0.57 ps;
                 shift SS hold +14.01 ps; shift FF hold +3.98 ps; aged tile +13.81 ps, aged top +23.60 ps,
                 aged flat +13.81 ps; skew at SS core_clk 74.1 ps, fabric_clk 51.6 ps
    ir_sum: 3.286 + 3.895 = 7.181 mV (limit 12.6 mV at SS)
    cell_counts: tile 24,207 (452 hold buffers, 680 spares), top 50,771 (3,433 hold buffers, 1,275 spares),
                 block 244,427 cells and 96 macros
    spare_islands: tile 40 islands (2.10%), worst 19.03 um of 25; top 75 islands (1.85%), worst 33.34 um of 40
    revision_nets: 0x0102, 16 bits, 0 misses
    try_views: 2,865 of 2,865 pins; port setup at least +167.0 ps (slow), port hold at least +3.3 ps (fast)
