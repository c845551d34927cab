"""Flat gate-level netlists of the block, their logic and random simulation.

Names follow OpenDB: an escaped identifier keeps its brackets as \\[ and \\],
and a bit of a declared bus is name[index].
"""
import glob
import gzip
import hashlib
import random
import re

TOKEN = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+"
                   r"|\d+|[()\[\]{}.,;:=]", re.S)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICGx")
TIE = re.compile(r"^TIE(HI|LO)x")


def odb_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def base_register_name(name):
    """Register name without the cell suffix that Yosys appends ($_DFF_P_ and the like)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Library:
    """Pin directions and output functions of the standard cells and macros."""

    def __init__(self, patterns):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        for pattern in patterns:
            for path in sorted(glob.glob(pattern)):
                self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        bus_width = {}
        bus = None
        with opener(path, "rt") as source:
            for line in source:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    self.outputs.setdefault(cell, [])
                    self.inputs.setdefault(cell, [])
                    bus = None
                    continue
                match = re.match(r"type\s*\(\s*(\w+)\s*\)", line)
                if match:
                    bus_width[match.group(1)] = None
                    continue
                match = re.match(r"bit_width\s*:\s*(\d+)", line)
                if match and bus_width:
                    last = list(bus_width)[-1]
                    if bus_width[last] is None:
                        bus_width[last] = int(match.group(1))
                    continue
                match = re.match(r"bus\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    bus = match.group(1)
                    continue
                match = re.match(r"bus_type\s*:\s*\"?(\w+)\"?", line)
                if match and bus:
                    pin = (bus, bus_width.get(match.group(1)))
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    direction = match.group(1)
                    names = [pin]
                    if isinstance(pin, tuple):
                        names = [f"{pin[0]}[{index}]" for index in range(pin[1])]
                    for name in names:
                        table = self.outputs if direction == "output" else self.inputs
                        if name not in table[cell]:
                            table[cell].append(name)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and isinstance(pin, str) and direction == "output":
                    self.functions[(cell, pin)] = match.group(1)

    def kind(self, cell):
        if SEQUENTIAL.match(cell):
            return "flop"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if TIE.match(cell):
            return "tie"
        if cell not in self.outputs or not self.outputs[cell]:
            return "physical"
        if all((cell, pin) in self.functions for pin in self.outputs[cell]):
            return "logic"
        return "macro"

    def python_function(self, cell, pin):
        """The output's Liberty function as a Python expression over a dict v of pin values."""
        text = self.functions[(cell, pin)]
        expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v['{m.group(0)}']", text)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        return expression


