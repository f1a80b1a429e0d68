#!/usr/bin/env python3
"""Nets of the 2.1 netlist that the report window fix needs, found by their function.

Every net of the base netlist is simulated with random values on the ports and on the outputs of registers and
macros. A needed function is written below over register outputs, which keep their RTL names, and each base net
whose values equal the function or its complement is then compared with it on every combination of its support.
Gate and net names of the base are not used, since synthesis names them freely.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllr", "sg13g2_dlhq", "sg13g2_dlhr", "sg13g2_slgcp",
              "sg13g2_lgcp", "sg13g2_sdfbbp", "sg13g2_dfrbpq", "sg13g2_sdfrbpq", "RM_IHPSG13")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
NO_OUTPUT = ("sg13g2_antennanp", "sg13g2_fill", "sg13g2_decap")
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
SUPPORT = 20
CANDIDATES = 8


class Netlist:
    """One flat module: instances, their pins and the driver of each net."""

    def __init__(self, path, directions):
        self.masters = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in split_statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                for name in port_names(words[1]):
                    (self.inputs if keyword == "input" else self.outputs).append(name)
            elif keyword in ("wire", "inout"):
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.aliases[identifier(left)] = identifier(right)
            else:
                master = keyword
                match = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", words[1], re.S)
                if not match:
                    sys.exit("find_nets: cannot read the statement '%s' in %s" % (statement[:80], path))
                name = identifier(match.group(1))
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", match.group(2)):
                    if not net.strip():
                        continue
                    if pin in directions.get(master, {}) or pin + "[0]" not in directions.get(master, {}):
                        pins[pin] = identifier(net)
                        continue
                    width = len([other for other in directions[master] if other.startswith(pin + "[")])
                    bits = bus_bits(net, width)
                    for bit, bit_net in enumerate(bits):
                        pins["%s[%d]" % (pin, bit)] = bit_net
                self.masters[name] = master
                self.pins[name] = pins
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, pins in self.pins.items():
            master = self.masters[name]
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit("find_nets: no direction for %s/%s of %s" % (master, pin, name))
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.aliases.items():
            self.loads[right].append(("assign", left))

    def is_buffer(self, name):
        return self.masters[name].startswith(BUFFERS)

    def is_sequential(self, name):
        return self.masters[name].startswith(SEQUENTIAL)

    def root(self, net):
        """Follow buffers up to the net that carries the same value at its source."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            inst, _ = self.driver[net]
            if inst == "port" or not self.is_buffer(inst):
                break
            net = self.pins[inst]["A"]
        return net


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return statements


