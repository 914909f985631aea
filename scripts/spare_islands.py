#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_file
import netlist

ROLES = {
    "inv_small_0": "INVx2", "inv_small_1": "INVx2", "inv_large_0": "INVx4", "inv_large_1": "INVx4",
    "buf_small": "BUFx2", "buf_large": "BUFx4", "nand_0": "NAND2x1", "nand_1": "NAND2x1",
    "nor_0": "NOR2x1", "nor_1": "NOR2x1", "xor": "XOR2x2", "aoi": "AOI22x1", "oai": "OAI22x1",
    "flop_0": "SDFHx1", "flop_1": "SDFHx1", "tie_low": "TIELOx1", "tie_high": "TIEHIx1",
}
FLAVOUR = "_ASAP7_75t_R"
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
KIND = re.compile(r"_\d$")
# The reach of each kind's free cells is reported and held to no limit: an ECO takes cells of an island, and the
# next change near it reaches further. --kind-limit sets one where a plan needs it.
LIMITED_KINDS = ()
SPACER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_TREE = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
CLOCK_PORT = "core_clk"


def standard_cell(master):
    return master.kind.startswith("CORE") and master.kind not in ("CORE SPACER", "CORE WELLTAP") and \
        not master.kind.startswith("ENDCAP") and not SPACER.match(master.name)


def on_clock_tree(layout, net):
    """Whether a net is driven from the clock port through buffers, inverters and clock gates."""
    outputs = netlist.OUTPUT_PINS | {"GCLK"}
    for _ in range(64):
        members = layout.nets.get(net, [])
        if ("PIN", CLOCK_PORT) in members:
            return True
        drivers = [(inst, pin) for inst, pin in members if inst != "PIN" and pin in outputs]
        if len(drivers) != 1:
            return False
        inst = layout.components.get(drivers[0][0])
        if inst is None or not CLOCK_TREE.match(inst.master):
            return False
        net = layout.pin_net.get((inst.name, "CLK" if inst.master.startswith("ICG") else "A"))
        if net is None:
            return False
    return False


def kind_of(role):
    return KIND.sub("", role)


def is_free(layout, masters, number, role, component):
    """A spare is free while every input but CLK is on its island's tie-low net and its output is open; the
    tie-low cell is free while it drives that net."""
    low = f"spare_{number}_low"
    for pin in masters[component.master].signal_pins():
        net = layout.pin_net.get((component.name, pin))
        if role == "tie_low" and pin == "L":
            if net != low:
                return False
        elif pin in netlist.OUTPUT_PINS:
            if net is not None:
                return False
        elif pin != "CLK" and net != low:
            return False
    return True


