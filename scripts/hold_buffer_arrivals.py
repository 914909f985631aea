import argparse
import collections
import re
from pathlib import Path

from buffer_classes import Netlist, Timing, fail, owner, read_records, spread_text
from hold_classes import CLASSES, TILE, path_class

# delay cells of the kit at the fast corner with the early derate (1.5 fF, 12 ps input slew), ps and um2
DELAY_CELLS = {"HB1xp67": (17.7, 0.0583), "HB2xp67": (24.8, 0.0729), "HB3xp67": (32.5, 0.0875),
               "HB4xp67": (40.9, 0.1021)}


def cheapest(need):
    """Fewest-area set of delay cells in series that adds at least need ps: (cells, um2)."""
    if need <= 0:
        return 0, 0.0
    best = {0: (0, 0.0)}
    for reach in range(1, int(need) + 2):
        options = []
        for delay, area in DELAY_CELLS.values():
            cells, total = best[max(0, reach - int(delay))]
            options.append((total + area, cells + 1))
        total, cells = min(options)
        best[reach] = (cells, total)
    return best[int(need) + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="folder of the buffer class sessions final and prerepair")
    parser.add_argument("--margin-ps", type=float, required=True, help="hold margin of the repair")
    parser.add_argument("--what-if", action="append", nargs=4, default=[], metavar=("LABEL", "START", "END", "PS"),
                        help="add PS to the slack before repair of the paths whose start and endpoint match the two "
                        "regular expressions; repeat a label to join several shifts into one case")
    arguments = parser.parse_args()
    cases = collections.defaultdict(list)
    for label, start, end, shift in arguments.what_if:
        try:
            cases[label].append((re.compile(start), re.compile(end), float(shift)))
        except (re.error, ValueError) as error:
            fail(f"--what-if {label!r}: {error}")

    data = Path(arguments.data)
    final = read_records(data / "final.txt")
    prerepair = read_records(data / "prerepair.txt")
    netlist = Netlist(final)
    timing = Timing(final, prerepair)
    hold = {name for (name,) in prerepair["removed"]} | {name for (name,) in prerepair["kept"]}
    if not hold:
        fail(f"no hold buffers recorded in {data / 'prerepair.txt'}")

    def endpoint_class(endpoint):
        path = timing.paths.get(("prerepair", endpoint))
        if not path:
            fail(f"no hold path into {endpoint} without the hold buffers")
        start = path["start"]
        return path_class(start, endpoint, bool(TILE.match(start) or TILE.match(endpoint))), path

    def arrival(pin, side):
        """Early (0) or late (1) clock arrival at the fast corner on the final layout."""
        values = timing.clock_pins.get(("final", pin))
        return None if values is None or values[side] is None else values[side]

    # each buffer goes with the worst of its endpoints before repair
    buffers = collections.defaultdict(list)
    endpoints = collections.defaultdict(dict)
    for inst in sorted(hold):
        reached, _ = netlist.endpoints_after(inst)
        if not reached:
            fail(f"hold buffer {inst} reaches no endpoint")
        kinds = {endpoint: endpoint_class(endpoint) for endpoint in reached}
        worst = min(kinds, key=lambda endpoint: kinds[endpoint][1]["slack"])
        buffers[kinds[worst][0]].append(inst)
        for endpoint, (kind, path) in kinds.items():
            endpoints[kind][endpoint] = path

    print(f"hold_buffer_arrivals: {len(hold)} hold buffers, each counted with the worst of its endpoints before "
          "repair; clock arrivals at the fast corner on the final layout")
    header = (f"{'class':<14} {'buffers':>7} {'um2':>7} {'ends':>5} {'below margin':>12} {'slack before':>20} "
              f"{'launch early':>20} {'capture late':>20} {'nominal skew':>20}")
    print(header)
    total_area = 0.0
    masters = collections.Counter()
    for kind in CLASSES:
        if not buffers[kind] and not endpoints[kind]:
            continue
        area = sum(netlist.instances[inst]["area"] for inst in buffers[kind])
        total_area += area
        masters.update((kind, netlist.master(inst)) for inst in buffers[kind])
        slacks, launches, captures, skews = [], [], [], []
        for endpoint, path in endpoints[kind].items():
            slacks.append(path["slack"])
            start = owner(netlist, path["start"])
            launch_pin = timing.clock_pin(start)
            capture_pin = timing.clock_pin(owner(netlist, endpoint), path["capture"])
            launch = arrival(launch_pin, 0) if launch_pin else (path["arrival"] if start is None else None)
            capture = arrival(capture_pin, 1) if capture_pin else path["capture"]
            if launch is not None:
                launches.append(launch)
            if capture is not None:
                captures.append(capture)
            if launch_pin and capture_pin:
                skews.append((sum(timing.clock_pins[("final", capture_pin)][:2])
                               - sum(timing.clock_pins[("final", launch_pin)][:2])) / 2)
        below = sum(1 for value in slacks if value < arguments.margin_ps)
        print(f"{kind:<14} {len(buffers[kind]):7d} {area:7.1f} {len(endpoints[kind]):5d} {below:12d} "
              f"{spread_text(slacks):>20} {spread_text(launches):>20} {spread_text(captures):>20} "
              f"{spread_text(skews):>20}")
    print(f"{'all':<14} {len(hold):7d} {total_area:7.1f}")
    print("ends: endpoints that a hold buffer reaches; ranges are min / median / max in ps; slack before repair on the")
    print("final placement without the hold buffers (placement parasitics); launch early is the launch register's")
    print("clock pin, or the port's arrival; capture late is the capture register's clock pin, or the path's capture")
    print("edge at an output port; a tile pin is timed to the tile's clock pin, whose tree lies inside its view")
    # a model of the repair: each endpoint below the margin gets the cheapest delay cells of its own
    def model(slacks):
        counts = collections.Counter()
        areas = collections.Counter()
        for (kind, endpoint), slack in slacks.items():
            cells, area = cheapest(arguments.margin_ps - slack)
            counts[kind] += cells
            areas[kind] += area
        return counts, areas

    before = {}
    for (source, endpoint), path in timing.paths.items():
        if source == "prerepair":
            kind, _ = endpoint_class(endpoint)
            before[(kind, endpoint)] = path["slack"]
    base_counts, base_areas = model(before)
    print("model of the repair (each endpoint below the margin gets its own cheapest delay cells):")
    print("  " + ", ".join(f"{kind} {base_counts[kind]} ({base_areas[kind]:.1f} um2)" for kind in CLASSES))
    print()
    for label, shifts in cases.items():
        after = {}
        for (kind, endpoint), slack in before.items():
            start = timing.paths[("prerepair", endpoint)]["start"]
            after[(kind, endpoint)] = slack + sum(ps for pattern, end, ps in shifts
                                                  if pattern.search(start) and end.search(endpoint))
        counts, areas = model(after)
        change = ", ".join(f"{kind} {base_counts[kind]} to {counts[kind]} ({base_areas[kind]:.1f} to "
                           f"{areas[kind]:.1f} um2)" for kind in CLASSES
                           if counts[kind] != base_counts[kind] or abs(areas[kind] - base_areas[kind]) > 0.05)
        print(f"what if {label}, modelled: {change or 'no change'}; all {sum(base_counts.values())} to "
              f"{sum(counts.values())} ({sum(base_areas.values()):.1f} to {sum(areas.values()):.1f} um2)")
    print()
    for label, shifts in cases.items():
        affected, newly_below = set(), set()
        shifted = {}
        for kind in CLASSES:
            for endpoint, path in endpoints[kind].items():
                change = sum(ps for start, end, ps in shifts if start.search(path["start"]) and end.search(endpoint))
                shifted[endpoint] = path["slack"] + change
                if change:
                    affected.add(endpoint)
                    if path["slack"] >= arguments.margin_ps > shifted[endpoint]:
                        newly_below.add(endpoint)
        # endpoints that no hold buffer reaches can fall below the margin too
        for (source, endpoint), path in timing.paths.items():
            if source != "prerepair" or endpoint in shifted:
                continue
            change = sum(ps for start, end, ps in shifts if start.search(path["start"]) and end.search(endpoint))
            if change and path["slack"] >= arguments.margin_ps > path["slack"] + change:
                newly_below.add(endpoint)
                affected.add(endpoint)
        freed = [inst for kind in CLASSES for inst in buffers[kind]
                 if all(shifted[endpoint] >= arguments.margin_ps for endpoint in netlist.endpoints_after(inst)[0])
                 and any(endpoint in affected for endpoint in netlist.endpoints_after(inst)[0])]
        area = sum(netlist.instances[inst]["area"] for inst in freed)
        print(f"what if {label}: {len(affected)} endpoints shifted, {len(freed)} hold buffers ({area:.1f} um2) no "
              f"longer needed, {len(newly_below)} endpoints newly below the margin of {arguments.margin_ps:g} ps")
    if cases:
        print("a buffer counts as no longer needed when every endpoint it reaches meets the margin after the shift;")
        print("buffers that a smaller cell could replace are not counted")
        print()
    print("hold buffer cells by class")
    for (kind, master), count in sorted(masters.items(), key=lambda item: (CLASSES.index(item[0][0]), -item[1])):
        print(f"  {kind:<14} {master:<24} {count:6d}")


if __name__ == "__main__":
    main()
