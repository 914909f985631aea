#!/usr/bin/env python3
"""Nets of a DEF whose names match a pattern and that have no pins, turned into fill: their wires, patches and vias
become FILLS rectangles on their layers, a via as the rectangles of its layers (DEF via fill is not read), and
the nets go."""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_mask_geometry import def_vias, entries, read_lef  # noqa: E402


def fail(message):
    sys.exit(f"def_fills: {message}")


def rectangles(entry, widths, vias, units):
    found = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        statement = statement.rstrip(" ;\n")
        words = statement.split()
        layer = words[0]
        tokens = re.findall(r"\(\s*[^)]*\)|RECT\s*\([^)]*\)|[A-Za-z_][\w\[\]]*", statement[len(layer):])
        previous = None
        for token in tokens:
            if token.startswith("RECT"):
                box = [int(value) for value in re.findall(r"-?\d+", token)]
                found.append((layer, previous[0] + box[0], previous[1] + box[1], previous[0] + box[2], previous[1] + box[3]))
            elif token.startswith("("):
                values = token.strip("() ").split()
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and (x, y) != previous:
                    half = round(widths[layer] * units / 2)
                    found.append((layer, min(x, previous[0]) - half, min(y, previous[1]) - half,
                                  max(x, previous[0]) + half, max(y, previous[1]) + half))
                previous = (x, y)
            else:
                if token not in vias:
                    fail(f"via {token} is not defined")
                for via_layer, box in vias[token]:
                    found.append((via_layer, previous[0] + round(box[0] * units), previous[1] + round(box[1] * units),
                                  previous[0] + round(box[2] * units), previous[1] + round(box[3] * units)))
    return found


def main():
    parser = argparse.ArgumentParser(prog="def_fills.py")
    parser.add_argument("--def", dest="path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    text = open(options.path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths, vias = read_lef(options.lef)
    vias = {**vias, **def_vias(text, units)}
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    body = match.group(2)
    fills = []
    taken = 0
    for name, rest in entries(body).items():
        if not re.fullmatch(options.pattern, name):
            continue
        head = rest.split("+ ROUTED")[0]
        if "(" in head:
            fail(f"net {name} has pins")
        entry = re.search(rf"^\s*- {re.escape(name)}\b.*?;[ \t]*$\n", body, re.S | re.M)
        fills += rectangles(rest, widths, vias, units)
        body = body[:entry.start()] + body[entry.end():]
        taken += 1
    if not taken:
        fail(f"no net matches {options.pattern}")
    head = text[:match.start(1)] + str(int(match.group(1)) - taken) + text[match.end(1):match.start(2)]
    tail = text[match.end(2):]
    lines = [f"FILLS {len(fills)} ;"]
    for fill in fills:
        if fill[0] == "VIA":
            lines.append(f"    - VIA {fill[1]} ( {fill[2]} {fill[3]} ) ;")
        else:
            lines.append("    - LAYER {} RECT ( {} {} ) ( {} {} ) ;".format(*fill))
    lines.append("END FILLS")
    if re.search(r"^FILLS ", tail, re.M):
        fail("the DEF has fills already")
    tail = tail.replace("\nEND DESIGN", "\n" + "\n".join(lines) + "\n\nEND DESIGN", 1)
    open(options.out, "w").write(head + body + tail)
    print(f"def_fills: {taken} nets turned into {len(fills)} fill rectangles")


if __name__ == "__main__":
    main()