def main():
    parser = argparse.ArgumentParser(prog="spare_islands.py")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"), help="percent")
    parser.add_argument("--extent-limit", type=float, required=True, metavar="UM",
                        help="width plus height of an island's box")
    parser.add_argument("--kind-limit", action="append", default=[], metavar="KIND=UM",
                        help="reach of a kind's free cells held to UM, in place of the level's limit")
    arguments = parser.parse_args()
    kind_limits = {kind: arguments.limit for kind in LIMITED_KINDS}
    for item in arguments.kind_limit:
        kind, _, value = item.partition("=")
        if kind not in {kind_of(role) for role in ROLES}:
            raise SystemExit(f"spare_islands: no spare kind {kind}")
        try:
            kind_limits[kind] = float(value)
        except ValueError:
            raise SystemExit(f"spare_islands: no limit in --kind-limit {item}")

    try:
        masters = def_file.read_lefs(arguments.lef)
        layout = def_file.read_def(arguments.layout)
    except def_file.LayoutError as error:
        raise SystemExit(f"spare_islands: {error}")
    level = layout.design
    misses = []

    # standard cells, spares apart; a used spare is a cell like any other
    islands = collections.defaultdict(dict)
    cells = []
    used = {}
    cell_area = 0.0
    left_out = collections.Counter()
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            raise SystemExit(f"spare_islands: master {component.master} of {component.name} is in no abstract")
        if master.kind.startswith("BLOCK"):
            continue
        if not standard_cell(master) or not master.signal_pins():
            left_out[re.sub(r"(x\w*)?_ASAP7_75t_\w+$", "", master.name)] += 1
            continue
        if component.status == "UNPLACED":
            misses.append(f"{component.name} is not placed")
            continue
        cell_area += master.width * master.height
        if component.name.startswith("spare_"):
            match = SPARE.match(component.name)
            if not match:
                misses.append(f"{component.name} is no spare_<III>_<role> name")
                continue
            islands[match.group(1)][match.group(2)] = component
            if match.group(2) in ROLES and not is_free(layout, masters, match.group(1), match.group(2), component):
                used[component.name] = match.group(1)
                cells.append(component)
        else:
            cells.append(component)
    if not cells:
        raise SystemExit(f"spare_islands: no standard cells in {arguments.layout}")
    print(f"{level}: {len(cells)} placed standard cells with signal pins, used spares among them ({len(used)}); left out: "
          + ", ".join(f"{count} {name}" for name, count in sorted(left_out.items())) + ", the free spares")
    if not islands:
        misses.append(f"{level}: no spare islands")

    # every island complete, fixed and tied; a used spare must be a working cell
    by_master = collections.Counter()
    used_by_master = collections.Counter()
    spare_area = 0.0
    used_area = 0.0
    boxes = {}
    free_kinds = {}
    for number, members in sorted(islands.items()):
        for role, component in members.items():
            master = masters[component.master]
            if component.name in used:
                used_by_master[component.master] += 1
                used_area += master.width * master.height
            else:
                by_master[component.master] += 1
                spare_area += master.width * master.height
        missing = sorted(set(ROLES) - set(members))
        extra = sorted(set(members) - set(ROLES))
        if missing:
            misses.append(f"island {number} lacks {', '.join(missing)}")
        if extra:
            misses.append(f"island {number} holds cells of no spare role: {', '.join(extra)}")
        low = f"spare_{number}_low"
        expected = set()
        free_kinds[number] = collections.Counter()
        for role, component in sorted(members.items()):
            master = masters[component.master]
            if role in ROLES and component.master != ROLES[role] + FLAVOUR:
                misses.append(f"{component.name} is {component.master}, not {ROLES[role]}{FLAVOUR}")
            if component.status != "FIXED":
                misses.append(f"{component.name} is {component.status}, not FIXED")
            if role in ROLES and component.name not in used:
                free_kinds[number][kind_of(role)] += 1
            for pin in master.signal_pins():
                net = layout.pin_net.get((component.name, pin))
                if role == "tie_low" and pin == "L":
                    if net != low:
                        misses.append(f"{component.name}/L drives {net or 'no net'}, not {low}")
                    expected.add((component.name, pin))
                elif pin == "CLK":
                    if net is None or not on_clock_tree(layout, net):
                        misses.append(f"{component.name}/CLK is on {net or 'no net'}, not on the {CLOCK_PORT} tree")
                elif pin in netlist.OUTPUT_PINS:
                    if net is None:
                        continue
                    if re.fullmatch(r"spare_\d{3}_low", net):
                        misses.append(f"used {component.name}/{pin} drives the tie-low net {net}")
                    elif len(layout.nets.get(net, [])) < 2:
                        misses.append(f"used {component.name}/{pin} drives {net}, which nothing reads")
                else:
                    if net == low:
                        expected.add((component.name, pin))
                    elif component.name not in used:
                        misses.append(f"{component.name}/{pin} is on {net or 'no net'}, not {low}")
                    elif net is None or len(layout.nets.get(net, [])) < 2:
                        misses.append(f"used {component.name}/{pin} is on {net or 'no net'}, which nothing drives")
            if component.name in used and not any(
                    layout.pin_net.get((component.name, pin)) for pin in master.signal_pins()
                    if pin in netlist.OUTPUT_PINS):
                misses.append(f"used {component.name} drives nothing")
        foreign = set(layout.nets.get(low, [])) - expected
        if foreign:
            inst, pin = sorted(foreign)[0]
            misses.append(f"{low} reaches {len(foreign)} other pins, such as {inst}/{pin}")
        placed = [component.box(masters) for component in members.values() if component.x is not None]
        if placed:
            boxes[number] = (min(box[0] for box in placed), min(box[1] for box in placed),
                             max(box[2] for box in placed), max(box[3] for box in placed))

    share = 100.0 * spare_area / cell_area
    print(f"{level}: {len(islands)} islands, {sum(by_master.values())} free spare cells, "
          f"{spare_area:.2f} um2 of {cell_area:.2f} um2 of standard cells ({share:.2f}%, "
          f"band {arguments.share[0]:g}% to {arguments.share[1]:g}%); {len(used)} used spare cells, "
          f"{used_area:.2f} um2")
    print(f"{'master':24s} {'free':>7s} {'used':>7s}")
    for name in sorted(set(by_master) | set(used_by_master)):
        print(f"{name:24s} {by_master[name]:7d} {used_by_master[name]:7d}")
    for name, number in sorted(used.items()):
        print(f"{level}: used spare {name} ({layout.components[name].master})")
    if not arguments.share[0] <= share <= arguments.share[1]:
        misses.append(f"{level}: spare cells take {share:.2f}% of the standard-cell area, "
                      f"outside {arguments.share[0]:g}% to {arguments.share[1]:g}%")
    if boxes:
        extent = max((box[2] - box[0] + box[3] - box[1], number) for number, box in boxes.items())
        print(f"{level}: widest island {extent[1]}, {extent[0]:.2f} um across (width plus height, "
              f"limit {arguments.extent_limit:g} um)")
        # an island split across a tile or macro has long tie and input nets, and its box hides the gap
        wide = sorted((box[2] - box[0] + box[3] - box[1], number) for number, box in boxes.items()
                      if box[2] - box[0] + box[3] - box[1] > arguments.extent_limit)
        for across, number in wide:
            misses.append(f"{level}: island {number} is {across:.2f} um across, over {arguments.extent_limit:g} um")

    # distance from each cell's centre to the box of the nearest island
    if boxes:
        worst = (-1.0, None, None)
        beyond = []
        for component in cells:
            box = component.box(masters)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min((max(0.0, low_x - x, x - high_x) + max(0.0, low_y - y, y - high_y), number)
                          for number, (low_x, low_y, high_x, high_y) in boxes.items())
            if nearest[0] > worst[0]:
                worst = (nearest[0], component, nearest[1], x, y)
            if nearest[0] > arguments.limit:
                beyond.append((nearest[0], component.name))
        distance, component, number, x, y = worst
        print(f"{level}: worst distance to an island {distance:.2f} um (limit {arguments.limit:g} um), "
              f"{component.name} ({component.master}) at ({x:.2f}, {y:.2f}) um, nearest island {number}")
        if beyond:
            beyond.sort(reverse=True)
            misses.append(f"{level}: {len(beyond)} cells farther than {arguments.limit:g} um from an island, "
                          f"the worst {beyond[0][1]} at {beyond[0][0]:.2f} um")

    # free cells of each kind by island, and the reach of each kind's free cells
    kinds = list(dict.fromkeys(kind_of(role) for role in ROLES))
    print(f"free cells by island and kind")
    print(f"{'island':>6s} " + " ".join(f"{kind:>9s}" for kind in kinds))
    for number in sorted(islands):
        print(f"{number:>6s} " + " ".join(f"{free_kinds[number][kind]:9d}" for kind in kinds))
    print(f"{'kind':10s} {'free':>5s} {'islands':>7s} {'reach um':>9s} {'limit':>9s}  farthest cell")
    for kind in kinds:
        holding = {number: box for number, box in boxes.items() if free_kinds[number][kind]}
        free_count = sum(free_kinds[number][kind] for number in islands)
        limit = kind_limits.get(kind)
        if not holding:
            print(f"{kind:10s} {free_count:5d} {0:7d} {'-':>9s} {limit if limit is not None else 'reported':>9}  -")
            if limit is not None:
                misses.append(f"{level}: no island holds a free {kind}")
            continue
        worst = (-1.0, None, None)
        beyond = 0
        for component in cells:
            box = component.box(masters)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min((max(0.0, low_x - x, x - high_x) + max(0.0, low_y - y, y - high_y), number)
                          for number, (low_x, low_y, high_x, high_y) in holding.items())
            if nearest[0] > worst[0]:
                worst = (nearest[0], component, nearest[1])
            if limit is not None and nearest[0] > limit:
                beyond += 1
        distance, component, number = worst
        shown = f"{limit:g}" if limit is not None else "reported"
        print(f"{kind:10s} {free_count:5d} {len(holding):7d} {distance:9.2f} {shown:>9s}  {component.name} "
              f"({component.master}), island {number}")
        if beyond:
            misses.append(f"{level}: {beyond} cells farther than {limit:g} um from a free {kind}, the worst "
                          f"{component.name} at {distance:.2f} um")

    for miss in misses[:40]:
        print(f"MISS {miss}")
    print(f"spare_islands: {level}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
