# Netlist and kit helpers

import json
import os
import re
import subprocess
from collections import defaultdict

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|([()\[\]{},;.:=#])"
)
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(COMMENTS.sub(" ", text)):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '1'b0' and '1'b1'."""
    width, base, digits = CONSTANT.fullmatch(text).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = digits
    elif base.lower() == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xz?" else d * 4 for d in digits)
    elif base.lower() == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xz?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for name in self.port_order:
            if self.ports[name] == direction:
                found.extend(self.bits(name))
        return found


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.stream[index] if index < len(self.stream) else ("end", None)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of the netlist")
        if value is not None and token[1] != value:
            raise NetlistError("expected %r, found %r near token %d" % (value, token[1], self.position))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def reference(self, netlist):
        kind, value = self.take()
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits("32'd" + value)
        if value == "{":
            parts = []
            while True:
                parts.extend(self.reference(netlist))
                if self.take()[1] == "}":
                    return parts
        if kind != "name":
            raise NetlistError("unexpected %r in a connection" % value)
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return ["%s[%d]" % (value, index) for index in range(first, last + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, first)]
        return netlist.bits(value)

    def parse(self, top=None):
        modules = {}
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                netlist = self.module()
                modules[netlist.module] = netlist
        if not modules:
            raise NetlistError("no module in the netlist")
        if top is None:
            instantiated = {instance[0] for netlist in modules.values() for instance in netlist.instances}
            tops = [name for name in modules if name not in instantiated]
            top = tops[-1] if tops else list(modules)[-1]
        if top not in modules:
            raise NetlistError("no module %s in the netlist" % top)
        return modules[top]

    def module(self):
        netlist = Netlist()
        netlist.module = self.take()[1]
        if self.peek()[1] == "(":
            self.skip_group()
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return netlist
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(netlist, value)
            elif value == "assign":
                while True:
                    left = self.reference(netlist)
                    self.take("=")
                    right = self.reference(netlist)
                    if len(left) != len(right):
                        raise NetlistError("assign of %d bits from %d" % (len(left), len(right)))
                    netlist.assigns.extend(zip(left, right))
                    if self.take()[1] == ";":
                        break
            elif kind == "name":
                self.instance(netlist, value)
            else:
                raise NetlistError("unexpected %r in module %s" % (value, netlist.module))

    def declaration(self, netlist, keyword):
        width = None
        while self.peek()[1] in ("wire", "reg", "signed", "logic"):
            self.take()
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.take()[1]
            if width is not None:
                netlist.vectors[name] = width
            if keyword in ("input", "output", "inout"):
                if name not in netlist.ports:
                    netlist.port_order.append(name)
                netlist.ports[name] = keyword
            if self.take()[1] == ";":
                return

    def instance(self, netlist, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()[1]
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.reference(netlist)
                self.take(")")
                if self.take()[1] == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        netlist.instances.append((cell, name, pins))


def read_netlist(path, top=None):
    with open(path) as handle:
        return Parser(handle.read()).parse(top)


def read_directions(liberty_paths):
    """Pin directions of every cell in the Liberty files, as {cell: {pin: direction}}."""
    directions = defaultdict(dict)
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    for path in liberty_paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                found = group.match(line)
                if found:
                    if found.group(1) == "cell":
                        cell, pin = found.group(2), None
                    else:
                        pin = found.group(2)
                    continue
                found = direction.match(line)
                if found and cell and pin:
                    directions[cell][pin.split("[")[0]] = found.group(1)
    return directions


class Connectivity:
    """Drivers and loads of every net bit, assigns folded into single nets."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in netlist.assigns:
            left, right = root(left), root(right)
            if left != right:
                if left.startswith("1'b"):
                    left, right = right, left
                alias[left] = right
        self.root = root
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.cells = {}
        unknown = set()
        for cell, name, pins in netlist.instances:
            self.cells[name] = (cell, pins)
            if cell not in directions:
                unknown.add(cell)
                continue
            for pin, nets in pins.items():
                kind = directions[cell].get(pin)
                for index, net in enumerate(nets):
                    entry = (name, pin, len(nets) - 1 - index)
                    if kind == "output":
                        self.drivers[root(net)].append(entry)
                    else:
                        self.loads[root(net)].append(entry)
        self.unknown_cells = sorted(unknown)
        self.input_ports = {root(bit): bit for bit in netlist.port_bits("input")}
        self.output_ports = defaultdict(list)
        for bit in netlist.port_bits("output"):
            self.output_ports[root(bit)].append(bit)

    def net(self, instance, pin):
        nets = self.cells[instance][1].get(pin, [])
        if len(nets) != 1:
            return None
        return self.root(nets[0])


class Kit:
    """Standard-cell and memory views of the process kit."""

    def __init__(self, design_file="design.json", corner="slow_1p08V_125C"):
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise NetlistError("PDK_ROOT is not set")
        base = os.path.join(root, "ihp-sg13g2", "libs.ref")
        with open(design_file) as handle:
            self.macros = json.load(handle)["macros"]
        self.cell_liberty = os.path.join(base, "sg13g2_stdcell", "lib", "sg13g2_stdcell_%s.lib" % corner)
        self.macro_liberty = [os.path.join(base, "sg13g2_sram", "lib", "%s_%s.lib" % (macro, corner)) for macro in self.macros]
        sram = os.path.join(base, "sg13g2_sram", "verilog")
        self.macro_models = [os.path.join(sram, macro + ".v") for macro in self.macros]
        self.macro_models.append(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
        self.clock_gate_model = os.path.join("tb", "models", "sg13g2_slgcp_1.v")
        missing = [path for path in [self.cell_liberty, self.clock_gate_model] + self.macro_liberty + self.macro_models
                   if not os.path.exists(path)]
        if missing:
            raise NetlistError("missing kit or model files: " + ", ".join(missing))

    def liberty(self):
        return [self.cell_liberty] + self.macro_liberty

    def write_cell_models(self, path):
        """Write zero-delay cell models from Liberty. The clock gates are left out there."""
        result = subprocess.run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s"
                                 % (self.cell_liberty, path)], capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.exists(path):
            raise NetlistError("cell models from Liberty failed: " + result.stderr[-2000:])
        return [path, self.clock_gate_model] + self.macro_models
