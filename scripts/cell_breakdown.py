#!/usr/bin/env python3
"""Cells of the top's own netlist by unit, from a synthesized or routed gate-level netlist.

A cell whose name carries a unit's instance (u_row0.*, g_chain[3].u_chain.*) belongs to that unit. Synthesis
flattens the top, so most combinational cells have plain names (_12345_), and layout adds buffers with names
of their own: such a cell belongs to the unit of the nearest named cells that its output reaches, the most
common one where several are equally near, or, where its output reaches only ports, to the unit of those
ports. Cells that reach neither are traced back to their drivers the same way. Clock-tree cells of layout
(clock buffers and the inverters and delay cells on clock nets) form a row of their own; so do the cells
the scan stitching added (names from the stitching script) and the cells that gate scan inputs at the top, and
so do the free spare cells (spare_<III>_<role>, every input but CLK on the island's spare_<III>_low and the output
open). A spare that an ECO connected is given to a unit like any other cell; it must drive a net that another cell
or a port reads.
Tiles, SRAMs, taps, fill and decap are not counted.

usage: cell_breakdown.py --netlist FILE --liberty-dir DIR [--json OUT] [--check-total N]
Exit 1 on a cell of no known library, an unparsed statement, or a total that differs from --check-total.
"""
import argparse
import collections
import gzip
import json
import re
import sys
from pathlib import Path

UNITS = [
    ("row input and dispatch", [r"u_row[01]", r"u_dispatch"]),
    ("staging", [r"g_stage\[\d+\]", r"g_column\[\d+\]"]),
    ("merge chain", [r"g_chain\[\d+\]", r"g_node\[\d+\]"]),
    ("output assembler", [r"u_output"]),
    ("status", [r"u_status"]),
    ("feedthrough", [r"u_feedthrough_(west|east)"]),
    ("resets", [r"u_reset_ctrl"]),
]
PORT_UNITS = [
    ("row input and dispatch", r"s_row[01]_"),
    ("output assembler", r"m_line_"),
    ("feedthrough", r"ft_(in|out)_data"),
    ("scan", r"scan_(in|out|en)"),
    ("resets", r"(core|fabric)_rst_n"),
]
NOT_COUNTED = ("bfp_tile", "fakeram_", "fakeregfile_", "TAPCELL", "FILLER", "DECAP")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|cts_|delay_|core_clk_tap|fabric_clk_tap|clk_)")
SCAN_ADDED = re.compile(r"^(scan_|lockup)")
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")


def fail(message):
    sys.exit(f"cell_breakdown: {message}")


def output_pins(liberty_dir):
    """Output pin names of every cell of the kit's Liberty files."""
    outputs = {}
    files = sorted(Path(liberty_dir).glob("asap7sc7p5t_*.lib*"))
    if not files:
        fail(f"no Liberty files in {liberty_dir}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = set()
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin_match.group(2)):
                    pins.add(pin_match.group(1))
            outputs.setdefault(cell, pins)
    return outputs


