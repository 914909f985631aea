#!/usr/bin/env python3
import argparse
import collections
import json
import re
import statistics
import sys
from pathlib import Path

STAGES = ["1_synth", "3_1_place_gp_skip_io", "3_3_place_gp", "3_4_place_resized", "4_1_cts", "5_1_grt", "6_final"]
SHORT = {"1_synth": "1_synth", "3_1_place_gp_skip_io": "3_1_gp_io", "3_3_place_gp": "3_3_gp",
         "3_4_place_resized": "3_4_rsz", "4_1_cts": "4_1_cts", "5_1_grt": "5_1_grt", "6_final": "6_final"}
CLASSES = ["clock tree", "port buffers", "hold", "setup repair", "slew/capacitance repair", "synthesis", "ECO",
           "spare"]
PATH_CLASSES = ["scan hop in shift", "port register", "tile boundary", "feedthrough", "within a unit"]
REPEATER = re.compile(r"^(BUF|INV|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PORT_BUFFER = re.compile(r"^(input|output|port_buffer)")
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|macro_clock_buffer|clock|delay|core_clk|fabric_clk)|_clk_tap")
RECORD_FIELDS = {"design": 3, "instance": 8, "pin": 5, "port": 6, "clock_net": 2, "clock_pin": 6, "hold_path": 8,
                 "stage": 4, "stage_count": 3, "removed": 2, "kept": 2}
PORT_GROUPS = [("s_row0", r"s_row0_"), ("s_row1", r"s_row1_"), ("m_line", r"m_line_"), ("ft_in", r"ft_in_data"),
               ("ft_out", r"ft_out_data")]
# logic cells that the trace from a hold buffer goes through when its buffers end in logic
HOLD_LOGIC_DEPTH = 3
BACK_TO_BACK = 2.0


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).stem}: {message}")


def read_records(path, fields_of=RECORD_FIELDS):
    records = collections.defaultdict(list)
    if not path.is_file():
        fail(f"no data {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # the database escapes the brackets of instance names, and timing names them without
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            if fields_of.get(fields[0]) != len(fields):
                fail(f"unparsed line {number} of {path}: {line[:100]!r}")
            records[fields[0]].append(fields[1:])
    return records


def spread(values):
    if not values:
        return None
    return {"min": min(values), "median": statistics.median(values), "max": max(values), "count": len(values)}


def spread_text(values):
    figures = spread(values)
    if not figures:
        return "-"
    return f"{figures['min']:.1f} / {figures['median']:.1f} / {figures['max']:.1f}"


def table(rows, header, align=None):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(f"{str(cell):{a}{w}}" for cell, a, w in zip(row, align, widths)).rstrip())
    return lines


