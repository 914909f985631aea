Top sign-off run 01: first whole run on the routed top
=======================================================

The first whole sign-off run of ``bfp_top`` ran on the top of run top_10 (commit 3c4d531), with the tile of its passing
run signoff_tile_02. It took 71 minutes, most of them in the drc check, which ran on 536 of the die's 2,679 windows. It
ended ``SIGNOFF FAIL bfp_top (not signed off): 25 passed; failed: gatesim, structure, ir, drc, record``. Its verdict
lines are in ``runs/excerpts/signoff_bfp_top.txt``. Sign-off setup slack is +64.3 ps at SS and hold +9.2 ps at FF, and
the levels check found the tile's passing run on the same GDS and RTL.

::

    FAIL  structure    5 of 6 items passed, 76 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": s_row0_tlast, s_row1_tlast
    PASS  slack        36 of 36 items passed, 360 s
    PASS  rtl          6 of 6 items passed, 425 s
    PASS  equiv        6 of 6 items passed, 638 s
    FAIL  gatesim      0 of 22 items passed, 999 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: %Error: bfp_input_queue.sv:167: Assertion
            failed in bfp_top_tb.dut.u_u_tile0.input_queue.occupied_matches_count
    PASS  mutants      2 of 2 items passed, 1171 s
    PASS  lvs          7 of 7 items passed, 1526 s
    FAIL  ir           0 of 2 items passed, 1753 s
            fail drop/VDD: 4.74 % (at most 1.4), 29.9 mV at u_row0.entry_data[68]$_DFF_P_ (28.755, 276.75)
            fail drop/VSS: 4.6203 % (at most 1.4), 29.1 mV at clkbuf_leaf_27__08850_ (21.006, 276.48)
    PASS  clocks       16 of 16 items passed, 2016 s
    FAIL  drc          3 of 4 items passed, 4238 s
            fail rule/M4.W.3: 906 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            at (136.87, 172.15) in bfp_top, (136.65, 172.15) in bfp_top, (135.79, 172.15) in bfp_top and 903 more
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bfp_top: run once with --record, and commit it

Structure. The row streams' TLAST is unused by the specification, and the configuration did not yet list it. The
configuration now allows both inputs as unread, with that reason.

Gate-level simulation. At the top the tiles are simulated as their RTL, from three random starts and from all ones.
The tile's assertions are disabled only while ``rst_n`` is low or unknown, and in the first cycles of a random start the
tile's ``rst_n``, which leaves a register of the top, is 1 while the tile's state is random, so an invariant of the
input queue fails at 1 ns in every run. The tile's own gate-level runs pass, because its netlist carries no assertion.
A guard that keeps each assertion off until the tile has seen a reset is the fix; it changes no cell, but needs a new
run of the tile for the top's levels check, and is the next change.

IR drop. Each tile counts with its own run's power, 64 mW, of which about 43 mW is the macros' Liberty clock-pin energy
on top of the specification's macro powers, so the eight tiles draw about 0.5 W through the top's mesh. Fed at the
43.2 um bump array of the integration notes, the worst drop lies at the row input registers by the west pins, where the
mesh meets the west margin. A denser M8/M9 mesh and more bumps over the spine's west end are the next step, with the
macro power question taken to the specification.

DRC. All 906 markers of the one rule that stock blocks do not break lie along y = 172.15 um, the line where the north
tiles' pin edge meets the spine. The top's router reaches the tiles' pins there, so the top's M4 wires at the pin edge
are the first suspects; they are not yet traced.

Record. The top has no recorded figures yet; the next whole run writes them with ``--record``.

Passed: lock, size, levels, goals, design, crossings, placement, parasitics, electrical, slack, corners, rtl, grid, equiv, bench,
macros, coverage, power, mutants, routing, lvs, exceptions, clocks, constrained and sdc. Flat timing across both levels
(scripts/flat_timing.tcl) gives setup +41.4 ps and hold +26.9 ps at SS with the 1.092 late derate in force, and setup
+269.9 ps and hold +8.5 ps at FF; skew through both levels is 78.2 ps on core_clk and 50.0 ps on fabric_clk at SS.
