#!/usr/bin/env python3
"""Exhaustive comparison of the points that sign-off's equivalence check left unproved."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco", "window_events"))
import netlist_patch  # noqa: E402

# Widest support that is enumerated, 2^24 combinations a point
WIDEST = 24
POINT = re.compile(r"^(\w+)\s+(\w+)\s+(\S+)$")
SCAN_FLOPS = ("sg13g2_sdfrbp",)
PLAIN_FLOPS = ("sg13g2_dfrbp",)


class Support(netlist_patch.Cone):
    """Cone values with a register's inverted output read as the inverse of its true output."""

    def __init__(self, netlist, functions, held):
        super().__init__(netlist, functions)
        self.held = held
        self.inverted = set()
        for net, leaf in list(self.leaves.items()):
            if leaf.startswith("cell ") and leaf.endswith(" Q_N"):
                self.leaves[net] = leaf[:-2]
                self.inverted.add(net)

    def values(self, net, columns, memo):
        if net in self.inverted:
            if net not in memo:
                memo[net] = columns["MASK"] ^ columns[self.leaves[net]]
            return memo[net]
        return super().values(net, columns, memo)


def find_register(netlist, name):
    """The one register that the check names, by instance name or by the net on its output."""
    found = [inst for inst in netlist.masters
             if netlist.is_sequential(inst) and (inst == name or inst.startswith(name + "$"))]
    if not found:
        found = [inst for inst in netlist.masters
                 if netlist.is_sequential(inst) and netlist.pins[inst].get("Q") == name]
    return found


def next_state(netlist, inst):
    """Nets whose function gives the next state: data, and scan data with its enable for a scan flop."""
    master = netlist.masters[inst]
    pins = netlist.pins[inst]
    if master.startswith(SCAN_FLOPS):
        return pins["D"], pins["SCD"], pins["SCE"]
    if master.startswith(PLAIN_FLOPS):
        return pins["D"], None, None
    return None


def evaluate(cone, nets, columns):
    memo = {}
    data, scan_data, scan_enable = nets
    value = cone.values(data, columns, memo)
    if scan_enable is None:
        return value
    enable = cone.values(scan_enable, columns, memo)
    return (enable & cone.values(scan_data, columns, memo)) | (~enable & value & columns["MASK"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", required=True, help="points.txt of the equivalence check")
    parser.add_argument("--final", required=True, help="final netlist of the layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist that the check compared with")
    parser.add_argument("--lef", action="append", required=True, help="LEF files that give pin directions")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files that give cell functions")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1, as the check holds it")
    parser.add_argument("--pair", action="append", default=[],
                        help="FINAL=SYNTH, compare a register of the final netlist with another one of the synthesis")
    arguments = parser.parse_args()

    # Read the points
    if not os.path.isfile(arguments.points):
        print("unproved-points: no list of points at %s" % arguments.points)
        print("unproved-points: FAIL")
        return 1
    points = []
    failures = 0
    with open(arguments.points) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = POINT.match(line.strip())
            if not match:
                print("unproved-points: line %d cannot be read: %s" % (number, line.strip()))
                failures += 1
                continue
            status, item, name = match.groups()
            if item != "registers":
                print("unproved-points: line %d names %s %s, and only registers can be compared" % (number, item, name))
                failures += 1
                continue
            points.append((status, name))
    print("unproved-points: %d points in %s" % (len(points), arguments.points))
    if not points and not failures:
        print("unproved-points: the equivalence check proved every point")
        print("unproved-points: PASS")
        return 0

    # Read both netlists
    directions = netlist_patch.read_directions(arguments.lef)
    functions = netlist_patch.read_functions(arguments.liberty)
    final = netlist_patch.Netlist(arguments.final, directions)
    synth = netlist_patch.Netlist(arguments.synth, directions)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held["port " + port] = int(value)
    pairs = dict(item.split("=", 1) for item in arguments.pair)
    netlist_patch.SUPPORT = WIDEST
    final_cone = Support(final, functions, held)
    synth_cone = Support(synth, functions, held)
    print("unproved-points: final netlist %d cells, synthesis %d cells" % (len(final.masters), len(synth.masters)))

    # Compare each point over every combination of its inputs
    for status, name in points:
        final_registers = find_register(final, name)
        synth_registers = find_register(synth, pairs.get(name, name))
        if len(final_registers) != 1 or len(synth_registers) != 1:
            print("FAIL %s (%s): %d registers match in the final netlist and %d in the synthesis"
                  % (name, status, len(final_registers), len(synth_registers)))
            failures += 1
            continue
        final_nets = next_state(final, final_registers[0])
        synth_nets = next_state(synth, synth_registers[0])
        if final_nets is None or synth_nets is None:
            print("FAIL %s (%s): %s and %s are not flip-flops that this check can read"
                  % (name, status, final.masters[final_registers[0]], synth.masters[synth_registers[0]]))
            failures += 1
            continue
        leaves = set()
        for cone, nets in ((final_cone, final_nets), (synth_cone, synth_nets)):
            for net in nets:
                if net is None:
                    continue
                support = cone.support(net)
                if support is None:
                    leaves = None
                    break
                leaves |= support
            if leaves is None:
                break
        if leaves is not None:
            leaves -= set(held)
        if leaves is None or len(leaves) > WIDEST:
            print("FAIL %s (%s): the support has over %d inputs, too many to enumerate" % (name, status, WIDEST))
            failures += 1
            continue
        columns = netlist_patch.truth_columns(leaves)
        for leaf, value in held.items():
            columns[leaf] = columns["MASK"] if value else 0
        final_value = evaluate(final_cone, final_nets, columns)
        synth_value = evaluate(synth_cone, synth_nets, columns)
        combinations = 1 << max(len(leaves), 3)
        if final_value != synth_value:
            differing = bin(final_value ^ synth_value).count("1")
            print("FAIL %s (%s): next states differ in %d of %d combinations of %d inputs"
                  % (name, status, differing, combinations, len(leaves)))
            failures += 1
        else:
            print("PASS %s (%s): next states equal in all %d combinations of %d inputs"
                  % (name, status, combinations, len(leaves)))

    print("unproved-points: %d failures over %d points" % (failures, len(points)))
    print("unproved-points: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