class Netlist:
    def __init__(self, records):
        self.instances = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.clock_nets = {net for (net,) in records["clock_net"]}
        for name, master, kind, x, y, area, clock in records["instance"]:
            self.instances[name] = {"master": master, "kind": kind, "x": float(x), "y": float(y),
                                    "area": float(area), "clock": clock == "1"}
        for inst, pin, direction, net in records["pin"]:
            self.pins[inst][pin] = (direction, net)
            if direction == "OUTPUT":
                self.driver[net] = (inst, pin)
            elif direction == "INPUT":
                self.loads[net].append((inst, pin))
            else:
                fail(f"pin {inst}/{pin} is {direction}")
        for name, direction, net, x, y in records["port"]:
            self.ports[name] = {"direction": direction, "net": net, "x": float(x), "y": float(y)}
            if direction == "INPUT":
                self.driver[net] = (None, name)
            elif direction == "OUTPUT":
                self.loads[net].append((None, name))
            else:
                fail(f"port {name} is {direction}")

    def master(self, inst):
        return self.instances[inst]["master"] if inst in self.instances else ""

    def spare_free(self, inst):
        """Free while every input but CLK is on the island's tie-low net and the output is open; an unconnected
        pin carries no record, so a spare needs at least one input on that net."""
        match = SPARE.match(inst)
        if not match or inst not in self.instances:
            return False
        low = f"spare_{match.group(1)}_low"
        tied = 0
        for pin, (direction, net) in self.pins[inst].items():
            if match.group(2) == "tie_low" and pin == "L":
                if net != low:
                    return False
                tied += 1
            elif direction == "OUTPUT":
                return False
            elif pin != "CLK":
                if net != low:
                    return False
                tied += 1
        return tied > 0 or match.group(2) == "tie_high"

    def is_repeater(self, inst):
        return inst in self.instances and bool(REPEATER.match(self.master(inst)))

    def is_block(self, inst):
        return inst in self.instances and self.instances[inst]["kind"] == "BLOCK"

    def is_sequential(self, inst):
        return self.is_block(inst) or bool(SEQUENTIAL.match(self.master(inst)))

    def is_tile(self, inst):
        return self.is_block(inst) and self.master(inst) == "bfp_tile"

    def outputs(self, inst):
        return [net for direction, net in self.pins[inst].values() if direction == "OUTPUT"]

    def inputs(self, inst):
        return [net for direction, net in self.pins[inst].values() if direction == "INPUT"]

    def net_of(self, pin):
        """Net of a pin named inst/pin, or of a port."""
        if pin in self.ports:
            return self.ports[pin]["net"]
        inst, name = pin.rsplit("/", 1)
        return self.pins[inst][name][1]

    def repeaters_before(self, net):
        """The driver behind the buffers and inverters that drive net, (None, port) for a port, and those
        repeaters from the net back."""
        chain = []
        source = self.driver.get(net)
        while source and source[0] is not None and self.is_repeater(source[0]):
            chain.append(source[0])
            nets = self.inputs(source[0])
            if len(nets) != 1:
                fail(f"repeater {source[0]} has {len(nets)} inputs")
            source = self.driver.get(nets[0])
        return source, chain

    def endpoints_after(self, inst):
        """Register, macro, block and port pins reached from the output of inst through repeaters, and through a
        few logic cells where the repeaters end in logic."""
        endpoints = set()
        logic = False
        frontier = [(inst, 0)]
        seen = {inst}
        while frontier:
            cell, depth = frontier.pop()
            for net in self.outputs(cell):
                for load in self.loads[net]:
                    if load[0] is None:
                        endpoints.add(load[1])
                    elif self.is_sequential(load[0]):
                        endpoints.add(f"{load[0]}/{load[1]}")
                    elif load[0] in seen:
                        continue
                    elif self.is_repeater(load[0]):
                        seen.add(load[0])
                        frontier.append((load[0], depth))
                    elif depth < HOLD_LOGIC_DEPTH:
                        seen.add(load[0])
                        logic = True
                        frontier.append((load[0], depth + 1))
        return endpoints, logic


def port_references(sdc):
    """Reference pin of the -min delay of each port in the stage's constraints."""
    references = {}
    pattern = re.compile(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{[^}]+\}\]( -min| -max)? -add_delay"
                         r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"unparsed line {number} of {sdc}: {line[:100]!r}")
        if match.group(3) != " -max":
            for port in match.group(5).split():
                references[port] = match.group(4)
    return references


def hold_margin(logs):
    """The hold margin that the build's repairs ran with, from its logs: the work tree's settings may differ."""
    margins = set()
    for stage in ("4_1_cts", "5_1_grt"):
        path = Path(logs) / f"{stage}.log"
        if not path.is_file():
            fail(f"no flow log {path}")
        margins |= set(re.findall(r"^repair_timing .*-hold_margin (\S+)", path.read_text(errors="replace"), re.M))
    if len(margins) != 1:
        fail(f"hold margins of the repairs in {logs}: {sorted(margins) or 'none'}")
    return float(margins.pop())


def log_counts(logs):
    """Buffers that each step of the flow reports inserting."""
    patterns = {
        "3_3_place_gp": [("port buffers", r"RSZ-002[78]\] Inserted (\d+)")],
        "3_4_place_resized": [("slew/capacitance repair", r"RSZ-0038\] Inserted (\d+) buffers")],
        "4_1_cts": [("clock tree", r"CTS-0018\]\s+Created (\d+) clock buffers"),
                    ("setup repair", r"RSZ-0040\] Inserted (\d+) buffers"),
                    ("hold", r"RSZ-0032\] Inserted (\d+) hold buffers")],
        "5_1_grt": [("slew/capacitance repair", r"RSZ-0038\] Inserted (\d+) buffers"),
                    ("setup repair", r"RSZ-0040\] Inserted (\d+) buffers"),
                    ("hold", r"RSZ-0032\] Inserted (\d+) hold buffers")],
    }
    counts = {}
    for stage, items in patterns.items():
        path = Path(logs) / f"{stage}.log"
        if not path.is_file():
            fail(f"no flow log {path}")
        text = path.read_text(errors="replace")
        for name, pattern in items:
            counts[(stage, name)] = sum(int(value) for value in re.findall(pattern, text))
    return counts


