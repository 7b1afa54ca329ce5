"""Flat gate-level netlists of the cluster, their cells' functions from
Liberty, and bit-parallel random simulation of their logic between registers."""
import glob
import gzip
import random
import re

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + IDENTIFIER + r"|\d+'b[01])?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|\d+'b[01])\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;", re.M)


def plain(name):
    """A Verilog identifier without its escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Library:
    """Pin directions and output functions of the kit's cells."""

    def __init__(self, patterns):
        self.cells = {}
        files = sorted({path for pattern in patterns for path in glob.glob(pattern)})
        if not files:
            raise SystemExit(f"netlist: no Liberty files match {patterns}")
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                self._read(stream.read())

    def _read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                cut = re.search(r"\n\s*(timing|internal_power)\s*\(", chunk)
                head = chunk[:cut.start()] if cut else chunk
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body))
            self.cells[name] = {"pins": pins, "sequential": sequential}

    def outputs(self, cell):
        return [pin for pin, (direction, _) in self.cells[cell]["pins"].items() if direction == "output"]

    def function(self, cell, pin):
        return self.cells[cell]["pins"][pin][1]


def compile_function(text):
    """Liberty function to a Python expression over pin names and MASK."""
    text = text.replace("'", "!")
    tokens = re.findall(r"\w+|[!&*|+^()]|\S", text)
    out = []
    for token in tokens:
        if token in ("&", "*"):
            out.append("&")
        elif token in ("|", "+"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("MASK ^")
        elif token in ("(", ")"):
            out.append(token)
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        else:
            out.append(f"P['{token}']")
    # '!' binds tighter than the binary operators: wrap its operand
    expression = " ".join(out)
    return _bind_not(expression)


def _bind_not(expression):
    parts = expression.split(" ")
    result = []
    i = 0
    while i < len(parts):
        if parts[i] == "MASK" and i + 1 < len(parts) and parts[i + 1] == "^":
            operand, i = _operand(parts, i + 2)
            result.append(f"(MASK ^ {operand})")
        else:
            result.append(parts[i])
            i += 1
    return " ".join(result)


def _operand(parts, i):
    if parts[i] == "(":
        depth = 0
        j = i
        while True:
            if parts[j] == "(":
                depth += 1
            elif parts[j] == ")":
                depth -= 1
                if depth == 0:
                    break
            j += 1
        return _bind_not(" ".join(parts[i:j + 1])), j + 1
    if parts[i] == "MASK" and i + 1 < len(parts) and parts[i + 1] == "^":
        operand, j = _operand(parts, i + 2)
        return f"(MASK ^ {operand})", j
    return parts[i], i + 1


class Netlist:
    """Instances with their pins' nets, ports and assigns of one flat module."""

    def __init__(self, path, library):
        with open(path) as stream:
            text = stream.read()
        self.library = library
        self.inputs = []
        self.outputs = []
        for direction, high, low, name in PORT.findall(text):
            name = plain(name)
            bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
            self.instances[plain(name)] = (cell, pins)
        self.assigns = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
        self.index()

    def index(self):
        """Each net's driving pin and loads, again after an edit."""
        library = self.library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = set(library.outputs(cell)) if cell in library.cells else set()
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        return [name for name, (cell, _) in self.instances.items()
                if cell in self.library.cells and self.library.cells[cell]["sequential"]
                and "CLK" in self.instances[name][1] and "QN" in self.library.outputs(cell)]

    def find(self, pattern):
        """Instances whose name matches a glob pattern."""
        expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        return sorted(name for name in self.instances if expression.match(name))


class Simulation:
    """Random values on every register, port and macro output, and each
    net's value from them, one bit a pattern."""

    def __init__(self, netlist, patterns=4096, seed=1, held=None, states=None):
        self.netlist = netlist
        self.mask = (1 << patterns) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.state = {}
        self.compiled = {}
        held = held or {}
        states = states or {}

        # Each free value is drawn from its own name, so that two netlists
        # that share names get the same values there.
        def draw(name):
            return random.Random(f"{seed}:{name}").getrandbits(patterns)

        for port in netlist.inputs:
            self.values[port] = held.get(port, draw(port))
        for name in netlist.registers():
            self.state[name] = states[name] if name in states else draw(name)
            self.values[netlist.instances[name][1]["QN"]] = self.mask ^ self.state[name]
        # clock gates' outputs, macro outputs and undriven nets
        library = netlist.library
        for name, (cell, pins) in netlist.instances.items():
            if cell in library.cells and library.cells[cell]["sequential"]:
                for pin in library.outputs(cell):
                    if pins.get(pin) and pins[pin] not in self.values:
                        self.values[pins[pin]] = draw(pins[pin])
        for net in netlist.loads:
            if net not in self.values and net not in netlist.driver:
                self.values[net] = draw(net)
        self._order()

    def _order(self):
        """Combinational instances in an order that evaluates inputs first."""
        netlist = self.netlist
        library = netlist.library
        pending = {}
        readers = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in library.cells or library.cells[cell]["sequential"]:
                continue
            inputs = [net for pin, net in pins.items() if pin not in library.outputs(cell)]
            waiting = {net for net in inputs if net not in self.values and net in netlist.driver}
            pending[name] = waiting
            for net in waiting:
                readers.setdefault(net, []).append(name)
        ready = [name for name, waiting in pending.items() if not waiting]
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            cell, pins = netlist.instances[name]
            for pin in library.outputs(cell):
                net = pins.get(pin)
                for reader in readers.get(net, []):
                    pending[reader].discard(net)
                    if not pending[reader]:
                        ready.append(reader)
        if len(self.order) != len(pending):
            raise SystemExit(f"netlist: {len(pending) - len(self.order)} gates in loops or unordered")

    def run(self, forced=None):
        """Every net's value; forced maps (instance, pin) to a value read instead of the pin's net."""
        forced = forced or {}
        values = dict(self.values)
        netlist = self.netlist
        library = netlist.library
        for name in self.order:
            cell, pins = netlist.instances[name]
            inputs = {}
            for pin, net in pins.items():
                if (name, pin) in forced:
                    inputs[pin] = forced[(name, pin)]
                elif net in values:
                    inputs[pin] = values[net]
                else:
                    inputs[pin] = 0
            for pin in library.outputs(cell):
                if pin not in pins:
                    continue
                key = (cell, pin)
                if key not in self.compiled:
                    function = library.function(cell, pin)
                    if function is None:
                        raise SystemExit(f"netlist: {cell} {pin} has no function")
                    self.compiled[key] = compile(compile_function(function), key[0], "eval")
                values[pins[pin]] = eval(self.compiled[key], {"MASK": self.mask, "P": inputs})
        for left, right in netlist.assigns.items():
            values[left] = values.get(right, 0)
        return values

    def next_state(self, values, register):
        """The value a register takes at the next edge in the functional mode."""
        pins = self.netlist.instances[register][1]
        return values.get(pins["D"], 0)
