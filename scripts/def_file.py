import os
import re

QUARTER_TURNS = ("E", "W", "FE", "FW")


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self):
        return [pin for pin, use in self.pins.items() if use not in ("POWER", "GROUND")]


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, masters):
        master = masters[self.master]
        width, height = (master.height, master.width) if self.orient in QUARTER_TURNS else (master.width, master.height)
        return self.x, self.y, self.x + width, self.y + height


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.ports = {}


def plain(name):
    """A DEF name without the escapes of its brackets."""
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"no abstract {path}")
        master = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if line.startswith("MACRO ") and len(words) > 1:
                master = Master(words[1])
                masters[master.name] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                master.pins[pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    for master in masters.values():
        if master.width is None:
            raise LayoutError(f"no size of {master.name}")
    return masters


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        return None
    return text[start.end():end.start()]


def read_def(path, with_nets=True):
    if not os.path.isfile(path):
        raise LayoutError(f"no layout {path}")
    text = open(path, errors="replace").read()
    layout = Layout()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not design or not units or not die:
        raise LayoutError(f"no design name, units or die area in {path}")
    layout.design = design.group(1)
    layout.units = float(units.group(1))
    layout.die = tuple(int(value) / layout.units for value in die.groups())

    body = sections(text, "COMPONENTS")
    if body is None:
        raise LayoutError(f"no COMPONENTS section in {path}")
    placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"unparsed component in {path}: {statement.strip()[:80]}")
        found = placement.search(statement)
        if found:
            status, x, y, orient = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
            layout.components[plain(words[1])] = Component(plain(words[1]), words[2], status, x / layout.units,
                                                           y / layout.units, orient)
        else:
            layout.components[plain(words[1])] = Component(plain(words[1]), words[2], "UNPLACED", None, None, None)
    if not with_nets:
        return layout

    body = sections(text, "PINS") or ""
    for statement in body.split(";"):
        found = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
        if found:
            layout.ports[plain(found.group(1))] = plain(found.group(2))

    body = sections(text, "NETS")
    if body is None:
        raise LayoutError(f"no NETS section in {path}")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    for statement in body.split(";"):
        head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise LayoutError(f"unparsed net in {path}: {statement.strip()[:80]}")
        net = plain(words[1])
        members = [(plain(inst), pin) for inst, pin in connection.findall(head)]
        layout.nets[net] = members
        for inst, pin in members:
            if inst != "PIN":
                layout.pin_net[(inst, pin)] = net
    return layout
