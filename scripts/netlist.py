import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[().,{}:\[\]=]")


class NetlistError(Exception):
    pass


def net_key(token):
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]


def parse_range(tokens, index):
    if tokens[index] != "[":
        return None, index
    high, low = int(tokens[index + 1]), int(tokens[index + 3])
    if low != 0 or tokens[index + 2] != ":" or tokens[index + 4] != "]":
        raise NetlistError(f"unsupported range at {' '.join(tokens[index:index + 5])}")
    return high + 1, index + 5


def parse_connection(tokens, index):
    # a net, a constant or a concatenation, most significant element first
    if tokens[index] == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] != ",":
                nets.append(net_key(tokens[index]))
            index += 1
        return nets, index + 1
    if tokens[index] == ")":
        return [], index
    return [net_key(tokens[index])], index + 1


def parse(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                width, index = parse_range(tokens, 1)
                for name in tokens[index:]:
                    if name != ",":
                        module.ports[net_key(name)] = (tokens[0], width)
            elif tokens[0] == "wire":
                continue
            elif tokens[0] == "assign":
                if len(tokens) != 4 or tokens[2] != "=":
                    raise NetlistError(f"{path}: unparsed assign '{statement.strip()}'")
                module.assigns.append((net_key(tokens[1]), net_key(tokens[3])))
            else:
                if len(tokens) < 3 or tokens[2] != "(":
                    raise NetlistError(f"{path}: unparsed statement '{statement.strip()[:80]}'")
                pins = {}
                index = 3
                while index < len(tokens) and tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != "." or tokens[index + 2] != "(":
                        raise NetlistError(f"{path}: unparsed connection in {tokens[1]}")
                    pin = tokens[index + 1]
                    nets, index = parse_connection(tokens, index + 3)
                    if tokens[index] != ")":
                        raise NetlistError(f"{path}: unparsed connection of {tokens[1]}.{pin}")
                    pins[pin] = nets
                    index += 1
                module.instances.append((tokens[0], net_key(tokens[1]), pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def pin_bits(pins, pin):
    # bit n of a bus pin, from a concatenation written most significant first
    nets = pins.get(pin, [])
    return {len(nets) - 1 - position: net for position, net in enumerate(nets)}
