#!/usr/bin/env python3
"""Masks that an ECO changes, by geometry: the wiring of every net that differs between two routed DEFs and their
fill, merged layer by layer, and the area taken out and added on each layer.

Unlike eco_masks.py, which compares each net's statements, this does not care which net owns a shape or how it is
written, so wiring left in place as fill or as a net of its own changes no mask. A via's pad on M1 lies on a cell's
pin and is left out, so V1 alone counts for it. Wires are drawn at their layer's LEF width, extended by half of it.
"""
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"eco_mask_geometry: {message}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(2)


def entries(body):
    return {entry.group(1): entry.group(2) for entry in re.finditer(r"^\s*- (\S+)(.*?;)[ \t]*$", body, re.S | re.M)}


def read_lef(path):
    text = open(path).read()
    widths = {name: float(width) for name, width in
              re.findall(r"^LAYER (M\d)\s*\n(?:(?!^END).)*?^\s*WIDTH ([0-9.]+) ;", text, re.S | re.M)}
    vias = {}
    for block in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        vias[block.group(1)] = [(layer, [float(value) for value in rect.split()])
                                for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT ([-0-9. ]+) ;", block.group(2))]
    if not widths or not vias:
        fail(f"no layer widths or vias in {path}")
    return widths, vias


def def_vias(text, units):
    """Vias that the DEF defines by rectangles, in microns."""
    vias = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    for entry in re.finditer(r"^\s*- (\S+)(.*?);", match.group(1) if match else "", re.S | re.M):
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry.group(2))
        if rects:
            vias[entry.group(1)] = [(layer, [int(value) / units for value in box]) for layer, *box in rects]
    return vias


def shapes(entry, net, widths, vias, units, regions):
    """The shapes of one net's wiring, added to the regions of their layers, in database units."""
    if "NONDEFAULTRULE" in entry or "TAPER" in entry:
        fail(f"net {net} has a non-default rule")
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
        statement = statement.split("+ ")[0].rstrip(" ;\n")
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        tokens = re.findall(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|[A-Za-z_][\w\[\]]*", statement[len(layer):])
        previous = None
        for token in tokens:
            if token.startswith("RECT"):
                box = [int(value) for value in re.findall(r"-?\d+", token)]
                regions.setdefault(layer, db.Region()).insert(
                    db.Box(previous[0] + box[0], previous[1] + box[1], previous[0] + box[2], previous[1] + box[3]))
            elif token.startswith("("):
                values = token.strip("() ").split()
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and (x, y) != previous:
                    half = round(widths[layer] * units / 2)
                    regions.setdefault(layer, db.Region()).insert(db.Box(
                        min(x, previous[0]) - half, min(y, previous[1]) - half,
                        max(x, previous[0]) + half, max(y, previous[1]) + half))
                previous = (x, y)
            elif token in ("MASK",):
                continue
            else:
                if token not in vias:
                    fail(f"net {net}: via {token} is not defined")
                for via_layer, box in vias[token]:
                    if via_layer == "M1":
                        continue
                    regions.setdefault(via_layer, db.Region()).insert(db.Box(
                        previous[0] + round(box[0] * units), previous[1] + round(box[1] * units),
                        previous[0] + round(box[2] * units), previous[1] + round(box[3] * units)))


def main():
    parser = argparse.ArgumentParser(prog="eco_mask_geometry.py")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    base = open(options.base).read()
    eco = open(options.eco).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", base, re.M)
    if not units:
        fail(f"no units in {options.base}")
    units = int(units.group(1))
    widths, vias = read_lef(options.lef)
    if section(base, "SPECIALNETS", options.base) != section(eco, "SPECIALNETS", options.eco):
        fail("the special nets differ between the base and the ECO")
    base_nets = entries(section(base, "NETS", options.base))
    eco_nets = entries(section(eco, "NETS", options.eco))
    changed = [name for name in sorted(set(base_nets) | set(eco_nets)) if base_nets.get(name) != eco_nets.get(name)]
    if not changed:
        fail("no net differs")

    before, after = {}, {}
    for text, regions in ((base, before), (eco, after)):
        fills = re.search(r"^FILLS \d+ ;\n(.*?)^END FILLS", text, re.S | re.M)
        for layer, *box in re.findall(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                      fills.group(1) if fills else ""):
            regions.setdefault(layer, db.Region()).insert(db.Box(*map(int, box)))
    for name in changed:
        shapes(base_nets.get(name, ""), name, widths, {**vias, **def_vias(base, units)}, units, before)
        shapes(eco_nets.get(name, ""), name, widths, {**vias, **def_vias(eco, units)}, units, after)

    order = [f"{kind}{index}" for index in range(1, 10) for kind in ("M", "V")][:-1]
    lines = [f"nets whose wiring differs: {len(changed)}",
             "layer  removed_um2  added_um2  removed_shapes  added_shapes"]
    masks = []
    for layer in order:
        old = before.get(layer, db.Region()).merged()
        new = after.get(layer, db.Region()).merged()
        removed = old - new
        added = new - old
        row = (removed.area() / units ** 2, added.area() / units ** 2, removed.count(), added.count())
        lines.append(f"{layer:5s} {row[0]:12.5f} {row[1]:10.5f} {row[2]:15d} {row[3]:13d}")
        if row[2] or row[3]:
            masks.append(layer)
    others = (set(before) | set(after)) - set(order)
    if others:
        fail(f"shapes on layers of no mask order: {' '.join(sorted(others))}")
    lines.append("masks changed: " + (" ".join(masks) if masks else "none"))
    open(options.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
