#!/usr/bin/env python3
"""Removed wiring of an ECO left in place, floating, beside the new routes.

float gives each net that the patch stripped its base wiring back, less what lies below --below (M2: the cuts onto
the pins; M3: also M2 and V2, whose pads on M3 stay as patches), as the scratch route's input. splice puts the
routed wiring in front of the floating pieces, or with --apart gives the pieces nets of their own with no pins.
"""
import argparse
import re
import sys

PIN_CUT = "VIA12"


def lef_vias(path):
    """Each via of the technology LEF: its layers, each with its rectangle in microns."""
    vias = {}
    for block in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", open(path).read(), re.S | re.M):
        layers = {}
        for layer, rect in re.findall(r"LAYER (\S+) ;\s*RECT ([-0-9. ]+) ;", block.group(2)):
            layers[layer] = [float(value) for value in rect.split()]
        vias[block.group(1)] = layers
    if not vias:
        fail(f"no vias in {path}")
    return vias


def fail(message):
    sys.exit(f"eco_float: {message}")


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail(f"no NETS section in {path}")
    return match


def entries(body):
    return {entry.group(1): entry.group(0) for entry in re.finditer(r"^\s*- (\S+)(.*?;)[ \t]*$", body, re.S | re.M)}


def def_name(name):
    return re.sub(r"(?<!\\)([\[\]/])", r"\\\1", name)


def split_entry(entry):
    """The head of a net entry (name, pins, properties) and its routing statements."""
    match = re.search(r"\+ ROUTED\s", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), []
    head = entry[:match.start()].rstrip()
    body = entry[match.end():].rstrip().rstrip(";")
    tail = re.search(r"\s\+ (?!ROUTED)", body)
    if tail:
        fail(f"properties after the wiring of {entry.split()[1]}")
    statements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", body)]
    return head, [statement for statement in statements if statement]


def floating(statements, net, below, vias, units):
    """The statements left once the wiring below a layer is taken out (a via stands on its lower layer), and the
    count taken out. Below M2 that is the cuts onto cell pins alone. A via taken out across the boundary leaves its
    upper pad as a patch, so that the layer above keeps its shapes."""
    kept = []
    cut = 0
    for statement in statements:
        words = statement.split()
        layer = words[0]
        if not re.fullmatch(r"M\d", layer):
            fail(f"net {net}: unread statement {statement}")
        if int(layer[1]) >= int(below[1]):
            kept.append(statement)
            continue
        if layer == "M1" and not re.fullmatch(rf"M1 \( -?\d+ -?\d+ \) {PIN_CUT}", statement):
            fail(f"net {net}: M1 wiring other than a pin cut: {statement}")
        cut += 1
        point = re.fullmatch(r"M\d \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if point and point.group(3) in vias and int(layer[1]) + 1 == int(below[1]):
            rect = vias[point.group(3)].get(below)
            if rect is None:
                fail(f"via {point.group(3)} has no {below} shape")
            box = " ".join(str(round(value * units)) for value in rect)
            kept.append(f"{below} ( {point.group(1)} {point.group(2)} ) RECT ( {box} )")
    return kept, cut


def join(head, statements):
    if not statements:
        return head + " ;"
    return head + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;"


def wire_by_layer(statements, units):
    lengths = {}
    for statement in statements:
        words = statement.split()
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else x
                y = previous[1] if y == "*" else y
                length = (abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))) / units
                lengths[words[0]] = lengths.get(words[0], 0.0) + length
            previous = (x, y)
    return lengths


def command_float(options):
    names = [line.strip() for line in open(options.nets) if line.strip()]
    if not names:
        fail(f"no nets in {options.nets}")
    base = open(options.base).read()
    patched = open(options.patched).read()
    base_entries = entries(nets_section(base, options.base).group(2))
    match = nets_section(patched, options.patched)
    patched_entries = entries(match.group(2))
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", patched, re.M).group(1))
    vias = lef_vias(options.tech_lef)

    # the routed nets, and every other net whose wiring the patch took
    stripped = []
    for key, entry in patched_entries.items():
        if key not in base_entries:
            continue
        if "+ ROUTED" in base_entries[key] and "+ ROUTED" not in entry:
            stripped.append(key)
    listed = {name if name in patched_entries else def_name(name) for name in names}
    missing = [name for name in listed if name not in patched_entries]
    if missing:
        fail(f"nets {' '.join(missing)} are not in {options.patched}")

    body = match.group(2)
    report = []
    for key in sorted(stripped):
        head, _ = split_entry(patched_entries[key])
        _, statements = split_entry(base_entries[key])
        kept, cuts = floating(statements, key, options.below, vias, units)
        body = body.replace(patched_entries[key], join(head, kept), 1)
        report.append(f"{key}\t{'routed' if key in listed else 'kept'}\t{len(statements)}\t{cuts}\t{len(kept)}")
    open(options.out, "w").write(patched[:match.start(2)] + body + patched[match.end(2):])
    with open(options.report, "w") as handle:
        handle.write("net\tkind\tstatements\ttaken_out\tfloating\n" + "\n".join(report) + "\n")
    print(f"eco_float: {len(stripped)} nets keep their wiring floating, {sum(1 for key in stripped if key in listed)} "
          f"of them routed again; {sum(int(line.split()[3]) for line in report)} statements below {options.below} taken out")


