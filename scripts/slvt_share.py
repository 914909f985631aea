#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SPACER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^(fakeram_\w+|fakeregfile_\w+|bfp_tile)$")


def masters_of(path):
    """The master of every instance in a DEF's components or a netlist's top module."""
    if path.endswith(".def"):
        masters = []
        inside = False
        for line in open(path):
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise SystemExit(f"slvt_share: unparsed component in {path}: {line.strip()}")
                masters.append(words[2])
        raise SystemExit(f"slvt_share: no COMPONENTS section in {path}")
    try:
        modules = netlist.parse(path)
    except netlist.NetlistError as error:
        raise SystemExit(f"slvt_share: {error}")
    tops = [module for module in modules.values()
            if not any(cell == module.name for other in modules.values() for cell, name, pins in other.instances)]
    if len(tops) != 1:
        raise SystemExit(f"slvt_share: {path} holds no single top module")
    return [cell for cell, name, pins in tops[0].instances]


def count(path):
    if not os.path.isfile(path):
        raise SystemExit(f"slvt_share: no layout or netlist {path}")
    cells = 0
    slvt = 0
    for master in masters_of(path):
        if SPACER.match(master) or MACRO.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise SystemExit(f"slvt_share: {master} in {path} is no cell of the kit and no known macro")
        cells += 1
        slvt += flavour.group(1) == "SL"
    if cells == 0:
        raise SystemExit(f"slvt_share: no standard cells in {path}")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser(prog="slvt_share.py")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    arguments = parser.parse_args()

    tile = count(arguments.tile)
    top = count(arguments.top) if os.path.isfile(arguments.top) else None
    rows = [("bfp_tile", 1, *tile)]
    if top:
        rows.append(("bfp_top", 1, *top))
        rows.append((f"block", None, arguments.tiles * tile[0] + top[0], arguments.tiles * tile[1] + top[1]))

    misses = []
    print(f"{'level':<10} {'cells':>8} {'SLVT':>8} {'share':>7}")
    for name, copies, cells, slvt in rows:
        share = 100.0 * slvt / cells
        print(f"{name:<10} {cells:>8} {slvt:>8} {share:>6.2f}%")
        if share > arguments.limit:
            misses.append(f"{name}: SLVT share {share:.2f}% above {arguments.limit:g}%")
    if not top:
        misses.append(f"no top layout or netlist {arguments.top}, so the top and the block are unchecked")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"slvt_share: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
