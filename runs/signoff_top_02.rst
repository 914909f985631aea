Top sign-off run 02: the top passes every check
===============================================

The second whole sign-off run of ``bfp_top`` ran on the top of run top_11 with the tile of run tile_15 and its passing
run signoff_tile_03, at commit 80898c6, with ``--record``. It took 2 hours at 10 cores, beside a second run of the same
commit (below); the drc check alone took 119 minutes on 536 of the die's 2,679 windows. It ended
``SIGNOFF PASS bfp_top: 29 passed``; the verdict lines are in ``runs/excerpts/signoff_bfp_top.txt``.

::

    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.74016 % (at most 1.4), 4.66 mV at clkbuf_leaf_3__08850_ (21.924, 276.21)
            drop/VSS 0.86238 % (at most 1.4), 5.43 mV at clkbuf_3_0__f__08845_ (14.688, 200.34)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 536 of the die's 2679 windows; --seed draws others
    PASS  slack        setup/func/SS 0.051754 ns, s_row1_tkeep[28] to u_row1.entry_lanes[1]$_DFF_P_/D
                       hold 0.005826 ns at FF
    PASS  mutants      29 of 30 caught, 19 of 20 in control logic
    PASS  levels       build/signoff/bfp_tile/report.json says PASS
    SIGNOFF PASS bfp_top: 29 passed

============================== ================== ==================
Item                           run 01             run 02
============================== ================== ==================
gatesim                        0 of 22            22 of 22
IR drop VDD / VSS              4.74% / 4.62%      0.74% / 0.86%
drc, rule M4.W.3               906 markers        none
setup at SS / hold at FF (ps)  +64.3 / +9.2       +51.8 / +5.8
power (mW)                     548.85             549.69
============================== ================== ==================

Gate-level simulation passes with the tile assertions' reset-seen guard (commit 0acd5fb). The drop follows the estimate
of run top_11 (4.57 mV there, 4.66 mV here on VDD); with the tile's 3.05 mV the sum at the tile pins is 8.48 mV of the
12.6 mV budget. Hold at FF is 5.8 ps, less than the 9.4 ps of the flow's final report.

Clean checkout. ``make signoff`` from a fresh clone of commit 80898c6, with an empty build folder, rebuilt both levels to
byte-identical DEFs (the router pinned at 8 threads), passed the tile's whole run (29 checks, its record compared
with the committed figures), and passed 29 checks of the top's; the top's record check failed only because that
commit's ``runs/signoff.csv`` had no top row yet, which this run then wrote and which is now committed. That failure
stopped make before the own checks, which ran from the main build instead.

Two mutants survive the top's benches, both in the tile's controller as the top drives it: ``survivor_carry`` stuck at
0 and bit 18 of ``probes`` stuck at 1 (``rtl/bfp_tile_ctrl.sv`` line 121). The bars allow them, but each wants a
better test of the status counts, and neither has one yet.
