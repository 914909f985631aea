#!/usr/bin/env python3
"""Deliberate test bug: one fault in a built DEF, for the sign-off command's fault runs."""
import argparse
import os
import re
import sys
import tempfile


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.MULTILINE)
    end = re.search(rf"^END {name}$", text, re.MULTILINE)
    if not start or not end:
        sys.exit(f"damage_def: no {name} section")
    return start.end(), end.start()


def cut_pin(text, pin, number):
    start, end = section(text, "NETS")
    connections = list(re.finditer(rf"\( (\S+) {re.escape(pin)} \) ?", text[start:end]))
    if len(connections) < number:
        sys.exit(f"damage_def: only {len(connections)} connections to {pin}")
    match = connections[number - 1]
    print(f"damage_def: {match.group(1)} {pin} left unconnected")
    return text[:start + match.start()] + text[start + match.end():]


def swap_vt(text, old, new):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(rf"^(\s*- \S+ (?:BUF|INV)\w*?){re.escape(old)}(\s)", re.MULTILINE)
    body, count = pattern.subn(rf"\g<1>{new}\g<2>", text[start:end])
    if not count:
        sys.exit(f"damage_def: no buffer or inverter of flavour {old}")
    print(f"damage_def: {count} buffers and inverters from {old} to {new}")
    return text[:start] + body + text[end:]


def move(text, inst, dx_um):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.MULTILINE)
    if not units:
        sys.exit("damage_def: no units")
    pattern = re.compile(rf"^(\s*- {re.escape(inst)} \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))",
                         re.MULTILINE | re.DOTALL)
    match = pattern.search(text)
    if not match:
        sys.exit(f"damage_def: no placed component {inst}")
    x = int(match.group(2)) + round(dx_um * int(units.group(1)))
    print(f"damage_def: {inst} moved {dx_um:g} um east")
    return text[:match.start(2)] + str(x) + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut-pin")
    command.add_argument("def_file")
    command.add_argument("pin")
    command.add_argument("number", type=int)
    command = commands.add_parser("swap-vt")
    command.add_argument("def_file")
    command.add_argument("old")
    command.add_argument("new")
    command = commands.add_parser("move")
    command.add_argument("def_file")
    command.add_argument("inst")
    command.add_argument("dx_um", type=float)
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        text = stream.read()
    if arguments.command == "cut-pin":
        text = cut_pin(text, arguments.pin, arguments.number)
    elif arguments.command == "swap-vt":
        text = swap_vt(text, arguments.old, arguments.new)
    else:
        text = move(text, arguments.inst, arguments.dx_um)

    # a new file in place of the old one, which may be a link to the real build
    folder = os.path.dirname(os.path.abspath(arguments.def_file))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as stream:
        stream.write(text)
    os.replace(stream.name, arguments.def_file)


if __name__ == "__main__":
    main()
