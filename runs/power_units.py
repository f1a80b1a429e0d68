#!/usr/bin/env python3
# Power by unit and clock tree

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict, deque

FUNCTIONAL_CLOCKS = ("clk_core", "clk_acq", "clk_axi")
TEST_CLOCKS = ("scan_clk",)
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage", "total")
GROUPS = ("sequential", "clock_gates", "macros", "clock_tree", "combinational")
CHECK_GROUPS = ("sequential", "clock", "macro", "combinational")
TOLERANCE = 0.001
SHOWN_ERRORS = 10

CELL_KINDS = (
    ("macro", re.compile(r"^RM_IHPSG13")),
    ("flop", re.compile(r"^sg13g2_s?df")),
    ("latch", re.compile(r"^sg13g2_dl[hl]")),
    ("gate", re.compile(r"^sg13g2_s?lgcp")),
    ("buffer", re.compile(r"^sg13g2_buf_")),
    ("inverter", re.compile(r"^sg13g2_inv_")),
    ("delay", re.compile(r"^sg13g2_dlygate")),
    ("physical", re.compile(r"^sg13g2_(fill|decap)")),
    ("tie", re.compile(r"^sg13g2_tie")),
)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATERS = ("buffer", "inverter", "delay", "assign")

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;.:=#])"
    r"|(?P<other>.)",
    re.S,
)


def say(message):
    print("power_units: " + message, flush=True)


def cell_kind(cell):
    for kind, pattern in CELL_KINDS:
        if pattern.search(cell):
            return kind
    return "logic"


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "top"


def milliwatts(values):
    return math.fsum(values) * 1e3


# Power table

def read_table(path):
    rows = {}
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    errors.append("line 1: header is %r" % "\t".join(fields))
                continue
            if len(fields) != len(HEADER):
                errors.append("line %d: %d fields instead of %d" % (number, len(fields), len(HEADER)))
                continue
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                errors.append("line %d: a power figure is not a number" % number)
                continue
            if not name or not cell or not all(math.isfinite(value) for value in values):
                errors.append("line %d: empty name or cell, or a figure that is not finite" % number)
                continue

            # Check the parts against the row total, which catches a line cut inside its last figure
            total = math.fsum(values[:3])
            if abs(total - values[3]) > 1e-6 * max(abs(values[3]), abs(total)) + 1e-15:
                errors.append("line %d: parts add up to %.6g W, total is %.6g W" % (number, total, values[3]))
                continue
            if name in rows:
                errors.append("line %d: instance %s is listed twice" % (number, name))
                continue
            rows[name] = (cell, dict(zip(PARTS, values)))
    return rows, errors


# Netlist

class ParseError(Exception):
    def __init__(self, position, message):
        super().__init__(message)
        self.position = position


class Instance:
    def __init__(self, name, cell, kind, line):
        self.name = name
        self.cell = cell
        self.kind = kind
        self.line = line
        self.inputs = []
        self.outputs = []


class Netlist:
    def __init__(self):
        self.modules = []
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.errors = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


def statements(text):
    current = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        token = (kind, match.group(kind), match.start())
        if kind == "name" and token[1] == "endmodule" and not current:
            yield [token]
            continue
        current.append(token)
        if kind == "symbol" and token[1] == ";":
            yield current
            current = []
    if current:
        yield current


class Statement:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("end", None, self.tokens[-1][2])

    def take(self, value=None, kinds=None):
        token = self.peek()
        if token[0] == "end":
            raise ParseError(token[2], "statement ends early")
        if value is not None and token[1] != value:
            raise ParseError(token[2], "expected %r, found %r" % (value, token[1]))
        if kinds is not None and token[0] not in kinds:
            raise ParseError(token[2], "unexpected %r" % token[1])
        self.index += 1
        return token

    def name(self):
        return self.take(kinds=("name", "escaped"))[1]

    def number(self):
        return int(self.take(kinds=("number",))[1])

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                bits.extend(self.expression(netlist))
            self.take("}")
            return bits
        if token[0] == "constant":
            self.take()
            return [None]
        name = self.name()
        if self.peek()[1] != "[":
            return netlist.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return ["%s[%d]" % (name, msb)]

    def finish(self):
        self.take(";")
        if self.peek()[0] != "end":
            raise ParseError(self.peek()[2], "text after the end of the statement")


