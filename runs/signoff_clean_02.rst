Clean-checkout sign-off 02: make signoff at commit a5345ba, with faults
========================================================================

``make signoff`` ran from a fresh clone of commit a5345ba with an empty build folder, an empty home folder and only
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``PATH`` set. It rebuilt both levels from the RTL to GDS, ran the whole
sign-off of the tile (run signoff_tile_05) and of the top (run signoff_top_04), and then the project's own checks. It took
128 minutes on this machine (15 cores; the router pinned at 8 threads) and ended with status 0. The verdict lines of both runs are in ``runs/excerpts/``.

What changed since run signoff_clean_01 is the sign-off configuration. It now lists seven faults, each a bad input
to one of the project's own checks (``doc/own_checks.rst``, section Seen to fail): the tile's four-state reset check
and scan shift in the tile's configuration, and the top's four-state reset check and scan shift, the SLVT share, the
channel widths and the committed feed points in the top's. The feed-point comparison became a make target of its own
(``check-sources``), so that it can run on a copy without rebuilding the levels. The layouts did not change: the
routed DEFs, the clock-trunk reports and the utilization report of both levels are byte-identical to those of run
signoff_clean_01 and of the main build.

::

    PASS  faults       2 of 2 items passed, 10 s
    SIGNOFF PASS bfp_tile: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       5 of 5 items passed, 40 s
    PASS  drc          3 of 3 items passed, 4181 s
            note: the deck ran on 536 of the die's 2679 windows; --seed draws others
    SIGNOFF PASS bfp_top: 31 passed; not applicable: frozen, antenna, rebuilt

============================== ================== ==================
Item                           signoff_top_03     signoff_top_04
============================== ================== ==================
checks passed, tile / top      29 / 30            30 / 31
faults, tile / top             not applicable     2 of 2 / 5 of 5
setup at SS / hold at FF (ps)  +51.8 / +5.8       +51.8 / +5.8
IR drop VDD / VSS              0.74% / 0.86%      0.74% / 0.86%
power (mW)                     549.69             549.69
mutants, all / control         30 / 30, 19 / 20   30 / 30, 19 / 20
============================== ================== ==================

The own checks gave the figures of run signoff_clean_01::

    scan_shift: bfp_tile, 0 misses         (4 chains)
    scan_shift: bfp_top, 0 misses          (38 chains, 7,706 top flip-flops)
    slvt_share: 0 misses                   (0.00% at both levels)
    channel_widths: 0 misses               (11.988 um)
    bfp_top func SS: 0 misses              (setup +31.79 ps, hold +31.83 ps, late data derate 1.0920)
    bfp_top func FF: 0 misses              (setup +293.44 ps, hold +7.26 ps)
    bfp_top shift SS / FF: 0 misses        (hold +31.83 / +7.26 ps)
    core_clk skew 77.1 ps, fabric_clk skew 52.3 ps over both levels at SS
    ir_sum: 0 misses                       (3.054 + 5.433 = 8.487 mV, limit 12.6 mV at SS)

Not run in faults. Flat timing (about ten minutes a session), the IR sum (it reads the top's sign-off report, which a
whole run empties first), the clock-trunk report and utilization (which run inside the flow's report stage) keep
their bad inputs run by hand, as the own-checks page lists. Survivor 92 of the top's mutants stays as in run
signoff_clean_01.