def command_splice(options):
    names = [line.strip() for line in open(options.nets) if line.strip()]
    floated = open(options.floated).read()
    routed = open(options.routed).read()
    base = open(options.base).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", floated, re.M).group(1))
    match = nets_section(floated, options.floated)
    floated_entries = entries(match.group(2))
    routed_entries = entries(nets_section(routed, options.routed).group(2))
    base_entries = entries(nets_section(base, options.base).group(2))

    body = match.group(2)
    lines = ["net\tlayer\tbase_um\tfloating_um\trouted_um"]
    totals = {}
    # floating pieces of the nets that are not routed again (one pin left) go apart too
    apart = []
    if options.apart:
        listed = {name if name in floated_entries else def_name(name) for name in names}
        for key, entry in floated_entries.items():
            if key in listed or key not in base_entries:
                continue
            head, kept = split_entry(entry)
            _, old = split_entry(base_entries[key])
            if kept and kept != old:
                body = body.replace(entry, head + " ;", 1)
                apart.append(join(f"    - eco_floating_{len(apart)} + USE SIGNAL", kept))
    for name in names:
        key = name if name in floated_entries else def_name(name)
        if key not in floated_entries or key not in routed_entries:
            fail(f"net {name} is missing from the floating or the routed DEF")
        head, kept = split_entry(floated_entries[key])
        _, new = split_entry(routed_entries[key])
        if not new:
            fail(f"net {name} has no wiring after the scratch route")
        if options.apart:
            body = body.replace(floated_entries[key], join(head, new), 1)
            if kept:
                apart.append(join(f"    - eco_floating_{len(apart)} + USE SIGNAL", kept))
        else:
            body = body.replace(floated_entries[key], join(head, new + kept), 1)
        _, old = split_entry(base_entries.get(key, ""))
        before, left, after = (wire_by_layer(part, units) for part in (old, kept, new))
        for layer in sorted(set(before) | set(left) | set(after)):
            values = [part.get(layer, 0.0) for part in (before, left, after)]
            lines.append(f"{name}\t{layer}\t" + "\t".join(f"{value:.3f}" for value in values))
            total = totals.setdefault(layer, [0.0, 0.0, 0.0])
            for index, value in enumerate(values):
                total[index] += value
    for layer in sorted(totals):
        lines.append(f"all\t{layer}\t" + "\t".join(f"{value:.3f}" for value in totals[layer]))
    head = floated[:match.start(2)]
    if apart:
        body += "\n".join(apart) + "\n"
        count = int(match.group(1)) + len(apart)
        head = head[:match.start(1)] + str(count) + head[match.end(1):]
    open(options.out, "w").write(head + body + floated[match.end(2):])
    open(options.report, "w").write("\n".join(lines) + "\n")
    print(f"eco_float: {len(names)} routed nets spliced beside their floating wiring into {options.out}")
    for layer in sorted(totals):
        print(f"eco_float: {layer} base {totals[layer][0]:.3f} um, floating {totals[layer][1]:.3f} um, "
              f"routed {totals[layer][2]:.3f} um")


def main():
    parser = argparse.ArgumentParser(prog="eco_float.py")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("float")
    one.add_argument("--base", required=True)
    one.add_argument("--patched", required=True)
    one.add_argument("--nets", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--report", required=True)
    one.add_argument("--below", default="M2", help="wiring below this layer is taken out, the rest floats")
    one.add_argument("--tech-lef", required=True)
    two = commands.add_parser("splice")
    two.add_argument("--floated", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--base", required=True)
    two.add_argument("--nets", required=True)
    two.add_argument("--out", required=True)
    two.add_argument("--report", required=True)
    two.add_argument("--apart", action="store_true", help="floating pieces as nets of their own, with no pins")
    options = parser.parse_args()
    command_float(options) if options.command == "float" else command_splice(options)


if __name__ == "__main__":
    main()
