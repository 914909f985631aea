# Novelda-BFP

Novelda-BFP is the Bloom-filter partition mover of a database join offload processor. It takes 128-bit tuples
(64-bit key, 64-bit payload) on two 512-bit AXI4-Stream inputs, eight a cycle, builds a 128-Kbit Bloom filter from
the keys of the build phase, drops the probe tuples whose keys miss it, and packs the survivors four to a 512-bit line
in 16 partitions by a radix hash. Lines leave on one 512-bit AXI4-Stream output with the partition in TUSER. The block
is built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with a ten-year aging margin, as eight hardened
tiles (`bfp_tile`, instances `u_tile0` to `u_tile7`) under one top (`bfp_top`).

![Routed tile](runs/pictures/bfp_tile.png)

The routed tile of run tile_11b (window depth 10): banks in two rows of facing pairs with their pins toward the
central band, line buffers along the south (pin) edge.

## Status

The block is **not signed off**. The figures below come from the runs named in `runs/runs.csv`; every check that
is not met stands in `signoff/pending` with its figure.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Core clock at SS, aged | 1.000 ns | +44.2 ps setup slack | (pending) | sign-off slack |
| Hold at FF, unaged | >= 0 | +9.8 ps | (pending) | sign-off slack |
| Tile throughput | >= 0.9 tuples/cycle | 1.00 | | tile bench, workload |
| Block throughput | >= 7.2 tuples/cycle | | 8.00 | top bench, workload |
| Tile utilization | 52% | 50.55% | | scripts/utilization.tcl |
| Clock skew per domain | <= 100 ps | 23.2 ps (tile alone) | (pending) | sign-off clocks |
| Clock trunks | tile M5-M6, top M6-M7 | none below M5 | (pending) | scripts/clock_trunk_layers.tcl |
| Channels between tiles | <= 12 um | | 11.88 um | top floorplan |
| Latency, tile input to line buffer | <= 9 cycles | 7 | | tile assertion |
| Cells | 48,000 / 28,000 | 17,304 synthesized | 18,260 synthesized | sign-off size |

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design and bench checks on both levels, the tile's flow through placement,
the placed-tile check, equivalence of the placed netlist with the RTL, and the early sign-off runs of both levels.
`make signoff` rebuilds every level from the RTL to GDS and runs the whole sign-off. Other targets: `synth`,
`tile-place`, `tile`, `tile-views`, `tile-reports`, `top-synth`, `top-place`, `top-groute`.

Needed on the machine: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS signs a level
off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, Tcl and
Python 3. The tools that run synthesis, place and route, simulation and equivalence checking, their versions and the
steps each runs are listed in `tools/README.rst`.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking, power plan and the derived sizes.
- `doc/interface.rst`: ports, beat formats, ordering rules and resets, as verification sees them.
- `doc/design_review.rst`: the review of the plan, its fixes and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