class Netlist:
    """One flat module: instances with their pin nets, ports, and net drivers and loads."""

    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        with open(path) as source:
            self._parse(source.read())
        for name, (cell, pins) in self.cells.items():
            if cell not in library.outputs and any(pins.values()):
                raise KeyError(f"cell {cell} of {name} is in no Liberty file")
            outputs = set(self.library.outputs.get(cell, []))
            for pin, net in pins.items():
                if net is None or net.startswith("1'"):
                    continue
                if pin in outputs:
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, bits) in self.ports.items():
            for net in bits:
                if direction == "input":
                    self.drivers[net] = ("", net)
                else:
                    self.loads.setdefault(net, []).append(("", net))

    def _parse(self, text):
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("(*", "/*", "//"))]
        widths = {}
        position = 0

        def expression(start):
            """Nets of a pin's connection, most significant bit first."""
            token = tokens[start]
            if token == "{":
                bits = []
                index = start + 1
                while tokens[index] != "}":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    part, index = expression(index)
                    bits.extend(part)
                return bits, index + 1
            if token == ")":
                return [], start
            if "'" in token:
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], start + 1
            name = odb_name(token)
            if tokens[start + 1] == "[":
                low = tokens[start + 2]
                if tokens[start + 3] == ":":
                    high, low = int(tokens[start + 2]), int(tokens[start + 4])
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 6
                return [f"{name}[{low}]"], start + 4
            if name in widths:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 1
            return [name], start + 1

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                position = tokens.index(";", position) + 1 if token == "module" else position + 1
                continue
            if token in ("input", "output", "wire", "inout"):
                end = tokens.index(";", position)
                part = tokens[position + 1:end]
                span = None
                if part and part[0] == "[":
                    span = (int(part[1]), int(part[3]))
                    part = part[5:]
                for name in part:
                    if name == ",":
                        continue
                    name = odb_name(name)
                    if span:
                        widths[name] = span
                    if token != "wire":
                        if span:
                            high, low = span
                            step = -1 if high >= low else 1
                            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                        else:
                            bits = [name]
                        self.ports[name] = (token, bits)
                position = end + 1
                continue
            if token == "assign":
                end = tokens.index(";", position)
                left, index = expression(position + 1)
                right, _ = expression(index + 1)
                for target, source in zip(left, right):
                    name = f"assign_{target}"
                    self.cells[name] = ("BUFx2_ASAP7_75t_L", {"A": source, "Y": target})
                position = end + 1
                continue
            cell = token
            name = odb_name(tokens[position + 1])
            index = position + 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1]
                bits, index = expression(index + 3)
                index += 1
                if len(bits) <= 1:
                    pins[pin] = bits[0] if bits else None
                else:
                    for offset, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            self.cells[name] = (cell, pins)
            position = index + 2

    def kind(self, name):
        return self.library.kind(self.cells[name][0])

    def registers(self):
        return {name for name in self.cells if self.kind(name) == "flop"}

    def endpoints(self):
        """{key: net}: every register's D, every macro and clock gate input, every output port bit."""
        points = {}
        for name, (cell, pins) in self.cells.items():
            kind = self.library.kind(cell)
            if kind == "flop":
                points[("register", base_register_name(name))] = pins.get("D")
            elif kind == "clock_gate":
                for pin in ("ENA", "SE"):
                    points[("clock_gate", name, pin)] = pins.get(pin)
            elif kind == "macro":
                for pin in self.library.inputs[cell]:
                    if pin in pins and pin != "clk":
                        points[("macro", name, pin)] = pins.get(pin)
        for name, (direction, bits) in self.ports.items():
            if direction == "output":
                for net in bits:
                    points[("output", net)] = net
        return points

    def leaf(self, net):
        """Key of the value that a register, port, macro or clock gate gives the net, or None for logic."""
        if net.startswith("1'"):
            return ("constant", net)
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "":
            return ("port", net)
        kind = self.kind(name)
        if kind == "flop":
            return ("register", base_register_name(name), pin)
        if kind in ("macro", "clock_gate"):
            return (kind, name, pin)
        return None

    def order(self):
        """Logic and tie cells, each after the cells that drive its inputs."""
        ready = []
        waiting = {}
        users = {}
        for name, (cell, pins) in self.cells.items():
            if self.library.kind(cell) not in ("logic", "tie"):
                continue
            inputs = [net for pin, net in pins.items() if pin in self.library.inputs[cell] and net]
            pending = {net for net in inputs if self.leaf(net) is None}
            if pending:
                waiting[name] = len(pending)
                for net in pending:
                    users.setdefault(net, []).append(name)
            else:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            cell, pins = self.cells[name]
            for pin in self.library.outputs[cell]:
                for user in users.get(pins.get(pin), []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if any(waiting.values()):
            raise ValueError("combinational loop in the netlist")
        return ordered


class Simulation:
    """Random patterns over the leaves, one bit a pattern, and every net's value."""

    def __init__(self, width, seed="jaipur_sfg"):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.cache = {}
        self.compiled = {}

    def leaf_value(self, key):
        if key[0] == "constant":
            return self.mask if key[1].endswith("1") else 0
        if key[0] == "undriven":
            return 0
        if key in self.cache:
            return self.cache[key]
        digest = hashlib.sha256((self.seed + repr(key)).encode()).digest()
        generator = random.Random(digest)
        quarter = self.width // 4
        words = [generator.getrandbits(quarter) for _ in range(6)]
        # Uniform, sparse, dense and uniform again, so that wide equalities
        # and long AND terms are reached too
        value = words[0]
        value |= (words[1] & words[2] & words[3]) << quarter
        value |= (words[3] | words[4] | words[5]) << (2 * quarter)
        value |= generator.getrandbits(self.width - 3 * quarter) << (3 * quarter)
        self.cache[key] = value
        return value

    def function(self, library, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = eval(f"lambda v: ({library.python_function(cell, pin)})")
        return self.compiled[key]

    def run(self, netlist):
        values = {}

        def value(net):
            if net in values:
                return values[net]
            key = netlist.leaf(net)
            if key is None:
                raise ValueError(f"net {net} read before it is driven")
            values[net] = self.leaf_value(key)
            return values[net]

        library = netlist.library
        for name in netlist.order():
            cell, pins = netlist.cells[name]
            if library.kind(cell) == "tie":
                for pin in library.outputs[cell]:
                    if pins.get(pin):
                        values[pins[pin]] = self.mask if cell.startswith("TIEHI") else 0
                continue
            inputs = {pin: value(pins[pin]) if pins.get(pin) else 0 for pin in library.inputs[cell]}
            for pin in library.outputs[cell]:
                if pins.get(pin):
                    values[pins[pin]] = self.function(library, cell, pin)(inputs) & self.mask
        return values, value


def structure(netlist, constants=None):
    """{net: hash} of the logic behind each net: cell functions and leaves, with buffers left out."""
    constants = constants or {}
    library = netlist.library
    hashes = {}

    def value(net):
        if net is None:
            return 0
        if net not in hashes:
            key = netlist.leaf(net)
            hashes[net] = hash(("constant", constants[key]) if key in constants else key)
        return hashes[net]

    for name in netlist.order():
        cell, pins = netlist.cells[name]
        if library.kind(cell) == "tie":
            for pin in library.outputs[cell]:
                if pins.get(pin):
                    hashes[pins[pin]] = hash(("constant", "1" if cell.startswith("TIEHI") else "0"))
            continue
        inputs = tuple(value(pins.get(pin)) for pin in library.inputs[cell])
        for pin in library.outputs[cell]:
            if pins.get(pin):
                function = library.functions[(cell, pin)]
                hashes[pins[pin]] = inputs[0] if function == "A" else hash((function, inputs))
    return hashes, value


def write_logic(netlist, path, module, leaves, outputs, internal, constants=None):
    """The netlist's logic alone as a module: leaves in, the given nets out.

    leaves maps leaf keys to input names, which both sides share; outputs
    lists (port, net) pairs; internal prefixes this side's own nets, so that
    no two sides match by name inside.
    """
    constants = constants or {}
    names = {}

    def name(net):
        if net is None:
            return "1'b0"
        if net.startswith("1'"):
            return net
        if net in names:
            return names[net]
        key = netlist.leaf(net)
        if key is not None and key in constants:
            names[net] = f"1'b{constants[key]}"
        elif key is not None and key[0] in ("constant", "undriven"):
            names[net] = "1'b1" if key[0] == "constant" and net.endswith("1") else "1'b0"
        elif key is not None:
            names[net] = leaves[key]
        else:
            names[net] = f"{internal}{len(names)}"
        return names[net]

    library = netlist.library
    body = []
    for cell_name, (cell, pins) in netlist.cells.items():
        kind = library.kind(cell)
        if kind == "tie":
            for pin in library.outputs[cell]:
                if pins.get(pin):
                    body.append(f"  assign {name(pins[pin])} = 1'b{1 if cell.startswith('TIEHI') else 0};")
            continue
        if kind != "logic":
            continue
        connections = [f".{pin}({name(net)})" for pin, net in pins.items() if net is not None]
        body.append(f"  {cell} {internal}cell{len(body)} ({', '.join(connections)});")
    assigns = [f"  assign {port} = {name(net)};" for port, net in outputs]
    wires = sorted(value for value in names.values() if value.startswith(internal))
    with open(path, "w") as out:
        ports = list(leaves.values()) + [port for port, _ in outputs]
        out.write(f"module {module} ({', '.join(ports)});\n")
        for port in leaves.values():
            out.write(f"  input {port};\n")
        for port, _ in outputs:
            out.write(f"  output {port};\n")
        for wire in wires:
            out.write(f"  wire {wire};\n")
        out.write("\n".join(body + assigns) + "\nendmodule\n")
