#!/usr/bin/env python3
"""Repeaters of the feedthrough's segments in a routed top against the fewest that the wire allows.

Reads the records of feedthrough_measure.tcl, the extracted SPEF of the same layout, the platform's setRC.tcl and the slow
buffer libraries; the model of a repeater's reach is that of scripts/bus_repeaters.py (far-end transition of a
buffer driving a wire and the next buffer, against the 80 ps limit). Writes a report and a JSON file of figures.
Exit 1 on anything missing or unread.
"""
import argparse
import collections
import fnmatch
import json
import math
import os
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, os.environ.get("BUS_SCRIPTS", str(Path(__file__).resolve().parent)))
import bus_repeaters  # noqa: E402
from bus_repeaters import TRANSITION_LIMIT, drive, far_end, longest_segment, parse_liberty  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SEGMENTS = ["in_to_west", "west_to_east", "east_to_out"]
REPEATER = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    sys.exit(f"feedthrough_repeaters: {message}")


def read_records(path):
    records = collections.defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        records[fields[0]].append(fields)
    for kind in ("segment", "cell", "net", "end", "shape", "tracks"):
        if not records[kind]:
            fail(f"no {kind} records in {path}")
    return records


def read_spef(path, wanted):
    """Total capacitance (fF) and the sum of resistances (ohm) of the wanted nets."""
    units = {"C": 1.0, "R": 1.0}
    found = {}
    name_map = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * {"FF": 1.0, "PF": 1000.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    name_map[words[0]] = words[1]
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                name = name_map.get(words[1], words[1]).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    found[net] = [float(words[2]) * units["C"], 0.0]
            elif net and line.startswith("*RES"):
                section = "res"
            elif net and line.startswith("*END"):
                net = None
                section = None
            elif net and section == "res":
                words = line.split()
                if len(words) >= 4:
                    found[net][1] += float(words[3]) * units["R"]
    return found


def least_squares(rows, targets):
    """Coefficients x of rows . x = targets, by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(matrix[index][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        if abs(matrix[column][column]) < 1e-12:
            fail("the wire of the segment nets does not fix every layer's value")
        for other in range(size):
            if other != column:
                factor = matrix[other][column] / matrix[column][column]
                matrix[other] = [a - factor * b for a, b in zip(matrix[other], matrix[column])]
                vector[other] -= factor * vector[column]
    return [vector[index] / matrix[index][index] for index in range(size)]


def table(rows, header):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    line = lambda values: "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                                    for index, (value, width) in enumerate(zip(values, widths)))
    return [line(header), line(["-" * width for width in widths])] + [line(row) for row in rows]


def main():
    parser = argparse.ArgumentParser(prog="feedthrough_repeaters.py")
    parser.add_argument("--data", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--lefs", required=True, nargs="+", help="cell LEFs, for the buffers' areas")
    parser.add_argument("--aim", type=float, default=72.0, help="transition aimed at by a planned chain, ps")
    parser.add_argument("--late-from", type=int, required=True,
                        help="repeaters numbered from here on came after the repair that follows placement")
    parser.add_argument("--label", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    options = parser.parse_args()
    records = read_records(options.data)

    # platform layer values, in kohm/um and fF/um
    layer_rc = {}
    for line in Path(options.rc).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layer_rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not all(layer in layer_rc for layer in LAYERS):
        fail(f"setRC lacks a layer of {LAYERS}")
    estimate = tuple(statistics.mean(layer_rc[layer][index] for layer in ("M4", "M5", "M6", "M7")) for index in (0, 1))

    # buffers that the flow may use
    cells = {}
    for library in options.libs:
        cells.update(parse_liberty(Path(library)))
    dont_use = options.dont_use.split()
    allowed = sorted((name for name in cells if name.startswith("BUF")
                      and not any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use)),
                     key=lambda name: (re.sub(r"\d", "", name), name))
    if not allowed:
        fail("no buffer left after the dont-use list")
    drives = {name: drive(cells[name], TRANSITION_LIMIT) for name in allowed}

    # cells, nets and ends by segment and bit
    segments = {(row[2], int(row[1])): row for row in records["segment"]}
    cells_of = collections.defaultdict(list)
    for row in records["cell"]:
        cells_of[(row[2], int(row[1]))].append(row)
    nets_of = collections.defaultdict(list)
    for row in records["net"]:
        nets_of[(row[2], int(row[1]))].append(row)
    for key in segments:
        if key not in nets_of:
            fail(f"segment {key} has no nets")

    def layers_of(row):
        words = row[8].split()
        return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}

    # extracted values per layer, from the two-pin nets of the long segment
    long_nets = {row[4]: row for row in records["net"] if row[2] == "west_to_east" and row[5] == "2"}
    extracted = read_spef(options.spef, set(long_nets))
    if len(extracted) < 0.9 * len(long_nets):
        fail(f"the SPEF holds {len(extracted)} of {len(long_nets)} nets of the long segment")
    rows_c, rows_r, totals_c, totals_r = [], [], [], []
    for name, (capacitance, resistance) in extracted.items():
        lengths = layers_of(long_nets[name])
        if sum(lengths.values()) < 5.0:
            continue
        vias = int(long_nets[name][6])
        rows_c.append([lengths.get(layer, 0.0) for layer in ("M2", "M4", "M6")] +
                      [sum(lengths.get(layer, 0.0) for layer in ("M3", "M5", "M7"))])
        totals_c.append(capacitance)
        rows_r.append([lengths.get(layer, 0.0) for layer in ("M2", "M4", "M6")] +
                      [sum(lengths.get(layer, 0.0) for layer in ("M3", "M5", "M7")), vias])
        totals_r.append(resistance)
    fitted_c = least_squares(rows_c, totals_c)
    fitted_r = least_squares(rows_r, totals_r)
    effective = {layer: (fitted_r[index] / 1000.0, fitted_c[index]) for index, layer in enumerate(("M2", "M4", "M6"))}

    # reach of each buffer on each wire model
    models = [("estimate of the repair (M4-M7 mean)", estimate)] + \
             [(f"{layer} setRC", layer_rc[layer]) for layer in ("M2", "M4", "M6", "M7")] + \
             [(f"{layer} extracted", effective[layer]) for layer in ("M2", "M4", "M6")]
    reach = {label: {name: longest_segment(drives[name], r, c, cells[name]["input_cap"]) for name in allowed}
             for label, (r, c) in models}
    areas = {}
    for lef in options.lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", open(lef).read(), re.S | re.M):
            areas[name] = float(width) * float(height)
    missing = [name for name in allowed if name not in areas]
    if missing:
        fail(f"no area of {' '.join(missing)} in the LEFs")
    # reach at the aim of a planned chain
    bus_repeaters.TRANSITION_LIMIT = options.aim
    aimed = {label: {name: bus_repeaters.longest_segment(drives[name], r, c, cells[name]["input_cap"]) for name in allowed}
             for label, (r, c) in models}
    bus_repeaters.TRANSITION_LIMIT = TRANSITION_LIMIT

    out = [f"feedthrough repeaters of {options.label}", ""]
    out.append("wire models, r in ohm/um and c in fF/um (extracted: least squares over the long segment's "
               f"{len(rows_c)} two-pin nets of 5 um or more, vias apart)")
    rows = [[label, f"{r * 1000:.1f}", f"{c:.4f}"] for label, (r, c) in models]
    out += table(rows, ["model", "r", "c"])
    out.append(f"vias of the extracted fit: {fitted_r[4]:.1f} ohm each")
    out.append("")
    out.append(f"reach of one buffer in um: far-end transition {TRANSITION_LIMIT:.0f} ps, driving the wire and the next "
               "buffer of its kind (slow corner, worse edge)")
    header = ["buffer", "area um2", "drive ohm"] + [label.split(" (")[0] for label, _ in models]
    rows = []
    for name in allowed:
        area = areas.get(name)
        rows.append([name, f"{area:.4f}", f"{drives[name]['resistance'] * 1000:.0f}"] +
                    [f"{reach[label][name]:.0f}" for label, _ in models])
    out += table(rows, header)
    out.append("")

    figures = {"label": options.label, "models": {label: {"r_ohm_um": r * 1000, "c_ff_um": c} for label, (r, c) in models},
               "reach_um": reach, "segments": {}}
    strongest = max(allowed, key=lambda name: reach["M6 setRC"][name])
    summary = []
    for segment in SEGMENTS:
        keys = sorted(key for key in segments if key[0] == segment)
        distances, counts, early, late, area, hops, slews, ends = [], [], [], [], [], [], [], []
        layer_length = collections.Counter()
        masters = collections.Counter()
        for key in keys:
            row = segments[key]
            distances.append(abs(float(row[4]) - float(row[7])) + abs(float(row[5]) - float(row[8])))
            repeaters = [cell for cell in cells_of[key] if REPEATER.match(cell[5])]
            counts.append(len(repeaters))
            numbers = [int(re.search(r"(\d+)$", cell[4]).group(1)) if re.search(r"(\d+)$", cell[4]) else 0
                       for cell in repeaters]
            early.append(sum(1 for number in numbers if number < options.late_from))
            late.append(len(numbers) - early[-1])
            area.append(sum(float(cell[8]) for cell in repeaters))
            masters.update(cell[5] for cell in repeaters)
            slews += [float(cell[9]) for cell in repeaters]
            for net in nets_of[key]:
                lengths = layers_of(net)
                layer_length.update(lengths)
                hops.append(sum(lengths.values()))
        for row in records["end"]:
            if row[2] == segment:
                ends.append(float(row[4]))
        total = sum(layer_length.values())
        shares = {layer: layer_length[layer] / total for layer in LAYERS}
        median = statistics.median(distances)
        fewest = {label: max(0, math.ceil(median / reach[label][strongest]) - 1) for label, _ in models}
        # the least area of one kind of buffer that reaches on M6, as setRC gives it
        options_m6 = [(max(0, math.ceil(median / reach["M6 setRC"][name]) - 1), name) for name in allowed if name in areas]
        least = min(options_m6, key=lambda option: (option[0] * areas[option[1]], option[0]))
        figures["segments"][segment] = {
            "bits": len(keys), "distance_um": {"median": median, "max": max(distances)},
            "repeaters_per_bit": {"mean": statistics.mean(counts), "max": max(counts), "total": sum(counts)},
            "after_placement_repair_per_bit": statistics.mean(early), "later_per_bit": statistics.mean(late),
            "repeater_area_um2": sum(area), "masters": dict(masters.most_common()),
            "routed_um_per_bit": total / len(keys), "layer_share": shares,
            "net_length_um": {"median": statistics.median(hops), "max": max(hops)},
            "repeater_input_slew_ps": {"median": statistics.median(slews), "max": max(slews)} if slews else None,
            "end_slew_ps": {"median": statistics.median(ends), "max": max(ends)},
            "fewest_per_bit": fewest, "strongest": strongest,
            "least_area_on_m6": {"buffer": least[1], "per_bit": least[0], "area_um2_per_bit": least[0] * areas[least[1]]}}
        summary.append([segment, len(keys), f"{median:.0f} / {max(distances):.0f}",
                        f"{statistics.mean(counts):.2f} / {max(counts)}",
                        f"{statistics.mean(early):.2f} + {statistics.mean(late):.2f}",
                        f"{sum(area):.1f}", f"{statistics.median(hops):.1f}",
                        f"{statistics.median(slews):.1f} / {max(slews):.1f}" if slews else "-",
                        " ".join(f"{layer} {100 * shares[layer]:.0f}" for layer in LAYERS if shares[layer] >= 0.005),
                        f"{fewest['M6 setRC']} / {fewest['M7 setRC']} / {fewest['M4 setRC']}",
                        f"{least[0]} {least[1].replace('_ASAP7_75t', '')}"])
    out.append(f"segments (repeaters split at instance number {options.late_from}: the repair after placement, "
               "then later repairs)")
    out += table(summary, ["segment", "bits", "distance med/max", "repeaters mean/max", "placement + later",
                           "area um2", "net um med", "input slew med/max", "layer %", f"fewest M6/M7/M4",
                           "least area M6"])
    out.append(f"fewest: ceil(median distance / reach) - 1 with {strongest}, the buffer of the longest reach on M6")
    out.append("")

    # the model against timing on the segment's own hops: repeater to repeater, driver at its input slew
    checks = []
    for key in sorted(key for key in segments if key[0] == "west_to_east"):
        chain = sorted(cells_of[key], key=lambda cell: int(cell[3]))
        nets = {int(net[3]): net for net in nets_of[key]}
        for one, two in zip(chain, chain[1:]):
            if not (REPEATER.match(one[5]) and REPEATER.match(two[5])) or one[5] not in cells or two[5] not in cells:
                continue
            net = nets.get(int(two[3]))
            if net is None or net[5] != "2":
                continue
            lengths = layers_of(net)
            for label, values in (("setRC", {layer: layer_rc[layer] for layer in LAYERS}),
                                  ("extracted", {**{layer: layer_rc[layer] for layer in LAYERS}, **effective})):
                r = sum(values[layer][0] * length for layer, length in lengths.items() if layer in values)
                c = sum(values[layer][1] * length for layer, length in lengths.items() if layer in values)
                model = far_end(drive(cells[one[5]], float(one[9])), r, c, cells[two[5]]["input_cap"])
                checks.append((label, model, float(two[9])))
    out.append("the model against timing, on the long segment's repeater-to-repeater hops (slow corner, far end)")
    rows = []
    figures["model_check"] = {}
    for label in ("setRC", "extracted"):
        errors = [model - timed for kind, model, timed in checks if kind == label]
        if not errors:
            fail("no repeater-to-repeater hop for the check of the model")
        errors.sort()
        figures["model_check"][label] = {"hops": len(errors), "median_ps": statistics.median(errors),
                                         "p10_ps": errors[len(errors) // 10], "p90_ps": errors[9 * len(errors) // 10]}
        rows.append([label, len(errors), f"{statistics.median(errors):+.1f}", f"{errors[len(errors) // 10]:+.1f}",
                     f"{errors[9 * len(errors) // 10]:+.1f}"])
    out += table(rows, ["wire values", "hops", "model - timing median ps", "p10", "p90"])
    out.append("")

    # a planned chain on the long segment: repeaters of one kind, evenly spaced, at the aim
    length = figures["segments"]["west_to_east"]["distance_um"]["median"]
    longest = figures["segments"]["west_to_east"]["distance_um"]["max"]
    placed = figures["segments"]["west_to_east"]
    plan_rows = []
    figures["plans"] = {}
    for label in ("M4 setRC", "M6 setRC", "M4 extracted", "M6 extracted"):
        for name in allowed:
            count = max(0, math.ceil(longest / aimed[label][name]) - 1)
            figures["plans"].setdefault(label, {})[name] = {"per_bit": count, "area_um2_per_bit": count * areas[name]}
        best = sorted(allowed, key=lambda name: (figures["plans"][label][name]["area_um2_per_bit"], name))[:2]
        fewest_name = min(allowed, key=lambda name: (figures["plans"][label][name]["per_bit"], areas[name]))
        for name in dict.fromkeys([fewest_name] + best):
            count = figures["plans"][label][name]["per_bit"]
            plan_rows.append([label, name.replace("_ASAP7_75t", ""), f"{aimed[label][name]:.0f}", count,
                              f"{count * areas[name]:.3f}", count * 520, f"{520 * count * areas[name]:.0f}",
                              f"{count * 520 - placed['repeaters_per_bit']['total']:+d}",
                              f"{520 * count * areas[name] - placed['repeater_area_um2']:+.0f}"])
    out.append(f"planned chains on the long segment, for its longest bit ({longest:.0f} um), one kind of buffer at "
               f"{options.aim:.0f} ps: the fewest, and the two of least area")
    out += table(plan_rows, ["wire", "buffer", "reach um", "per bit", "um2 per bit", "520 bits", "um2",
                             "buffers vs now", "um2 vs now"])
    out.append("")

    # the spine's layers by kind of net
    shape_length = collections.Counter()
    trunk_y = collections.Counter()
    for row in records["shape"]:
        kind, layer = row[1], row[3]
        x0, y0, x1, y1 = map(float, row[4:8])
        length = abs((x1 - x0) - (y1 - y0))
        shape_length[(kind, layer)] += length
        if kind == "trunk" and layer == "M6":
            trunk_y[round((y0 + y1) / 2, 3)] += length
    tracks = {row[1]: row for row in records["tracks"]}
    spine = (177.39, 273.51)
    die_width = float(records["die"][0][3]) if records.get("die") else 552.2
    straps = collections.Counter()
    for row in records.get("strap", []):
        x0, y0, x1, y1 = map(float, row[2:6])
        straps[row[1]] += (y1 - y0) if row[1] in ("M6", "M4") else (x1 - x0)
    rows = []
    kinds = sorted({kind for kind, _ in shape_length})
    for layer in ("M4", "M6", "M7"):
        pitch = float(tracks[layer][3])
        capacity = (spine[1] - spine[0]) / pitch * die_width if tracks[layer][2] == "HORIZONTAL" else None
        rows.append([layer] + [f"{shape_length[(kind, layer)]:.0f}" for kind in kinds] +
                    [f"{capacity:.0f}" if capacity else "-"])
    out.append("wire in the spine by kind of net, um (shapes that reach into the spine's band; capacity: tracks across "
               "the spine times the die's width, straps not taken off)")
    out += table(rows, ["layer"] + kinds + ["capacity"])
    out.append("")
    out.append("M6 trunk wire by track (y in um): " + ", ".join(f"{y:.3f} {length:.0f} um" for y, length in
                                                             trunk_y.most_common(8)))
    ndr = [row for row in records.get("ndr", []) if row[2] == "M6"]
    if ndr:
        out.append(f"rule {ndr[0][1]} on M6: width {ndr[0][3]} um, spacing {ndr[0][4]} um "
                   f"(nets: {sum(1 for row in records.get('net_rule', []))})")
    figures["spine_wire_um"] = {f"{kind} {layer}": length for (kind, layer), length in shape_length.items()}
    figures["trunk_m6_tracks"] = {str(y): length for y, length in trunk_y.items()}

    Path(options.report).write_text("\n".join(out) + "\n")
    Path(options.json).write_text(json.dumps(figures, indent=1) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
