#!/usr/bin/env python3
import argparse
import bisect
import collections
import fnmatch
import gzip
import json
import math
import re
import statistics
from pathlib import Path

from buffer_classes import BACK_TO_BACK, CLASSES, Netlist, fail, read_records, table

TRANSITION_LIMIT = 80.0
LN9 = math.log(9.0)
# loads up to which the Liberty tables are fitted: one repeater's segment stays well below it
FIT_LOAD = 200.0
LOGIC_DEPTH = 8
BUS_FIELDS = {"setting": 3, "wire": 4, "block_pin": 4, "slew": 9}

# bus, segment, its starts and its ends: flip-flops by instance name, block pins or ports
SEGMENTS = [
    ("row fan-out", "rows and dispatcher to staging",
     ("flop", r"u_(row[01]\.hold_data_n|dispatch\.send_(kind|valid))\["),
     ("flop", r"g_stage\[\d+\]\.u_stage\.tile_in_(data_n|kind|valid)")),
    ("row fan-out", "staging to tile pins",
     ("flop", r"g_stage\[\d+\]\.u_stage\.tile_(in_data_n|in_kind|in_valid|rst_n)"),
     ("block", r"u_tile\d/(in_data|in_kind|in_valid|rst_n)")),
    ("merge chain", "tile pins to chain",
     ("block", r"u_tile\d/line_(data|user|valid)"),
     ("flop", r"g_chain\[\d\]\.u_chain\.(out|skid)_(data|user|valid)")),
    ("merge chain", "chain to chain",
     ("flop", r"g_chain\[\d\]\.u_chain\.out_(data|user|valid)"),
     ("flop", r"g_chain\[\d\]\.u_chain\.(out|skid)_(data|user|valid)")),
    ("merge chain", "chain to output assembler",
     ("flop", r"g_chain\[\d\]\.u_chain\.out_(data|user|valid)"),
     ("flop", r"u_output\.")),
    ("output line", "output registers to m_line ports",
     ("flop", r"u_output\."),
     ("port", r"m_line_")),
    ("feedthrough", "ft_in_data pins to west stage",
     ("port", r"ft_in_data"),
     ("flop", r"u_feedthrough_west\.")),
    ("feedthrough", "west stage to east stage",
     ("flop", r"u_feedthrough_west\."),
     ("flop", r"u_feedthrough_east\.")),
    ("feedthrough", "east stage to ft_out_data pins",
     ("flop", r"u_feedthrough_east\."),
     ("port", r"ft_out_data")),
]


def parse_liberty(path):
    """Input capacitance and output timing tables of the buffers and inverters of a Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?((?:BUF|INV)\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                fail(f"unbalanced cell {name} in {path}")
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        body = text[match.end():position - 1]
        pin = re.search(r"pin\s*\(\s*\"?A\"?\s*\)\s*\{[^{}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
        if not pin:
            fail(f"no input capacitance of {name} in {path}")
        cell = {"input_cap": float(pin.group(1)), "tables": {}}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = re.search(kind + r"\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*"
                              r"index_2\s*\(\s*\"([^\"]+)\"\s*\)\s*;\s*values\s*\(([^)]*)\)", body)
            if not found:
                fail(f"no {kind} table of {name} in {path}")
            slews = [float(value) for value in found.group(1).split(",")]
            loads = [float(value) for value in found.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found.group(3))]
            if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                fail(f"{kind} table of {name} in {path} does not match its indexes")
            cell["tables"][kind] = (slews, loads, rows)
        cells[name] = cell
    return cells


def row_at(table_data, slew):
    """A table's values over its loads at an input slew, between its rows."""
    slews, loads, rows = table_data
    index = min(max(bisect.bisect_left(slews, slew), 1), len(slews) - 1)
    weight = (slew - slews[index - 1]) / (slews[index] - slews[index - 1])
    return loads, [low + weight * (high - low) for low, high in zip(rows[index - 1], rows[index])]


