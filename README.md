# Novelda-BFP

Novelda-BFP is the Bloom-filter partition mover of a database join offload processor. It takes 128-bit tuples
(64-bit key, 64-bit payload) on two 512-bit AXI4-Stream inputs, eight a cycle, builds a 128-Kbit Bloom filter from
the keys of the build phase, drops the probe tuples whose keys miss it, and packs the survivors four to a 512-bit line
in 16 partitions by a radix hash. Lines leave on one 512-bit AXI4-Stream output with the partition in TUSER. The block
is built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with a ten-year aging margin, as eight hardened
tiles (`bfp_tile`, instances `u_tile0` to `u_tile7`) under one top (`bfp_top`).

![Routed top](runs/pictures/bfp_top.png)

The routed top of run top_10: eight tiles in two rows of four around the central spine, row streams entering on the
west edge, the line output leaving on the east. The routed tile of the same build is in `runs/pictures/bfp_tile.png`.

## Status

The tile `bfp_tile` is signed off: its whole sign-off run at commit 3c4d531 gives SIGNOFF PASS (verdict lines in
`runs/excerpts/signoff_bfp_tile.txt`). The top `bfp_top`, and so the block, is **not signed off**: its whole run at the
same commit passed 25 checks, among them slack (+64.3 ps setup at SS, +9.2 ps hold at FF), clocks, equivalence, LVS
and levels, and failed gate-level simulation, static IR drop, DRC (one rule at the north tiles' pin edge), the record,
and, on an unread TLAST input since allowed in its configuration, structure. The items that stay open stand in
`signoff/pending` with their figures (run record `runs/signoff_top_01.rst`). The RTL is frozen at commit cc52d79; later RTL changes need a
reason from a report, a review or a failing test.

| Target | Limit | Tile | Top and block | Source |
|---|---|---|---|---|
| Setup at SS, aged | slack >= 0 at 1.0 GHz | +41.2 ps | +64.3 ps | sign-off slack |
| Hold at FF, unaged | slack >= 0 | +7.9 ps | +9.2 ps | sign-off slack |
| Flat timing across both levels, SS / FF | slack >= 0 | | setup +41.4 / +269.9 ps, hold +26.9 / +8.5 ps | scripts/flat_timing.tcl |
| Aging derate in force at SS | 1.05 x 1.04 | 1.092 | 1.092 | scripts/flat_timing.tcl |
| Tile throughput | >= 0.9 tuples/cycle | 1.00 | | tile bench, workload |
| Block throughput | >= 7.2 tuples/cycle | | 8.00 | top bench, workload |
| Tile utilization | 52% | 50.71% | | scripts/utilization.tcl |
| Skew per domain, through both levels | <= 100 ps | 24 to 33 ps | core 78.2, fabric 50.0 ps | scripts/flat_timing.tcl |
| Clock trunks | tile M5-M6, top M6-M7 | none below M5 | none below M6 | scripts/clock_trunk_layers.tcl |
| Channels between tiles | <= 12 um | | 11.61 um | scripts/channel_widths.py |
| SLVT share | <= 28% of cells | 0% | 0% | scripts/slvt_share.py |
| Static IR drop at SS | tile 0.6%, top 1.4% | pass (0.359%, 2.26 mV) | **4.74% / 4.62%, open** | sign-off ir |
| IR sum at the tile pins | <= 12.6 mV | | **32.2 mV (2.26 + 29.9), open** | scripts/ir_sum.py |
| Gate-level simulation | every run, every start | pass | **open** | sign-off gatesim |
| DRC | no marker beyond a stock block's | pass | **M4.W.3 at 906 places, open** | sign-off drc |
| Latency, tile input to line buffer | <= 9 cycles | 7 | | tile assertion |
| Feedthrough | exactly 2 fabric cycles | | 2 | top bench, feedthrough |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | >= 90% | pass | pass | sign-off coverage |
| Scan shift through every chain | all chains | 4 of 4 | 38 of 38 | scripts/scan_shift.py |
| Four-state reset, no unknown control output | none | pass | pass | scripts/xcheck_*_tb.sv |
| Cells, synthesized | 48,000 / 28,000 | 17,220 | 19,244 | sign-off size |

Figures that pass through the SRAM macros (slack, power, IR drop) are estimates, because the macros have typical-only
views. Most of the tile's 64 mW is the macros' Liberty clock-pin energy, on top of the specification's 1.2 mW and 1.0 mW
per macro, and the top's drop counts each tile at that power.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the tile's flow through
placement, the placed-tile check, equivalence of the placed netlist with the RTL, and the early sign-off runs of both
levels (13 minutes on this machine).
`make signoff` rebuilds every level from the RTL to GDS and runs the whole sign-off. Other targets: `synth`,
`tile-place`, `tile`, `tile-views`, `tile-reports`, `top-synth`, `top-place`, `top`, `top-reports`, `own-checks`
(the project's own checks of what the sign-off command does not measure) and `views` (the hand-off views).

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