def classify(netlist, first, logs):
    classes = {}
    stages = {}
    routed = []
    for name, item in netlist.instances.items():
        if not netlist.is_repeater(name):
            continue
        stage = first.get(name)
        if stage is None:
            fail(f"repeater {name} of the final layout is in no stage database")
        stages[name] = stage
        clock_name = CLOCK_NAME.search(name)
        if netlist.spare_free(name):
            classes[name] = "spare"
        elif SPARE.match(name):
            # a spare that an ECO connected must repeat a driven net into a read one
            nets = netlist.inputs(name)
            if len(nets) != 1 or nets[0] not in netlist.driver or re.fullmatch(r"spare_\d{3}_low", nets[0]):
                fail(f"used spare {name} repeats no driven net: input on {', '.join(nets) or 'no net'}")
            if not any(netlist.loads[net] for net in netlist.outputs(name)):
                fail(f"used spare {name} drives nothing")
            classes[name] = "ECO"
        elif item["clock"] or (clock_name and netlist.inputs(name)[0] in netlist.clock_nets):
            classes[name] = "clock tree"
        elif clock_name:
            fail(f"{name} has a clock-tree name but is on no clock net")
        elif PORT_BUFFER.match(name):
            classes[name] = "port buffers"
        elif name.startswith("hold"):
            classes[name] = "hold"
        elif stage == "1_synth":
            classes[name] = "synthesis"
        elif stage in ("3_3_place_gp", "3_4_place_resized"):
            classes[name] = "slew/capacitance repair"
        elif stage == "4_1_cts":
            classes[name] = "setup repair"
        elif stage == "5_1_grt":
            routed.append(name)
        else:
            fail(f"repeater {name} first appears in {stage}, where no step of a known class makes repeaters")

    # Global route's step runs repair_design and then the setup repair, which name their buffers alike.
    # The resizer's instance counter runs on through both, and the setup repair's trial moves, undone,
    # leave the widest gap in it, so the buffers above that gap are the setup repair's.
    numbered = []
    for name in routed:
        match = re.search(r"(\d+)$", name)
        if not match:
            fail(f"repeater {name} of 5_1_grt carries no instance number")
        numbered.append((int(match.group(1)), name))
    numbered.sort()
    # The top repairs slew and capacitance once more after the hold repair (global_route_finish.tcl); the
    # counter runs on through the hold buffers, so the repeaters numbered above the last hold buffer of the
    # stage are that late repair_design's.
    hold_numbers = [int(match.group(1)) for name, stage in stages.items()
                    if stage == "5_1_grt" and classes.get(name) == "hold"
                    for match in [re.search(r"(\d+)$", name)] if match]
    late = [item for item in numbered if hold_numbers and item[0] > max(hold_numbers)]
    for _, name in late:
        classes[name] = "slew/capacitance repair"
    numbered = [item for item in numbered if item not in late]
    logged = logs[("5_1_grt", "setup repair")]
    designed = logs[("5_1_grt", "slew/capacitance repair")]
    cut = len(numbered)
    rule = "gap"
    if not designed:
        # repair_design inserted nothing here, so every repeater of the stage is the setup repair's
        cut = 0
    elif logged and len(numbered) > 1:
        widest, cut = max((numbered[i + 1][0] - numbered[i][0], i + 1) for i in range(len(numbered) - 1))
        if widest <= 1:
            # A setup repair that takes back no trial move leaves no gap: its buffers follow the first
            # repair_design's in the counter, and that repair_design's logged count is where they start.
            cut = designed - len(late)
            rule = "count"
            if not 0 <= cut <= len(numbered):
                fail(f"5_1_grt: counter has no gap and repair_design logs {cut} buffers before the setup "
                     f"repair, against {len(numbered)} numbered repeaters")
    for index, (_, name) in enumerate(numbered):
        classes[name] = "slew/capacitance repair" if index < cut else "setup repair"
    if abs(len(numbered) - cut - logged) > max(5, 0.05 * logged):
        fail(f"5_1_grt: {len(numbered) - cut} repeaters above the counter gap, the log reports {logged} setup buffers")
    split = {"repair_design": cut, "setup repair": len(numbered) - cut, "late repair_design": len(late),
             "gap": [numbered[cut - 1][0], numbered[cut][0]] if 0 < cut < len(numbered) else None, "rule": rule}
    return classes, stages, split


