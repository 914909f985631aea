Release 05: make release from a fresh clone of commit 908a7c1 (release 1.3)
============================================================================

``make release`` ran from a fresh clone of commit 908a7c1 with an empty build folder, an empty home folder and only
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``PATH`` set, on this machine (15 cores, the router at 8 threads). It
took 138 minutes and ended with status 0. In order it ran:

#. ``make signoff``: synthesis and layout of both levels of release 1.2, the tile's views and reports, the top's
   layout and reports, the comparison of the committed feed points, the ECO ``start_phase`` on the routed top (its
   patched copy, synthesis, edit, scratch route, splice, final report, GDS, proof and stage report), the whole
   sign-off of the tile (run signoff_tile_12, SIGNOFF PASS, 30 checks) and of ``bfp_top-start_phase`` (run
   signoff_top_11, SIGNOFF PASS, 31 checks), and the own checks on the tile and the ECO's top;
#. side by side: ``make views`` (the hand-off views, the top's from the ECO's database, and their trial), and the
   whole sign-off of both again with ``--release``: tile (run release_tile_04, SIGNOFF PASS, 30 checks) and
   ``bfp_top-start_phase`` (run release_top_04, SIGNOFF PASS, 31 checks).

The routed DEFs are byte-identical to those of the main build: the tile cba94303 and the 1.2 top 1a3f2522, both as
in release 1.2, and the ECO's top 7e243894, on which the variant's sign-off with ``--record`` (run signoff_top_10)
wrote the figures that this run's record check compared. The base top's own sign-off was not run again: its layout
is release 1.2's, signed off in runs signoff_top_09 and release_top_03. The verdict lines are in
``runs/excerpts/signoff_bfp_tile.txt`` and ``signoff_bfp_top-start_phase.txt``, the stage's report in
``runs/excerpts/eco_start_phase.txt``, and the top's clock wire in ``clock_trunk_bfp_top-start_phase.txt``.

Sign-off figures (both runs of each gave the same figures):

============================== ==================== ========================
Item                           bfp_tile             bfp_top-start_phase
============================== ==================== ========================
final cells (goal)             24,207 (26,000)      50,771 (55,000)
cell area (goal)               3,967.0 um2 (3,980)  8,445.3 um2 (8,500)
setup at SS, aged              +31.1 ps             +38.6 ps
hold at FF                     +5.6 ps              +5.5 ps
clock skew, port skew          20.5 ps, 12.7 ps     61.2 ps, 45.3 ps
IR drop, worse rail            0.522%               0.618%
power                          64.32 mW             549.28 mW
frozen                         (none)               4 of 4, no change
goals                          4 of 4               5 of 5: cells added 0, moved 0, nets rerouted 28 of 28
mutant survivors               none                 17 and 92 (the same two as 1.2's 16 and 92)
============================== ==================== ========================

Own checks, all passing::

    scan_shift: bfp_tile 4 of 4 chains; bfp_top 38 of 38 chains, 7,708 of 7,708 scan flip-flops, chain 35 1,668
    xcheck: bfp_tile and bfp_top (patched RTL, revision 0x0103), 0 cycles with unknowns
    slvt_share: 0.00% at both levels and the block
    channel_widths: 0 misses
    flat timing: func SS setup +22.67 ps, hold +20.64 ps; func FF setup +295.27 ps, hold +4.84 ps;
                 shift FF hold +5.53 ps; aged tile +13.81 ps, aged top +23.60 ps, aged flat +13.81 ps;
                 skew at SS core_clk 74.1 ps, fabric_clk 51.6 ps
    ir_sum: 3.286 + 3.895 = 7.181 mV (limit 12.6 mV at SS)
    clock trunks: 13,152.49 um on M6 and M7, none below
    cell_counts: top 50,771 final cells, 7,708 registers, 3,433 hold buffers, 1,263 free and 12 used spares
    spare_islands: tile 40 islands, worst 19.03 um of 25; top 75 islands (1.83% free), worst 33.34 um of 40
    revision_nets: 0x0103, 16 bits, 0 misses
    try_views: 2,865 of 2,865 pins; port setup at least +167.0 ps (slow), port hold at least +3.3 ps (fast)