def parse_netlist(path):
    """Instances of the first module: name -> (cell, {pin: net}), and the port names."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    ports = set()
    instances = {}
    for statement in module.group(3).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", " ", statement.split(None, 1)[1]).replace(",", " ").split():
                if name not in ("wire", "logic", "reg"):
                    ports.add(name)
            continue
        if word in ("wire", "assign", "supply0", "supply1", "tri"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[^\]]*\])?)?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


def spare_free(name, pins, out_pins):
    match = SPARE.match(name)
    if not match:
        return False
    low = f"spare_{match.group(1)}_low"
    for pin, net in pins.items():
        if match.group(2) == "tie_low" and pin == "L":
            if net != low:
                return False
        elif pin in out_pins:
            return False
        elif pin != "CLK" and net != low:
            return False
    return True


def unit_of_name(name):
    for unit, patterns in UNITS:
        for pattern in patterns:
            if re.match(pattern + r"\.", name):
                return unit
    return None


def unit_of_port(net):
    base = net.lstrip("\\").split("[")[0]
    for unit, pattern in PORT_UNITS:
        if re.match(pattern, base):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--json")
    parser.add_argument("--check-total", type=int)
    args = parser.parse_args()

    outputs = output_pins(args.liberty_dir)
    ports, instances = parse_netlist(args.netlist)

    counted = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith(NOT_COUNTED):
            continue
        if cell not in outputs:
            fail(f"cell {cell} of {name} is in no Liberty file")
        counted[name] = (cell, pins)

    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        out_pins = outputs.get(cell)
        for pin, net in pins.items():
            if out_pins is not None and pin in out_pins:
                drivers[net] = name
            else:
                sinks[net].append(name)

    def clock_cell(name, cell):
        if CLOCK_TREE.match(name):
            return True
        return False

    unit = {}
    used = []
    for name, (cell, pins) in counted.items():
        if SPARE.match(name) and not spare_free(name, pins, outputs[cell]):
            read = [net for pin, net in pins.items() if pin in outputs[cell] and (sinks.get(net) or
                    net.split("[")[0].lstrip("\\") in ports)]
            if not read:
                fail(f"used spare {name} drives nothing")
            used.append(name)
        elif SPARE.match(name):
            unit[name] = "spare"
        elif clock_cell(name, cell):
            unit[name] = "clock tree"
        elif SCAN_ADDED.match(name):
            unit[name] = "scan"
        else:
            named = unit_of_name(name)
            if named:
                unit[name] = named

    # cells that gate a scan input toward a tile: an input pin on scan_en and a tile's SI as the reader
    def reaches(name, forward):
        """Units of the nearest named cells or ports, breadth first."""
        cell, pins = instances[name]
        out_pins = outputs.get(cell, set())
        frontier = [net for pin, net in pins.items() if (pin in out_pins) == forward]
        seen_nets = set(frontier)
        seen_cells = {name}
        for _ in range(64):
            found = collections.Counter()
            next_frontier = []
            for net in frontier:
                if net.split("[")[0].lstrip("\\") in ports:
                    port_unit = unit_of_port(net)
                    if port_unit:
                        found[port_unit] += 1
                others = sinks.get(net, []) if forward else [drivers[net]] if net in drivers else []
                for other in others:
                    if other in seen_cells:
                        continue
                    seen_cells.add(other)
                    other_cell, other_pins = instances[other]
                    if other in unit and unit[other] not in ("clock tree", "spare"):
                        found[unit[other]] += 1
                        continue
                    if other_cell.startswith("bfp_tile"):
                        continue
                    other_out = outputs.get(other_cell, set())
                    for pin, other_net in other_pins.items():
                        if (pin in other_out) == forward and other_net not in seen_nets:
                            seen_nets.add(other_net)
                            next_frontier.append(other_net)
            if found:
                return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if not next_frontier:
                return None
            frontier = next_frontier
        return None

    for name, (cell, pins) in counted.items():
        if name in unit:
            continue
        inputs = [net for pin, net in pins.items() if pin not in outputs[cell]]
        if any(net.lstrip("\\").startswith("scan_en") for net in inputs) and any(
                instances[s][0].startswith("bfp_tile") for net in pins.values() for s in sinks.get(net, [])):
            unit[name] = "scan"
    for direction in (True, False):
        for name in counted:
            if name not in unit:
                found = reaches(name, direction)
                if found:
                    unit[name] = found

    unplaced = [name for name in counted if name not in unit]
    rows = collections.Counter(unit.get(name, "not attributed") for name in counted)
    registers = collections.Counter(unit[name] for name, (cell, _) in counted.items()
                                    if name in unit and unit[name] != "spare" and re.match(r"(SDFH|DFF)", cell))
    total = sum(rows.values())
    order = [u for u, _ in UNITS] + ["scan", "clock tree", "spare", "not attributed"]
    print(f"cells of {Path(args.netlist).name} by unit")
    print(f"{'unit':28s} {'cells':>8s} {'registers':>10s}")
    for name in order:
        if rows.get(name):
            print(f"{name:28s} {rows[name]:8d} {registers.get(name, 0):10d}")
    print(f"{'total':28s} {total:8d} {sum(registers.values()):10d}")
    print(f"spare cells: {rows.get('spare', 0)} free, {len(used)} used, the used ones in the units above"
          + (f": {', '.join(f'{name} ({unit.get(name)})' for name in sorted(used)[:10])}" if used else ""))
    if args.json:
        Path(args.json).write_text(json.dumps({"cells": dict(rows), "registers": dict(registers), "total": total,
                                               "used_spares": sorted(used)}, indent=1) + "\n")
    if unplaced:
        fail(f"{len(unplaced)} cells not attributed, such as {unplaced[0]}")
    if args.check_total is not None and total != args.check_total:
        fail(f"total {total} differs from {args.check_total}")


if __name__ == "__main__":
    main()