def report_classes(level, netlist, classes, stages, split, logs, stage_counts):
    out = []
    figures = {}
    standard = [name for name, item in netlist.instances.items() if item["kind"] != "BLOCK"]
    standard_area = sum(netlist.instances[name]["area"] for name in standard)
    out.append(f"buffers and inverters of {level}, final layout (6_final.odb)")
    out.append("")
    out.append(f"standard cells {len(standard)} with {standard_area:.1f} um2 (fill, taps and decap left out), "
               f"of them buffers and inverters {len(classes)}")
    out.append("")
    rows = []
    figures["standard_cells"] = {"count": len(standard), "area_um2": standard_area}
    figures["classes"] = {}
    for name in CLASSES + ["all"]:
        members = [inst for inst, kind in classes.items() if name in (kind, "all")]
        area = sum(netlist.instances[inst]["area"] for inst in members)
        inverters = sum(1 for inst in members if netlist.master(inst).startswith("INV"))
        shares = (100.0 * len(members) / len(standard), 100.0 * area / standard_area)
        rows.append([name, len(members), inverters, f"{area:.1f}", f"{shares[0]:.1f}", f"{shares[1]:.1f}"])
        figures["classes"][name] = {"count": len(members), "inverters": inverters, "area_um2": area,
                                    "share_of_cells_pct": shares[0], "share_of_cell_area_pct": shares[1]}
    out += table(rows, ["class", "count", "of them INV", "area um2", "% of cells", "% of cell area"])
    out.append("")

    out.append("class by the stage database in which the instance name first appears")
    matrix = collections.Counter((classes[inst], stages[inst]) for inst in classes)
    rows = [[name] + [matrix[(name, stage)] for stage in STAGES] + [sum(matrix[(name, s)] for s in STAGES)]
            for name in CLASSES]
    rows.append(["all"] + [sum(matrix[(name, stage)] for name in CLASSES) for stage in STAGES] + [len(classes)])
    out += table(rows, ["class"] + [SHORT[stage] for stage in STAGES] + ["all"])
    figures["class_by_stage"] = {name: {stage: matrix[(name, stage)] for stage in STAGES} for name in CLASSES}
    out.append("")
    out.append("3_3_gp: port buffering, then the repair_design passes of timing-driven global placement;")
    out.append("3_4_rsz: repair_design; 4_1_cts: clock tree, setup repair, hold repair; 5_1_grt: repair_design,")
    out.append("setup repair, hold repair on the global routes. The top's second pass of spare islands, before")
    out.append("legalization, first appears in 4_1_cts, since no stage database lies between 3_4_rsz and it.")
    if split["gap"] and split["rule"] == "count":
        out.append(f"5_1_grt: the instance counter runs without a gap, so repair_design and setup repair are told "
                   f"apart by repair_design's logged count, {split['gap'][0]} to {split['gap'][1]}:")
        out.append(f"{split['repair_design']} below it, {split['setup repair']} above it")
    elif split["gap"]:
        out.append(f"5_1_grt: repair_design and setup repair told apart at the widest gap of the instance counter, "
                   f"{split['gap'][0]} to {split['gap'][1]}:")
        out.append(f"{split['repair_design']} below it, {split['setup repair']} above it")
    elif split["setup repair"]:
        out.append(f"5_1_grt: the log reports no repair_design buffers, so all {split['setup repair']} are the "
                   f"setup repair's")
    else:
        out.append(f"5_1_grt: the log reports no setup buffers, so all {split['repair_design']} are repair_design's")
    if split["late repair_design"]:
        out.append(f"5_1_grt: {split['late repair_design']} repeaters numbered above the stage's last hold buffer are "
                   f"the late repair_design's, after the hold repair")
    figures["grt_split"] = split
    out.append("")

    prefixes = collections.Counter()
    for inst in classes:
        prefixes[(classes[inst], stages[inst], re.sub(r"\d+", "N", re.sub(r"\[.*", "", inst)))] += 1
    out.append("name patterns by class and first stage")
    rows = [[kind, SHORT[stage], prefix, count] for (kind, stage, prefix), count in
            sorted(prefixes.items(), key=lambda item: (CLASSES.index(item[0][0]), STAGES.index(item[0][1]),
                                                       -item[1]))]
    out += table(rows, ["class", "stage", "name", "count"], ["<", "<", "<", ">"])
    figures["names"] = [{"class": kind, "stage": stage, "name": prefix, "count": count}
                        for (kind, stage, prefix), count in prefixes.items()]
    out.append("")

    out.append("buffers that each step reports inserting (flow log), and those of its stage left in the final layout")
    rows = [[SHORT[stage], name, count, sum(1 for inst in classes if stages[inst] == stage and classes[inst] == name)]
            for (stage, name), count in logs.items()]
    out += table(rows, ["stage", "class", "log", "final"], ["<", "<", ">", ">"])
    figures["log_inserted"] = {f"{stage} {name}": count for (stage, name), count in logs.items()}
    out.append("")
    out.append("buffers and inverters in each stage database: " +
               ", ".join(f"{SHORT[stage]} {stage_counts[stage]}" for stage in STAGES))
    figures["stage_repeaters"] = stage_counts
    out.append("")

    # repeaters right behind another one
    chained = collections.Counter()
    close = collections.Counter()
    alone = collections.Counter()
    for inst in classes:
        net = netlist.inputs(inst)[0]
        source = netlist.driver.get(net)
        if not source or source[0] not in classes:
            continue
        key = (classes[inst], stages[inst])
        chained[key] += 1
        one, two = netlist.instances[inst], netlist.instances[source[0]]
        if abs(one["x"] - two["x"]) + abs(one["y"] - two["y"]) < BACK_TO_BACK:
            close[key] += 1
            alone[key] += len(netlist.loads[net]) == 1
    out.append(f"buffers and inverters driven by another one, and of them those within {BACK_TO_BACK:g} um of their")
    out.append("driver, in all and as its only load")
    rows = [[kind, SHORT[stage], chained[(kind, stage)], close[(kind, stage)], alone[(kind, stage)]]
            for kind, stage in sorted(chained, key=lambda key: (CLASSES.index(key[0]), STAGES.index(key[1])))]
    out += table(rows, ["class", "stage", "driven by one", f"within {BACK_TO_BACK:g} um", "only load"],
                 ["<", "<", ">", ">", ">"])
    figures["behind_another"] = [{"class": kind, "stage": stage, "driven_by_one": chained[(kind, stage)],
                                  "close": close[(kind, stage)], "close_only_load": alone[(kind, stage)]}
                                 for kind, stage in chained]
    out.append("")
    return out, figures


