#!/usr/bin/env python3
"""Report of a metal-only ECO: the spares used, the nets touched with their slew and slack, wire and vias
by layer, worst slack before and after, and the proof against the patched RTL. Exit 1 when an input is
missing or unread, a touched net's slew is over the limit, or the proof did not pass."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_report: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def masters(def_text):
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", def_text.split("\nCOMPONENTS ", 1)[1].split("END COMPONENTS")[0], re.M):
        found[match.group(1)] = match.group(2)
    return found


def main():
    parser = argparse.ArgumentParser(prog="eco_report.py")
    for name in ("eco", "level", "patch-log", "nets", "def", "masks", "before", "after", "proof"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--slew-limit", type=float, required=True)
    options = parser.parse_args()

    misses = []
    lines = [f"eco {options.eco} on {options.level}", ""]

    # spares taken, by island
    log = read(options.patch_log)
    cells = masters(read(getattr(options, "def")))
    spares = re.findall(r"^eco: spare (spare_(\d{3})_(\w+)) for (\w+), ([0-9.]+) um from \(([^)]*)\)$", log, re.M)
    lines.append(f"spares used: {len(spares)}")
    lines.append(f"  {'island':6s} {'cell':22s} {'master':22s} {'role':10s} distance_um")
    for name, island, _, role, distance, _ in sorted(spares):
        if name not in cells:
            fail(f"spare {name} is not in the ECO's DEF")
        lines.append(f"  {island:6s} {name:22s} {cells[name]:22s} {role:10s} {float(distance):11.2f}")
    connections = re.findall(r"^eco: (\S+) from (.*) to (\S+)$", log, re.M)
    lines.append(f"connections changed: {len(connections)}")
    for pin, old, new in connections:
        lines.append(f"  {pin}: {old} -> {new}")
    dropped = re.findall(r"^eco: net (\S+) has (one pin left and no wiring|no pins left and is removed)$", log, re.M)
    lines.append("")

    # touched nets with slew and slack after the ECO
    nets = [line.strip() for line in read(options.nets).splitlines() if line.strip()]
    if not nets:
        fail(f"no nets in {options.nets}")
    table = read(options.after + ".nets").splitlines()
    if not table or not table[0].startswith("net\t"):
        fail(f"no net table in {options.after}.nets")
    rows = {}
    for row in table[1:]:
        fields = row.split("\t")
        if len(fields) != 7:
            fail(f"unread line in {options.after}.nets: {row}")
        rows[fields[0].replace("\\", "")] = fields
    lines.append(f"nets routed: {len(nets)}, and {len(dropped)} left without wiring")
    lines.append(f"  {'net':42s} {'slew SS':>8s} {'slew FF':>8s} {'setup SS':>9s} {'hold FF':>8s}  worst endpoints (setup, hold)")
    for net in nets:
        fields = rows.get(net.replace("\\", ""))
        if fields is None:
            fail(f"no slew or slack for net {net}")
        _, slow, fast, setup, setup_end, hold, hold_end = fields
        for corner, value in (("SS", slow), ("FF", fast)):
            if float(value) > options.slew_limit:
                misses.append(f"{net}: slew {value} ps at {corner}, over {options.slew_limit:g} ps")
        lines.append(f"  {net:42s} {slow:>8s} {fast:>8s} {setup:>9s} {hold:>8s}  {setup_end}, {hold_end}")
    for net, state in dropped:
        lines.append(f"  {net:42s} {state}")
    lines.append("")

    # masks
    lines.append("wire and vias against the base, by layer:")
    lines.extend("  " + line for line in read(options.masks).splitlines() if not line.startswith(("nets changed", "  ")))
    lines.append("")

    # worst slack of the whole level
    for label, path in (("before", options.before), ("after", options.after)):
        text = read(path)
        setup = re.search(r"^setup wns slow (-?[0-9.]+) ps$", text, re.M)
        hold = re.search(r"^hold wns fast (-?[0-9.]+) ps$", text, re.M)
        if not setup or not hold:
            fail(f"no worst slack in {path}")
        lines.append(f"worst slack {label}: setup {setup.group(1)} ps at SS, hold {hold.group(1)} ps at FF")

    proof = read(options.proof)
    verdict = re.search(r"Verdict: (\S+) \(exit (\d+)\)", proof)
    if not verdict or verdict.group(1) != "EQUIVALENT" or verdict.group(2) != "0":
        misses.append("equivalence with the patched RTL not proved")
        lines.append("equivalence with the patched RTL: NOT proved")
    else:
        lines.append("equivalence with the patched RTL: proved")

    for miss in misses:
        lines.append(f"MISS {miss}")
    print("\n".join(lines))
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