def fit(loads, values):
    points = [(load, value) for load, value in zip(loads, values) if load <= FIT_LOAD] or list(zip(loads, values))[:2]
    mean_load = statistics.mean(load for load, _ in points)
    mean_value = statistics.mean(value for _, value in points)
    slope = sum((load - mean_load) * (value - mean_value) for load, value in points) / \
        sum((load - mean_load) ** 2 for load, _ in points)
    return slope, mean_value - slope * mean_load


def drive(cell, slew):
    """Drive resistance (kohm) and unloaded transition (ps) from the transition tables, of the worse edge."""
    slope, intercept = max(fit(*row_at(cell["tables"][kind], slew)) for kind in ("rise_transition", "fall_transition"))
    delay_slope = max(fit(*row_at(cell["tables"][kind], slew))[0] for kind in ("cell_rise", "cell_fall"))
    return {"resistance": slope / LN9, "transition": intercept, "delay_resistance": delay_slope / math.log(2.0)}


def far_end(driver, wire_r, wire_c, load):
    elmore = driver["resistance"] * (wire_c + load) + wire_r * (wire_c / 2.0 + load)
    return driver["transition"] + LN9 * elmore


def longest_segment(driver, r, c, load):
    a = LN9 * r * c / 2.0
    b = LN9 * (driver["resistance"] * c + r * load)
    constant = far_end(driver, 0.0, 0.0, load) - TRANSITION_LIMIT
    if constant >= 0:
        return 0.0
    return (-b + math.sqrt(b * b - 4 * a * constant)) / (2 * a)


