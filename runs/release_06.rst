Release 06: make release from a fresh clone of commit c969d69 (release 2.0)
============================================================================

``make release`` ran from a fresh clone with an empty build folder, an empty home folder and only ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``PATH`` set, on this machine (15 cores, the router at 8 threads), beside the top
trial's sign-off and a CI run for part of the time. The clone was made at f1bdca7 and brought forward to c969d69
(``git merge --ff-only``) during the tile's first sign-off run, before the top's sign-off began. The commits between
them add the main build's record row of the top (``runs/signoff.csv``, run signoff_top_12), run record
analysis_2_0 and its measuring scripts, none of them read by a layout or a sign-off check other than ``record``. It
took 133 minutes and ended with status 0. In order it ran:

#. ``make signoff``: synthesis and layout of both levels, the tile's views and reports, the top's layout and
   reports, the comparison of the committed feed points, the whole sign-off of the tile (run signoff_tile_13,
   SIGNOFF PASS, 30 checks) and of the top (run signoff_top_13, SIGNOFF PASS, 31 checks, its record check 16 of 16
   against run signoff_top_12), the own checks, and the fold proof with its fault case;
#. side by side: ``make views`` (the hand-off views of both levels and their trial) and the whole sign-off of both
   levels again with ``--release``: tile (run release_tile_05, SIGNOFF PASS, 30 checks) and top (run
   release_top_05, SIGNOFF PASS, 31 checks).

The routed DEFs are byte-identical to those of the main build: the tile cba94303 (release 1.2's) and the top
c1f27a5b (run 10 of run record top_16). The verdict lines are in ``runs/excerpts/signoff_bfp_tile.txt`` and
``signoff_bfp_top.txt``, the top's clock wire in ``clock_trunk_bfp_top.txt``, and the picture in
``runs/pictures/bfp_top.png``.

Sign-off figures (both runs of each level gave the same figures):

============================== ==================== ========================
Item                           bfp_tile             bfp_top
============================== ==================== ========================
final cells (goal)             24,207 (26,000)      50,356 (55,000)
cell area (goal)               3,967.0 um2 (3,980)  8,323.0 um2 (8,500)
synthesized cells              16,212               20,618
setup at SS, aged              +31.1 ps             +48.9 ps
hold at FF                     +5.6 ps              +2.2 ps
clock skew, port skew          20.5 ps, 12.7 ps     60.0 ps, 40.0 ps
IR drop, worse rail            0.522%               0.560%
power                          64.32 mW             549.20 mW
mutant survivors               none                 17 and 92 (as in 1.3)
============================== ==================== ========================

Own checks, all passing::

    scan_shift: bfp_tile 4 of 4 chains, 4,841 flip-flops; bfp_top 38 of 38 chains, 7,708 of 7,708 scan flip-flops
    xcheck: bfp_tile and bfp_top (revision 0x0200 from the statement), 0 cycles with unknowns
    bench faults: start_from_phase_build and start_copies_phase caught by the status run, the clean run passes
    slvt_share: 0.00% at both levels and the block
    channel_widths: 0 misses
    flat timing: func SS setup +22.67 ps, hold +6.92 ps; func FF setup +295.14 ps, hold +0.75 ps;
                 shift FF hold +0.75 ps; aged tile +13.81 ps, aged top +29.83 ps, aged flat +13.81 ps;
                 skew at SS core_clk 59.9 ps, fabric_clk 54.6 ps; aged core_clk 61.6 ps
    ir_sum: 3.286 + 3.525 = 6.811 mV (limit 12.6 mV at SS)
    clock trunks: top 13,911.37 um on M6 and M7, none below
    cell_counts: top 7,708 registers, 2,097 hold buffers (goal 4,000); tile 4,841 registers, 452 hold buffers
    spare_islands: tile 40 islands, worst 19.03 um of 25; top 80 islands (2.00%), worst 34.99 um of 40, widest
                   island within 15 um
    revision_nets: 0x0200, 16 bits, 0 misses
    prove-fold: release and source jobs EQUIVALENT; prove-fold-fault: release job NOT-EQUIVALENT (fault found)
    try_views: 2,865 of 2,865 pins; port setup at least +115.6 ps (slow), port hold at least +20.0 ps (fast)
    utilization: tile 52.62% (band 51% to 53%)
