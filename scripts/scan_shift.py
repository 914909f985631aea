#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^(AND|NAND|OR|NOR)\d+x")
SPARE = re.compile(r"^\\?spare_(\d{3})_(\w+)$")
MARGIN = 160


def spare_free(name, pins):
    """A spare is free while every input but CLK is on its island's tie-low net and its output is open; a used
    spare is the cell it now is."""
    match = SPARE.match(name)
    if not match:
        return False
    low = f"spare_{match.group(1)}_low"
    for pin, nets in pins.items():
        if match.group(2) == "tie_low" and pin == "L":
            if nets != [low]:
                return False
        elif pin in netlist.OUTPUT_PINS:
            if nets:
                return False
        elif pin != "CLK" and nets != [low]:
            return False
    return True


class Trace(Exception):
    pass


class Level:
    """Drivers of each net of one netlist module, and the chains through it."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        for lhs, rhs in module.assigns:
            self.drivers[lhs] = ("assign", rhs)
        for cell, name, pins in module.instances:
            if cell in blocks:
                block = blocks[cell]
                for pin, (direction, width) in block.module.ports.items():
                    if direction != "output":
                        continue
                    for bit, net in netlist.pin_bits(pins, pin).items():
                        self.drivers[net] = ("block", cell, name, pin if width is None else f"{pin}[{bit}]", pins)
                continue
            for pin, nets in pins.items():
                if pin in netlist.OUTPUT_PINS:
                    for net in nets:
                        self.drivers[net] = ("cell", cell, name, pin, pins)
        # free spare flip-flops are on no chain and counted apart; a used one is a register like any other
        self.scan_flops = {name for cell, name, pins in module.instances
                           if SCAN_FLOP.match(cell) and not spare_free(name, pins)}
        self.spare_flops = {name for cell, name, pins in module.instances
                            if SCAN_FLOP.match(cell) and spare_free(name, pins)}
        self.used_spares = sorted(name for cell, name, pins in module.instances
                                  if SPARE.match(name) and not spare_free(name, pins))
        self.used_flops = sorted(name for name in self.scan_flops if SPARE.match(name))
        self.other_flops = {name for cell, name, pins in module.instances
                            if re.match(r"^(DFF|DHL|DLL|SDF)", cell) and not SCAN_FLOP.match(cell)}

    def chain(self, index):
        """Walk back from scan_out[index] to scan_in[index]: flops, inverters and flops of each block."""
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        block_lengths = 0
        for _ in range(200000):
            if net == f"scan_in[{index}]":
                return {"length": len(flops) + block_lengths, "inversions": inversions, "flops": flops}
            driver = self.drivers.get(net)
            if driver is None:
                raise Trace(f"ends on the constant {net}" if re.match(r"\d+'", net) else f"net {net} has no driver")
            if driver[0] == "assign":
                net = driver[1]
                continue
            kind, cell, name, pin, pins = driver
            if kind == "block":
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise Trace(f"reaches {name}/{pin}, which is no scan output")
                inner = self.blocks[cell].chains[int(match.group(1))]
                if "error" in inner:
                    raise Trace(f"runs through {name} chain {match.group(1)}, which is broken")
                block_lengths += inner["length"]
                inversions += inner["inversions"]
                net = netlist.pin_bits(pins, "scan_in")[int(match.group(1))]
            elif SCAN_FLOP.match(cell) and pin == "QN":
                if name in flops:
                    raise Trace(f"loops at {name}")
                flops.append(name)
                inversions += 1
                net = pins["SI"][0] if pins.get("SI") else None
                if net is None:
                    raise Trace(f"{name} has no scan input")
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                inversions += 1 if INVERTER.match(cell) else 0
                net = pins["A"][0]
            elif GATE.match(cell) and pin == "Y":
                net, inverted = self.through_gate(cell, name, pins)
                inversions += inverted
            else:
                raise Trace(f"reaches {cell} {name}/{pin}, which is neither scan flop, buffer nor gate")
        raise Trace("does not end")

    def shift_value(self, net):
        """The value that scan_en = 1 holds on a net through buffers and inverters, or None."""
        inverted = 0
        for _ in range(1000):
            if net == "scan_en":
                return 1 ^ inverted
            if net in ("1'b1", "1'b0"):
                return int(net[-1]) ^ inverted
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            kind, cell, name, pin, pins = driver
            if cell.startswith("TIEHI"):
                return 1 ^ inverted
            if cell.startswith("TIELO"):
                return inverted
            if kind != "cell" or not (BUFFER.match(cell) or INVERTER.match(cell)):
                return None
            inverted ^= 1 if INVERTER.match(cell) else 0
            net = pins["A"][0]
        return None

    def through_gate(self, cell, name, pins):
        """The one input of an AND or OR gate that the shift leaves open, and whether the gate inverts."""
        kind = GATE.match(cell).group(1)
        open_value = 1 if kind in ("AND", "NAND") else 0
        inputs = {pin: nets[0] for pin, nets in pins.items() if pin != "Y" and nets}
        free = [pin for pin, net in inputs.items() if self.shift_value(net) is None]
        held = [pin for pin in inputs if pin not in free]
        if len(free) != 1 or any(self.shift_value(inputs[pin]) != open_value for pin in held):
            raise Trace(f"reaches {cell} {name}, which scan_en does not open")
        return inputs[free[0]], 1 if kind in ("NAND", "NOR") else 0

    def trace(self, count):
        self.chains = {}
        for index in range(count):
            try:
                self.chains[index] = self.chain(index)
            except Trace as error:
                self.chains[index] = {"error": str(error)}
        return self.chains


def chain_count(module):
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise SystemExit(f"scan_shift: {module.name} has no scan_in or scan_out port")
    width = module.ports["scan_out"][1]
    if width is None or width != module.ports["scan_in"][1]:
        raise SystemExit(f"scan_shift: scan_in and scan_out of {module.name} differ")
    return width


def cell_models(source, output, icg_model):
    """The kit's RVT models, copied to the LVT and SLVT names, with a clock-to-output delay."""
    models = []
    for name in sorted(os.listdir(source)):
        if not re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name):
            continue
        text = open(os.path.join(source, name)).read()
        # A zero-delay flop output races the clock tree's delta cycles, so the copy delays it by 1 ns.
        text = re.sub(r"\bbuf \((QN?), int_fwire_IQN?\);", lambda m: f"buf #1 ({m.group(1)}, int_fwire_I{m.group(1)});", text)
        # the project's own clock-gate model stands in for the kit's
        text = re.sub(r"`timescale[^\n]*\n`celldefine\nmodule ICGx1_ASAP7_75t_R .*?endmodule\n`endcelldefine\n", "", text,
                      flags=re.S)
        models.append(text)
    if not models:
        raise SystemExit(f"scan_shift: no cell models in {source}")
    rvt = "\n".join(models)
    with open(output, "w") as file:
        file.write("// generated by scripts/scan_shift.py from the kit's RVT cell models\n")
        file.write(rvt)
        for flavour in ("L", "SL"):
            file.write(rvt.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    if not os.path.isfile(icg_model):
        raise SystemExit(f"scan_shift: no clock-gate model {icg_model}")


def harness(module, chains, cycles, seed, path):
    clocks = [name for name in module.ports if name.endswith("_clk")]
    lines = ["// generated by scripts/scan_shift.py", "`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in module.ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {'' if width is None else f'[{width - 1}:0] '}{name};")
    lines.append(f"  {module.name} dut (" + ", ".join(f".{name}({name})" for name in module.ports) + ");")
    lines += [
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  string shifted_in [CHAINS];",
        "  string shifted_out [CHAINS];",
        "",
        "  function automatic string letter(logic value);",
        "    return value === 1'b1 ? \"1\" : value === 1'b0 ? \"0\" : value === 1'bz ? \"z\" : \"x\";",
        "  endfunction",
        "",
        "  initial begin",
        f"    void'($urandom({seed}));",
    ]
    for name, (direction, width) in module.ports.items():
        if direction == "input" and name != "scan_in":
            lines.append(f"    {name} = '0;")
    lines += [
        "    scan_en = 1'b1;",
        "    scan_in = '0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = $urandom_range(1);",
        "      shifted_in[chain] = \"\";",
        "      shifted_out[chain] = \"\";",
        "    end",
        "",
        "    // sample after the last edge, then set up the next bit",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      #2;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        shifted_out[chain] = {shifted_out[chain], letter(scan_out[chain])};",
        "        scan_in[chain] = pattern[chain][cycle];",
        "        shifted_in[chain] = {shifted_in[chain], letter(pattern[chain][cycle])};",
        "      end",
        "      #3;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan_shift: chain %0d in %s\", chain, shifted_in[chain]);",
        "      $display(\"scan_shift: chain %0d out %s\", chain, shifted_out[chain]);",
        "    end",
        "    $display(\"scan_shift: end of shift, %0d cycles\", CYCLES);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def prepare(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    modules = {}
    for path in arguments.netlist:
        if not os.path.isfile(path):
            raise SystemExit(f"scan_shift: no netlist {path}")
        try:
            modules.update(netlist.parse(path))
        except netlist.NetlistError as error:
            raise SystemExit(f"scan_shift: {error}")
    if arguments.top not in modules:
        raise SystemExit(f"scan_shift: no module {arguments.top} in {' '.join(arguments.netlist)}")

    # blocks first, so that the top's chains can run through them
    levels = {}
    for name in [name for name in modules if name != arguments.top] + [arguments.top]:
        level = Level(modules[name], levels)
        level.trace(chain_count(modules[name]))
        levels[name] = level

    # a broken chain has no length, and the longest whole one sets the run
    top = levels[arguments.top]
    lengths = [chain["length"] for chain in top.chains.values() if "length" in chain]
    if not lengths:
        lengths = [sum(len(level.scan_flops) * count_of(modules[arguments.top], name) for name, level in levels.items())]
    cycles = max(lengths) + MARGIN

    report = {"top": arguments.top, "cycles": cycles, "levels": {}}
    for name, level in levels.items():
        on_chains = [flop for chain in level.chains.values() for flop in chain.get("flops", [])]
        report["levels"][name] = {
            "chains": {index: {key: value for key, value in chain.items() if key != "flops"}
                       for index, chain in level.chains.items()},
            "scan_flops": len(level.scan_flops),
            "on_chains": len(set(on_chains) - level.spare_flops),
            "on_two_chains": len(on_chains) - len(set(on_chains)),
            "spare_flops": len(level.spare_flops),
            "spares_on_chains": sorted(level.spare_flops & set(on_chains)),
            "used_spares": level.used_spares,
            "used_flops_off_chains": sorted(set(level.used_flops) - set(on_chains)),
            "used_flops": len(level.used_flops),
            "other_flops": len(level.other_flops),
        }
    with open(os.path.join(arguments.work, "chains.json"), "w") as file:
        json.dump(report, file, indent=1)

    models = os.path.join(arguments.work, "cells.v")
    cell_models(arguments.models, models, arguments.clock_gate)
    harness(modules[arguments.top], chain_count(modules[arguments.top]), cycles, arguments.seed,
            os.path.join(arguments.work, "scan_shift_tb.sv"))
    with open(os.path.join(arguments.work, "files.f"), "w") as file:
        for path in [models, arguments.clock_gate] + arguments.macro + arguments.netlist + [
                os.path.join(arguments.work, "scan_shift_tb.sv")]:
            file.write(os.path.abspath(path) + "\n")
    print(f"scan_shift: {arguments.top}, {len(top.chains)} chains, {cycles} shift cycles")


def count_of(top, name):
    if name == top.name:
        return 1
    return sum(1 for cell, instance, pins in top.instances if cell == name)


def delay_of(shifted_in, shifted_out):
    """Every delay and polarity at which the output repeats the input over the whole run."""
    found = []
    cycles = len(shifted_in)
    for delay in range(cycles - MARGIN // 2):
        for polarity in (0, 1):
            flip = {"0": "1", "1": "0"} if polarity else {"0": "0", "1": "1"}
            if all(shifted_out[cycle] == flip[shifted_in[cycle - delay]] for cycle in range(delay, cycles)):
                found.append((delay, polarity))
    return found


def judge(arguments):
    chains_file = os.path.join(arguments.work, "chains.json")
    if not os.path.isfile(chains_file):
        raise SystemExit(f"scan_shift: no {chains_file}; prepare did not run")
    report = json.load(open(chains_file))
    if not os.path.isfile(arguments.log):
        raise SystemExit(f"scan_shift: no simulation log {arguments.log}")
    shifted = {}
    ended = False
    for line in open(arguments.log, errors="replace"):
        match = re.match(r"scan_shift: chain (\d+) (in|out) ([01xz]*)$", line.strip())
        if match:
            shifted[(int(match.group(1)), match.group(2))] = match.group(3)
        elif line.startswith("scan_shift: end of shift"):
            ended = True
    misses = []
    if arguments.status != 0:
        misses.append(f"the simulator exited with {arguments.status}")
    if not ended:
        misses.append("the simulation did not reach the end of the shift")

    top = report["top"]
    print(f"{'chain':>5} {'traced':>8} {'inverts':>8} {'measured':>9} {'inverts':>8}  result")
    for index, chain in sorted(report["levels"][top]["chains"].items(), key=lambda item: int(item[0])):
        index = int(index)
        shifted_in = shifted.get((index, "in"))
        shifted_out = shifted.get((index, "out"))
        measured = delay_of(shifted_in, shifted_out) if shifted_in and shifted_out and len(shifted_in) == len(
            shifted_out) == report["cycles"] else None
        traced = chain.get("length")
        expected = (traced, chain["inversions"] % 2) if traced is not None else None
        problems = []
        if expected is None:
            problems.append(f"broken, {chain['error']}")
        if measured is None:
            problems.append("no shift record")
        elif not measured:
            problems.append("pattern never arrives")
        elif len(measured) > 1:
            problems.append("pattern arrives at several delays")
        elif expected is not None and measured[0] != expected:
            problems.append("measured differs from traced chain")
        result = "; ".join(problems) if problems else "ok"
        if result != "ok":
            misses.append(f"chain {index}: {result}")
        shown = measured[0] if measured and len(measured) == 1 else ("-", "-")
        print(f"{index:>5} {traced if traced is not None else '-':>8} {expected[1] if expected else '-':>8} "
              f"{shown[0]:>9} {shown[1]:>8}  {result}")

    for name, level in report["levels"].items():
        print(f"{name}: {level['on_chains']} of {level['scan_flops']} scan flip-flops on chains, "
              f"{level['other_flops']} other flip-flops")
        if level["on_chains"] != level["scan_flops"]:
            misses.append(f"{name}: {level['scan_flops'] - level['on_chains']} scan flip-flops on no chain")
        if level["spares_on_chains"]:
            print(f"{name}: free spare flip-flops: {level['spare_flops']}, {len(level['spares_on_chains'])} on chains")
            misses.append(f"{name}: {len(level['spares_on_chains'])} free spare flip-flops on chains, such as "
                          f"{level['spares_on_chains'][0]}")
        else:
            print(f"{name}: free spare flip-flops: {level['spare_flops']}, on no chain")
        used = level["used_spares"]
        print(f"{name}: used spare cells: {len(used)}{' (' + ', '.join(used[:10]) + ')' if used else ''}, "
              f"{level['used_flops']} flip-flops among them, counted as scan flip-flops")
        for flop in level["used_flops_off_chains"]:
            misses.append(f"{name}: used spare flip-flop {flop} is on no chain")
        if level["on_two_chains"]:
            misses.append(f"{name}: {level['on_two_chains']} flip-flops on two chains")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"scan_shift: {top}, {len(misses)} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--top", required=True)
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--macro", action="append", default=[])
    first.add_argument("--models", required=True)
    first.add_argument("--clock-gate", required=True)
    first.add_argument("--work", required=True)
    first.add_argument("--seed", type=int, default=1)
    second = commands.add_parser("judge")
    second.add_argument("--work", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