class Timing:
    """Clock pins and worst hold paths of the final layout and of the layout without its hold buffers."""

    def __init__(self, final, prerepair):
        self.clock_pins = {}
        self.pins_of = collections.defaultdict(list)
        self.paths = {}
        for source, records in (("final", final), ("prerepair", prerepair)):
            for name, *values in records["clock_pin"]:
                self.clock_pins[(source, name)] = [None if value == "-" else float(value) for value in values]
                if source == "final":
                    self.pins_of[name.rsplit("/", 1)[0]].append(name)
            for endpoint, slack, start, arrival, capture, crpr, _ in records["hold_path"]:
                path = {"slack": float(slack), "start": start, "arrival": float(arrival), "capture": float(capture),
                        "crpr": float(crpr)}
                if (source, endpoint) not in self.paths or path["slack"] < self.paths[(source, endpoint)]["slack"]:
                    self.paths[(source, endpoint)] = path

    def clock_pin(self, inst, capture=None):
        """The clock pin of a cell; of a macro with several, the one whose late arrival is the capture."""
        if inst is None:
            return None
        pins = [pin for pin in self.pins_of.get(inst, []) if None not in self.clock_pins[("prerepair", pin)]]
        if len(pins) > 1 and capture is not None:
            pins = [min(pins, key=lambda pin: abs(self.clock_pins[("prerepair", pin)][1] - capture))]
        return pins[0] if len(pins) == 1 else None


def owner(netlist, pin):
    return None if pin in netlist.ports else pin.rsplit("/", 1)[0]


