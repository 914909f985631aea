#!/usr/bin/env python3
"""Splice the wiring of the nets routed in the scratch session into the patched DEF, and report the
wire of those nets by layer against the base layout."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_splice: {message}")


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"no NETS section in {path}")
    return match


def entries(body):
    found = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?;)[ \t]*$", body, re.S | re.M):
        found[entry.group(1)] = entry.group(0)
    return found


# DEF names escape brackets, the nets file does not
def def_name(name):
    return re.sub(r"(?<!\\)([\[\]/])", r"\\\1", name)


def wire_by_layer(entry, units):
    lengths = {}
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        previous = None
        for x, y in points:
            if previous is not None:
                px = previous[0] if x == "*" else x
                py = previous[1] if y == "*" else y
                x, y = px, py
                lengths[layer] = lengths.get(layer, 0.0) + (abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))) / units
            previous = (x, y)
            if "RECT" in statement or "VIRTUAL" in statement:
                pass
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    names = [line.strip() for line in open(options.nets) if line.strip()]
    if not names:
        fail(f"no nets in {options.nets}")
    patched = open(options.patched).read()
    routed = open(options.routed).read()
    base = open(options.base).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", patched, re.M).group(1))

    patched_match = nets_section(patched, options.patched)
    patched_entries = entries(patched_match.group(2))
    routed_entries = entries(nets_section(routed, options.routed).group(2))
    base_entries = entries(nets_section(base, options.base).group(2))

    body = patched_match.group(2)
    lines = ["net\tlayer\tbase_um\teco_um"]
    totals = {}
    for name in names:
        key = name if name in patched_entries else def_name(name)
        if key not in patched_entries:
            fail(f"net {name} is not in the patched DEF")
        if key not in routed_entries:
            fail(f"net {name} was not routed in the scratch session")
        if "+ ROUTED" not in routed_entries[key]:
            fail(f"net {name} has no wiring after the scratch route")
        body = body.replace(patched_entries[key], routed_entries[key], 1)
        before = wire_by_layer(base_entries.get(key, ""), units)
        after = wire_by_layer(routed_entries[key], units)
        for layer in sorted(set(before) | set(after)):
            lines.append(f"{name}\t{layer}\t{before.get(layer, 0.0):.3f}\t{after.get(layer, 0.0):.3f}")
            total = totals.setdefault(layer, [0.0, 0.0])
            total[0] += before.get(layer, 0.0)
            total[1] += after.get(layer, 0.0)
    for layer in sorted(totals):
        base_um, eco_um = totals[layer]
        lines.append(f"all\t{layer}\t{base_um:.3f}\t{eco_um:.3f}")

    spliced = patched[:patched_match.start(2)] + body + patched[patched_match.end(2):]
    open(options.out, "w").write(spliced)
    open(options.report, "w").write("\n".join(lines) + "\n")
    print(f"eco_splice: {len(names)} nets spliced into {options.out}")
    for layer in sorted(totals):
        base_um, eco_um = totals[layer]
        print(f"eco_splice: {layer} {base_um:.3f} um before, {eco_um:.3f} um after, {eco_um - base_um:+.3f} um")


if __name__ == "__main__":
    main()