def parse_statement(statement, netlist, line):
    keyword = statement.peek()[1]
    if keyword == "endmodule":
        statement.take()
        return
    if keyword == "module":
        statement.take()
        netlist.modules.append(statement.name())
        if statement.peek()[1] == "(":
            statement.take("(")
            while statement.peek()[1] != ")":
                statement.take(kinds=("name", "escaped", "symbol"))
            statement.take(")")
        statement.finish()
        return
    if keyword in ("input", "output", "inout", "wire"):
        statement.take()
        vector = statement.range() if statement.peek()[1] == "[" else None
        while True:
            name = statement.name()
            if vector is not None:
                netlist.vectors[name] = vector
            if keyword != "wire":
                netlist.ports[name] = keyword
            if statement.peek()[1] != ",":
                break
            statement.take(",")
        statement.finish()
        return
    if keyword == "assign":
        statement.take()
        targets = statement.expression(netlist)
        statement.take("=")
        sources = statement.expression(netlist)
        statement.finish()
        if len(targets) != len(sources):
            raise ParseError(statement.tokens[0][2], "assign of %d bits from %d" % (len(targets), len(sources)))
        netlist.assigns.append((line, targets, sources))
        return

    # Read one cell instance with named connections
    cell = statement.name()
    if statement.peek()[1] == "#":
        raise ParseError(statement.peek()[2], "parameters on a cell instance")
    name = statement.name()
    if name in netlist.instances:
        raise ParseError(statement.tokens[0][2], "instance %s is defined twice" % name)
    instance = Instance(name, cell, cell_kind(cell), line)
    statement.take("(")
    while statement.peek()[1] != ")":
        statement.take(".")
        pin = statement.name()
        statement.take("(")
        nets = [] if statement.peek()[1] == ")" else statement.expression(netlist)
        statement.take(")")
        is_output = pin in OUTPUT_PINS or (instance.kind == "macro" and pin.endswith("_DOUT"))
        for net in nets:
            if net is not None:
                (instance.outputs if is_output else instance.inputs).append((pin, net))
        if statement.peek()[1] == ",":
            statement.take(",")
    statement.take(")")
    statement.finish()
    netlist.instances[name] = instance


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    line = 1
    last = 0
    for tokens in statements(text):
        line += text.count("\n", last, tokens[0][2])
        last = tokens[0][2]
        try:
            parse_statement(Statement(tokens), netlist, line)
        except ParseError as error:
            where = line + text.count("\n", last, error.position)
            netlist.errors.append("line %d: %s" % (where, error))
    if len(netlist.modules) != 1:
        netlist.errors.append("%d modules, a flat netlist has exactly one" % len(netlist.modules))

    # Connect drivers and loads
    for port, direction in netlist.ports.items():
        if direction == "input":
            for net in netlist.bits(port):
                netlist.driver[net] = ("port", port)
    for line, targets, sources in netlist.assigns:
        pseudo = Instance("assign at line %d" % line, "assign", "assign", line)
        for target, source in zip(targets, sources):
            if source is not None:
                pseudo.inputs.append(("A", source))
            pseudo.outputs.append(("X", target))
        netlist.instances[pseudo.name] = pseudo
    for instance in netlist.instances.values():
        for pin, net in instance.outputs:
            if net in netlist.driver:
                netlist.errors.append("line %d: net %s has a second driver, %s" % (instance.line, net, instance.name))
            netlist.driver[net] = ("cell", instance)
        for pin, net in instance.inputs:
            netlist.loads[net].append((instance, pin))
    return netlist


# Clock network

def passes(instance, pin):
    if instance.kind in REPEATERS or instance.kind == "logic":
        return True

    # Stop at latches. The controllers' latches hold the scan gates' enables, and their hold buffers are no clock tree.
    return instance.kind == "gate" and pin == "CLK"


def is_clock_pin(instance, pin):
    if instance.kind in ("flop", "gate"):
        return pin == "CLK"
    if instance.kind == "latch":
        return pin in ("GATE", "GATE_N")
    return instance.kind == "macro" and pin.endswith("CLK")


