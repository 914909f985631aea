# Novelda-BFP

Novelda-BFP is the Bloom-filter partition mover of a database join offload processor. It takes 128-bit tuples
(64-bit key, 64-bit payload) on two 512-bit AXI4-Stream inputs, eight a cycle, builds a 128-Kbit Bloom filter from
the keys of the build phase, drops the probe tuples whose keys miss it, and packs the survivors four to a 512-bit line
in 16 partitions by a radix hash. Lines leave on one 512-bit AXI4-Stream output with the partition in TUSER. The block
is built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with a ten-year aging margin, as eight hardened
tiles (`bfp_tile`, instances `u_tile0` to `u_tile7`) under one top (`bfp_top`).

![Routed top](runs/pictures/bfp_top.png)

The routed top of the release run (run release_top_01, commit c79b8c8): eight tiles of 125.66 x 169.56 um in two rows
of four around the central spine on a die of 557.66 x 455.22 um, the row streams entering on the west edge, the line
output leaving on the east, the clocks entering at the north edge and the scan ports on the south. The routed tile of
the same run is in `runs/pictures/bfp_tile.png`.

## Release 1.0

Release 1.0 is commit c79b8c8. `make release` from a fresh clone of that commit, with an empty build folder and an
empty home folder, rebuilt both levels from the RTL to GDS, ran the whole sign-off of each (SIGNOFF PASS: tile 30
checks, run signoff_tile_06; top 31 checks, run signoff_top_05), the project's own checks, which all passed, and
the hand-off views with their trial, and then the whole sign-off of both levels again with the release bars, under
which no item may be open (SIGNOFF PASS: runs release_tile_01 and release_top_01). The routed DEFs are byte-identical to
those of the main build (tile 3e73e0a6, top 960363f5). The table below comes from that run; its record is
`runs/release_01.rst`, its verdict lines and the clock-trunk reports of both levels are in `runs/excerpts/`, and its
figures in `runs/signoff.csv`. The commits after c79b8c8 add records and this README, refine the DRC window script
and take the macros off the synthesized counts of the cell report; they change no input of the layouts or of
sign-off. `signoff/pending` holds no item.

The window depth of the tile is 9: the one RTL change after the freeze at commit cc52d79, made because depth 9 lands
nearest the planned 24,000 placed cells (specification, section Size choice; run record tile_16). Commit 0acd5fb, the
other, guards the tile's assertions until a reset has been seen and leaves the netlist unchanged.

| Target | Limit | Tile | Top and block | Source |
|---|---|---|---|---|
| Setup at SS, aged (data cells) | slack >= 0 at 1.0 GHz | +41.6 ps | +72.8 ps | sign-off slack |
| Hold at FF, unaged | slack >= 0 | +9.1 ps | +10.7 ps | sign-off slack |
| Setup at SS, aging on every cell, clock cells too | slack >= 0 | +29.34 ps | top with tile view +63.52 ps, flat +30.36 ps | scripts/flat_timing.tcl, aged sessions |
| Flat timing across both levels, SS / FF | slack >= 0 | | setup +38.67 / +276.85 ps, hold +28.80 / +9.42 ps | scripts/flat_timing.tcl |
| Aging derate in force at SS | 1.05 x 1.04 | 1.092 | 1.092 (data cells; launch clock cells in the aged sessions) | scripts/flat_timing.tcl |
| Tile throughput | >= 0.9 tuples/cycle | 1.00 | | tile bench, workload |
| Block throughput | >= 7.2 tuples/cycle | | 8.00 | top bench, workload |
| Tile utilization | 52%, held within 51% to 53% | 51.93% | | scripts/utilization.tcl |
| Die area | tile <= 22,260 um2, top <= 263,550 um2 | 21,307 um2 | 253,857 um2 | sign-off goals |
| Skew per domain, through both levels | <= 100 ps | 27.1 ps | core 59.3, fabric 34.1 ps | sign-off clocks, scripts/flat_timing.tcl |
| Clock trunks | tile M5-M6, top M6-M7 | 6,840 um on M5-M6, none below M5 | 8,038 um on M6-M7, none below M6 | scripts/clock_trunk_layers.tcl |
| Channels between tiles | <= 12 um | | 11.72 um | scripts/channel_widths.py |
| SLVT share | <= 28% of cells | 0% | 0% | scripts/slvt_share.py |
| Static IR drop at SS, VDD / VSS | tile 0.6%, top 1.4% | 0.393% / 0.487% (3.07 mV) | 0.69% / 0.75% (4.72 mV) | sign-off ir |
| IR sum at the tile pins | <= 12.6 mV | | 7.79 mV (3.07 + 4.72) | scripts/ir_sum.py |
| Power at the workload | | 63.84 mW | 546.0 mW | sign-off power |
| Gate-level simulation | every run, every start | 18 of 18 | 24 of 24 | sign-off gatesim |
| DRC | no marker beyond a stock block's | pass (45 of 221 windows; 115 over 7 seeds) | pass (516 of 2,576; 935 over 3 seeds) | sign-off drc, runs/drc_seeds_01.rst |
| Latency, tile input to line buffer | <= 9 cycles | 7 | | tile assertion |
| Feedthrough | exactly 2 fabric cycles | | 2 | top bench, feedthrough |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | >= 90% | 98.2%, 98.0% | 99.2%, 98.9% | sign-off coverage |
| Scan shift through every chain | all chains | 4 of 4 | 38 of 38 | scripts/scan_shift.py |
| Four-state reset, no unknown control output | none | pass | pass | scripts/xcheck_*_tb.sv |
| Own checks caught on planted bad inputs | every fault | 2 of 2 | 5 of 5 | sign-off faults |
| Cells, synthesized (sign-off count) | ceiling 48,000 / 28,000 | 16,207 | 20,105 | sign-off size |
| Hand-off views tried in an empty design | every pin, port budgets met | | 2,865 of 2,865 pins; port setup +152.6 ps, hold +32.2 ps | scripts/try_views.tcl |

