#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_file
import netlist

PAIR = "u_output.u_revision.g_bit[{bit}].pair"
REGISTER = "u_output.line_data_n[{line}]"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
DEPTH = 8


def revision_value(path):
    if not os.path.isfile(path):
        raise SystemExit(f"revision_nets: no revision statement {path}")
    found = re.findall(r"^\s*`define\s+BFP_RELEASE_REVISION\s+(\d+)'([hbd])([0-9a-fA-F][0-9a-fA-F_]*)\s*(?://.*)?$",
                       open(path).read(), re.MULTILINE)
    if len(found) != 1:
        raise SystemExit(f"revision_nets: {len(found)} definitions of BFP_RELEASE_REVISION in {path}, expected one")
    width, radix, digits = found[0]
    try:
        value = int(digits.replace("_", ""), {"h": 16, "b": 2, "d": 10}[radix])
    except ValueError:
        raise SystemExit(f"revision_nets: BFP_RELEASE_REVISION in {path} is not a number")
    if int(width) == 0 or value >> int(width):
        raise SystemExit(f"revision_nets: BFP_RELEASE_REVISION in {path} does not fit {width} bits")
    return int(width), value


class Gates:
    def __init__(self, module, known):
        self.known = known
        self.cells = {}
        self.readers = collections.defaultdict(list)
        self.driven = {}
        for cell, name, pins in module.instances:
            name = name.lstrip("\\")
            self.cells[name] = (cell, pins)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in netlist.OUTPUT_PINS:
                        self.driven[(name, pin)] = net
                    else:
                        self.readers[net].append((name, pin))

    def forward(self, net):
        """Register pins and block pins reached from a net through combinational cells, and the cells passed."""
        reached = set()
        passed = []
        frontier = [net]
        seen = {net}
        for _ in range(DEPTH):
            following = []
            for one in frontier:
                for name, pin in self.readers.get(one, []):
                    cell, pins = self.cells[name]
                    if SEQUENTIAL.match(cell) or cell not in self.known:
                        reached.add((name, pin))
                        continue
                    label = f"{name} ({cell.replace('_ASAP7_75t_R', '')})"
                    if label in passed:
                        continue
                    passed.append(label)
                    for output, nets in pins.items():
                        if output in netlist.OUTPUT_PINS:
                            for out in nets:
                                if out not in seen:
                                    seen.add(out)
                                    following.append(out)
            frontier = following
        return reached, passed


def main():
    parser = argparse.ArgumentParser(prog="revision_nets.py")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--statement", required=True)
    parser.add_argument("--top", default="bfp_top")
    parser.add_argument("--first-line-bit", type=int, default=384)
    arguments = parser.parse_args()

    width, revision = revision_value(arguments.statement)
    if not os.path.isfile(arguments.netlist):
        raise SystemExit(f"revision_nets: no netlist {arguments.netlist}")
    try:
        modules = netlist.parse(arguments.netlist)
        masters = def_file.read_lefs(arguments.lef)
        layout = def_file.read_def(arguments.layout, with_nets=False)
    except (netlist.NetlistError, def_file.LayoutError) as error:
        raise SystemExit(f"revision_nets: {error}")
    if arguments.top not in modules:
        raise SystemExit(f"revision_nets: no module {arguments.top} in {arguments.netlist}")
    gates = Gates(modules[arguments.top], {name for name, master in masters.items() if master.kind.startswith("CORE")})

    misses = []
    print(f"revision {revision:#06x} from {arguments.statement}, {width} bits")
    print("{:>3} {:>5} {:>9} {:>7}  {:<34} {:>6}  {}".format("bit", "value", "read tie", "pins", "register",
                                                         "gap um", "cells on the way"))
    for bit in range(width):
        pair = PAIR.format(bit=bit)
        register = REGISTER.format(line=arguments.first_line_bit + bit)
        value = (revision >> bit) & 1
        read = []
        row = [str(bit), str(value)]
        for tie, pin, level in (("tie_high", "H", 1), ("tie_low", "L", 0)):
            name = f"{pair}.{tie}"
            if name not in gates.cells:
                misses.append(f"bit {bit}: no {name} in the netlist")
                continue
            net = gates.driven.get((name, pin))
            if net is not None and gates.readers.get(net):
                read.append((tie, level, net))
        if len(read) == 1:
            name = read[0][2].lstrip("\\")
        if len(read) != 1:
            misses.append(f"bit {bit}: {len(read)} ties of the pair drive a net with readers, not exactly one")
            row += ["-", "-", "none"]
        else:
            tie, level, net = read[0]
            reached, passed = gates.forward(net)
            own = {(name, pin) for name, pin in reached if name == register or name.startswith(register + "$")}
            ends = sorted(name for name, pin in own if pin == "D")
            others = sorted(f"{name}/{pin}" for name, pin in reached - own)
            row += [tie, str(len(gates.readers[net])), ends[0] if ends else "none"]
            if not ends:
                misses.append(f"bit {bit}: {name} does not reach {register}/D through combinational cells")
            if others:
                misses.append(f"bit {bit}: {name} also reaches {', '.join(others[:3])}")
            if level != value:
                misses.append(f"bit {bit}: {tie} is read, but bit {bit} of the revision is {value}")
        # the pair side by side in one row
        high = layout.components.get(f"{pair}.tie_high")
        low = layout.components.get(f"{pair}.tie_low")
        if high is None or low is None or high.x is None or low.x is None:
            misses.append(f"bit {bit}: the pair is not placed in {arguments.layout}")
            row.append("-")
        else:
            west, east = sorted((high, low), key=lambda component: component.x)
            west_box, east_box = west.box(masters), east.box(masters)
            gap = east_box[0] - west_box[2]
            limit = max(west_box[2] - west_box[0], east_box[2] - east_box[0])
            row.append(f"{gap:.3f}")
            if abs(high.y - low.y) > 1e-6:
                misses.append(f"bit {bit}: tie_high at y {high.y:.3f} um and tie_low at y {low.y:.3f} um, "
                              "not in one row")
            elif gap < -1e-6 or gap > limit + 1e-6:
                misses.append(f"bit {bit}: {gap:.3f} um between the ties, more than one cell width ({limit:.3f} um)")
        row.append(" ".join(passed) if len(read) == 1 else "")
        print("{:>3} {:>5} {:>9} {:>7}  {:<34} {:>6}  {}".format(*row))

    for miss in misses:
        print(f"MISS {miss}")
    print(f"revision_nets: {arguments.top}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
