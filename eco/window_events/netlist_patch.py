#!/usr/bin/env python3
"""Netlist patch of the window events ECO.

Copies the logic cones of the changed and the new registers from the synthesis of the patched RTL into the
released netlist. Both netlists are simulated with the same random values on their ports and register outputs.
A net of a cone whose values equal those of a released net is taken from the released netlist once the two are
shown equal on every input combination, which needs a support of at most 20 ports and register outputs. Only
the rest is made anew. The patch is written as a Tcl file of new cells, new nets and pin moves, which patch.tcl
applies to the released database, and the equivalence checks then prove the result.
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
                    sys.exit("netlist_patch: cannot read the statement '%s' in %s" % (statement[:80], path))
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
                    sys.exit("netlist_patch: no direction for %s/%s of %s" % (master, pin, name))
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
            sys.exit("netlist_patch: a bus of %d bits gets %d nets" % (width, len(items)))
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


def simulate(netlist, functions):
    """Values of every net from random values on ports and on the outputs of registers and macros."""
    values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
    for name in netlist.inputs:
        values[name] = leaf_value("port " + name)
    for name, master in netlist.masters.items():
        if netlist.is_sequential(name) or master not in functions:
            for pin, net in netlist.pins[name].items():
                if netlist.directions.get(master, {}).get(pin) == "OUTPUT":
                    values[net] = leaf_value("cell %s %s" % (name, pin))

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


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lef", action="append", required=True, help="LEF files that give pin directions")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files that give cell functions")
    parser.add_argument("--changed", action="append", default=[],
                        help="instance name, * as wildcard, of a released register whose next state the patch changes")
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP:SCANFLOP master pair")
    parser.add_argument("--prefix", default="eco_window_events", help="prefix of new cell and net names")
    parser.add_argument("--output", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    released = Netlist(arguments.released, directions)
    patched = Netlist(arguments.patched, directions)
    twins = dict(pair.split(":") for pair in arguments.scan_twin)
    print("netlist_patch: released %d cells, patched synthesis %d cells"
          % (len(released.masters), len(patched.masters)))

    # Pair the registers
    patched_registers = [name for name in patched.masters if patched.is_sequential(name)]
    released_registers = set(name for name in released.masters if released.is_sequential(name))
    missing = [name for name in released_registers
               if name not in patched.masters and not released.masters[name].startswith("RM_IHPSG13")
               and not name.startswith(("u_core_clock.", "u_acq_clock."))]
    new_registers = [name for name in patched_registers if name not in released_registers]
    if any(not patched.masters[name].startswith(("sg13g2_dfrbp",)) for name in new_registers):
        sys.exit("netlist_patch: a new register is not a plain flop: %s" % new_registers)
    def registers_matching(patterns):
        found_all = []
        for pattern in patterns:
            expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
            found = [name for name in patched_registers if expression.match(name)]
            if not found:
                sys.exit("netlist_patch: no register matches %s" % pattern)
            found_all.extend(found)
        return found_all

    changed = registers_matching(arguments.changed)
    print("netlist_patch: %d new registers, %d changed registers" % (len(new_registers), len(changed)))
    for name in new_registers:
        print("netlist_patch:   new     %s" % name)
    for name in changed:
        print("netlist_patch:   changed %s" % name)

    # Simulate both netlists and index the released nets by their values
    # Among equal nets the one with the fewest loads is taken, so that the patch adds little fan-out.
    functions = read_functions(arguments.liberty)
    released_values = simulate(released, functions)
    patched_values = simulate(patched, functions)
    index = defaultdict(list)
    for net, value in released_values.items():
        if net in released.driver and released.driver[net][0] != "port":
            index[value].append((len(released.loads.get(net, [])), net))
    for value in index:
        index[value].sort()
    print("netlist_patch: %d released nets indexed by their values on %d random patterns"
          % (len(released_values), PATTERNS))
    patched_cone = Cone(patched, functions)
    released_cone = Cone(released, functions)
    checks = [0, 0]

    # Map the leaves
    mapping = {}
    new_nets = []
    new_cells = []
    for name in released.inputs:
        net = name
        loads = released.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "assign" and released.is_buffer(loads[0][0]):
            net = released.pins[loads[0][0]]["X"]
        mapping[name] = net
    for name in patched_registers:
        if name in released.masters:
            for pin, net in patched.pins[name].items():
                if directions[patched.masters[name]].get(pin) == "OUTPUT":
                    mapping[net] = released.pins[name].get(pin)
    for name in new_registers:
        for pin, net in patched.pins[name].items():
            if directions[patched.masters[name]].get(pin) == "OUTPUT":
                mapping[net] = net
                new_nets.append(net)

    # Copy a cone, gate by gate from its leaves
    counter = [0]
    reused = set()

    def copy(net, trail=()):
        if net in mapping:
            return mapping[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            sys.exit("netlist_patch: a constant feeds the cone directly at %s" % (trail[-1:],))
        if net in patched.aliases:
            mapping[net] = copy(patched.aliases[net], trail + (net,))
            return mapping[net]
        if net not in patched.driver:
            sys.exit("netlist_patch: nothing drives %s in the patched synthesis" % net)
        inst, pin = patched.driver[net]
        if inst == "port":
            sys.exit("netlist_patch: the port %s is not in the released netlist" % net)
        master = patched.masters[inst]
        if patched.is_sequential(inst):
            sys.exit("netlist_patch: the register %s is in neither netlist" % inst)
        if patched.is_buffer(inst):
            mapping[net] = copy(patched.pins[inst]["A"], trail + (net,))
            return mapping[net]
        value = patched_values.get(net)
        support = patched_cone.support(net)
        if not master.startswith(TIES) and value in index and support is not None and len(support) <= SUPPORT:
            for _, candidate in index[value][:CANDIDATES]:
                checks[0] += 1
                if exactly_equal(patched_cone, net, released_cone, candidate):
                    mapping[net] = candidate
                    reused.add(candidate)
                    return mapping[net]
                checks[1] += 1
        inputs = {}
        for input_pin, input_net in patched.pins[inst].items():
            if directions[master].get(input_pin) != "OUTPUT":
                inputs[input_pin] = copy(input_net, trail + (net,))
        counter[0] += 1
        cell = "%s_cell_%d" % (arguments.prefix, counter[0])
        output = "%s_net_%d" % (arguments.prefix, counter[0])
        new_nets.append(output)
        connections = dict(inputs)
        connections[pin] = output
        new_cells.append((cell, master, connections, inst))
        mapping[net] = output
        return output

    rewires = []
    registers = []
    for name in new_registers:
        pins = patched.pins[name]
        data = copy(pins["D"])
        references = [other for other in patched_registers
                      if other in released.masters and patched.pins[other].get("CLK") == pins["CLK"]
                      and patched.pins[other].get("RESET_B") == pins.get("RESET_B")]
        if not references:
            sys.exit("netlist_patch: no released register shares the clock and reset of %s" % name)
        prefix = name.rsplit(".", 1)[0]
        references.sort(key=lambda other: (not other.startswith(prefix + "."), other))
        master = twins.get(patched.masters[name])
        if master is None:
            sys.exit("netlist_patch: no scan twin for %s" % patched.masters[name])
        registers.append((name, master, data, pins["Q"], references[0]))
    for name in changed:
        data = copy(patched.pins[name]["D"])
        if data == released.pins[name]["D"]:
            print("netlist_patch:   %s keeps its data net" % name)
            continue
        rewires.append((name, "D", data))
    if missing:
        sys.exit("netlist_patch: released registers missing from the patched synthesis: %s" % missing[:10])

    # Measure the cones in the patched synthesis, which bound the patch
    cone_gates = set()
    cone_nets = set()
    pending = [patched.pins[name]["D"] for name in new_registers + changed]
    while pending:
        net = pending.pop()
        if net in cone_nets:
            continue
        cone_nets.add(net)
        net = patched.aliases.get(net, net)
        if net not in patched.driver or patched.driver[net][0] == "port":
            continue
        inst = patched.driver[net][0]
        if patched.is_sequential(inst):
            continue
        if not patched.is_buffer(inst):
            cone_gates.add(inst)
        master = patched.masters[inst]
        for pin, input_net in patched.pins[inst].items():
            if directions[master].get(pin) != "OUTPUT":
                pending.append(input_net)
    print("netlist_patch: the cones of the new and changed registers hold %d gates and %d nets in the patched"
          " synthesis" % (len(cone_gates), len(cone_nets)))

    with open(arguments.output, "w") as stream:
        stream.write("# Netlist patch of the window events ECO\n")
        stream.write("# Generated by eco/window_events/netlist_patch.py from %s and %s. Do not edit.\n"
                     % (arguments.released, arguments.patched))
        stream.write("set patch_nets %s\n" % tcl_list(new_nets))
        stream.write("set patch_cells {\n")
        for cell, master, connections, source in new_cells:
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(connections.items()))
            stream.write("  {{%s} %s {%s} {%s}}\n" % (cell, master, pins, source))
        stream.write("}\n")
        stream.write("set patch_registers {\n")
        for name, master, data, output, reference in registers:
            stream.write("  {{%s} %s {%s} {%s} {%s}}\n" % (name, master, data, output, reference))
        stream.write("}\n")
        stream.write("set patch_rewires {\n")
        for name, pin, net in rewires:
            stream.write("  {{%s} %s {%s}}\n" % (name, pin, net))
        stream.write("}\n")
    print("netlist_patch: %d new cells, %d nets taken from the released netlist, %d new registers, %d rewired pins"
          % (len(new_cells), len(reused), len(registers), len(rewires)))
    print("netlist_patch: %d candidate nets checked on every input combination, %d of them differed or had too wide"
          " a support" % tuple(checks))
    for cell, master, connections, source in new_cells:
        print("netlist_patch:   %-28s %-18s from %s" % (cell, master, source))
    print("netlist_patch: wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
