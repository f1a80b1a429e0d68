#!/usr/bin/env python3
"""Synthesized netlist of the revision for sign-off's equivalence check.

The resynthesis of the patched RTL builds unchanged logic, such as FFT lane 0's multiplier, differently from the
base, and sign-off's equiv check leaves such points undecided against a layout that keeps the base's gates. This
script therefore starts from the base's synthesized netlist and replaces only what the patch changed: the fan-in
cones of the new registers and of the registers whose next state differs, copied from the synthesis of the patched
RTL, which ran with the same script and settings, and the revision ties that the patch moved. A net of a copied
cone whose values equal those of a base net is taken from the base once the two agree on every combination of
their support. Registers are compared by simulating both netlists with the same random values on ports and
register outputs.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from find_nets import (MASK, PATTERNS, SUPPORT, Cone, Netlist, read_directions, read_functions,  # noqa: E402
                       simulate, truth_columns)

TIES = ("sg13g2_tielo", "sg13g2_tiehi")
CANDIDATES = 8


def tie_output(netlist, name):
    master = netlist.masters[name]
    pin = "L_HI" if master == "sg13g2_tiehi" else "L_LO"
    return pin, netlist.pins[name].get(pin)


def escaped(net):
    return net if re.match(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$", net) else "\\%s " % net


def exactly_equal(patched_cone, patched_net, base_cone, base_net):
    patched_support = patched_cone.support(patched_net)
    base_support = base_cone.support(base_net)
    if patched_support is None or base_support is None or len(patched_support | base_support) > SUPPORT:
        return False
    columns = truth_columns(patched_support | base_support)
    return patched_cone.values(patched_net, columns, {}) == base_cone.values(base_net, columns, {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    base = Netlist(arguments.base, directions)
    patched = Netlist(arguments.patched, directions)
    print("synth_splice: base %d cells, patched synthesis %d cells" % (len(base.masters), len(patched.masters)))
    base_text = open(arguments.base).read()

    # Move the revision ties as the patch does
    # Each bit is one net from a tie to the read logic, and the patch can only change which tie drives it.
    swaps = []
    for name, master in sorted(patched.masters.items()):
        if master not in TIES or ".u_revision_" not in name:
            continue
        bit = name.rsplit(".", 1)[0]
        pin, net = tie_output(patched, name)
        if len(patched.loads.get(net, [])) == 0:
            continue
        base_driver = base.driver.get(bit + ".value", (None, None))[0]
        if base_driver != name:
            other = base_driver
            other_pin, value_net = tie_output(base, other)
            _, open_net = tie_output(base, name)
            swaps.append((name, pin, other, other_pin, value_net, open_net))
    for name, pin, other, other_pin, value_net, open_net in swaps:
        base.pins[name][pin] = value_net
        base.pins[other][other_pin] = open_net
        base.driver[value_net] = (name, pin)
        base.driver[open_net] = (other, other_pin)
        print("synth_splice: revision tie %s takes %s from %s" % (name, value_net, other))

    # Simulate both netlists on the same values
    base_values = simulate(base, functions)
    patched_values = simulate(patched, functions)
    registers = [name for name in patched.masters if patched.is_sequential(name)]
    new_registers = [name for name in registers if name not in base.masters]
    missing = [name for name in base.masters if base.is_sequential(name) and name not in patched.masters]
    if missing:
        sys.exit("synth_splice: base registers missing from the patched synthesis: %s" % missing[:5])
    mapping = {}
    for name in base.inputs:
        mapping[name] = name
    for name in registers:
        source = base if name in base.masters else patched
        for pin, net in patched.pins[name].items():
            if directions[patched.masters[name]].get(pin) == "OUTPUT":
                mapping[net] = source.pins[name].get(pin) if source is base else net
    # A register changes when its next state differs on the random patterns, or when a new register reaches it,
    # since random values seldom select the new logic
    reached = set()
    pending = [patched.pins[name]["Q"] for name in new_registers if "Q" in patched.pins[name]]
    while pending:
        net = pending.pop()
        for inst, pin in patched.loads.get(net, []):
            if inst == "assign":
                continue
            if patched.is_sequential(inst):
                reached.add(inst)
                continue
            for output_pin, output_net in patched.pins[inst].items():
                if directions[patched.masters[inst]].get(output_pin) == "OUTPUT" and output_net not in reached:
                    reached.add(output_net)
                    pending.append(output_net)
    changed = [name for name in registers if name in reached and name not in new_registers]
    for name in registers:
        if name in new_registers or name in changed:
            continue
        for pin in ("D", "RESET_B", "SET_B", "CLK"):
            if pin in patched.pins[name] and \
               patched_values.get(patched.pins[name][pin]) != base_values.get(base.pins[name].get(pin)):
                changed.append(name)
                break
    print("synth_splice: %d new registers, %d with another next state, reached by a new register or differing on %d"
          " random patterns" % (len(new_registers), len(changed), PATTERNS))
    for name in new_registers + changed:
        print("synth_splice:   %s %s" % ("new    " if name in new_registers else "changed", name))

    # Index the base nets by their values
    index = defaultdict(list)
    for net, value in base_values.items():
        if net in base.driver and base.driver[net][0] != "port":
            index[value].append((len(base.loads.get(net, [])), net))
    for value in index:
        index[value].sort()
    patched_cone = Cone(patched, functions)
    base_cone = Cone(base, functions)

    # Copy a cone gate by gate, taking equal base nets
    new_cells = []
    new_nets = []
    reused = set()

    def copy(net):
        if net in mapping:
            return mapping[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return net
        if net in patched.aliases:
            mapping[net] = copy(patched.aliases[net])
            return mapping[net]
        inst, pin = patched.driver.get(net, ("port", None))
        if inst == "port":
            sys.exit("synth_splice: %s is neither a base port nor driven in the patched synthesis" % net)
        if patched.is_sequential(inst):
            sys.exit("synth_splice: the register %s is in neither netlist" % inst)
        master = patched.masters[inst]
        value = patched_values.get(net)
        if master not in TIES and value in index:
            for _, candidate in index[value][:CANDIDATES]:
                if exactly_equal(patched_cone, net, base_cone, candidate):
                    mapping[net] = candidate
                    reused.add(candidate)
                    return candidate
        inputs = {}
        for input_pin, input_net in patched.pins[inst].items():
            if directions[master].get(input_pin) != "OUTPUT":
                inputs[input_pin] = copy(input_net)
        output = "splice_net_%d" % (len(new_cells) + 1)
        connections = dict(inputs)
        connections[pin] = output
        new_cells.append(("splice_cell_%d" % (len(new_cells) + 1), master, connections))
        new_nets.append(output)
        mapping[net] = output
        return output

    rewires = {}
    for name in changed:
        for pin in ("D",):
            net = copy(patched.pins[name][pin])
            if net != base.pins[name][pin]:
                rewires[name] = (pin, net)
    register_cells = []
    for name in new_registers:
        connections = {}
        for pin, net in patched.pins[name].items():
            connections[pin] = net if directions[patched.masters[name]].get(pin) == "OUTPUT" else copy(net)
            if directions[patched.masters[name]].get(pin) == "OUTPUT":
                new_nets.append(net)
        register_cells.append((name, patched.masters[name], connections))

    # Write the spliced netlist
    text = base_text
    for name, pin, other, other_pin, value_net, open_net in swaps:
        for cell, cell_pin, net in ((name, pin, value_net), (other, other_pin, open_net)):
            pattern = re.compile(r"(%s\s*\(\s*\.%s\()[^)]*\)" % (re.escape(escaped(cell)), cell_pin))
            text, count = pattern.subn(lambda match: match.group(1) + escaped(net) + ")", text, count=1)
            if count != 1:
                sys.exit("synth_splice: cannot move the output of %s" % cell)
    for name, (pin, net) in rewires.items():
        start = text.index(escaped(name))
        end = text.index(";", start)
        statement = text[start:end]
        statement, count = re.subn(r"\.%s\([^)]*\)" % pin, ".%s(%s)" % (pin, escaped(net)), statement)
        if count != 1:
            sys.exit("synth_splice: cannot rewire %s/%s" % (name, pin))
        text = text[:start] + statement + text[end:]
    lines = ["  // Spliced by eco/report_window/synth_splice.py"]
    for net in new_nets:
        if not net.startswith("splice_net_") and ("wire %s" % escaped(net)) in text:
            continue
        lines.append("  wire %s;" % escaped(net))
    for name, master, connections in new_cells + register_cells:
        pins = ", ".join(".%s(%s)" % (pin, escaped(net)) for pin, net in sorted(connections.items()))
        lines.append("  %s %s (%s);" % (master, escaped(name), pins))
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    header = ("// Generated by eco/report_window/synth_splice.py from %s and %s. Do not edit.\n"
              % (arguments.base, arguments.patched))
    with open(arguments.output, "w") as stream:
        stream.write(header + text)
    print("synth_splice: %d tie moves, %d rewired registers, %d copied gates, %d base nets taken, %d new registers"
          % (len(swaps), len(rewires), len(new_cells), len(reused), len(register_cells)))
    for name, master, connections in new_cells:
        print("synth_splice:   %-18s %-16s %s" % (name, master, " ".join("%s=%s" % item for item in sorted(connections.items()))))
    print("synth_splice: wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