def bus_bits(text, width):
    """Nets of a bus connection, bit 0 first."""
    text = text.strip()
    if text.startswith("{"):
        items = []
        for item in re.findall(r"\\\S+|[^,{}\s]+", text[1:-1]):
            items.append(identifier(item))
        if len(items) != width:
            sys.exit("find_nets: a bus of %d bits gets %d nets" % (width, len(items)))
        return list(reversed(items))
    name = identifier(text)
    return ["%s[%d]" % (name, bit) for bit in range(width)]


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def port_names(declaration):
    declaration = declaration.strip()
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
    names = []
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        for name in match.group(3).split(","):
            for bit in range(min(high, low), max(high, low) + 1):
                names.append("%s[%d]" % (identifier(name), bit))
    else:
        names = [identifier(name) for name in declaration.split(",")]
    return names


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions on the input pins."""
    functions = defaultdict(dict)
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"IQ|int_|CLK", text):
                        continue
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression.strip() == "0":
                        expression = "0"
                    elif expression.strip() == "1":
                        expression = "MASK"
                    functions[cell][pin] = compile("(%s) & MASK" % expression, cell, "eval")
    return functions


def leaf_value(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERNS:
        digest += hashlib.sha256(("%s/%d" % (name, counter)).encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


def simulate(netlist, functions, bias=None):
    """Values of every net from random values on ports and on the outputs of registers and macros."""
    bias = bias or {}
    values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
    for name in netlist.inputs:
        values[name] = leaf_value("port " + name)
    for name, master in netlist.masters.items():
        if netlist.is_sequential(name) or master not in functions:
            for pin, net in netlist.pins[name].items():
                if netlist.directions.get(master, {}).get(pin) == "OUTPUT":
                    values[net] = bias.get(net, leaf_value("cell %s %s" % (name, pin)))

    def value(net, depth=0):
        if net in values:
            return values[net]
        if net in netlist.aliases:
            values[net] = value(netlist.aliases[net], depth + 1)
            return values[net]
        if net not in netlist.driver:
            values[net] = 0
            return 0
        inst, pin = netlist.driver[net]
        master = netlist.masters[inst]
        arguments = {"MASK": MASK}
        for input_pin, input_net in netlist.pins[inst].items():
            if netlist.directions[master].get(input_pin) != "OUTPUT":
                arguments[input_pin] = value(input_net, depth + 1)
        values[net] = eval(functions[master][pin], {}, arguments)
        return values[net]

    sys.setrecursionlimit(100000)
    for net in list(netlist.driver):
        value(net)
    return values


def leaf_names(netlist, functions):
    """Name of the leaf behind each net that a port, register or macro drives."""
    names = {}
    for name in netlist.inputs:
        names[name] = "port " + name
    for name, master in netlist.masters.items():
        if netlist.is_sequential(name) or master not in functions:
            for pin, net in netlist.pins[name].items():
                if netlist.directions.get(master, {}).get(pin) == "OUTPUT":
                    names[net] = "cell %s %s" % (name, pin)
    return names


class Cone:
    """Exact values of one netlist's nets over all combinations of a few leaves."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaf_names(netlist, functions)
        self.supports = {}

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        if net in self.leaves:
            result = frozenset([self.leaves[net]])
        elif net in self.netlist.aliases:
            result = self.support(self.netlist.aliases[net])
        elif net not in self.netlist.driver or net.startswith("1'"):
            result = frozenset()
        else:
            inst, _ = self.netlist.driver[net]
            result = frozenset()
            for pin, input_net in self.netlist.pins[inst].items():
                if self.netlist.directions[self.netlist.masters[inst]].get(pin) != "OUTPUT":
                    part = self.support(input_net)
                    if part is None:
                        result = None
                        break
                    result = result | part
                    if len(result) > SUPPORT:
                        result = None
                        break
        self.supports[net] = result
        return result

    def values(self, net, columns, memo):
        if net in memo:
            return memo[net]
        if net in self.leaves:
            result = columns[self.leaves[net]]
        elif net in self.netlist.aliases:
            result = self.values(self.netlist.aliases[net], columns, memo)
        elif net in ("1'b0", "1'h0") or net not in self.netlist.driver:
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = columns["MASK"]
        else:
            inst, pin = self.netlist.driver[net]
            master = self.netlist.masters[inst]
            arguments = {"MASK": columns["MASK"]}
            for input_pin, input_net in self.netlist.pins[inst].items():
                if self.netlist.directions[master].get(input_pin) != "OUTPUT":
                    arguments[input_pin] = self.values(input_net, columns, memo)
            result = eval(self.functions[master][pin], {}, arguments)
        memo[net] = result
        return result