def spread(netlist, port):
    """Cells from the port to every net it reaches, fewest first."""
    distance = {port: 0}
    queue = deque([port])
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.loads.get(net, ()):
            if not passes(instance, pin):
                continue
            step = 0 if instance.kind == "assign" else 1
            for _, output in instance.outputs:
                reach = distance[net] + step
                if reach < distance.get(output, math.inf):
                    distance[output] = reach
                    if step:
                        queue.append(output)
                    else:
                        queue.appendleft(output)
    return distance


def feeds_clock_pins(netlist, sinks):
    found = set()
    stack = list(sinks)
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            continue
        instance = source[1]
        for pin, input_net in instance.inputs:
            if passes(instance, pin):
                stack.append(input_net)
    return found


def behind_gate(netlist, net):
    """Whether the net comes from a clock gate through buffers and inverters only."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return False
        instance = source[1]
        if instance.kind == "gate":
            return True
        if instance.kind not in REPEATERS or not instance.inputs:
            return False
        net = instance.inputs[0][1]
    return False


def trace_clocks(netlist):
    clocks = [port for port in FUNCTIONAL_CLOCKS + TEST_CLOCKS if netlist.ports.get(port) == "input"]
    for port in FUNCTIONAL_CLOCKS + TEST_CLOCKS:
        if port not in clocks:
            say("clock port %s is not an input of the netlist" % port)
    distances = {port: spread(netlist, port) for port in clocks}

    sinks = set()
    for instance in netlist.instances.values():
        for pin, net in instance.inputs:
            if is_clock_pin(instance, pin):
                sinks.add(net)
    upstream = feeds_clock_pins(netlist, sinks)

    # Give each clock net to the nearest functional port, scan_clk only when no functional port reaches it
    domain = {}
    shared = defaultdict(int)
    for net in upstream:
        reached = [port for port in clocks if net in distances[port]]
        if not reached:
            continue
        functional = [port for port in reached if port in FUNCTIONAL_CLOCKS]
        candidates = functional or reached
        domain[net] = min(candidates, key=lambda port: (distances[port][net], clocks.index(port)))
        if len(reached) > 1:
            shared[" and ".join(reached) + " to " + domain[net]] += 1
    return clocks, distances, domain, shared


# Sums

def empty_unit():
    figures = {part: 0.0 for part in PARTS}
    figures.update({group: 0.0 for group in GROUPS})
    figures.update({"instances": 0, "flops": 0, "gated_flops": 0, "latches": 0})
    return figures


def empty_domain():
    return {
        "buffers": 0, "inverters": 0, "delay_cells": 0,
        "leaves": 0, "gated_leaves": 0, "free_leaves": 0,
        "gates": 0, "logic_cells": 0, "flops": 0, "gated_flops": 0, "deepest_level": 0,
        "tree_mw": [], "gated_leaf_mw": [], "free_leaf_mw": [], "gate_mw": [], "logic_mw": [],
    }


def analyse(rows, netlist):
    clocks, distances, domain, shared = trace_clocks(netlist)

    tree = {}
    logic = {}
    gates = {}
    for instance in netlist.instances.values():
        clocked = [net for _, net in instance.outputs if net in domain]
        if not clocked:
            continue
        if instance.kind in ("buffer", "inverter", "delay"):
            tree[instance.name] = domain[clocked[0]]
        elif instance.kind == "logic":
            logic[instance.name] = domain[clocked[0]]
        elif instance.kind == "gate":
            gates[instance.name] = domain[clocked[0]]

    def power(name):
        return rows[name][1]["total"] if name in rows else 0.0

    # Add up the clock trees
    domains = defaultdict(empty_domain)
    for name, port in tree.items():
        instance = netlist.instances[name]
        figures = domains[port]
        figures[{"buffer": "buffers", "inverter": "inverters", "delay": "delay_cells"}[instance.kind]] += 1
        figures["tree_mw"].append(power(name))
        leaf = any(
            is_clock_pin(load, pin)
            for _, net in instance.outputs
            for load, pin in netlist.loads.get(net, ())
        )
        if not leaf or not instance.inputs:
            continue
        figures["leaves"] += 1
        if behind_gate(netlist, instance.inputs[0][1]):
            figures["gated_leaves"] += 1
            figures["gated_leaf_mw"].append(power(name))
        else:
            figures["free_leaves"] += 1
            figures["free_leaf_mw"].append(power(name))
    for name, port in gates.items():
        domains[port]["gates"] += 1
        domains[port]["gate_mw"].append(power(name))
    for name, port in logic.items():
        domains[port]["logic_cells"] += 1
        domains[port]["logic_mw"].append(power(name))

    # Follow every flop to its port
    gated_flops = set()
    unclocked = []
    for instance in netlist.instances.values():
        if instance.kind != "flop":
            continue
        nets = [net for pin, net in instance.inputs if pin == "CLK"]
        if not nets or nets[0] not in domain:
            unclocked.append(instance.name)
            continue
        net = nets[0]
        port = domain[net]
        figures = domains[port]
        figures["flops"] += 1
        figures["deepest_level"] = max(figures["deepest_level"], distances[port][net])
        if behind_gate(netlist, net):
            gated_flops.add(instance.name)
            figures["gated_flops"] += 1
    for figures in domains.values():
        for key in ("tree_mw", "gated_leaf_mw", "free_leaf_mw", "gate_mw", "logic_mw"):
            figures[key] = milliwatts(figures[key])

    # Add up the units
    units = defaultdict(empty_unit)
    parts = defaultdict(list)
    for name, (cell, values) in rows.items():
        kind = cell_kind(cell)
        if kind == "macro":
            group = "macros"
        elif kind in ("flop", "latch"):
            group = "sequential"
        elif kind == "gate":
            group = "clock_gates"
        elif name in tree:
            group = "clock_tree"
        else:
            group = "combinational"
        unit = unit_of(name)
        figures = units[unit]
        figures["instances"] += 1
        figures["flops"] += kind == "flop"
        figures["latches"] += kind == "latch"
        figures["gated_flops"] += name in gated_flops
        for part in PARTS:
            parts[(unit, part)].append(values[part])
        parts[(unit, group)].append(values["total"])
    for (unit, key), values in parts.items():
        units[unit][key] = milliwatts(values)

    block = empty_unit()
    for figures in units.values():
        for key in ("instances", "flops", "gated_flops", "latches"):
            block[key] += figures[key]
    for key in PARTS + GROUPS:
        block[key] = milliwatts(value for (unit, name), values in parts.items() if name == key for value in values)
    block["clock_logic"] = milliwatts([power(name) for name in logic])
    return {
        "clocks": clocks,
        "block": block,
        "units": dict(sorted(units.items())),
        "domains": {port: domains[port] for port in clocks if port in domains},
        "shared_nets": dict(shared),
        "unclocked_flops": sorted(unclocked),
    }


# Checks

def compare_instances(rows, netlist):
    missing = sorted(name for name, instance in netlist.instances.items()
                     if instance.kind != "assign" and name not in rows)
    extra = sorted(name for name, (cell, _) in rows.items()
                   if name not in netlist.instances and cell_kind(cell) != "physical")
    differ = sorted(name for name, (cell, _) in rows.items()
                    if name in netlist.instances and netlist.instances[name].cell != cell)
    return missing, extra, differ


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", report)
    totals = {part: figures.get(part + "_power_mw") for part in PARTS}
    totals["total"] = figures.get("power_mw")
    groups = {group: figures.get(group + "_power_mw") for group in CHECK_GROUPS}
    return totals, groups


def show(title, names):
    say("%s: %d" % (title, len(names)))
    for name in names[:SHOWN_ERRORS]:
        say("  " + name)
    if len(names) > SHOWN_ERRORS:
        say("  and %d more" % (len(names) - SHOWN_ERRORS))


def run(arguments):
    failures = []

    say("reading %s" % arguments.instances)
    rows, table_errors = read_table(arguments.instances)
    say("read %d instances" % len(rows))
    show("table lines that cannot be parsed", table_errors)
    if table_errors:
        failures.append("%d table lines" % len(table_errors))

    say("reading %s" % arguments.netlist)
    netlist = read_netlist(arguments.netlist)
    cells = sum(1 for instance in netlist.instances.values() if instance.kind != "assign")
    say("read %d instances and %d ports of module %s" % (
        cells, len(netlist.ports), ", ".join(netlist.modules) or "none"))
    show("netlist statements that cannot be parsed", netlist.errors)
    silent = sorted(name for name, instance in netlist.instances.items()
                    if not instance.outputs and instance.kind not in ("macro", "physical", "assign")
                    and not instance.cell.startswith("sg13g2_antenna"))
    if silent:
        show("cells with no known output pin, left out of the trace", silent)
    if netlist.errors:
        failures.append("%d netlist statements" % len(netlist.errors))

    missing, extra, differ = compare_instances(rows, netlist)
    if missing:
        show("netlist instances missing from the table", missing)
        failures.append("%d instances missing from the table" % len(missing))
    if extra:
        show("table instances missing from the netlist", extra)
        failures.append("%d instances missing from the netlist" % len(extra))
    if differ:
        show("instances with another cell in the table", differ)
        failures.append("%d cells differ" % len(differ))
    physical = sum(1 for name, (cell, _) in rows.items() if cell_kind(cell) == "physical" and name not in netlist.instances)
    say("%d fill and decap cells are in the table only, as expected" % physical)

    say("tracing clock trees from %s" % ", ".join(FUNCTIONAL_CLOCKS + TEST_CLOCKS))
    result = analyse(rows, netlist)
    block = result["block"]
    for reach, count in sorted(result["shared_nets"].items()):
        say("%d clock nets reached from %s" % (count, reach))
    for port, figures in result["domains"].items():
        say("%s: %d buffers, %d inverters, %d delay cells, %d leaves (%d behind a gate), %d flops, depth %d" % (
            port, figures["buffers"], figures["inverters"], figures["delay_cells"], figures["leaves"],
            figures["gated_leaves"], figures["flops"], figures["deepest_level"]))
    if result["unclocked_flops"]:
        show("flops on no traced clock", result["unclocked_flops"])

    # Compare the sums with the report
    report = arguments.report or os.path.join(os.path.dirname(os.path.abspath(arguments.instances)), "report.json")
    check_totals, check_groups = {}, {}
    if os.path.exists(report):
        say("reading %s" % report)
        check_totals, check_groups = read_report(report)
    else:
        failures.append("no report at %s" % report)
    for part in PARTS:
        expected = check_totals.get(part)
        if expected is None:
            if check_totals:
                failures.append("the report has no %s power" % part)
            continue
        ours = block[part]
        off = abs(ours - expected) / abs(expected) if expected else abs(ours)
        say("%s power %.4f mW, report %.4f mW (%.4f%% off)" % (part, ours, expected, 100 * off))
        if off > TOLERANCE:
            failures.append("%s power is %.4f mW against %.4f mW in the report" % (part, ours, expected))

    if failures:
        say("not writing %s" % arguments.out)
        say("%s: %s FAIL" % (arguments.label, "; ".join(failures)))
        return 1

    say("writing %s" % arguments.out)
    record = {
        "label": arguments.label,
        "inputs": {"instances": arguments.instances, "netlist": arguments.netlist, "report": report},
        "report_totals": check_totals,
        "check_groups": check_groups,
        "fill_instances": physical,
        **result,
    }
    with open(arguments.out, "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    domains = result["domains"]
    tree_cells = sum(figures["buffers"] + figures["inverters"] for figures in domains.values())
    gated_leaves = sum(figures["gated_leaves"] for figures in domains.values())
    say("%s: %.3f mW, %d flops (%d behind a gate), %d tree buffers and inverters, %d leaves behind a gate PASS" % (
        arguments.label, block["total"], block["flops"], block["gated_flops"], tree_cells, gated_leaves))
    return 0


# Tables

def milliwatt_text(value):
    return "" if value is None else "%.3f" % value


def count_text(value):
    return "" if value is None else "{:,}".format(value)


def list_table(title, header, rows):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def print_tables(paths):
    records = []
    for path in paths:
        with open(path) as handle:
            records.append(json.load(handle))
    header = ["Figure"] + [record["label"] for record in records]

    def row(title, pick):
        return [title] + [pick(record) for record in records]

    def joined(values, text):
        if all(value is None for value in values):
            return ""
        return " / ".join(text(value) for value in values)

    block_rows = [
        row("Total / internal / switching / leakage (mW)",
            lambda r: joined([r["block"][part] for part in ("total",) + PARTS[:3]], milliwatt_text)),
        row("Sequential / clock gates / macros / clock tree / combinational (mW)",
            lambda r: joined([r["block"][group] for group in GROUPS], milliwatt_text)),
        row("Clock controller logic on clock nets (mW)", lambda r: milliwatt_text(r["block"]["clock_logic"])),
        row("Check's sequential / clock / macro / combinational (mW)",
            lambda r: joined([r["check_groups"].get(group) for group in CHECK_GROUPS], milliwatt_text)),
        row("Flops / behind a gate", lambda r: joined([r["block"]["flops"], r["block"]["gated_flops"]], count_text)),
        row("Latches", lambda r: count_text(r["block"]["latches"])),
    ]

    units = sorted({unit for record in records for unit in record["units"]},
                   key=lambda unit: (unit == "top", unit))
    unit_header = ["Unit"]
    for record in records:
        unit_header += ["%s total / sequential / macros (mW)" % record["label"], "%s flops behind a gate" % record["label"]]
    unit_rows = []
    for unit in units:
        cells = ["``%s``" % unit if unit != "top" else "no unit (logic, buffers, clock trees)"]
        for record in records:
            figures = record["units"].get(unit)
            if figures is None:
                cells += ["", ""]
                continue
            cells.append(joined([figures["total"], figures["sequential"], figures["macros"]], milliwatt_text))
            cells.append("" if not figures["flops"] else "%s of %s" % (count_text(figures["gated_flops"]),
                                                                        count_text(figures["flops"])))
        unit_rows.append(cells)

    ports = []
    for record in records:
        ports.extend(port for port in record["domains"] if port not in ports)
    domain_rows = []
    for port in ports:
        def figures(record, keys, port=port):
            found = record["domains"].get(port)
            return None if found is None else [found[key] for key in keys]

        def cell(record, keys, text):
            values = figures(record, keys)
            return "" if values is None else joined(values, text)
        domain_rows += [
            row("``%s`` buffers / inverters / delay cells" % port,
                lambda r: cell(r, ["buffers", "inverters", "delay_cells"], count_text)),
            row("``%s`` leaves / behind a gate / free" % port,
                lambda r: cell(r, ["leaves", "gated_leaves", "free_leaves"], count_text)),
            row("``%s`` flops / behind a gate" % port, lambda r: cell(r, ["flops", "gated_flops"], count_text)),
            row("``%s`` deepest level (cells)" % port, lambda r: cell(r, ["deepest_level"], count_text)),
            row("``%s`` tree / leaves behind a gate / free leaves (mW)" % port,
                lambda r: cell(r, ["tree_mw", "gated_leaf_mw", "free_leaf_mw"], milliwatt_text)),
            row("``%s`` gates / controller logic cells" % port,
                lambda r: cell(r, ["gates", "logic_cells"], count_text)),
            row("``%s`` gates / controller logic (mW)" % port,
                lambda r: cell(r, ["gate_mw", "logic_mw"], milliwatt_text)),
        ]

    print(list_table("Block", header, block_rows))
    print(list_table("Units", unit_header, unit_rows))
    print(list_table("Clock trees", header, domain_rows))


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power table by unit and clock tree.")
    parser.add_argument("--instances", help="per-instance power table (tab-separated)")
    parser.add_argument("--netlist", help="final gate-level netlist of the same layout")
    parser.add_argument("--report", help="sign-off report with the totals (default: report.json beside the table)")
    parser.add_argument("--label", help="column label of this run")
    parser.add_argument("--out", help="JSON file to write")
    parser.add_argument("--table", nargs="+", metavar="FILE", help="saved JSON files to print side by side")
    arguments = parser.parse_args()

    status = 0
    if arguments.instances or arguments.netlist:
        if not (arguments.instances and arguments.netlist and arguments.label and arguments.out):
            parser.error("--instances, --netlist, --label and --out go together")
        status = run(arguments)
    elif not arguments.table:
        parser.error("give --instances and --netlist, or --table")
    if arguments.table and status == 0:
        print_tables(arguments.table)
    return status


if __name__ == "__main__":
    sys.exit(main())