def report_hold(level, netlist, classes, timing, removed, kept, margin):
    top = level == "bfp_top"
    hold = {inst for inst, kind in classes.items() if kind == "hold"}
    if removed | kept != hold:
        fail(f"the hold buffers taken out ({len(removed | kept)}) are not the hold class ({len(hold)})")
    paths = timing.paths

    def path_class(start, endpoint):
        start_inst = owner(netlist, start) if start else None
        end_inst = owner(netlist, endpoint)
        if end_inst and SCAN_FLOP.match(netlist.master(end_inst)) and endpoint.endswith("/SI"):
            return "scan hop in shift"
        if end_inst is None or (start is not None and start_inst is None):
            return "port register"
        if top and (netlist.is_tile(end_inst) or (start_inst and netlist.is_tile(start_inst))):
            return "tile boundary"
        if top and re.match(r"u_feedthrough_(west|east)\.", end_inst):
            return "feedthrough"
        return "within a unit"

    # each hold buffer forward to its endpoints and back to the start of its path
    buffer_class = {}
    buffer_endpoints = {}
    endpoint_class = {}
    agree = compared = mixed = through_logic = 0
    for inst in sorted(hold):
        endpoints, logic = netlist.endpoints_after(inst)
        if not endpoints:
            fail(f"hold buffer {inst} reaches no endpoint")
        through_logic += logic
        source, _ = netlist.repeaters_before(netlist.inputs(inst)[0])
        structural = None
        if source is not None and (source[0] is None or netlist.is_sequential(source[0])):
            structural = source[1] if source[0] is None else f"{source[0]}/{source[1]}"
        kinds = set()
        for endpoint in endpoints:
            path = paths.get(("prerepair", endpoint))
            if not path:
                fail(f"no hold path into {endpoint} without the hold buffers")
            if structural:
                compared += 1
                agree += owner(netlist, structural) == owner(netlist, path["start"])
            endpoint_class.setdefault(endpoint, path_class(structural or path["start"], endpoint))
            kinds.add(endpoint_class[endpoint])
        mixed += len(kinds) > 1
        buffer_class[inst] = min(kinds, key=PATH_CLASSES.index)
        buffer_endpoints[inst] = endpoints

    out = [f"hold buffers of {level} by path", ""]
    out.append(f"hold buffers {len(hold)}, taken out for the timing before repair {len(removed)}, kept by "
               f"remove_buffers {len(kept)}; {through_logic} reach their endpoints through logic, {mixed} reach "
               f"endpoints of more than one class (counted in the first of these classes below)")
    out.append(f"start of a path: back from the hold buffer through buffers and inverters to a register, port, "
               f"macro or block pin, else the start of the endpoint's worst hold path before repair; where both "
               f"exist they name the same cell for {agree} of {compared} endpoints")
    out.append("")
    figures = {"hold_buffers": len(hold), "removed": len(removed), "kept": len(kept), "through_logic": through_logic,
               "mixed": mixed, "classes": {}}
    rows = []
    skew_rows = []
    for name in PATH_CLASSES:
        if not top and name in ("tile boundary", "feedthrough"):
            continue
        buffers = [inst for inst, kind in buffer_class.items() if kind == name]
        endpoints = [pin for pin, kind in endpoint_class.items() if kind == name]
        slacks = [paths[("prerepair", pin)]["slack"] for pin in endpoints]
        finals = [paths[("final", pin)]["slack"] for pin in endpoints if ("final", pin) in paths]
        skews = []
        nominal = []
        for pin in endpoints:
            path = paths[("prerepair", pin)]
            start = owner(netlist, path["start"])
            launch_pin = timing.clock_pin(start)
            capture_pin = timing.clock_pin(owner(netlist, pin), path["capture"])
            if start is None:
                skews.append(path["capture"] - path["arrival"] + path["crpr"])
            elif launch_pin:
                skews.append(path["capture"] - timing.clock_pins[("prerepair", launch_pin)][0] + path["crpr"])
            if launch_pin and capture_pin:
                launch = timing.clock_pins[("prerepair", launch_pin)]
                capture = timing.clock_pins[("prerepair", capture_pin)]
                nominal.append((capture[0] + capture[1] - launch[0] - launch[1]) / 2)
        ratio = f"{len(buffers) / len(endpoints):.2f}" if endpoints else "-"
        below = [sum(1 for value in slacks if value < 0), sum(1 for value in slacks if value < margin)]
        padded = sum(1 for inst in buffers
                     if all(paths[("prerepair", pin)]["slack"] >= margin for pin in buffer_endpoints[inst]))
        rows.append([name, len(buffers), len(endpoints), ratio, spread_text(slacks), below[0], below[1], padded])
        skew_rows.append([name, spread_text(skews), spread_text(nominal), len(endpoints) - len(nominal),
                          spread_text(finals)])
        figures["classes"][name] = {"buffers": len(buffers), "endpoints": len(endpoints),
                                    "slack_before_repair_ps": spread(slacks), "below_0_before_repair": below[0],
                                    "below_margin_before_repair": below[1], "buffers_whose_ends_met_the_margin": padded,
                                    "skew_ps": spread(skews), "nominal_skew_ps": spread(nominal),
                                    "final_slack_ps": spread(finals)}
    out += table(rows, ["path class", "buffers", "endpoints", "per endpoint", "slack before repair min/med/max ps",
                        "below 0", f"below {margin:g}", "buffers, ends met"])
    out.append(f"buffers, ends met: hold buffers all of whose endpoints met the margin of {margin:g} ps before repair")
    out.append("")
    out += table(skew_rows, ["path class", "skew min/med/max ps", "nominal skew min/med/max ps", "no nominal",
                             "final slack min/med/max ps"])
    out.append("")
    out.append("fast corner. slack before repair: the final layout with its hold buffers taken out (remove_buffers),")
    out.append("timed on placement estimates of the routed cells (estimate_parasitics -placement), not on their")
    out.append(f"routes; the repairs held to a margin of {margin:g} ps (flow log). skew: capture clock latency")
    out.append("(late) minus launch clock latency (early) with the reconvergence credit, as the hold check of that")
    out.append("timing takes it; nominal skew: the same from the midpoints of early and late arrival, without the")
    out.append("derates, where both ends have a clock pin. final slack: the final layout on its extracted parasitics.")
    if top:
        out.append("A path that starts or ends at a tile pin is timed to the tile's clock pin: the tile's own tree")
        out.append("lies inside the arcs of its view, so the skew of the tile boundary leaves it out.")
    out.append("")

    # hold buffers in series on the wire into each endpoint
    series = collections.defaultdict(list)
    longest = []
    for pin in endpoint_class:
        _, chain = netlist.repeaters_before(netlist.net_of(pin))
        holds = [cell for cell in chain if cell in hold]
        if not holds:
            continue
        xs = [netlist.instances[cell]["x"] for cell in holds]
        ys = [netlist.instances[cell]["y"] for cell in holds]
        extent = max(xs) - min(xs) + max(ys) - min(ys)
        series[len(holds)].append(extent)
        longest.append((len(holds), len(chain), extent, pin))
    out.append("hold buffers in series on the wire into an endpoint, back to the first cell that is no buffer or")
    out.append("inverter, and how far apart they stand (width plus height of the box around them)")
    rows = [[count, len(extents), spread_text(extents)] for count, extents in sorted(series.items())]
    out += table(rows, ["hold buffers", "endpoints", "extent min/med/max um"])
    figures["series"] = {count: {"endpoints": len(extents), "extent_um": spread(extents)}
                         for count, extents in sorted(series.items())}
    for count, repeaters, extent, pin in sorted(longest, key=lambda item: (-item[0], item[2], item[3]))[:5]:
        out.append(f"  {count} hold buffers ({repeaters} buffers and inverters) within {extent:.1f} um into {pin}")
    out.append("")

    places = collections.defaultdict(list)
    for inst in hold:
        item = netlist.instances[inst]
        places[(round(item["x"]), round(item["y"]))].append(inst)
    out.append("most hold buffers in one 1 um square")
    figures["crowded"] = []
    for (x, y), members in sorted(places.items(), key=lambda item: (-len(item[1]), item[0]))[:5]:
        targets = collections.Counter()
        for inst in members:
            for endpoint in netlist.endpoints_after(inst)[0]:
                targets[owner(netlist, endpoint) or f"port {endpoint}"] += 1
        target = targets.most_common(1)[0][0]
        out.append(f"  {len(members)} at ({x}, {y}) um, into {target} and {len(targets) - 1} more")
        figures["crowded"].append({"x": x, "y": y, "buffers": len(members), "into": target})
    out.append("")
    return out, figures, buffer_class


