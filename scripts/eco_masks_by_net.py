#!/usr/bin/env python3
"""Which nets change which mask, from the routed DEFs before and after an ECO: eco_masks.py's count, net by net."""
import argparse
import collections
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.environ.get("ECO_SCRIPTS", str(Path(__file__).resolve().parent)))
from eco_masks import entries, measure, section, shapes  # noqa: E402


def fail(message):
    sys.exit(f"eco_masks_by_net: {message}")


def main():
    parser = argparse.ArgumentParser(prog="eco_masks_by_net.py")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    options = parser.parse_args()
    base = open(options.base).read()
    eco = open(options.eco).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", base, re.M)
    if not units:
        fail(f"no units in {options.base}")
    units = int(units.group(1))
    layers = [f"M{index}" for index in range(1, 10)]
    base_nets = entries(section(base, "NETS", options.base))
    eco_nets = entries(section(eco, "NETS", options.eco))
    masks = collections.defaultdict(list)
    for name in sorted(set(base_nets) | set(eco_nets)):
        if base_nets.get(name) == eco_nets.get(name):
            continue
        old = shapes(base_nets.get(name, ""), options.base, name)
        new = shapes(eco_nets.get(name, ""), options.eco, name)
        wire_removed, patches_removed, vias_removed = measure(old - new, units, layers)
        wire_added, patches_added, vias_added = measure(new - old, units, layers)
        parts = []
        for layer in layers:
            if wire_removed[layer] or wire_added[layer] or patches_removed[layer] or patches_added[layer]:
                parts.append(f"{layer} -{wire_removed[layer]:.1f}/+{wire_added[layer]:.1f}")
                masks[layer].append(name)
        for cut in sorted(set(vias_removed) | set(vias_added)):
            if vias_removed[cut] or vias_added[cut]:
                parts.append(f"{cut} -{vias_removed[cut]}/+{vias_added[cut]}")
                masks[cut].append(name)
        print(f"{name}\t{' '.join(parts)}")
    order = [f"{kind}{index}" for index in range(1, 10) for kind in ("M", "V")]
    for layer in order:
        if layer in masks:
            print(f"mask {layer}: {len(masks[layer])} nets: {' '.join(masks[layer])}")


if __name__ == "__main__":
    main()
