import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+:\d+\]|\[\d+\]|[(){},.;=]")


class NetlistError(Exception):
    pass


def plain(name):
    """Name as the layout database and DEF spell it, without escapes."""
    return name.replace("\\", "")


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    pins = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
                pins[master][pin] = "INOUT"
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return pins


def read_lef_supply_pins(paths):
    """Supply pins of every macro in the LEF files, each with its use
    (POWER or GROUND)."""
    supplies = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                supplies.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                supplies[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return supplies


def read_liberty_functions(paths):
    """Per cell: pin functions, the register's clock, the latch's enable and
    whether it is an integrated clock gate."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if found:
                cell = {"functions": {}, "clocked_on": None, "enable": None, "clock_gate": False,
                        "gate_clock_pin": None}
                cells[found.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"(function|clocked_on|enable)\s*:\s*\"([^\"]*)\"", text)
            if found:
                key, value = found.groups()
                if key == "function" and pin:
                    cell["functions"][pin] = value
                elif key != "function":
                    cell[key] = value
            elif text.startswith("clock_gating_integrated_cell"):
                cell["clock_gate"] = True
            elif re.match(r"clock_gate_clock_pin\s*:\s*true", text) and pin:
                cell["gate_clock_pin"] = pin
    return cells


def inverted_input(expression):
    """For a one-input function, (input, inverted) or None."""
    text = expression.replace(" ", "")
    found = re.fullmatch(r"\(*([A-Za-z_]\w*)\)*", text)
    if found:
        return found.group(1), False
    found = re.fullmatch(r"!\(*([A-Za-z_]\w*)\)*|\(*([A-Za-z_]\w*)\)*'", text)
    if found:
        return found.group(1) or found.group(2), True
    return None


class Netlist:
    """One flat module of a structural netlist: ports, cells and the nets
    that join them."""

    def __init__(self, path, module, lef_pins):
        self.module = module
        self.lef_pins = lef_pins
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.port_of_net = {}
        self._parse(Path(path).read_text())
        self._connect()

    def _find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def net(self, name):
        return self._find(name)

    def _expression(self, tokens, index):
        """Bits of a connection, most significant first."""
        bits = []
        if tokens[index] == "{":
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = self._expression(tokens, index)
                bits += part
            return bits, index + 1
        token = tokens[index]
        index += 1
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return [f"constant:{token}"] * width, index
        name = plain(token).rstrip()
        if index < len(tokens) and re.fullmatch(r"\[\d+\]", tokens[index]):
            return [name + tokens[index]], index + 1
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
        return [name], index

    def _parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        index = 0
        inside = False
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                inside = tokens[index + 1] == self.module
                index = tokens.index(";", index) + 1
                continue
            if not inside:
                index += 1
                continue
            if token == "endmodule":
                inside = False
                index += 1
                continue
            end = tokens.index(";", index)
            statement = tokens[index:end]
            index = end + 1
            if token in ("input", "output", "inout", "wire"):
                body = statement[1:]
                span = None
                if body and re.fullmatch(r"\[\d+:\d+\]", body[0]):
                    high, low = (int(value) for value in body[0][1:-1].split(":"))
                    span = (high, low)
                    body = body[1:]
                for name in body:
                    if name == ",":
                        continue
                    name = plain(name).rstrip()
                    if span:
                        self.buses[name] = span
                    if token != "wire":
                        bits = [name] if not span else [f"{name}[{bit}]" for bit in
                                                        range(min(span), max(span) + 1)]
                        for bit in bits:
                            self.ports[bit] = token
            elif token == "assign":
                equal = statement.index("=")
                left, _ = self._expression(statement, 1)
                right, _ = self._expression(statement, equal + 1)
                for target, source in zip(left, right):
                    self.alias[self._find(target)] = self._find(source)
            else:
                if len(statement) < 3 or statement[2] != "(":
                    raise NetlistError(f"unparsed statement in {self.module}: {' '.join(statement[:8])}")
                master = statement[0]
                name = plain(statement[1])
                pins = {}
                position = 3
                while position < len(statement):
                    if statement[position] == ".":
                        pin = plain(statement[position + 1])
                        if statement[position + 3] == ")":
                            position += 4
                            continue
                        bits, after = self._expression(statement, position + 3)
                        if len(bits) == 1 and pin in self.lef_pins.get(master, {}):
                            pins[pin] = bits[0]
                        else:
                            for offset, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                        position = after + 1
                    else:
                        position += 1
                self.cells[name] = (master, pins)

    def _connect(self):
        for name, (master, pins) in self.cells.items():
            directions = self.lef_pins.get(master)
            if directions is None:
                raise NetlistError(f"no LEF view of {master} (cell {name})")
            for pin, bit in pins.items():
                net = self._find(bit)
                direction = directions.get(pin, "INOUT")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self._find(port)
            self.port_of_net.setdefault(net, []).append(port)
            if direction == "input":
                self.drivers[net] = (None, port)

    def pin_net(self, cell, pin):
        bit = self.cells[cell][1].get(pin)
        return None if bit is None else self._find(bit)

    def master(self, cell):
        return self.cells[cell][0]
