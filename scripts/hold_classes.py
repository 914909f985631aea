import argparse
import re
import statistics
import sys

CLASSES = ["port", "scan", "tile boundary", "feedthrough", "internal"]
TILE = re.compile(r"^(u_tile\d+)/")


def fail(message):
    sys.exit(f"hold_classes: {message}")


def lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def is_port(name):
    return "/" not in name


def path_class(start, end, crossings):
    """Class of a hold path from its top-level start and end; crossings tells whether it passes a tile pin."""
    if not crossings and TILE.match(start) and TILE.match(end):
        return "tile internal"
    if re.search(r"/(SI|SE)$", end) or re.match(r"^scan_(in|en)\b", start) or re.match(r"^scan_out\b", end) \
            or re.match(r"^u_tile\d+/scan_(in|en)\b", end):
        return "scan"
    if any(re.match(r"^(ft_|u_feedthrough_)", name) for name in (start, end)):
        return "feedthrough"
    if is_port(start) or is_port(end):
        return "port"
    if crossings:
        return "tile boundary"
    return "internal"


def read_table(path):
    rows = []
    table = lines(path)
    header = table[0].split("\t") if table else []
    if header != ["slack", "startpoint", "endpoint", "launch_ps", "capture_ps", "entry", "exit", "feedthrough"]:
        fail(f"{path}: unexpected header {header}")
    for number, line in enumerate(table[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}:{number}: {len(fields)} fields, not 8")
        slack, start, end, launch, capture, entry, leave, feedthrough = fields
        entries = [name for name in entry.split(",") if name]
        exits = [name for name in leave.split(",") if name]
        top_start = exits[0] if TILE.match(start) and exits else start
        top_end = entries[-1] if TILE.match(end) and entries else end
        crossings = bool(entries or exits)
        kind = path_class(top_start, top_end, crossings)
        if feedthrough == "1" and kind in ("port", "internal"):
            kind = "feedthrough"
        rows.append(dict(slack=float(slack), start=start, end=end, launch=launch, capture=capture,
                         top_start=top_start, top_end=top_end, kind=kind))
    if not rows:
        fail(f"no paths in {path}")
    return rows


def read_stage(path):
    slacks = {}
    for line in lines(path):
        match = re.match(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)", line)
        if match:
            slacks[match.group(1)] = min(float(match.group(2)), slacks.get(match.group(1), float("inf")))
    if not slacks:
        fail(f"no endpoints read from {path}")
    return slacks


def read_signoff(path):
    """Hold slack (ps) and worst startpoint of every endpoint in a sign-off timing table."""
    slacks, starts = {}, {}
    for line in lines(path):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min" or fields[2] not in ("hold", "output hold"):
            continue
        if len(fields) != 7:
            fail(f"{path}: unreadable slack line {line.strip()}")
        slack = float(fields[4]) * 1000.0
        end, start = fields[5], fields[6]
        if slack < slacks.get(end, float("inf")):
            slacks[end] = slack
            starts[end] = start
    if not slacks:
        fail(f"no hold slack read from {path}")
    return slacks, starts


def figure(value):
    return "" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="worst flat hold paths (hold trace table), in ps")
    parser.add_argument("--stage", required=True, help="endpoint hold report of the repairing stage, in ps")
    parser.add_argument("--signoff", required=True, help="the top's sign-off timing table of the same mode and corner")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--margin-ps", type=float, required=True, help="hold margin of the repair")
    arguments = parser.parse_args()

    rows = sorted(read_table(arguments.table), key=lambda row: row["slack"])
    stage = read_stage(arguments.stage)
    signoff, signoff_starts = read_signoff(arguments.signoff)

    # Paths that stay inside one tile are the tile's own, and are only counted here.
    inside = [row for row in rows if row["kind"] == "tile internal"]
    if inside:
        print(f"hold_classes: {len(inside)} of the {len(rows)} paths in the table stay inside a tile, the worst "
              f"{inside[0]['slack']:+.2f} ps ({inside[0]['end']})")
    rows = [row for row in rows if row["kind"] != "tile internal"]
    if len(rows) < arguments.worst:
        fail(f"{len(rows)} paths of the top in the table, fewer than {arguments.worst}")
    print(f"hold_classes: the {arguments.worst} worst flat hold endpoints of the top, with the repairing stage and "
          "sign-off on the top-level endpoint (the tile pin where a path enters a tile)")
    print(f"{'slack':>7} {'class':<14} {'launch':>7} {'capture':>7} {'stage':>7} {'signoff':>7} {'drop':>6}  endpoint / startpoint")
    unmatched = 0
    for row in rows[:arguments.worst]:
        at_stage = stage.get(row["top_end"])
        at_signoff = signoff.get(row["top_end"])
        drop = at_stage - at_signoff if at_stage is not None and at_signoff is not None else None
        if at_stage is None or at_signoff is None:
            unmatched += 1
        print(f"{row['slack']:+7.2f} {row['kind']:<14} {row['launch']:>7} {row['capture']:>7} {figure(at_stage):>7} "
              f"{figure(at_signoff):>7} {figure(drop):>6}  {row['end']} / {row['start']}")

    print()
    print("hold_classes: classes of the worst flat endpoints")
    counts = {kind: [row for row in rows[:arguments.worst] if row["kind"] == kind] for kind in CLASSES}
    for kind in CLASSES:
        if counts[kind]:
            print(f"  {kind:<14} {len(counts[kind]):3d}  worst {min(row['slack'] for row in counts[kind]):+.2f} ps")

    # drop from the repairing stage to sign-off, by class, on the top's own endpoints
    common = sorted(set(stage) & set(signoff))
    if not common:
        fail("no endpoint both at the stage and at sign-off")
    near_limit = arguments.margin_ps + 5.0
    print()
    print(f"hold_classes: drop from the stage to sign-off by class ({len(common)} endpoints in both; 'reached' are those "
          f"within {near_limit:.0f} ps at the stage, which the repair had to reach)")
    print(f"  {'class':<14} {'endpoints':>9} {'median drop':>11} {'reached':>8} {'median drop':>11} "
          f"{'largest drop':>12} {'worst sign-off':>14}")
    for kind in CLASSES:
        names = []
        for name in common:
            start = signoff_starts[name]
            crossing = bool(TILE.match(start) or TILE.match(name))
            if path_class(start, name, crossing) == kind:
                names.append(name)
        if not names:
            continue
        reached = [name for name in names if stage[name] < near_limit]
        drops = [stage[name] - signoff[name] for name in reached]
        everywhere = statistics.median(stage[name] - signoff[name] for name in names)
        median = f"{statistics.median(drops):+11.1f}" if drops else f"{'-':>11}"
        largest = f"{max(drops):+12.1f}" if drops else f"{'-':>12}"
        print(f"  {kind:<14} {len(names):9d} {everywhere:+11.1f} {len(reached):8d} {median} {largest} "
              f"{min(signoff[name] for name in names):+14.1f}")
    if unmatched:
        print(f"hold_classes: {unmatched} of the {arguments.worst} endpoints are missing at the stage or at sign-off")


if __name__ == "__main__":
    main()