class Buses:
    def __init__(self, netlist, block_pins):
        self.netlist = netlist
        self.block_pins = block_pins

    def place(self, node):
        inst, pin = node
        if inst is None:
            return self.netlist.ports[pin]["x"], self.netlist.ports[pin]["y"]
        if self.netlist.is_block(inst):
            if f"{inst}/{pin}" not in self.block_pins:
                fail(f"no position of block pin {inst}/{pin}")
            return self.block_pins[f"{inst}/{pin}"]
        return self.netlist.instances[inst]["x"], self.netlist.instances[inst]["y"]

    def distance(self, one, two):
        (x1, y1), (x2, y2) = self.place(one), self.place(two)
        return abs(x1 - x2) + abs(y1 - y2)

    def is_flop(self, inst):
        return inst is not None and not self.netlist.is_block(inst) and self.netlist.is_sequential(inst)

    def matches(self, kind, pattern, node):
        inst, pin = node
        if kind == "port":
            return inst is None and re.match(pattern, pin)
        if kind == "block":
            return inst is not None and self.netlist.is_block(inst) and re.match(pattern, f"{inst}/{pin}")
        return self.is_flop(inst) and re.match(pattern, inst)

    def ends(self, kind, pattern):
        netlist = self.netlist
        if kind == "port":
            return [(None, name) for name, item in netlist.ports.items()
                    if item["direction"] == "OUTPUT" and re.match(pattern, name)]
        if kind == "block":
            return [(inst, pin) for inst in netlist.instances if netlist.is_block(inst)
                    for pin, (direction, _) in netlist.pins[inst].items()
                    if direction == "INPUT" and re.match(pattern, f"{inst}/{pin}")]
        return [(inst, "D") for inst in netlist.instances
                if self.is_flop(inst) and re.match(pattern, inst) and "D" in netlist.pins[inst]]

    def starts(self, end, kind, pattern):
        """Starts of a segment behind one of its ends, each with the cells on the way, start first."""
        netlist = self.netlist
        net = netlist.net_of(end[1] if end[0] is None else f"{end[0]}/{end[1]}")
        found = {}
        frontier = collections.deque([(net, [], 0)])
        seen = {net}
        while frontier:
            net, cells, depth = frontier.popleft()
            source = netlist.driver.get(net)
            if source is None:
                continue
            if self.matches(kind, pattern, source):
                found.setdefault(source, cells)
                continue
            if source[0] is None or netlist.is_sequential(source[0]):
                continue
            logic = not netlist.is_repeater(source[0])
            if depth + logic > LOGIC_DEPTH:
                continue
            for other in netlist.inputs(source[0]):
                if other not in seen:
                    seen.add(other)
                    frontier.append((other, [source[0]] + cells, depth + logic))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    data = Path(args.data)

    netlist = Netlist(read_records(data / "final.txt"))
    records = read_records(data / "buses.txt", BUS_FIELDS)
    classes = {}
    stages = {}
    with open(data / "classes.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in CLASSES:
                fail(f"unparsed line of classes.tsv: {line[:80]!r}")
            classes[fields[0]] = fields[1]
            stages[fields[0]] = fields[2]
    settings = dict(records["setting"])
    wires = collections.defaultdict(dict)
    for net, layer, length in records["wire"]:
        wires[net][layer] = float(length)
    buses = Buses(netlist, {name: (float(x), float(y)) for name, x, y in records["block_pin"]})

    # layer values of the platform
    layer_rc = {}
    for line in Path(args.rc).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layer_rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not layer_rc:
        fail(f"no set_layer_rc -layer lines in {args.rc}")

    # strongest buffer that the flow may use, at the slow corner
    libraries = [Path(name) for name in settings["SLOW_LIB_FILES"].split() if "INVBUF" in Path(name).name]
    if not libraries:
        fail("no buffer library among SLOW_LIB_FILES")
    cells = {}
    for library in libraries:
        cells.update(parse_liberty(library))
    dont_use = settings["DONT_USE_CELLS"].split()
    allowed = [name for name in cells if name.startswith("BUF")
               and not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)]
    if not allowed:
        fail("no buffer left after the dont-use list")
    drives = {name: drive(cells[name], TRANSITION_LIMIT) for name in allowed}
    strongest = min(allowed, key=lambda name: drives[name]["resistance"])
    driver = drives[strongest]
    load = cells[strongest]["input_cap"]
    # M1's platform capacitance is a placeholder near zero, so it gets no length
    lengths = {layer: longest_segment(driver, r, c, load) for layer, (r, c) in layer_rc.items() if c > 0.01}

    out = ["repeaters of the top's long buses, final layout, against the fewest that the wire allows", ""]
    out.append(f"strongest buffer that the flow may use (slow corner, dont-use {' '.join(dont_use)}): {strongest}, "
               f"drive {driver['resistance'] * 1000:.0f} ohm from its transition table "
               f"({driver['delay_resistance'] * 1000:.0f} ohm from its delay table), unloaded transition "
               f"{driver['transition']:.1f} ps at an input transition of {TRANSITION_LIMIT:.0f} ps, input capacitance "
               f"{load:.2f} fF")
    out.append(f"model: far-end transition = unloaded transition + ln 9 x (Rd (c L + Cin) + r L (c L / 2 + Cin)), "
               f"Rd = slope of the transition table over loads up to {FIT_LOAD:.0f} fF / ln 9, the next repeater as "
               f"Cin; Lmax: far-end transition {TRANSITION_LIMIT:.0f} ps; fewest repeaters = ceil(L / Lmax) - 1")
    out.append("")
    rows = [[layer, f"{r * 1000:.1f}", f"{c:.4f}", f"{lengths[layer]:.0f}"] for layer, (r, c) in layer_rc.items()
            if layer in lengths]
    out += table(rows, ["layer", "r ohm/um", "c fF/um", "Lmax um"])
    out.append("")
    figures = {"transition_limit_ps": TRANSITION_LIMIT,
               "strongest_buffer": {"cell": strongest, "drive_ohm": driver["resistance"] * 1000,
                                    "unloaded_transition_ps": driver["transition"], "input_cap_ff": load},
               "lmax_um": lengths, "segments": []}

    # each end back to the farthest start of its segment
    rows = []
    layer_rows = []
    bus_nets = set()
    for bus, segment, start, end in SEGMENTS:
        label = f"{bus}: {segment}"
        ends = buses.ends(*end)
        if not ends:
            fail(f"{label}: no ends match {end[1]}")
        bits = []
        for sink in ends:
            found = buses.starts(sink, *start)
            if not found:
                continue
            far = max(found, key=lambda node: buses.distance(node, sink))
            on_way = found[far]
            repeaters = [cell for cell in on_way if netlist.is_repeater(cell)]
            nets = [net for cell in on_way for net in netlist.inputs(cell)]
            nets.append(netlist.net_of(sink[1] if sink[0] is None else f"{sink[0]}/{sink[1]}"))
            bits.append({"distance": buses.distance(far, sink), "repeaters": repeaters,
                         "logic": len(on_way) - len(repeaters), "nets": nets})
        if not bits:
            fail(f"{label}: no end reaches a start by {start[1]}")
        unclassed = [cell for bit in bits for cell in bit["repeaters"] if cell not in classes]
        if unclassed:
            fail(f"{label}: repeater {unclassed[0]} has no class")

        nets = {net for bit in bits for net in bit["nets"]}
        bus_nets |= nets
        layer_length = collections.Counter()
        for net in nets:
            for layer, length in wires.get(net, {}).items():
                layer_length[layer] += length
        total = sum(layer_length.values())
        if not total:
            fail(f"{label}: no routed wire on its nets")
        used = {layer: length / total for layer, length in sorted(layer_length.items()) if length / total >= 0.05}

        distances = [bit["distance"] for bit in bits]
        counts = [len(bit["repeaters"]) for bit in bits]
        logic = statistics.mean(bit["logic"] for bit in bits)
        by_class = {name: statistics.mean(sum(1 for cell in bit["repeaters"] if classes[cell] == name) for bit in bits)
                    for name in CLASSES}
        placement = statistics.mean(sum(1 for cell in bit["repeaters"] if stages[cell] == "3_3_place_gp"
                                        and classes[cell] == "slew/capacitance repair") for bit in bits)
        gaps = []
        for bit in bits:
            for one, two in zip(bit["repeaters"], bit["repeaters"][1:]):
                gaps.append(buses.distance((one, None), (two, None)))
        close = 100.0 * sum(1 for gap in gaps if gap < BACK_TO_BACK) / len(gaps) if gaps else 0.0
        fewest = {layer: [max(0, math.ceil(value / lengths[layer]) - 1)
                          for value in (statistics.median(distances), max(distances))]
                  for layer in used if layer in lengths}

        rows.append([label, len(bits), f"{statistics.median(distances):.0f} / {max(distances):.0f}",
                     f"{statistics.mean(counts):.1f} / {max(counts)}", f"{logic:.1f}", f"{close:.0f}",
                     "  ".join(f"{layer} {low}/{high}" for layer, (low, high) in fewest.items())])
        layer_rows.append([label, " ".join(f"{layer} {100 * share:.0f}%" for layer, share in used.items())] +
                          [f"{by_class[name]:.2f}" for name in CLASSES if name != "clock tree"] + [f"{placement:.2f}"])
        figures["segments"].append({
            "bus": bus, "segment": segment, "ends": len(ends), "bits": len(bits),
            "distance_um": {"median": statistics.median(distances), "max": max(distances)},
            "repeaters_per_bit": {"mean": statistics.mean(counts), "max": max(counts)},
            "repeaters_per_bit_by_class": by_class, "slew_repairs_per_bit_of_3_3_place_gp": placement,
            "logic_cells_per_bit": logic, "repeater_pairs_closer_than_2um_pct": close, "layers": used,
            "fewest_repeaters_per_bit": {layer: {"median_distance": low, "max_distance": high}
                                         for layer, (low, high) in fewest.items()}})
    out += table(rows, ["bus: segment", "bits", "distance med/max um", "repeaters mean/max", "logic cells",
                        f"% pairs < {BACK_TO_BACK:g} um", "fewest med/max on each layer used"],
                 ["<", ">", ">", ">", ">", ">", "<"])
    out.append("")
    out.append("bits: ends (flip-flop D pins, tile pins, ports) that reach a start of the segment back through")
    out.append(f"buffers, inverters and at most {LOGIC_DEPTH} logic cells; for each, the start farthest from it.")
    out.append("distance: Manhattan, placed start cell (or pin) to end cell (or pin). repeaters: buffers and inverters")
    out.append("on the way in the layout; logic cells on the way drive the wire as well. pairs: neighbouring")
    out.append(f"repeaters on the way less than {BACK_TO_BACK:g} um apart. fewest: ceil(distance / Lmax) - 1 with the")
    out.append("strongest buffer, for each layer that carries 5% or more of the segment's routed wire")
    out.append("")
    out.append("layers of the segments' nets (share of the routed wire), and repeaters per bit by class; 3_3_gp: the")
    out.append("slew/capacitance repairs among them that timing-driven global placement made")
    out += table(layer_rows, ["bus: segment", "layers"] + [name for name in CLASSES if name != "clock tree"] +
                 ["3_3_gp"], ["<", "<"] + [">"] * len(CLASSES))
    out.append("")

    # the model against the longest routed net from one repeater to another on the buses
    slews = {record[0]: record[1:] for record in records["slew"]}
    candidates = sorted(net for net in bus_nets if net in slews)
    if not candidates:
        fail("no net from one repeater to another on the buses, for the check of the model")
    net = max(candidates, key=lambda name: sum(wires.get(name, {}).values()))
    driver_cell, driver_master, load_cell, load_master, input_slew, driver_slew, load_slew = slews[net]
    for master in (driver_master, load_master):
        if master not in cells:
            fail(f"{master} is in no buffer library of the slow corner")
    actual = drive(cells[driver_master], float(input_slew))
    wire_r = sum(layer_rc[layer][0] * length for layer, length in wires[net].items())
    wire_c = sum(layer_rc[layer][1] * length for layer, length in wires[net].items())
    pin_cap = cells[load_master]["input_cap"]
    model_far = far_end(actual, wire_r, wire_c, pin_cap)
    model_near = far_end(actual, 0.0, wire_c + pin_cap, 0.0)
    routed = sum(wires[net].values())
    out.append(f"check of the model on net {net}, {driver_cell} ({driver_master}) to {load_cell} ({load_master}), "
               f"{routed:.1f} um routed: " + ", ".join(f"{layer} {value:.1f}" for layer, value in
                                                       sorted(wires[net].items()) if value >= 0.05))
    compared = (("driver pin", model_near, float(driver_slew)), ("far end, load pin", model_far, float(load_slew)))
    rows = [[place, f"{model:.1f}", f"{timed:.1f}", f"{model - timed:+.1f}"] for place, model, timed in compared]
    out += table(rows, ["transition", "model ps", "timing ps", "model - timing ps"])
    out.append(f"timing: slow corner on the layout's extracted parasitics, worse edge, driver input at "
               f"{float(input_slew):.1f} ps;")
    out.append("model: the platform's layer values for the routed lengths, the driver's tables at that input")
    out.append("")
    figures["model_check"] = {"net": net, "driver": driver_master, "load": load_master, "routed_um": routed,
                              "model_far_ps": model_far, "timing_far_ps": float(load_slew),
                              "model_driver_ps": model_near, "timing_driver_ps": float(driver_slew)}

    # the level's report and figures, which the buses join
    report = Path(args.report)
    if not report.is_file():
        fail(f"no report {report} to add the buses to")
    with open(report, "a") as handle:
        handle.write("\n" + "\n".join(out))
    level = json.loads(Path(args.json).read_text())
    level["buses"] = figures
    Path(args.json).write_text(json.dumps(level, indent=1) + "\n")


if __name__ == "__main__":
    main()