Cells beside the estimates (`make cell-counts`, every standard cell but taps, fill and decap):

| Level | Estimate | Synthesized | Placed | Final |
|---|---|---|---|---|
| Tile | 24,000 cells, 12 macros | 16,212 | 23,684 (-1.3%) | 28,010 (+16.7%) |
| Top, own cells | 14,000 cells | 20,173 (+44.1%) | 56,903 | 69,568 |
| Block, 8 tiles and the top | 206,000 cells, 96 macros | 149,869 | 246,375 (+19.6%) | 293,648 (+42.5%) |

The top's own cells are over their estimate by 44% at synthesis and four times it once placed: its 7,706 registers
hold the wide buses of the plan, and layout adds about 49,000 repeaters, hold and port buffers across the die. The
specification (section Budgets and cells) breaks them down by unit and corrects the planned size; no function was
added or removed to meet an estimate. The block has its 96 macros.

### Closed and open

Closed in this release: the size choice at every accepted depth (8 to 12) and the change to depth 9; cell counts of
every level and the block beside the estimates; setup with the aging factor on every cell, clock cells included, per
level and flat; utilization held within 51% to 53%; DRC on further seeds at both levels; one set of derived outline
figures in the specification, the integration notes and this README; hand-off views of both levels, the top's LEF,
Liberty and database included, with the constraints of each mode written out; the integration notes; shared scan,
report and bench code (the `duplicates` pairs of the two benches, the two report scripts and the chain stitching).

Open, each with its figure and cause, none of them a sign-off item:

- Two mutants survive the top's benches, within the bars (29 of 30 against 26, 19 of 20 against 14). Survivor 92
  holds bit 18 of a tile's probe count at 1 (`rtl/bfp_tile_ctrl.sv` line 121): the top reads only the survivor half
  of each tile's end marker (`rtl/bfp_output.sv` line 134) and counts the probes of its status beat from its own
  dispatch events, so no output of the top depends on it; the tile's own bench catches it. Survivor 16 holds the
  enable of a staging register's clock gate at 1 (`rtl/bfp_clock_gate.sv` line 12, in `g_stage[2]`): the register
  then loads in every cycle, and its payload reaches only the tile's input register, which the tile takes only with
  `in_valid` (`rtl/bfp_input_queue.sv` lines 34 to 48), so it changes no output; it costs only power. Both are
  unobservable at the top's ports by this reasoning; the sign-off command's proof did not settle either on the whole
  top within its time.
- Figures that pass through the SRAM macros (slack, power, IR drop) are estimates, because the macros have
  typical-only views. Most of the tile's 64 mW is the macros' Liberty clock-pin energy, to which the sign-off
  configuration adds the specification's 1.2 mW and 1.0 mW per macro rather than putting them in its place, so the IR
  figures are pessimistic against the specification's macro powers.
- DRC judged 52.0% of the tile's windows and 36.3% of the top's over all seeds; the rest of each die is unchecked by
  the deck. LVS traces metal and vias to the cells' pins only: the kit has no LVS deck.
- The top's cells exceed the top's estimate (20,173 synthesized against 14,000, 56,903 placed); the block places
  246,375 cells against about 206,000.
- Flat timing, the IR sum, the clock-trunk report and utilization are not among the sign-off faults (too slow, or
  their input is emptied by a whole run, or they run inside the flow's report stage); their bad inputs were run by
  hand (`doc/own_checks.rst`).
- The hand-off database (`.odb`) is the router's own; OpenROAD reads the DEF of the same layout.

Deliverables, written by `make views` into `build/handoff/` and named here: the databases of both levels
(`bfp_tile.odb`, `bfp_top.odb`, with their DEFs) and their GDS (`bfp_tile.gds`, `bfp_top.gds`, the top with the tiles
merged), LEF and Liberty at the slow, typical and fast corners of both levels, routed netlists and SPEF, the
constraints of each mode written out at the slow and fast corners and the source constraints; the long-life set-up
script `scripts/longlife.tcl`, which writes the run-time files `build/longlife/bfp_tile.tcl` and `bfp_top.tcl` that the
constraints read (copied into `build/handoff/constraints/`); and the clock-trunk wire-length reports by layer of both
levels from the release run, `runs/excerpts/clock_trunk_bfp_tile.txt` and `clock_trunk_bfp_top.txt`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the tile's flow through
placement, the placed-tile check, equivalence of the placed netlist with the RTL, and the early sign-off runs of both
levels (13 minutes on this machine, beside a sign-off run).
`make signoff` rebuilds every level from the RTL to GDS and runs the whole sign-off of both levels and the own checks
(about 90 minutes on this machine), and `make release` then writes the hand-off views and runs both levels again with
the release bars. Other targets: `synth`, `tile-place`, `tile`, `tile-views`, `tile-reports`, `top-synth`,
`top-place`, `top`, `top-views`, `top-reports`, `tile-size` (placed cells for the size choice), `cell-counts`,
`own-checks` (the project's own checks of what the sign-off command does not measure) and `views` (the hand-off
views).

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
