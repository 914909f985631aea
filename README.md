# Novelda-BFP

Novelda-BFP is the Bloom-filter partition mover of a database join offload processor. It takes 128-bit tuples
(64-bit key, 64-bit payload) on two 512-bit AXI4-Stream inputs, eight a cycle, builds a 128-Kbit Bloom filter from
the keys of the build phase, drops the probe tuples whose keys miss it, and packs the survivors four to a 512-bit line
in 16 partitions by a radix hash. Lines leave on one 512-bit AXI4-Stream output with the partition in TUSER. The block
is built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) with a ten-year aging margin, as eight hardened
tiles (`bfp_tile`, instances `u_tile0` to `u_tile7`) under one top (`bfp_top`).

![Routed top](runs/pictures/bfp_top.png)

The routed top of release 2.0 (run release_06, commit c969d69, DEF MD5 c1f27a5b): eight tiles of 124.09 x 167.40 um
in two rows of four around the central spine on a die of 552.20 x 450.90 um, the row streams entering on the west
edge, the line output leaving on the east, the clocks entering at the north edge and the scan ports on the south.
The routed tile (release 1.2's, unchanged) is in `runs/pictures/bfp_tile.png`.

## Release 2.0

Release 2.0 is commit c969d69. It is the next full mask set after release 1.3, and changes no function against it:
release 1.3's start phase (status word 5 bit 2, `m_line_tdata[322]`), which 1.3 carried as a metal-only change on
the 1.2 top, is now part of the RTL, the model, the top bench and the own checks, and the revision reads 0x0200
(major 2 for a new set of base layers, minor 0; *Novelda-BFP interface*, section Line output). The tile is release
1.2's routed tile, byte for byte (DEF MD5 cba94303). The top is laid out again from synthesis on the 1.2 floorplan
and recipe, with every spare island free.

`make release` from a fresh clone, with an empty build folder and an empty home folder, rebuilt both levels from
the RTL to GDS in 133 minutes, gave both levels SIGNOFF PASS (runs signoff_tile_13 and signoff_top_13,
30 and 31 checks), passed every own check, proved the fold, wrote the hand-off views of both levels and tried them,
and gave both SIGNOFF PASS again with the release bars (runs release_tile_05 and release_top_05). The record is
`runs/release_06.rst`; the verdict lines and the top's clock wire are in `runs/excerpts/`. The clone was made at
f1bdca7 and brought forward to c969d69 during its tile sign-off; the commits between add only the main build's
record row of the top (`runs/signoff.csv`), a run record and analysis scripts, none of them an input of a layout.
The commits after c969d69 add records (the trials' sign-off among them), this README, excerpts, the picture, a
fix of the buffer-class script's split of global route's repeaters (run record buffers_04) and the tile bench's tenth
run, none of which changes a layout (the run's name is in the tile's design file, which synthesis reads only for its
list of sources). That run, `counts`, sends one batch of 72,000 probes (69,135 survivors), so
that both 32-bit counts of the end marker carry into their upper halves, and then a small batch that must count from
zero; a tile whose upper half of either count never steps fails it (`batch 0 marker: 6464 probes, expected 72000`),
at the package's window depth of 9 and at 12. It is the only run that carries a tile's probe count, since the top's
long batch does not read the tiles' probe counts. `signoff/pending` holds no item.

What changed against release 1.3:

- Sources: two registers in the status logic on the ungated `core_clk`, each with a synchronous reset and loaded on
  the flush event, hold the phase in which the open batch began and the ended batch's start phase, selected into
  bit 322 (*Novelda-BFP specification*, section Start phase). The top bench checks bit 2 with the other status
  flags against its record of each batch; the model gives bit 2. Equivalence checking proves the folded top RTL
  equal to release 1.3's patched RTL with its revision at 0x0200 (`make prove-fold`) and finds a fold with the
  `phase_build` fault (`make prove-fold-fault`); the verdicts are in `tools/excerpts/prove_fold.txt`. The committed
  case `tests/cases/build64_probe256/status.hex` is written again by `model/make_cases.py` with 0x0200.
- The revision is stated once, in `release/revision.svh`: the top bench includes it, and the model, the four-state
  reset check and the revision-net check read it. The RTL package keeps its own value, so a package that disagrees
  with the statement fails the bench (`status revision 0201, expected 0200`). No file under `tb/` names a revision
  value. An ECO patches the statement in its copy.
- The top, laid out again (run record top_16): the first layout split two spare islands across a tile (one tie-low
  net 130 um long, 20 slew misses of up to 248.8 ps); they are now joined at the second pass. Six registers that
  stood far ahead of their clock and five that sign-off counts among the port registers get delay cells after the
  tree's repair, M2's global-route reserve is 0.16, and a tree buffer left out of the islands' reach slides toward
  the nearest island. The island check now also bounds each island's extent.
- Flat timing counts the port budgets from the register nearest the mean clock arrival over the top's own registers,
  as the specification and the top's constraints do (run record flat_01). On the 1.3 top its worst hold at FF reads
  +5.53 ps with the correction against +4.84 ps before it, and chain 34's first flip-flop +20.85 ps against the top's
  sign-off at +18.77 ps (16.88 ps before).
- The 1.3 ECO `start_phase` lives at 908a7c1 and has left this tree with its targets; CI runs the bench fault
  patches in place of its bench run. The ECO stage stays, with two trials on the 2.0 base (section ECO trials).

| Figure (sign-off unless named) | Goal | Top 1.3 | Top 2.0 |
|---|---|---|---|
| Final cells (`placed_cells`), the top's own | <= 55,000 | 50,771 | 50,356 |
| Registers, hold buffers (`make cell-counts`) | hold buffers <= 4,000 | 7,708, 3,433 | 7,708, 2,097 |
| Buffers and inverters by class (`make buffer-classes`) | | 32,349 (run record buffers_03, 1.2) | 31,880 (run record buffers_04) |
| Spare cells, free and used (islands) | 1% to 2.5% of cell area | 1,263 free, 12 used (75) | 1,360 free (80), 2.00% |
| Worst distance of a cell to an island (`make check-spares`) | <= 40 um | 33.3 um | 34.99 um |
| Cell area (`cell_area_um2`) | <= 8,500 um2 | 8,445.3 um2 | 8,323.0 um2 |
| Synthesized cells of the top's RTL | | 20,572 (patched copy) | 20,618 |
| Power at the workload (`power_mw`, with the tiles) | | 549.28 mW | 549.20 mW |
| Worst setup at SS, aged | slack >= 0 | +38.6 ps | +48.9 ps |
| Worst hold at FF | slack >= 0 | +5.5 ps | +2.2 ps |
| Clock skew, port skew | port skew <= 50 ps | 61.2 ps, 45.3 ps | 60.0 ps, 40.0 ps |
| Static IR drop at SS, worse rail | 1.4% | 0.618% | 0.560% |
| Flat timing, func SS setup and hold | slack >= 0 | +22.67 ps, +20.64 ps | +22.67 ps, +6.92 ps |
| Flat timing, func and shift FF hold | slack >= 0 | +4.84 ps, +5.53 ps (+5.53 ps, +5.53 ps corrected) | +0.75 ps, +0.75 ps |
| Flat timing, aged setup (tile, top, flat) | slack >= 0 | +13.81, +23.60, +13.81 ps | +13.81, +29.83, +13.81 ps |
| Skew through both levels at SS, core and fabric (flat) | 100 ps | 74.1 ps, 51.6 ps | 59.9 ps, 54.6 ps |
| Tile utilization (`scripts/utilization.tcl`) | 51% to 53% | 52.62% | 52.62% (tile unchanged; run release_06) |
| Status word 5 bit 2, revision | | start phase, 0x0103 | start phase, 0x0200 |

The 1.3 column is release 1.3's run release_05; the tile's figures are unchanged (release 1.2's). The cell area and
hold buffers came in well under what was stated before the first 2.0 run (8,446 to 8,470 um2, 3,400 to 3,500): this
placement's repair after the tree needed 1,990 hold buffers against 3,377 in release 1.2, which was not traced
further (run record top_16).

The own checks on the 2.0 layouts all pass: scan shift through every chain (4 of 4 in the tile, 38 of 38 at the top
with 7,708 flip-flops, the 160 spare flip-flops on none), the four-state reset check with revision 0x0200, the
revision nets (0x0200, 16 bits), the bench fault patches (both caught by the `status` run), flat timing (figures
above), the IR sum (3.286 + 3.525 = 6.811 mV against 12.6 mV), clock trunks (13,911.37 um on M6 and M7, none below), channels, SLVT share 0%, cell counts and the islands. The hand-off
views of both levels were written from the 2.0 layouts and tried in an empty design at the three corners: 2,865 of 2,865 pins match by name, edge and layer, port setup at least +115.6 ps (slow) and port hold at least +20.0 ps (fast).

Analysis for the next revision (run record analysis_2_0, measured without changing the layouts): the tile's setup
repair grew from 1,029 to 3,165 cells between releases 1.1 and 1.2 because one buffering round of the repair after
the tree was kept in 1.2 and taken back in 1.1, a draw of the placement (both flows keep it at other seeds); taking
back the buffers whose paths keep 100 ps is expected to save about 1,000 cells and 30 um2. The top's 2,097 hold
buffers sit on the row inputs (791, the clock paths of the input reference and the entry registers share no
reconvergence credit), the feedthrough (576), row entry to hold registers under different clock gates (613) and scan
(117); a row's hold gate on its entry gate's tap is expected to save about 590 buffers. The feedthrough carries
13.62 repeaters a bit where 3 (M6) to 5 (M4) would do, because the repair spaces buffers by wire delay and global
routing puts a third of the segment on M2; held to M4-M7 and planned once after placement, it is expected to take
3,964 fewer buffers and 373 um2 less. Release 1.3's ECO rewrote twelve masks (V1 to M7) because every touched net is
rerouted whole; leaving the removed wiring as fill and routing patches on M2 and M3 gives 4 masks in a trial of the
stage.

Open, none of them a sign-off item:

- Flat timing at FF leaves 0.75 ps of hold in `func` and `shift` (a row input), the least in hand of any figure; the
  top's sign-off reads +2.2 ps on its own parasitics. Flat timing takes the flow's parasitics, which put the clocks
  4 to 6 ps earlier than sign-off's; no check bounds that difference.
- The router's setup repair after the tree can keep a buffering row despite the option that bars it (*Tools*,
  section Place and route). The released layout is one where it did not; a placement that changes may bring it back
  (runs 2, 3 and 6 of run record top_16 took 6,590 to 11,990 buffers and overflowed).
- The release layout is run 10 of run record top_16, which differs from the layout of the main build's `--record`
  run (signoff_top_12, run 9) by one tree buffer moved 13.5 um; the release run's record check compared the two.
- The bench fault patches both fail on the same batches of the `status` run; the phase-copy fault no longer fails
  different cases than the R19 fault.
- The top bench checks bit 2 against its own record of each batch, as it checks every status flag; neither calls
  the Python model, which is tested on its own (`model/test_model.py`).
- Mutant survivors, SRAM estimates, DRC sampling and the other items listed for earlier releases below stand.

### ECO trials

The ECO stage runs on the 2.0 layouts as on 1.2: `make eco-tile ECO=inverter_pair` and `make eco-top
ECO=revision_0201` build the trials under `build/eco/NAME/`, and `make eco-signoff ECO=NAME` signs off each as a
variant with a `[frozen]` table on the base's routed layout (run record eco_06).

| Trial | Change | Nets rerouted | Masks | Sign-off |
|---|---|---|---|---|
| `inverter_pair` (tile) | two spare inverters in series into one register's data input, RTL unchanged | 4 (of at most 6) | V1 to M4 | SIGNOFF PASS, 30 checks, frozen 5 of 5 |
| `revision_0201` (top) | revision 0x0200 to 0x0201: bit 0's readers moved from its tie-low to its tie-high, the RTL package and the statement patched | 2 (of at most 2): 1 routed, 1 left with one pin | V1, M2 | SIGNOFF PASS, 31 checks, frozen 4 of 4, record 16 of 16 (run record eco_06) |

## Earlier releases

Each release is built from a fresh clone at its commit, with the make targets of that tree, and judged against the
limits that tree includes, since a later release's lock (its bench among them) does not match an earlier tree:

    git clone REPOSITORY bfp-1.2 && cd bfp-1.2 && git checkout d4a81d5 && make release    # release 1.2
    git clone REPOSITORY bfp-1.3 && cd bfp-1.3 && git checkout 908a7c1 && make release    # release 1.3

The shared limits must stand beside the clone as for this tree. Release 1.2 gives the tile DEF MD5 cba94303 and the
top 1a3f2522, release 1.3 the same tile and base top and the ECO's top 7e243894. Both recipes were dry-run here with
`make -n release` in fresh clones: 1.2's lists the layouts of both levels, the sign-off of each, the own checks, the
views and both runs with the release bars (exit 0); 1.3's lists the same up to the ECO `start_phase` and its
sign-off, and then stops (exit 2) where the hand-off's own make looks for the ECO's database, which a dry run does
not write; its real run is release_05. Neither was run for real in this release.

The sections below describe each earlier release as it stood at its commit; the targets and folders they name are
those of that commit's tree.

## Release 1.3

Release 1.3 is commit 908a7c1. It is the first change made on the 1.2 base after its masks, a change of function
made in the top's metal and via layers only: status word 5 bit 2 (`m_line_tdata[322]`) reports the phase in which
the batch began, and the revision in word 6 reads 0x0103 (*Novelda-BFP interface*, section Line output). The tile,
and the top's base layers, pins, outline and ports, are those of release 1.2. The top that ships is the metal-only
ECO `start_phase` on the routed 1.2 top, signed off as the configuration `bfp_top-start_phase`.

`make release` from a fresh clone of 908a7c1, with an empty build folder and an empty home folder, rebuilt both
levels of release 1.2 and the ECO in 138 minutes, gave the tile and `bfp_top-start_phase` SIGNOFF PASS (runs
signoff_tile_12 and signoff_top_11, 30 and 31 checks), passed every own check on the tile and the 1.3 top, wrote
the hand-off views with the top's from the ECO's database and tried them, and gave both SIGNOFF PASS again with the
release bars (runs release_tile_04 and release_top_04). The variant's `[frozen]` table reports no change to the base
layers, pins, outline and ports of the 1.2 top, and its goals no cell added, no cell moved and 28 of at most 28 nets
rerouted. Its routed DEFs are byte-identical to the main build's: the tile (cba94303) and the base top (1a3f2522)
are release 1.2's, so the base top's sign-off of release 1.2 (runs signoff_top_09 and release_top_03) stands for
the layout under the ECO, and the 1.3 top is 7e243894. The record is `runs/release_05.rst`, the stage's run record
`runs/eco_05_start_phase.rst`; the verdict lines, the stage's report and the top's clock wire are in
`runs/excerpts/`. The commits after 908a7c1 add records, this README, excerpts and the picture; they change no input
of the layouts and no figure that sign-off compares. `signoff/pending` holds no item.

The main tree's `rtl/`, `tb/` and `model/` stay those of release 1.2, so that `make top` still builds the 1.2 base that
the ECO starts from. Release 1.3's changes of the RTL, the model, the top bench and the own checks' expected values
are patches in `eco/start_phase/`, which `make eco-top ECO=start_phase` applies to a copy under
`build/eco/start_phase/src`. The stage then synthesizes the copy, maps the new logic onto spare cells of the routed
1.2 top (`eco/start_phase/eco.tcl`), routes the touched nets with every other net held, splices their wiring back,
writes the layout, proves the new netlist equal to the patched RTL and writes its report (run record eco_05).
`make signoff` builds every level and the ECO, runs the whole sign-off of the tile and of `bfp_top-start_phase` and
the own checks on the tile and the ECO's top (`ECO_CHECK=start_phase`), and `make release` adds the hand-off views,
the top's written from the ECO's database, and both runs again with the release bars. The base top's own sign-off of
release 1.2 stands for the layout under the ECO, whose DEF is byte-identical to release 1.2's (MD5 1a3f2522), and is
not run again (`make signoff-base` runs it). Release 1.2 stays buildable: `make signoff-1.2`, `make release-1.2` and
`make views-1.2` build, sign off and hand off the routed 1.2 top as before, at this commit or at d4a81d5.

What changed against release 1.2:

- The function: two registers in the status logic on `core_clk`, each with a synchronous reset and loaded on the
  flush event, hold the phase in which the open batch began (`start_build`, from `phase_seen`, the sample that bit 0
  takes) and the start phase of the ended batch for its status beat (`status_start_build`), which is selected into
  bit 322 (*Novelda-BFP specification*, section Start phase). Every other status bit and every line is as in 1.2.
- The revision: bit 0's readers move from its tie-low to the tie-high beside it, as the trial `revision_0103`
  rehearsed.
- The layout: 12 spare cells of islands 011, 002 and 013 are connected, two of them spare flip-flops that join scan
  chain 35 between `u_status.build_low[11]` and `u_status.build_low[10]` (1,668 flip-flops, from 1,666). The gate that
  drove bit 322's output register (`_28851_`) stays in place with its output open. A spare `BUFx2` of island 013
  delays the scan input of chain 34's first flip-flop, the endpoint of flat timing's thinnest hold margin in 1.2.
- The masks: 26 nets are routed again and two lose their wiring (28 of at most 28 rerouted). The change rewrites
  V1 to M7. M1, V7 to M9 and every base layer are those of release 1.2. The `[frozen]` table of the configuration
  reports base layers, pins, outline and ports unchanged, no cell added and no cell moved.
- Own checks and counts tell used spares from free ones by their connections, and run on the ECO's layout and patched
  sources.

| Figure (sign-off unless named) | Goal | Top 1.2 | Top 1.3 |
|---|---|---|---|
| Final cells (`placed_cells`), the top's own | <= 55,000 | 50,771 | 50,771 |
| Registers, hold buffers (`make cell-counts`) | hold buffers <= 4,000 | 7,706, 3,433 | 7,708, 3,433 |
| Spare cells, free and used | | 1,275 free | 1,263 free, 12 used |
| Used spares by kind | | | 2 `SDFHx1`, 3 `INVx2`, 2 `NAND2x1`, `AOI22x1`, 2 `OAI22x1`, `BUFx4`, `BUFx2` |
| Worst distance of a cell to an island (`make check-spares`) | <= 40 um | 33.3 um | 33.3 um |
| Cell area (`cell_area_um2`) | <= 8,500 um2 | 8,445.3 um2 | 8,445.3 um2 |
| Synthesized cells of the top's RTL | | 20,644 | 20,572 |
| Power at the workload (`power_mw`, with the tiles) | | 549.28 mW | 549.28 mW |
| Worst setup at SS, aged | slack >= 0 | +38.6 ps | +38.6 ps |
| Worst hold at FF | slack >= 0 | +3.7 ps | +5.5 ps |
| Clock skew, port skew | port skew <= 50 ps | 61.2 ps, 45.3 ps | 61.2 ps, 45.3 ps |
| Static IR drop at SS, worse rail | 1.4% | 0.618% | 0.618% |
| Flat timing, func SS setup and hold | slack >= 0 | +22.67 ps, +11.83 ps | +22.67 ps, +20.64 ps |
| Flat timing, func FF hold | slack >= 0 | +0.57 ps | +4.84 ps |
| Flat timing, shift FF hold | slack >= 0 | +3.98 ps | +5.53 ps |
| Flat timing, aged setup (tile, top, flat) | slack >= 0 | +13.81, +23.60, +13.81 ps | +13.81, +23.60, +13.81 ps |
| Skew through both levels at SS, core and fabric | | 74.1 ps, 51.6 ps | 74.1 ps, 51.6 ps |
| Status word 5 bit 2, revision | | 0, 0x0102 | start phase, 0x0103 |

The tile's figures are those of release 1.2 (its layout is unchanged). The synthesized count of the patched RTL is
lower than the 1.2 top's, since synthesis of the copy joins a few cells differently; the layout keeps every cell of
the base.

The thinnest hold margin of release 1.2, +0.57 ps in flat timing at FF, was traced: it is the scan input of chain
34's first flip-flop (`g_stage[6].u_stage.tile_in_data_n[85]`) from `scan_in[34]`. Flat timing counts the port's
input delay from the register nearest the mean clock arrival over all `core_clk` registers, which is a tile register
that the clock reaches at 325.5 ps, while the top's sign-off, with the tiles as timing views, counts from a top
register reached about 9 ps later and reads +3.7 ps there (*Novelda-BFP design review*, section Functional change in
metal only). The ECO's spare `BUFx2` raised it to +19.9 ps in the stage's timing; flat timing's worst hold at FF is
now +4.84 ps elsewhere.

The own checks on the 1.3 layouts all pass: scan shift through every chain (4 of 4 in the tile, 38 of 38 at the top
with 7,708 flip-flops, the two used spare flip-flops among them, and 148 free spare flip-flops on none), the
four-state reset check of the patched top with revision 0x0103, the revision nets (0x0103, 16 bits), flat timing
(figures above), the IR sum (3.286 + 3.895 = 7.181 mV against 12.6 mV), clock trunks (13,152 um on M6 and M7, none
below), channels 11.99 um, SLVT share 0%, cell counts and the islands. The revision-net check and the four-state
reset check were seen to fail on the 1.2 value (*own checks*, section Seen to fail).

Open, none of them a sign-off item:

- The per-kind reach of free spares is reported, not limited: island 011 gave both of its flip-flops, inverters and
  NAND gates, so a free `SDFHx1`, `INVx2` or `NAND2x1` is up to 50.8 um from a cell near it, and a free `OAI22x1` up
  to 61.3 um. A later change there needs a spare `INVx4` or `BUFx4` on its longer nets.
- The reset of `status_start_build` cannot be seen at the ports: every status beat follows a flush that loads it. The
  equivalence proof and the four-state reset check cover it; the bench does not.
- The top bench checks bit 2 against its own record of each batch's start phase, kept from the generated program;
  the Python model gives bit 2 too and is tested on its own (`model/test_model.py`), but the top bench does not call
  it. The cases run at the end of the bench's `status` run, since the configuration allows no more runs.
- The cell breakdown by unit gives the used spares to the output assembler, the unit of their nearest named reader,
  though the two registers belong to the status logic.
- The committed case `tests/cases/build64_probe256/status.hex` still holds revision 0x0102 in word 6; nothing reads
  it, and the release 1.3 model is a patch.
- Two mutants survive the top's benches, within the bars (29 of 30, 19 of 20): survivor 17 holds the enable of
  `g_stage[2]`'s staging clock gate at 1 and survivor 92 bit 18 of `u_tile1`'s probe count, the same two as release
  1.2's survivors 16 and 92 (section Release 1.1, Closed and open). The one mutant drawn in the new logic was caught.

## Release 1.2

Release 1.2 is commit d4a81d5. It makes the block ready for a change in metal only: spare cells in both levels' base
layers, a revision field in the status beat that one wire or via changes, and a scripted metal-only ECO stage. The
tile's sources are those of release 1.1; the top's RTL adds the revision field. `make release` from a fresh clone
of d4a81d5, with an empty build folder and an empty home folder, rebuilt both levels from the RTL to GDS, gave both
levels SIGNOFF PASS (runs signoff_tile_11 and signoff_top_09), passed every own check, wrote the hand-off views and
tried them, and gave both levels SIGNOFF PASS again with the release bars (runs release_tile_03 and
release_top_03). Its routed DEFs are byte-identical to the main build's (MD5 tile cba94303, top 1a3f2522). Its
record is `runs/release_04.rst`; the verdict lines and the clock-trunk reports are in `runs/excerpts/`, the pictures
in `runs/pictures/`, and its figures in `runs/signoff.csv`. The commits after d4a81d5 add records, this README,
excerpts and pictures, and the trial top ECO's rows in `runs/signoff.csv`; they change no input of the layouts and no
figure that the levels' sign-off compares. `signoff/pending` holds no item.

What changed against release 1.1:

- A revision field in status word 6, bits [15:0] (major, minor), 0x0102 in this release, set in
  `rtl/bfp_revision_pkg.sv`, which only the top reads. Each bit comes from its own pair of tie cells, one of each
  polarity, side by side near the output register, with only one read; both cells and the bit's net are dont_touch
  from synthesis on. The top bench checks the field on every status beat, and `make check-revision` checks on the
  final netlist that each revision net runs from its pair to the output register.
- Islands of spare cells in both levels' base layers, placed FIXED: 40 in the tile, placed after global placement,
  and 75 at the top, 55 after global placement and 20 more by a second pass before legalization where the repair's
  and the ports' buffers and the clock trunks' root runs stand out of reach (run record top_15). Each island holds
  17 cells (inverters and buffers of two sizes, NAND2, NOR2, XOR2, AOI22, OAI22, two scan flip-flops on `core_clk`'s
  tree and on no chain, and a tie of each polarity), inputs tied low, outputs open.
- A scripted metal-only ECO stage (`make eco-tile`, `make eco-top`, `make eco-signoff`, each with `ECO=NAME`), and two
  trial ECOs that rehearse it (section ECO trials).
- The top's flow repairs slew and capacitance once more after the setup and hold repairs of global routing, 10%
  under the limits, and clocks the reset synchronizers' first stages near their clock's port registers, which
  sign-off holds within 50 ps of their mean (run record top_15). Its global route has no overflow.
- The tile's cell-area goal rises by its spare cells from 3,850 to 3,980 um2.

| Figure (sign-off unless named) | Goal | Tile 1.1 | Tile 1.2 | Top 1.1 | Top 1.2 |
|---|---|---|---|---|---|
| Final cells (`placed_cells`), the top's own | tile <= 26,000, top <= 55,000 | 21,764 | 24,207 | 49,555 | 50,771 |
| Spare cells (islands) | 1% to 2.5% of cell area | none | 680 (40) | none | 1,275 (75) |
| Spare cell area and share | | | 83.4 um2, 2.10% | | 156.4 um2, 1.85% |
| Worst distance of a cell to an island (`make check-spares`) | tile <= 25 um, top <= 40 um | | 19.0 um | | 33.3 um |
| Hold buffers (`make cell-counts`) | tile <= 1,200, top <= 4,000 | 483 | 452 | 3,583 | 3,433 |
| Buffers and inverters, spares among them (`make buffer-classes`) | | 8,231 | 10,238 (240 spare) | 31,932 | 32,349 (450 spare) |
| Cell area (`cell_area_um2`) | tile <= 3,980, top <= 8,500 um2 | 3,824.5 um2 | 3,967.0 um2 | 8,156.0 um2 | 8,445.3 um2 |
| Die (`die_area_um2`) | tile <= 21,310, top <= 253,860 um2 | 20,773 um2 | 20,773 um2 | 248,989 um2 | 248,989 um2 |
| Power at the workload (`power_mw`, the top with its tiles) | | 63.96 mW | 64.32 mW | 544.74 mW | 549.28 mW |
| Worst setup at SS, aged | slack >= 0 | +31.1 ps | +31.1 ps | +27.5 ps | +38.6 ps |
| Worst hold at FF | slack >= 0 | +1.1 ps | +5.6 ps | +4.5 ps | +3.7 ps |
| Static IR drop at SS, worse rail | tile 0.6%, top 1.4% | 0.522% | 0.522% | 0.596% | 0.618% |
| Revision in status word 6 | | none | | none | 0x0102 |

Classes of buffers and inverters by level are in run record buffers_03. The tile's layout is the one first laid out
for release 1.2 (run record base_12) and signed off again at this commit; its islands are placed by the free-site
search as it stood then (`FIXED_RUNS_FROM_ROW_END`, run record top_15).

The project's own checks on the 1.2 layouts all pass: scan shift through every chain (4 of 4 and 38 of 38, the 80
and 150 spare flip-flops on none), the four-state reset check of both levels with the revision, flat timing (func
SS setup +22.67 ps and hold +11.83 ps, FF setup +295.27 ps and hold +0.57 ps; aging on every cell: tile +13.81 ps,
top with the tile's view +23.60 ps, flat +13.81 ps; skew through both levels at SS core 74.1 ps, fabric 51.6 ps),
SLVT share 0%, channels 11.99 um, the IR sum at the tile pins (7.18 mV against 12.6 mV), the revision nets of all 16
bits and the islands of both levels. The hand-off views of both levels were written and tried in an empty design at
the three corners: 2,865 of 2,865 pins match, port setup at least +167.0 ps and port hold at least +3.3 ps (fast).

The tile's hold repair keeps 8 ps in hand. Measured again endpoint by endpoint on the 1.2 tile (`make hold-margin`),
sign-off's hold slack at FF, on its own extracted parasitics, comes out at most 6.7 ps below the repairing stage's
(at `g_bank[0].bank.ram.ram/addr_in[3]`, +12.4 ps at the stage and +5.7 ps at sign-off) over the 173 endpoints within
13 ps at the stage, against 4.2 ps in release 1.0 and 5.9 ps on the first tile with delay cells.

Open, none of them a sign-off item:

- Flat timing at FF leaves 0.57 ps of hold (4.17 ps in release 1.1): the least in hand of any figure, against 5.6 ps
  in the tile's sign-off and 3.7 ps in the top's. Its worst endpoint was not traced for this release.
- The tile keeps the free-site search of its first 1.2 layout, which counts an island's offset from the end of a row
  segment that stops short of the island's point; the top counts it from the point. Changing the tile's count
  changed its views, and through them the top's synthesis, which then missed the top's cell-area goal (run record
  top_15).
- Everything listed as open for release 1.1 below stands as it was, but for the tile's hold at sign-off (now +5.6 ps).

### ECO trials

The folder `eco/` holds two trial ECOs that rehearse the metal-only ECO stage on the 1.2 layouts. They are not part
of a release: `make signoff` and `make release` run neither. `make eco-tile ECO=inverter_pair` and
`make eco-top ECO=revision_0103` build them under `build/eco/NAME/` from the level's routed layout, with a report of
the nets touched, the wire added by layer, the worst slack before and after and the equivalence of the new netlist
with the patched RTL; `make eco-signoff ECO=NAME` then runs the whole sign-off of the ECO's own configuration
(`eco/NAME/signoff.toml`, a variant of its level with a `[frozen]` table on the base's routed layout and goals of no
cell added or moved).

| Trial | Change | Nets rerouted | Slack before and after | Sign-off |
|---|---|---|---|---|
| `inverter_pair` (tile) | two spare inverters of island 027 in series into the data input of `input_queue.g_entry[1].entry_data[126]`, RTL unchanged | 4 | setup +21.7 / +21.7 ps, hold +5.9 / +5.9 ps (flow's SPEF) | SIGNOFF PASS, 29 checks, frozen 5 of 5 (runs eco_01, eco_03) |
| `revision_0103` (top) | revision 0x0103: bit 0's readers moved from its tie-low to its tie-high, with the RTL and bench patches | 2 (of at most 2) | setup +27.9 / +27.9 ps, hold +3.6 / +3.6 ps (flow's SPEF) | SIGNOFF PASS, 30 checks, frozen 4 of 4 (run eco_04) |

Both trials ran on the release 1.2 base at commit 8de405e (the layouts of d4a81d5), each with `--record`, so that
`runs/signoff.csv` holds the variants' rows beside the levels' own. The top trial's first build, on an earlier base,
was ended by the out-of-memory killer during its sign-off beside other runs (run record eco_02); the trials' whole
runs are best run one at a time beside at most one other sign-off run.

## Release 1.1

Release 1.1 is commit 9a53595. It takes out the buffers that the layouts of release 1.0 carried beyond what their
function needs, at their causes in the flow; the RTL, the testbench, the constraints, uncertainties, derates, port
budgets and transition limits are those of release 1.0. `make release` from a fresh clone of that commit, with an
empty build folder and an empty home folder, rebuilt both levels from the RTL to GDS, ran the whole sign-off of each
(SIGNOFF PASS: runs signoff_tile_07 and signoff_top_06), the project's own checks, which all passed, and the hand-off
views with their trial, and then the whole sign-off of both levels again with the release bars (SIGNOFF PASS: runs
release_tile_02 and release_top_02). Its routed DEFs are byte-identical to those of the main build (MD5 889e8cd3 and
84c5b2b1). The figures below come from that run; its record is `runs/release_02.rst`, and its verdict lines,
clock-trunk reports, pictures and figures are those of `runs/excerpts/`, `runs/pictures/` and `runs/signoff.csv` at
commit 7931148 (`git show 7931148:runs/excerpts/signoff_bfp_top.txt` and so on; release 1.2 has since replaced
them). The commits
after 9a53595 add the release record, this README, excerpts and pictures; they change no input of the layouts or of
sign-off. `signoff/pending` held no item.

What changed against release 1.0, each at its cause (run records buffers_01, tile_18, top_13 and buffers_02):

- Timing-driven placement no longer keeps the buffers of its repair passes, which it put in while the cells were
  still spread and which ended as chains of buffers side by side. The top's repeaters are planned once to make room
  for them in an incremental placement, and planned again on the cells' new places.
- The scan chains are ordered again by clock leaf once the tree stands; hops between leaves fell from 3,633 to 616
  in the tile.
- Hold repair keeps 8 ps in hand, from the measured difference between the repairing stage and sign-off (4.2 ps in
  release 1.0, 5.9 ps on the first tile with delay cells), and repairs only the endpoints that miss it; the repair
  no longer pads endpoints that met the margin. The delay cells HB1xp67 to HB4xp67 are free for it.
- The scan flip-flops may be sized up rather than buffered; the feedthrough's first stage is clocked a delay cell
  ahead of its second, so that its input ports keep their hold time with few delay cells.
- Area and power are recovered from the slack beyond the margin after repair, and the top's setup repair after the
  tree adds no buffers.
- The tile's outline grows the synthesized cell area by 28% (37% before), so that it is filled to 52% again; the
  top's die follows from it.

| Figure (sign-off unless named) | Goal of 1.1 | Tile 1.0 | Tile 1.1 | Top 1.0 | Top 1.1 |
|---|---|---|---|---|---|
| Final cells (`placed_cells`), the top's own | tile <= 26,000, top <= 55,000 | 28,010 | 21,764 | 69,568 | 49,555 |
| Hold buffers (`make cell-counts`) | tile <= 1,200, top <= 4,000 | 3,607 | 483 | 12,287 | 3,583 |
| Slew and capacitance repeaters (`make buffer-classes`) | | 6,755 | 2,927 | 32,904 | 21,412 |
| Setup repair buffers | | 902 | 1,029 | 766 | 116 |
| Port buffers | | 205 | 407 | 2,534 | 2,861 |
| Clock-tree cells | | 557 | 573 | 712 | 737 |
| Synthesis's inverters and buffers left | | 2,465 | 2,812 | 2,820 | 3,223 |
| Cell area (`cell_area_um2`) | tile <= 3,850, top <= 8,500 um2 | 4,099.3 um2 | 3,824.5 um2 | 9,480.6 um2 | 8,156.0 um2 |
| Die (`die_area_um2`) | tile <= 21,310, top <= 253,860 um2 | 21,307 um2 | 20,773 um2 | 253,857 um2 | 248,989 um2 |
| Power at the workload (`power_mw`) | | 63.84 mW | 63.96 mW | 546.0 mW | 544.7 mW |
| The top's own power (top less eight tiles) | | | | 35.3 mW | 33.1 mW |
| Worst setup at SS, aged | slack >= 0 | +41.6 ps | +31.1 ps | +72.8 ps | +27.5 ps |
| Worst hold at FF | slack >= 0 | +9.1 ps | +1.1 ps | +10.7 ps | +4.5 ps |

Block of eight tiles and the top: 293,648 final cells in release 1.0, 223,667 in release 1.1 (goal at most 263,000).
The tile's power is that of its SRAM macros but for 5.7 mW, so the cells taken out change it little; the larger
scan flip-flops that replace the buffers behind them add 0.3 mW of flip-flop power (run record tile_18).

Release 1.1 stays buildable from its commit, 9a53595: `git worktree add ../bfp-1.1 9a53595`, and in that folder
`make release` rebuilds its layouts (MD5 889e8cd3 and 84c5b2b1), its sign-off and its hand-off views; its
configurations and limits are those of today's lock.

Release 1.0 stays buildable from its commit, c79b8c8: `git worktree add ../bfp-1.0 c79b8c8`, and in that folder
`make views` rebuilds its layouts byte for byte (MD5 3e73e0a6 and 960363f5) with all its hand-off views. Its whole
sign-off, `make release`, first needs today's limits files in that folder (`git checkout main --
signoff/bfp_tile.limits.toml signoff/bfp_top.limits.toml`): the locked die-area goals were tightened to the outline of
window depth 9 after that commit, the sign-off's lock check compares the project's copies with the lock, and the 1.0
layouts meet the new goals (21,307 and 253,857 um2 against 21,310 and 253,860). Release 1.0's record is
`runs/release_01.rst`.

| Target | Limit | Tile | Top and block | Source |
|---|---|---|---|---|
| Setup at SS, aged (data cells) | slack >= 0 at 1.0 GHz | +31.1 ps | +27.5 ps | sign-off slack |
| Hold at FF, unaged | slack >= 0 | +1.1 ps | +4.5 ps | sign-off slack |
| Setup at SS, aging on every cell, clock cells too | slack >= 0 | +15.80 ps | top with tile view +19.64 ps, flat +15.80 ps | scripts/flat_timing.tcl, aged sessions |
| Flat timing across both levels, SS / FF | slack >= 0 | | setup +21.10 / +283.28 ps, hold +18.08 / +4.17 ps | scripts/flat_timing.tcl |
| Aging derate in force at SS | 1.05 x 1.04 | 1.092 | 1.092 (data cells; launch clock cells in the aged sessions) | scripts/flat_timing.tcl |
| Tile throughput | >= 0.9 tuples/cycle | 1.00 | | tile bench, workload |
| Block throughput | >= 7.2 tuples/cycle | | 8.00 | top bench, workload |
| Tile utilization | 52%, held within 51% to 53% | 51.91% | | scripts/utilization.tcl |
| Die area | tile <= 21,310 um2, top <= 253,860 um2 | 20,773 um2 | 248,989 um2 | sign-off goals |
| Skew per domain, through both levels | <= 100 ps | 30.2 ps | core 72.6, fabric 73.8 ps | sign-off clocks, scripts/flat_timing.tcl |
| Clock trunks | tile M5-M6, top M6-M7 | 6,596 um on M5-M6, none below M5 | 8,525 um on M6-M7, none below M6 | scripts/clock_trunk_layers.tcl |
| Channels between tiles | <= 12 um | | 11.99 um | scripts/channel_widths.py |
| SLVT share | <= 28% of cells | 0% | 0% | scripts/slvt_share.py |
| Static IR drop at SS, VDD / VSS | tile 0.6%, top 1.4% | 0.484% / 0.522% (3.29 mV) | 0.594% / 0.596% (3.76 mV) | sign-off ir |
| IR sum at the tile pins | <= 12.6 mV | | 7.05 mV (3.29 + 3.76) | scripts/ir_sum.py |
| Gate-level simulation | every run, every start | 18 of 18 | 24 of 24 | sign-off gatesim |
| DRC | no marker beyond a stock block's | pass (45 of 221 windows) | pass (516 of 2,576 windows) | sign-off drc |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | >= 90% | 98.2%, 98.0% | 99.2%, 98.9% | sign-off coverage |
| Scan shift through every chain | all chains | 4 of 4 | 38 of 38 | scripts/scan_shift.py |
| Four-state reset, no unknown control output | none | pass | pass | scripts/xcheck_*_tb.sv |
| Own checks caught on planted bad inputs | every fault | 2 of 2 | 5 of 5 | sign-off faults |
| Cells, synthesized (sign-off count) | ceiling 48,000 / 28,000 | 16,207 | 20,537 | sign-off size |
| Hand-off views tried in an empty design | every pin, port budgets met | | 2,865 of 2,865 pins; port setup +157.6 ps, hold +20.9 ps | scripts/try_views.tcl |

Cells beside the estimates (`make cell-counts`, every standard cell but taps, fill and decap):

| Level | Estimate | Synthesized | Placed | Final |
|---|---|---|---|---|
| Tile | 24,000 cells, 12 macros | 16,212 | 20,138 (-16.1%) | 21,764 (-9.3%) |
| Top, own cells | 14,000 cells | 20,605 (+47.2%) | 41,185 | 49,555 |
| Block, 8 tiles and the top | 206,000 cells, 96 macros | 150,301 | 202,289 (-1.8%) | 223,667 (+8.6%) |

The top's own cells are over their estimate by 47% at synthesis and 3.5 times it once laid out: its 7,706 registers
hold the wide buses of the plan, and layout adds about 21,400 repeaters across the 552 um die, 3,600 hold buffers and
2,900 port buffers. The specification (section Budgets and cells) breaks them down by unit and corrects the planned
size; no function was added or removed to meet an estimate. The block has its 96 macros. The top synthesizes to 432
more cells than in release 1.0, from the same RTL, because synthesis times it against the tile's slow view.

### Closed and open

Closed in this release: the buffer analysis of both levels by class and cause and of the top's buses against the
fewest repeaters their wires allow (run records buffers_01 and buffers_02); every target of cells, hold buffers and
cell area; the outline at 52% again, with the channels and the top's die derived from it in the specification, the
integration notes and this README; the hand-off views of both levels written and tried again (run record views_02).

Open, each with its figure and cause, none of them a sign-off item:

- The tile keeps 1.1 ps of hold slack at FF in sign-off and 4.17 ps in flat timing, the least in hand of any figure:
  hold repair keeps 8 ps at its own stage, and sign-off reads up to 6 ps less.
- The long buses of the top carry more repeaters than their wires need: the feedthrough's 539 um segment has 13.6
  a bit where 3 (M6) to 5 (M4) large buffers would do, because the design repair spaces mid-size buffers 40 to 50 um
  apart; the cell and area goals are met without changing it (run record buffers_02).
- The row streams' port registers still take 1.7 hold buffers an endpoint: a lead on ``core_clk`` put output-side port
  registers beyond sign-off's 50 ps limit on port skew, so only the feedthrough's clock has one (run record top_13).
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
- DRC judges a sample of windows, 45 of the tile's 221 and 516 of the top's 2,576 in the release run; the rest of each
  die is unchecked by the deck. LVS traces metal and vias to the cells' pins only: the kit has no LVS deck.
- The top's cells exceed the top's estimate (20,605 synthesized against 14,000, 41,185 placed).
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

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the bench fault
patches through the top bench's `status` run, the tile's flow through placement, the placed-tile check,
equivalence of the placed netlist with the RTL, and the early sign-off runs of both levels (about 11 minutes on
this machine). `make signoff` rebuilds every level from the RTL to GDS, runs the whole sign-off of the tile and the
top, the own checks and the fold proof, and `make release` then writes the hand-off views and runs both sign-offs
again with the release bars (133 minutes for release 2.0). `make eco-top ECO=NAME` or `make eco-tile
ECO=NAME` builds a metal-only ECO and `make eco-signoff ECO=NAME` signs it off (section ECO trials). Other targets:
`synth`, `tile-place`, `tile`, `tile-views`, `tile-reports`, `top-synth`, `top-place`, `top`, `top-views`,
`top-reports`, `tile-size` (placed cells for the size choice), `cell-counts`, `buffer-classes` (buffers and inverters
of both final layouts by class), `own-checks` (the project's own checks of what the sign-off command does not
measure), `prove-fold` and `prove-fold-fault`, and `views` (the hand-off views).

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