def truth_columns(leaves):
    """Bit patterns that together hold every combination of the leaves."""
    size = 1 << max(len(leaves), 3)
    columns = {"MASK": (1 << size) - 1}
    for position, leaf in enumerate(sorted(leaves)):
        if position < 3:
            byte = (0xAA, 0xCC, 0xF0)[position]
            data = bytes([byte]) * (size // 8)
        else:
            half = (1 << position) // 8
            data = (b"\x00" * half + b"\xff" * half) * (size // (16 * half))
        columns[leaf] = int.from_bytes(data, "little")
    return columns


def exactly_equal(patched_cone, patched_net, released_cone, released_net):
    patched_support = patched_cone.support(patched_net)
    released_support = released_cone.support(released_net)
    if patched_support is None or released_support is None:
        return False
    leaves = patched_support | released_support
    if len(leaves) > SUPPORT:
        return False
    columns = truth_columns(leaves)
    return patched_cone.values(patched_net, columns, {}) == released_cone.values(released_net, columns, {})




# Needed functions, over the register outputs of the base
# DECODE is state 1 of the register slave. Window close, clean and the clean count are registers of the ring.
def equals(leaves, prefix, width, value):
    result = leaves["MASK"]
    for bit in range(width):
        signal = leaves["%s[%d]" % (prefix, bit)]
        result &= signal if (value >> bit) & 1 else ~signal & leaves["MASK"]
    return result


def decode(leaves):
    return equals(leaves, "u_axi_slave.state", 3, 1)


def events_address(leaves):
    return equals(leaves, "u_axi_slave.hold_address", 10, 9)


def write_events(leaves):
    return (decode(leaves) & leaves["u_axi_slave.hold_write"] & leaves["u_axi_slave.hold_low_byte"]
            & events_address(leaves))


def report(leaves):
    return leaves["u_ring.u_writer.window_clean"] & equals(leaves, "u_ring.u_scheduler.clean_count", 4, 11)


FUNCTIONS = [
    ("decode", "the slave is in DECODE", decode),
    ("events_address", "the held address is EVENTS", events_address),
    ("decode_events", "DECODE with the EVENTS address", lambda v: decode(v) & events_address(v)),
    ("write_events", "a low-byte write of EVENTS in DECODE", write_events),
    ("clear_0", "clear of bit 0 (must exist: the base clears bit 0 so)",
     lambda v: write_events(v) & v["u_axi_slave.hold_data[0]"]),
    ("clear_2", "clear of bit 2", lambda v: write_events(v) & v["u_axi_slave.hold_data[2]"]),
    ("hold_data_2", "bit 2 of the held write data", lambda v: v["u_axi_slave.hold_data[2]"]),
    ("read_decode", "a read in DECODE", lambda v: decode(v) & ~v["u_axi_slave.hold_write"] & v["MASK"]),
    ("read_events", "a read of EVENTS in DECODE",
     lambda v: decode(v) & ~v["u_axi_slave.hold_write"] & events_address(v)),
    ("window_close", "a window closes", lambda v: v["u_ring.u_writer.window_close"]),
    ("report", "the closing window carries the report bit", report),
    ("report_close", "a report window closes", lambda v: v["u_ring.u_writer.window_close"] & report(v)),
    ("clean_close", "a clean window closes",
     lambda v: v["u_ring.u_writer.window_close"] & v["u_ring.u_writer.window_clean"]),
    ("count_11", "the clean count is 11", lambda v: equals(v, "u_ring.u_scheduler.clean_count", 4, 11)),
]
REQUIRED = ("clear_0",)
READ_REGISTER = "u_axi_slave.axi_rdata[2]"


def function_of(role, table):
    return [function for name, _, function in table if name == role][0]


def cone_pins(netlist, net):
    """Input pins of the combinational cone that drives a net, nearest first."""
    pins = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop(0)
        if current in seen or current not in netlist.driver:
            continue
        seen.add(current)
        inst, _ = netlist.driver[current]
        if inst == "port" or netlist.is_sequential(inst):
            continue
        master = netlist.masters[inst]
        for pin, input_net in sorted(netlist.pins[inst].items()):
            if netlist.directions[master].get(pin) != "OUTPUT":
                pins.append((inst, pin, input_net))
                pending.append(input_net)
    return pins


def evaluate(netlist, functions, values, net, changed_pin, override, memo=None):
    """Value of a net once one input pin of its cone reads another value."""
    if memo is None:
        memo = {}
    if net in memo:
        return memo[net]
    inst, pin = netlist.driver.get(net, ("port", None))
    if inst == "port" or netlist.is_sequential(inst) or netlist.masters[inst] not in functions:
        return values[net]
    master = netlist.masters[inst]
    arguments = {"MASK": MASK}
    for input_pin, input_net in netlist.pins[inst].items():
        if netlist.directions[master].get(input_pin) == "OUTPUT":
            continue
        if (inst, input_pin) == changed_pin:
            arguments[input_pin] = override
        else:
            arguments[input_pin] = evaluate(netlist, functions, values, input_net, changed_pin, override, memo)
    memo[net] = eval(functions[master][pin], {}, arguments)
    return memo[net]


def register_outputs(netlist):
    """Output net and leaf name of each register, by the register's RTL name."""
    outputs = {}
    for name, master in netlist.masters.items():
        if netlist.is_sequential(name) and "Q" in netlist.pins[name]:
            outputs[name.split("$")[0]] = (netlist.pins[name]["Q"], "cell %s Q" % name)
    return outputs


class Reads(dict):
    """Register values that also record which registers a function reads."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.read = set()

    def __getitem__(self, key):
        self.read.add(key)
        return super().__getitem__(key)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the base layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF files that give pin directions")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files that give cell functions")
    parser.add_argument("--output", required=True, help="Tcl table of the nets found")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    netlist = Netlist(arguments.netlist, directions)
    functions = read_functions(arguments.liberty)
    print("find_nets: %d cells in %s" % (len(netlist.masters), arguments.netlist))

    # Simulate every net
    values = simulate(netlist, functions)
    outputs = register_outputs(netlist)
    leaves = {"MASK": MASK}
    for name, (net, _) in outputs.items():
        leaves[name] = values[net]
    index = defaultdict(list)
    for net, value in values.items():
        if net in netlist.driver and netlist.driver[net][0] != "port":
            index[value].append(net)
    print("find_nets: %d nets simulated on %d random patterns" % (len(values), PATTERNS))

    # Compare each function with the nets of equal values, on every combination of both supports
    cone = Cone(netlist, functions)
    found = {}
    status = 0
    for role, meaning, function in FUNCTIONS:
        reads = Reads(leaves)
        try:
            target = function(reads) & MASK
        except KeyError as error:
            sys.exit("find_nets: no register %s in the base netlist" % error)
        used = set(outputs[name][1] for name in reads.read if name != "MASK")
        matches = []
        for polarity, value in (("true", target), ("inverted", ~target & MASK)):
            for net in index.get(value, []):
                support = cone.support(net)
                if support is None or len(support | used) > SUPPORT:
                    continue
                columns = truth_columns(support | used)
                exact = {"MASK": columns["MASK"]}
                for name, (_, leaf) in outputs.items():
                    if leaf in columns:
                        exact[name] = columns[leaf]
                expected = function(exact) & columns["MASK"]
                if polarity == "inverted":
                    expected = ~expected & columns["MASK"]
                if cone.values(net, columns, {}) != expected:
                    continue
                driver, pin = netlist.driver[net]
                matches.append((len(netlist.loads.get(net, [])), net, polarity, netlist.masters[driver]))
        matches.sort()
        found[role] = matches
        print("find_nets: %-15s %-45s %d nets" % (role, meaning, len(matches)))
        for loads, net, polarity, master in matches[:6]:
            print("find_nets:     %-9s %-40s %-18s %d loads" % (polarity, net, master, loads))
        if role in REQUIRED and not matches:
            print("find_nets: FAIL, no net gives %s" % meaning)
            status = 1

    # Find the read-data pin that takes the flag
    # The flag joins the read multiplexer of bit 2 through a mux2 that passes the inverted flag while the held
    # address is EVENTS. A pin of the cone of axi_rdata[2] qualifies when the register's next state then follows the
    # RTL, which takes the flag on a read of EVENTS in DECODE and is unchanged otherwise.
    register = [name for name in netlist.masters if name.split("$")[0] == READ_REGISTER]
    if len(register) != 1:
        sys.exit("find_nets: no single register %s" % READ_REGISTER)
    data = netlist.pins[register[0]]["D"]
    flag = leaf_value("new flag")

    # Aim half the patterns at the EVENTS address and a quarter at DECODE, which random values would hardly reach
    aimed = leaf_value("aim address")
    decoding = leaf_value("aim state") & aimed
    bias = {}
    for prefix, width, value, mask in (("u_axi_slave.hold_address", 10, 9, aimed), ("u_axi_slave.state", 3, 1, decoding)):
        for bit in range(width):
            net = outputs["%s[%d]" % (prefix, bit)][0]
            bias[net] = (values[net] & ~mask | (mask if (value >> bit) & 1 else 0)) & MASK
    values = simulate(netlist, functions, bias)
    for name, (net, _) in outputs.items():
        leaves[name] = values[net]
    select = function_of("events_address", FUNCTIONS)(leaves) & MASK
    inverted = ~flag & MASK
    read = function_of("read_events", FUNCTIONS)(leaves) & MASK
    expected = (values[data] & ~read | flag & read) & MASK
    print("find_nets: %d of %d patterns read EVENTS in DECODE" % (bin(read).count("1"), PATTERNS))
    candidates = []
    for inst, pin, net in cone_pins(netlist, data):
        override = (inverted & select | values[net] & ~select) & MASK
        if evaluate(netlist, functions, values, data, (inst, pin), override) == expected:
            candidates.append((inst, pin, net, len(netlist.loads.get(net, []))))
    print("find_nets: read_pin        pins of the cone of %s that can take the flag: %d" % (READ_REGISTER,
                                                                                           len(candidates)))
    for inst, pin, net, loads in candidates:
        print("find_nets:     %s/%s on %s (%s, %d loads)" % (inst, pin, net, netlist.masters[inst], loads))
    if not candidates:
        print("find_nets: FAIL, no pin of the read multiplexer can take the flag")
        status = 1

    # Write the table
    with open(arguments.output, "w") as stream:
        stream.write("# Nets of the base netlist by function\n")
        stream.write("# Generated by eco/report_window/find_nets.py from %s. Do not edit.\n" % arguments.netlist)
        stream.write("set function_nets {\n")
        for role, meaning, function in FUNCTIONS:
            for loads, net, polarity, master in found[role]:
                stream.write("  {%s {%s} %s %s %d}\n" % (role, net, polarity, master, loads))
        stream.write("}\n")
        stream.write("set read_pins {\n")
        for inst, pin, net, loads in candidates:
            stream.write("  {{%s} %s {%s} %d}\n" % (inst, pin, net, loads))
        stream.write("}\n")
    print("find_nets: wrote %s" % arguments.output)
    sys.exit(status)


if __name__ == "__main__":
    main()
