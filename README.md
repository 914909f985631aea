# Novelda-BFP

Novelda-BFP is the Bloom-filter partition mover of a database join offload processor. It takes 128-bit tuples
(64-bit key, 64-bit payload) on two 512-bit AXI4-Stream inputs, eight a cycle, builds a 128-Kbit Bloom filter from
the keys of the build phase, drops the probe tuples whose keys miss it, and packs the survivors four to a 512-bit line
in 16 partitions by a radix hash. Lines leave on one 512-bit AXI4-Stream output with the partition in TUSER. The block
is built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with a ten-year aging margin, as eight hardened
tiles (`bfp_tile`, instances `u_tile0` to `u_tile7`) under one top (`bfp_top`).

![Routed top](runs/pictures/bfp_top.png)

The routed top of run top_11: eight tiles in two rows of four around the central spine, row streams entering on the
west edge, the line output leaving on the east. The routed tile of run tile_15 is in `runs/pictures/bfp_tile.png`.

## Status

Both levels are signed off. `make signoff` from a fresh clone of commit a5345ba, with an empty build folder, rebuilt
both levels to the same DEFs as the main build, ran the whole sign-off of the tile (SIGNOFF PASS, 30 checks, run
signoff_tile_05) and of the top (SIGNOFF PASS, 31 checks, run signoff_top_04), and then the project's own checks,
which all passed; the table below comes from that run. Both runs also plant seven bad inputs to the own checks (the
sign-off command's faults check, 2 of 2 at the tile and 5 of 5 at the top). The run's verdict lines and the
clock-trunk reports of both levels are in `runs/excerpts/`, its figures in `runs/signoff.csv` and its record in
`runs/signoff_clean_02.rst`. The RTL was frozen at commit cc52d79; the one later
RTL change (commit 0acd5fb) guards the tile's assertions until a reset has been seen, for a failing gate-level run,
and leaves the netlist unchanged. Later RTL changes need a reason from a report, a review or a failing test.
`signoff/pending` holds no sign-off item.

| Target | Limit | Tile | Top and block | Source |
|---|---|---|---|---|
| Setup at SS, aged | slack >= 0 at 1.0 GHz | +33.1 ps | +51.8 ps | sign-off slack |
| Hold at FF, unaged | slack >= 0 | +8.5 ps | +5.8 ps | sign-off slack |
| Flat timing across both levels, SS / FF | slack >= 0 | | setup +31.8 / +293.4 ps, hold +31.8 / +7.3 ps | scripts/flat_timing.tcl |
| Aging derate in force at SS | 1.05 x 1.04 | 1.092 | 1.092 | scripts/flat_timing.tcl |
| Tile throughput | >= 0.9 tuples/cycle | 1.00 | | tile bench, workload |
| Block throughput | >= 7.2 tuples/cycle | | 8.00 | top bench, workload |
| Tile utilization | 52% | 50.83% | | scripts/utilization.tcl |
| Skew per domain, through both levels | <= 100 ps | 24 to 35 ps | core 77.1, fabric 52.3 ps | scripts/flat_timing.tcl |
| Clock trunks | tile M5-M6, top M6-M7 | 7,395 um on M5-M6, none below M5 | 8,916 um on M6-M7, none below M6 | scripts/clock_trunk_layers.tcl |
| Channels between tiles | <= 12 um | | 11.99 um | scripts/channel_widths.py |
| SLVT share | <= 28% of cells | 0% | 0% | scripts/slvt_share.py |
| Static IR drop at SS | tile 0.6%, top 1.4% | 0.391% / 0.485% (3.05 mV) | 0.74% / 0.86% (5.43 mV) | sign-off ir |
| IR sum at the tile pins | <= 12.6 mV | | 8.48 mV (3.05 + 5.43) | scripts/ir_sum.py |
| Gate-level simulation | every run, every start | pass | pass | sign-off gatesim |
| DRC | no marker beyond a stock block's | pass (47 of 234 windows) | pass (536 of 2,679 windows) | sign-off drc |
| Latency, tile input to line buffer | <= 9 cycles | 7 | | tile assertion |
| Feedthrough | exactly 2 fabric cycles | | 2 | top bench, feedthrough |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | >= 90% | pass | pass | sign-off coverage |
| Scan shift through every chain | all chains | 4 of 4 | 38 of 38 | scripts/scan_shift.py |
| Four-state reset, no unknown control output | none | pass | pass | scripts/xcheck_*_tb.sv |
| Own checks caught on planted bad inputs | every fault | 2 of 2 | 5 of 5 | sign-off faults |
| Cells, synthesized | 48,000 / 28,000 | 17,220 | 20,171 | sign-off size |

Figures that pass through the SRAM macros (slack, power, IR drop) are estimates, because the macros have typical-only
views. Most of the tile's 64 mW is the macros' Liberty clock-pin energy (44.7 mW), to which the sign-off configuration
adds the specification's 1.2 mW and 1.0 mW per macro rather than putting them in its place; the top's drop counts each
tile at that power, so the IR figures are pessimistic against the specification's macro powers. DRC runs on a sample
of windows, as the sign-off command draws them; the rest of each die is unchecked. One mutant survives the top's
benches: bit 18 of a tile's probe count stuck at 1 (`rtl/bfp_tile_ctrl.sv` line 121). No test at the top can catch it, since the top reads only the survivor half of each tile's end marker
(`rtl/bfp_output.sv` line 134), never puts a marker's data on a line, and counts the probes of the status beat from its
own dispatch events; the tile's probe count is therefore unused logic inside the top, and only the tile's own bench
judges it. The sign-off command's proof did not settle it on the whole top, so it counts as a survivor, which the bars
allow. The top bench's long_batch run (one batch of 528,000 surviving probes) takes about 25 of the bench's 30 seconds.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the tile's flow through
placement, the placed-tile check, equivalence of the placed netlist with the RTL, and the early sign-off runs of both
levels (13 minutes on this machine, beside a sign-off run).
`make signoff` rebuilds every level from the RTL to GDS and runs the whole sign-off of both levels and the own checks
(2 hours on this machine). Other targets: `synth`, `tile-place`, `tile`, `tile-views`, `tile-reports`, `top-synth`,
`top-place`, `top`, `top-reports`, `own-checks` (the project's own checks of what the sign-off command does not
measure) and `views` (the hand-off views).

Needed on the machine: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS signs a level
off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, Tcl and
Python 3. The tools that run synthesis, place and route, simulation and equivalence checking, their versions and the
steps each runs are listed in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power plan and the derived sizes.
- `doc/interface.rst`: ports, beat formats, ordering rules and resets, as verification sees them.
- `doc/design_review.rst`: the review of the plan, its fixes and the tests that cover them.
- `doc/integration.rst`: outline, pins, bump array, clocks, resets and test, for chip integration.
- `doc/own_checks.rst`: the project's own checks, their limits and how each was seen to fail.
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something.
