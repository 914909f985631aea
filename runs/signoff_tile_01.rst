Tile sign-off run 01: first whole run on the routed tile
=========================================================

The first whole sign-off run of ``bfp_tile`` ran on the routed tile of run tile_11b (window depth 10, commit
d5ff164, RTL assertions of commit 911a1fb). It took 18 minutes. Of 31 checks, 26 passed, four had nothing to judge
(frozen, antenna, rebuilt, levels, faults) and three failed:

::

    PASS  slack        36 of 36 items passed, 491 s
    PASS  rtl          7 of 7 items passed, 881 s
            note: not a full proof: 1140 of 16619 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1002 s
            note: 19752 markers lie in 11 rules that stock blocks break too, and are not judged
    FAIL  mutants      1 of 2 items passed, 1025 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    FAIL  ir           0 of 2 items passed, 1070 s
            fail drop/VDD: 1.8856 % (at most 0.6), 11.9 mV at g_line_ram[2].line_ram.ram (94.738, 20.4)
            fail drop/VSS: 1.1976 % (at most 0.6), 7.54 mV at g_line_ram[3].line_ram.ram (123.088, 20.4)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bfp_tile: run once with --record, and commit it
    figures: setup_slack_ns=0.044205 hold_slack_ns=0.009759 power_mw=63.897 synth_cells=17309

Mutants. Seven of the thirty drawn mutants survived. Most change only which bits of the filter a key uses (a stuck
index bit, a stuck write-data bit, a probe treated as a build) or let a busy line buffer be taken. The benches
compared survivors against a sparse filter, in which such changes rarely alter the outcome, and filled each
partition's buffers only a few times. The benches get a dense-filter run with repeated probes and long stalls.

IR drop. The tile drew 63.9 mW, of which 58.3 mW is the macros: the kit's macro Liberty charges 1.345 pJ on every edge
of each of the sixteen macro clock pins (2.69 mW a pin), on top of the 1.2 mW and 1.0 mW per macro that the
specification gives. The worst drop sits at the line buffers along the south edge, each of which has two clock pins,
where only one or two 0.12 um M5 straps cross a macro's M4 supply pins. The grid gets wider and denser straps over the
macros, and the tile's run is fed only at the points where the top's via stacks meet it.

Record. The figures are recorded once the run passes its other checks.

Coverage reached the bars at the first run. Gate-level simulation, equivalence, LVS and DRC passed. Figures that
touch the macros (slack through them, power, IR drop) are estimates, because the macros have typical-only views.
