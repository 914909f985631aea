#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib


def corner_of(limits):
    if not os.path.isfile(limits):
        raise SystemExit(f"ir_sum: no limits file {limits}")
    with open(limits, "rb") as file:
        settings = tomllib.load(file)
    corner = settings.get("power", {}).get("corner")
    if corner is None:
        raise SystemExit(f"ir_sum: {limits} names no power corner")
    return corner


def drop_of(report, name, variant=None):
    """The worst static drop of a sign-off run, the state of its ir check and the drop of each rail."""
    if not os.path.isfile(report):
        raise LookupError(f"no sign-off report {report} for {name}")
    try:
        data = json.load(open(report))
    except json.JSONDecodeError as error:
        raise SystemExit(f"ir_sum: {report} is no JSON report ({error})")
    expected = f"{name}-{variant}" if variant else name
    if data.get("name") != expected:
        raise SystemExit(f"ir_sum: {report} is the report of {data.get('name')}, not {expected}")
    if "ir" in data.get("not_run", []):
        raise LookupError(f"the ir check did not run in {report}")
    check = data.get("checks", {}).get("ir")
    if not isinstance(check, dict) or "status" not in check:
        raise LookupError(f"no ir check in {report}")
    figure = data.get("figures", {}).get("ir_drop_mv")
    if not isinstance(figure, (int, float)):
        raise LookupError(f"no figure ir_drop_mv in {report}")
    rails = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.search(r"([0-9.]+) mV", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    return float(figure), check["status"], rails


def main():
    parser = argparse.ArgumentParser(prog="ir_sum.py")
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--limit", type=float, required=True, help="mV")
    parser.add_argument("--top-variant", help="the top's report is that of this variant, bfp_top-VARIANT")
    arguments = parser.parse_args()

    misses = []
    for limits in (arguments.tile_limits, arguments.top_limits):
        corner = corner_of(limits)
        if corner != arguments.corner:
            misses.append(f"{limits} takes the drop at {corner}, not {arguments.corner}")

    # The top's figure is its worst drop anywhere on its grid, which bounds the drop at the tile pins.
    drops = {}
    print(f"{'level':<10} {'drop mV':>8}  ir check  rails")
    for name, report in (("bfp_tile", arguments.tile_report), ("bfp_top", arguments.top_report)):
        try:
            drops[name] = drop_of(report, name, arguments.top_variant if name == "bfp_top" else None)
        except LookupError as error:
            misses.append(str(error))
            continue
        figure, status, rails = drops[name]
        print(f"{name:<10} {figure:>8.3f}  {status:<8}  " + ", ".join(f"{rail} {value:g} mV" for rail, value in rails.items()))
    if len(drops) == 2:
        total = sum(figure for figure, status, rails in drops.values())
        print(f"{'sum':<10} {total:>8.3f}  limit {arguments.limit:g} mV at {arguments.corner}")
        if total > arguments.limit:
            misses.append(f"tile and top drop {total:.3f} mV together, above {arguments.limit:g} mV")
    else:
        misses.append("no sum without the drop of both levels")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"ir_sum: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
