#!/usr/bin/env python3
"""Cell counts of the tile, the top's own cells and the block (eight tiles and the top) beside the estimates.

usage: cell_counts.py --tile-synth LOG --top-synth LOG --layout-log LOG [--layout-log LOG ...]
Each synthesis log gives a line "cells N", which counts the macros and hardened blocks too; each layout log a line
"cells: LEVEL STAGE, N cells, R registers, M macros, B hardened blocks, H hold buffers, S spare cells, U used spare
cells" from scripts/layout_cells.tcl, whose macros and blocks are taken off the synthesis count, so that every count
is of standard cells. The free spare cells are among the N cells of a layout and are reported apart; the used ones,
which an ECO connected, are counted as the cells they now are (registers among them) and also reported. An ECO
neither adds nor removes a spare, so free and used spares of the final layout must add up to the placed ones. Exit 1
when a count is missing or the spares do not add up. The estimates are those of the specification, and the hold
buffer goals those of release 1.1.
"""
import argparse
import re
import sys
from pathlib import Path

ESTIMATES = {"bfp_tile": 24000, "bfp_top": 14000}
HOLD_GOALS = {"bfp_tile": 1200, "bfp_top": 4000}
TILES = 8
MACROS_PER_TILE = 12


def fail(message):
    sys.exit(f"cell_counts: {message}")


def synth_count(path):
    found = re.findall(r"^cells (\d+)$", Path(path).read_text(), re.M)
    if not found:
        fail(f"no cell count in {path}")
    return int(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-synth", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--layout-log", action="append", required=True)
    args = parser.parse_args()

    counts = {("bfp_tile", "synthesis"): synth_count(args.tile_synth),
              ("bfp_top", "synthesis"): synth_count(args.top_synth)}
    macros = {}
    boxes = {}
    holds = {}
    spares = {}
    used = {}
    registers = {}
    for path in args.layout_log:
        found = re.findall(r"^cells: (\S+) (\S+), (\d+) cells, (\d+) registers, (\d+) macros, (\d+) hardened blocks, "
                           r"(\d+) hold buffers, (\d+) spare cells, (\d+) used spare cells", Path(path).read_text(), re.M)
        if not found:
            fail(f"no cell count in {path}")
        level, stage, cells, register_count, macro_count, block_count, hold, spare, used_count = found[-1]
        holds[(level, stage)] = int(hold)
        spares[(level, stage)] = int(spare)
        used[(level, stage)] = int(used_count)
        registers[(level, stage)] = int(register_count)
        counts[(level, {"3_place": "placed", "6_final": "final"}[stage])] = int(cells)
        macros[level] = int(macro_count)
        if boxes.setdefault(level, int(macro_count) + int(block_count)) != int(macro_count) + int(block_count):
            fail(f"the layouts of {level} hold different numbers of macros and blocks")
    for level in ESTIMATES:
        if level not in boxes:
            fail(f"no layout count of {level}")
        counts[(level, "synthesis")] -= boxes[level]
    stages = ["synthesis", "placed", "final"]
    for level in ESTIMATES:
        for stage in stages:
            if (level, stage) not in counts:
                fail(f"no {stage} count of {level}")
    if macros.get("bfp_tile") != MACROS_PER_TILE:
        fail(f"the tile holds {macros.get('bfp_tile')} macros, not {MACROS_PER_TILE}")

    def deviation(value, estimate):
        return f"{100.0 * (value - estimate) / estimate:+.1f}%"

    print(f"{'level':22s} {'estimate':>9s} {'synthesis':>16s} {'placed':>16s} {'final':>16s}")
    rows = [("bfp_tile", "tile", 1), ("bfp_top", "top, own cells", 1)]
    for level, label, _ in rows:
        estimate = ESTIMATES[level]
        cells = [f"{counts[(level, stage)]} ({deviation(counts[(level, stage)], estimate)})" for stage in stages]
        print(f"{label:22s} {estimate:9d} {cells[0]:>16s} {cells[1]:>16s} {cells[2]:>16s}")
    block_estimate = TILES * ESTIMATES["bfp_tile"] + ESTIMATES["bfp_top"]
    block = [TILES * counts[("bfp_tile", stage)] + counts[("bfp_top", stage)] for stage in stages]
    cells = [f"{value} ({deviation(value, block_estimate)})" for value in block]
    print(f"{'block, 8 tiles and top':22s} {block_estimate:9d} {cells[0]:>16s} {cells[1]:>16s} {cells[2]:>16s}")
    print(f"macros of the block: {TILES * macros['bfp_tile']} (estimate {TILES * MACROS_PER_TILE})")
    for level, label, _ in rows:
        if (level, "6_final") not in holds:
            fail(f"no hold buffer count of the final {level}")
        print(f"hold buffers, {label}: {holds[(level, '6_final')]} final (goal at most {HOLD_GOALS[level]})")
    for level, label, _ in rows:
        print(f"registers, {label}: {registers[(level, '3_place')]} placed, {registers[(level, '6_final')]} final")
    for level, label, _ in rows:
        print(f"spare cells, {label}: {spares[(level, '3_place')]} free placed, {spares[(level, '6_final')]} free final, "
              f"{used[(level, '6_final')]} used final (among the cells above, used ones as the cells they now are)")
    for level, label, _ in rows:
        placed = spares[(level, "3_place")] + used[(level, "3_place")]
        final = spares[(level, "6_final")] + used[(level, "6_final")]
        if placed != final:
            fail(f"{label}: {placed} spare cells placed, {final} free and used in the final layout")


if __name__ == "__main__":
    main()
