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


def remove_islands(text, x_um, y_um, radius_um):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.MULTILINE).group(1))
    start, end = section(text, "COMPONENTS")
    near = set()
    placed = re.compile(r"^\s*- spare_(\d{3})_\w+ \S+ .*?\( (-?\d+) (-?\d+) \)", re.MULTILINE)
    for number, x, y in placed.findall(text[start:end]):
        if abs(int(x) / units - x_um) + abs(int(y) / units - y_um) <= radius_um:
            near.add(number)
    if not near:
        sys.exit(f"damage_def: no island within {radius_um:g} um of ({x_um:g}, {y_um:g})")
    pattern = rf"spare_(?:{'|'.join(sorted(near))})_\w+"
    body, count = re.subn(rf"^\s*- {pattern} [^;]*;\n", "", text[start:end], flags=re.MULTILINE)
    text = text[:start] + body + text[end:]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - count} ;", text,
                  flags=re.MULTILINE)
    start, end = section(text, "NETS")
    low = rf"spare_(?:{'|'.join(sorted(near))})_low"
    body, nets = re.subn(rf"^\s*- {low} [^;]*;\n", "", text[start:end], flags=re.MULTILINE)
    body = re.sub(rf"\( {pattern} \w+ \) ?", "", body)
    text = text[:start] + body + text[end:]
    text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - nets} ;", text, flags=re.MULTILINE)
    print(f"damage_def: islands {', '.join(sorted(near))} removed, {count} spare cells")
    return text


def unchain(text, number):
    start, end = section(text, "COMPONENTS")
    flops = [name for name in re.findall(r"^\s*- (\S+) SDFH", text[start:end], re.MULTILINE)
             if not name.startswith("spare_")]
    start, end = section(text, "NETS")
    nets = text[start:end].split(";")
    scan_in = {}
    scan_out = {}
    for index, statement in enumerate(nets):
        head = statement.split(" + ", 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (SI|QN) \)", head):
            (scan_in if pin == "SI" else scan_out)[inst] = index
    known = set(flops)
    found = 0
    for flop in flops:
        if flop not in scan_in or flop not in scan_out:
            continue
        head = nets[scan_out[flop]].split(" + ", 1)[0]
        following = [inst for inst in re.findall(r"\( (\S+) SI \)", head) if inst in known and inst != flop]
        if not following:
            continue
        found += 1
        if found < number:
            continue
        # the next flip-flop reads what the taken one read, which then feeds no scan input
        moved = f"( {following[0]} SI )"
        nets[scan_out[flop]] = re.sub(re.escape(moved) + " ?", "", nets[scan_out[flop]], count=1)
        before = nets[scan_in[flop]]
        at = before.index(f"( {flop} SI )")
        nets[scan_in[flop]] = before[:at] + moved + " " + before[at:]
        names = [name.replace("\\", "") for name in (flop, following[0])]
        print(f"damage_def: {names[0]} taken out of its chain, {names[1]} now follows its predecessor")
        return text[:start] + ";".join(nets) + text[end:]
    sys.exit(f"damage_def: only {found} flip-flops followed directly by another")


def detach(text, inst, pin):
    start, end = section(text, "NETS")
    escaped = inst.replace("[", "\\[").replace("]", "\\]")
    for name in (escaped, inst):
        body, count = re.subn(rf"\( {re.escape(name)} {re.escape(pin)} \) ?", "", text[start:end], count=1)
        if count:
            print(f"damage_def: {inst} {pin} left unconnected")
            return text[:start] + body + text[end:]
    sys.exit(f"damage_def: no connection of {inst} {pin}")


def use_spare(text, spare, reader, reader_pin, open_output):
    match = re.fullmatch(r"spare_(\d{3})_(\w+)", spare)
    if not match:
        sys.exit(f"damage_def: {spare} is no spare")
    flop = match.group(2).startswith("flop")
    data_pin, out_pin = ("D", "QN") if flop else ("A", "Y")
    low = f"spare_{match.group(1)}_low"
    start, end = section(text, "NETS")
    body = text[start:end]
    escaped = reader.replace("[", "\\[").replace("]", "\\]")
    statements = body.split(";")
    data = None
    for index, statement in enumerate(statements):
        head = statement.split(" + ", 1)[0]
        if f"( {escaped} {reader_pin} )" in head or f"( {reader} {reader_pin} )" in head:
            data = index
    tied = [index for index, statement in enumerate(statements) if re.match(rf"\s*- {low} ", statement)]
    if data is None or not tied:
        sys.exit(f"damage_def: no net on {reader} {reader_pin} or no {low}")
    if f"( {spare} {data_pin} )" not in statements[tied[0]]:
        sys.exit(f"damage_def: {spare} {data_pin} is not on {low}")

    # the spare's data input leaves the tie-low net for the reader's net
    statements[tied[0]] = re.sub(rf"\( {spare} {data_pin} \) ?", "", statements[tied[0]], count=1)
    statements[data] = re.sub(r"^(\s*- \S+)", rf"\1 ( {spare} {data_pin} )", statements[data], count=1)
    added = ""
    if open_output:
        print(f"damage_def: {spare} {data_pin} moved from {low} to the net of {reader} {reader_pin}, "
              f"{spare} {out_pin} left open")
    else:
        pin = f"( {escaped} {reader_pin} )" if f"( {escaped} {reader_pin} )" in statements[data] else \
            f"( {reader} {reader_pin} )"
        statements[data] = statements[data].replace(pin + " ", "", 1).replace(pin, "", 1)
        added = f"\n    - eco_{spare}_out ( {spare} {out_pin} ) {pin} + USE SIGNAL ;"
        print(f"damage_def: {spare} put between the net of {reader} {reader_pin} and that pin, "
              f"its {out_pin} on eco_{spare}_out")
    body = ";".join(statements)
    body = body.rstrip("\n") + added + "\n"
    text = text[:start] + body + text[end:]
    if added:
        text = re.sub(r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) + 1} ;", text, flags=re.MULTILINE)
    return text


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
    command = commands.add_parser("remove-islands")
    command.add_argument("def_file")
    command.add_argument("x_um", type=float)
    command.add_argument("y_um", type=float)
    command.add_argument("radius_um", type=float)
    command = commands.add_parser("unchain")
    command.add_argument("def_file")
    command.add_argument("number", type=int)
    command = commands.add_parser("use-spare")
    command.add_argument("def_file")
    command.add_argument("spare")
    command.add_argument("reader")
    command.add_argument("pin")
    command.add_argument("--open-output", action="store_true")
    command = commands.add_parser("detach")
    command.add_argument("def_file")
    command.add_argument("inst")
    command.add_argument("pin")
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        text = stream.read()
    if arguments.command == "cut-pin":
        text = cut_pin(text, arguments.pin, arguments.number)
    elif arguments.command == "swap-vt":
        text = swap_vt(text, arguments.old, arguments.new)
    elif arguments.command == "move":
        text = move(text, arguments.inst, arguments.dx_um)
    elif arguments.command == "remove-islands":
        text = remove_islands(text, arguments.x_um, arguments.y_um, arguments.radius_um)
    elif arguments.command == "unchain":
        text = unchain(text, arguments.number)
    elif arguments.command == "use-spare":
        text = use_spare(text, arguments.spare, arguments.reader, arguments.pin, arguments.open_output)
    else:
        text = detach(text, arguments.inst, arguments.pin)

    # a new file in place of the old one, which may be a link to the real build
    folder = os.path.dirname(os.path.abspath(arguments.def_file))
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as stream:
        stream.write(text)
    os.replace(stream.name, arguments.def_file)


if __name__ == "__main__":
    main()
