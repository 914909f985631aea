#!/usr/bin/env python3
"""Wire and vias that an ECO adds and removes, by layer, from the routed DEFs before and after it.

Each net's wiring is taken apart into segments, patches and vias. What the base holds and the ECO's
layout does not is removed, and the other way round added, so a net routed again along part of its old
path counts only the difference. The special nets must be equal in both, since the grid is a base layer
of the ECO. Exit 1 when a DEF can't be read or the special nets differ.
"""
import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"eco_masks: {message}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(2)


def entries(body):
    found = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?;)[ \t]*$", body, re.S | re.M):
        found[entry.group(1)] = entry.group(2)
    return found


def shapes(entry, path, net):
    # segments as (layer, x1, y1, x2, y2), patches as (layer, RECT, box) and vias as (via, x, y)
    found = collections.Counter()
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
        statement = statement.split("+ ")[0].rstrip(" ;\n")
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        rest = statement[len(layer):]
        tokens = re.findall(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|[A-Za-z_][\w\[\]]*", rest)
        previous = None
        for token in tokens:
            if token.startswith("RECT"):
                box = tuple(int(value) for value in re.findall(r"-?\d+", token))
                if previous is None or len(box) != 4:
                    fail(f"net {net} in {path}: patch without a point")
                found[("rect", layer, previous, box)] += 1
            elif token.startswith("("):
                values = token.strip("() ").split()
                if len(values) not in (2, 3):
                    fail(f"net {net} in {path}: unread point {token}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and (x, y) != previous:
                    ends = tuple(sorted([previous, (x, y)]))
                    found[("wire", layer, ends)] += 1
                previous = (x, y)
            elif token.startswith("TAPER") or token == "MASK":
                continue
            else:
                if previous is None:
                    fail(f"net {net} in {path}: via {token} without a point")
                found[("via", token, previous, layer)] += 1
    return found


def cut_layer(via, layer, layers):
    # a routed via stands on its lower layer; a generated via names both layers
    match = re.match(r"VIA(\d)(\d)$", via)
    if match:
        return f"V{match.group(1)}"
    if layer in layers:
        return f"V{layers.index(layer) + 1}"
    return via


def measure(counter, units, layers):
    wire = collections.Counter()
    patches = collections.Counter()
    vias = collections.Counter()
    for shape, count in counter.items():
        if shape[0] == "wire":
            (x1, y1), (x2, y2) = shape[2]
            wire[shape[1]] += count * (abs(x2 - x1) + abs(y2 - y1)) / units
        elif shape[0] == "rect":
            patches[shape[1]] += count
        else:
            vias[cut_layer(shape[1], shape[3], layers)] += count
    return wire, patches, vias


def main():
    parser = argparse.ArgumentParser(prog="eco_masks.py")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    base = open(options.base).read()
    eco = open(options.eco).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", base, re.M)
    if not units:
        fail(f"no units in {options.base}")
    units = int(units.group(1))
    layers = [f"M{index}" for index in range(1, 10)]

    if section(base, "SPECIALNETS", options.base) != section(eco, "SPECIALNETS", options.eco):
        fail("the special nets differ between the base and the ECO")
    base_nets = entries(section(base, "NETS", options.base))
    eco_nets = entries(section(eco, "NETS", options.eco))

    removed = collections.Counter()
    added = collections.Counter()
    changed = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        before = base_nets.get(name, "")
        after = eco_nets.get(name, "")
        if before == after:
            continue
        old = shapes(before, options.base, name)
        new = shapes(after, options.eco, name)
        if old == new and name in base_nets and name in eco_nets:
            kind = "pins"
        elif name not in base_nets:
            kind = "new"
        elif name not in eco_nets:
            kind = "removed"
        else:
            kind = "rewired"
        changed.append((name, kind))
        removed += old - new
        added += new - old

    wire_removed, patches_removed, vias_removed = measure(removed, units, layers)
    wire_added, patches_added, vias_added = measure(added, units, layers)
    lines = [f"nets changed: {len(changed)}"]
    for name, kind in changed:
        lines.append(f"  {name} {kind}")
    lines.append("layer  removed_um  added_um  patches_removed  patches_added  vias_removed  vias_added")
    masks = []
    for index, layer in enumerate(layers):
        cut = f"V{index + 1}"
        row = (wire_removed[layer], wire_added[layer], patches_removed[layer], patches_added[layer])
        lines.append(f"{layer:5s} {row[0]:11.3f} {row[1]:9.3f} {row[2]:16d} {row[3]:14d}")
        if any(row):
            masks.append(layer)
        if index < len(layers) - 1:
            cuts = (vias_removed[cut], vias_added[cut])
            lines.append(f"{cut:5s} {'':11s} {'':9s} {'':16s} {'':14s} {cuts[0]:13d} {cuts[1]:11d}")
            if any(cuts):
                masks.append(cut)
    others = set(vias_removed) | set(vias_added)
    others -= {f"V{index}" for index in range(1, 10)}
    if others:
        fail(f"vias of no known cut layer: {' '.join(sorted(others))}")
    lines.append("masks changed: " + (" ".join(masks) if masks else "none"))
    open(options.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
