#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROWS = 2
COLUMNS = 4


def block_size(lef, name):
    if not os.path.isfile(lef):
        raise SystemExit(f"channel_widths: no abstract {lef}")
    text = open(lef).read()
    match = re.search(rf"^MACRO {name}\s*$(.*?)^END {name}\s*$", text, flags=re.S | re.M)
    if not match:
        raise SystemExit(f"channel_widths: no macro {name} in {lef}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(1), flags=re.M)
    if not size:
        raise SystemExit(f"channel_widths: no size of {name} in {lef}")
    return float(size.group(1)), float(size.group(2))


def placements(path, name):
    """Lower left corner and orientation of each instance of the block, in um."""
    if not os.path.isfile(path):
        raise SystemExit(f"channel_widths: no layout {path}")
    units = None
    inside = False
    found = {}
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) >= 3 and words[0] == "-" and words[2] == name:
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if not match:
                    raise SystemExit(f"channel_widths: {words[1]} is not placed")
                found[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None:
        raise SystemExit(f"channel_widths: no distance units in {path}")
    return {instance: (x / units, y / units, orientation) for instance, (x, y, orientation) in found.items()}


def main():
    parser = argparse.ArgumentParser(prog="channel_widths.py")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", default="bfp_tile")
    parser.add_argument("--limit", type=float, required=True, help="um")
    arguments = parser.parse_args()

    width, height = block_size(arguments.lef, arguments.block)
    tiles = placements(arguments.top, arguments.block)
    if len(tiles) != ROWS * COLUMNS:
        raise SystemExit(f"channel_widths: {len(tiles)} instances of {arguments.block}, not {ROWS * COLUMNS}")

    # outlines, with width and height swapped for a quarter turn
    boxes = {}
    for instance, (x, y, orientation) in tiles.items():
        dx, dy = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        boxes[instance] = (x, y, x + dx, y + dy)

    rows = {}
    for instance, box in boxes.items():
        rows.setdefault(round(box[1], 3), []).append(instance)
    if len(rows) != ROWS or any(len(members) != COLUMNS for members in rows.values()):
        raise SystemExit(f"channel_widths: tiles are not in {ROWS} rows of {COLUMNS}: "
                         + ", ".join(f"y {y} um: {len(members)}" for y, members in sorted(rows.items())))

    misses = []
    print(f"{'row':<6} {'west tile':<10} {'east tile':<10} {'channel um':>10}")
    for label, y in zip(("south", "north"), sorted(rows)):
        members = sorted(rows[y], key=lambda instance: boxes[instance][0])
        for west, east in zip(members, members[1:]):
            gap = boxes[east][0] - boxes[west][2]
            print(f"{label:<6} {west:<10} {east:<10} {gap:>10.3f}")
            if gap < 0:
                misses.append(f"{west} and {east} overlap by {-gap:.3f} um")
            elif gap > arguments.limit:
                misses.append(f"channel between {west} and {east} is {gap:.3f} um, above {arguments.limit:g} um")

    south, north = sorted(rows)
    spine = min(boxes[instance][1] for instance in rows[north]) - max(boxes[instance][3] for instance in rows[south])
    print(f"spine height {spine:.3f} um, between the south row's top edge and the north row's bottom edge")
    if spine <= 0:
        misses.append(f"the rows overlap by {-spine:.3f} um")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"channel_widths: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