def report_scan_hops(netlist, classes, timing, margin):
    hold = {inst for inst, kind in classes.items() if kind == "hold"}
    leaf = {inst: netlist.pins[inst]["CLK"][1] for inst in netlist.instances
            if netlist.is_sequential(inst) and "CLK" in netlist.pins[inst]}
    hops = collections.defaultdict(list)
    for inst, item in netlist.instances.items():
        if not SCAN_FLOP.match(item["master"]) or "SI" not in netlist.pins[inst] or netlist.spare_free(inst):
            continue
        source, chain = netlist.repeaters_before(netlist.pins[inst]["SI"][1])
        path = timing.paths.get(("prerepair", f"{inst}/SI"))
        if not path:
            fail(f"no hold path into {inst}/SI without the hold buffers")
        if source is None or source[0] is None or source[0] not in leaf:
            kind = "from a port or logic"
        else:
            kind = "same leaf" if leaf[source[0]] == leaf[inst] else "different leaves"
        hops[kind].append((path["slack"], sum(1 for cell in chain if cell in hold)))
    out = ["scan hops (SI endpoints) by the leaf clock nets of launch and capture flop"]
    rows = []
    figures = {}
    for kind in ("same leaf", "different leaves", "from a port or logic"):
        items = hops.get(kind, [])
        slacks = [slack for slack, _ in items]
        buffered = sum(1 for _, count in items if count)
        buffers = sum(count for _, count in items)
        below = [sum(1 for value in slacks if value < 0), sum(1 for value in slacks if value < margin)]
        rows.append([kind, len(items), buffered, buffers, spread_text(slacks), below[0], below[1]])
        figures[kind] = {"hops": len(items), "with_hold_buffers": buffered, "hold_buffers": buffers,
                         "slack_before_repair_ps": spread(slacks), "below_0_before_repair": below[0],
                         "below_margin_before_repair": below[1]}
    out += table(rows, ["hops", "count", "with hold buffers", "hold buffers", "slack before repair min/med/max ps",
                        "below 0", f"below {margin:g}"])
    out.append("hold buffers on the hop's own wire, between the launch flop and SI; slack as above")
    out.append("")
    return out, figures


def report_port_registers(netlist, timing, sdc):
    references = port_references(sdc)

    def flops_at(port, forward):
        found = set()
        frontier = [netlist.ports[port]["net"]]
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            cells = [inst for inst, _ in netlist.loads[net]] if forward else [netlist.driver.get(net, (None,))[0]]
            for inst in cells:
                if inst is None:
                    continue
                if netlist.is_sequential(inst):
                    if FLOP.match(netlist.master(inst)):
                        found.add(inst)
                    continue
                for other in (netlist.outputs(inst) if forward else netlist.inputs(inst)):
                    if other not in seen:
                        seen.add(other)
                        frontier.append(other)
        return found

    out = ["clock arrival of the flip-flops at the ports, through any logic, final layout on its extracted",
           "parasitics (midpoint of early and late arrival at the clock pin), and at the clock pin that the",
           "ports' -min delays refer to (early and late, fast corner)"]
    rows = []
    figures = {}
    for group, pattern in PORT_GROUPS:
        for direction, forward in (("INPUT", True), ("OUTPUT", False)):
            ports = [name for name, item in netlist.ports.items()
                     if item["direction"] == direction and re.match(pattern, name)]
            if not ports:
                continue
            flops = set()
            for port in ports:
                flops |= flops_at(port, forward)
            if not flops:
                fail(f"no flip-flops at the {group} ports")
            latency = {"fast": [], "slow": []}
            for inst in flops:
                pins = [pin for pin in timing.pins_of.get(inst, []) if pin.endswith("/CLK")]
                if len(pins) != 1 or None in timing.clock_pins[("final", pins[0])]:
                    fail(f"no clock arrival at the clock pin of {inst}")
                fast_early, fast_late, slow_early, slow_late = timing.clock_pins[("final", pins[0])]
                latency["fast"].append((fast_early + fast_late) / 2)
                latency["slow"].append((slow_early + slow_late) / 2)
            label = f"{group} {'captured from' if forward else 'launching to'} {len(ports)} ports"
            entry = {"ports": len(ports), "flops": len(flops)}
            row = [label, len(flops)]
            for corner in ("fast", "slow"):
                values = latency[corner]
                row.append(f"{min(values):.1f} / {statistics.mean(values):.1f} / {max(values):.1f}")
                entry[corner] = {"min": min(values), "mean": statistics.mean(values), "max": max(values)}
            pins = sorted({references[port] for port in ports if references.get(port)})
            if len(pins) == 1 and ("final", pins[0]) in timing.clock_pins:
                fast_early, fast_late = timing.clock_pins[("final", pins[0])][:2]
                row.append(f"{pins[0]} {fast_early:.1f} / {fast_late:.1f}")
                entry["reference"] = {"pin": pins[0], "fast_early": fast_early, "fast_late": fast_late}
            else:
                row.append(f"{len(pins)} pins")
                entry["reference"] = {"pins": pins}
            rows.append(row)
            figures[label] = entry
    out += table(rows, ["port group", "flip-flops", "fast min/mean/max ps", "slow min/mean/max ps",
                        "reference pin, fast early / late ps"], ["<", ">", ">", ">", "<"])
    out.append("")
    return out, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["bfp_tile", "bfp_top"])
    parser.add_argument("--data", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    data = Path(args.data)

    final = read_records(data / "final.txt")
    prerepair = read_records(data / "prerepair.txt")
    stage_records = read_records(data / "stages.txt")
    design, sdc = final["design"][0]
    if design != args.level:
        fail(f"final.txt holds {design}, not {args.level}")
    netlist = Netlist(final)
    timing = Timing(final, prerepair)

    first = {}
    for stage, name, _ in stage_records["stage"]:
        first.setdefault(name, stage)
    stage_counts = {stage: int(count) for stage, count in stage_records["stage_count"]}
    missing = [stage for stage in STAGES if stage not in stage_counts]
    if missing:
        fail(f"no repeaters read from {', '.join(missing)}")
    logs = log_counts(args.logs)
    margin = hold_margin(args.logs)
    classes, stages, split = classify(netlist, first, logs)

    out, part = report_classes(args.level, netlist, classes, stages, split, logs, stage_counts)
    figures = {"level": args.level, "classes": part}
    removed = {name for (name,) in prerepair["removed"]}
    kept = {name for (name,) in prerepair["kept"]}
    lines, part, buffer_class = report_hold(args.level, netlist, classes, timing, removed, kept, margin)
    out += lines
    figures["hold"] = part
    figures["hold"]["margin_ps"] = margin
    if args.level == "bfp_tile":
        lines, figures["scan_hops"] = report_scan_hops(netlist, classes, timing, margin)
    else:
        lines, figures["port_flops"] = report_port_registers(netlist, timing, sdc)
    out += lines

    Path(args.report).write_text("\n".join(out))
    Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    with open(data / "classes.tsv", "w") as handle:
        for inst in sorted(classes):
            handle.write(f"{inst}\t{classes[inst]}\t{stages[inst]}\t{buffer_class.get(inst, '')}\n")


if __name__ == "__main__":
    main()
