#!/usr/bin/env python3
# Revision tie check

import argparse
import math
import re
import sys

PREFIX = "u_axi_slave.u_register_file.u_revision_"
BITS = 4
TIES = {"u_high": ("sg13g2_tiehi", "L_HI", 1), "u_low": ("sg13g2_tielo", "L_LO", 0)}
LOAD_DISTANCE_UM = 40.0
failures = []


def say(message):
    print("revision_ties: " + message, flush=True)


def check(passed, message):
    say(("pass  " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


def plain(name):
    return name.replace("\\", "")


def expected_values(register_file):
    with open(register_file) as handle:
        text = handle.read()
    values = {}
    for found in re.finditer(r"ha_revision_bit\s*#\s*\(\s*\.VALUE\s*\(\s*1'b([01])\s*\)\s*\)\s*u_revision_(\d+)", text):
        values[int(found.group(2))] = int(found.group(1))
    if sorted(values) != list(range(BITS)):
        raise ValueError("%s gives revision bits %s, expected 0 to %d" % (register_file, sorted(values), BITS - 1))
    return values


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words[:1] == ["-"]:
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        raise ValueError("%s lacks UNITS, COMPONENTS or NETS" % path)
    scale = float(units.group(1))

    # Read the cells and their placement
    cells = {}
    for words in statements(components.group(1)):
        status, x, y = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
        cells[plain(words[1])] = {"master": words[2], "status": status, "x": x, "y": y}

    # Read each net's pins, up to its wiring
    pins_of = {}
    net_of = {}
    for words in statements(nets.group(1)):
        name = plain(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                pins.append((plain(words[index + 1]), words[index + 2]))
                index += 4
            else:
                index += 1
        pins_of[name] = pins
        for pin in pins:
            net_of[pin] = name
    return cells, pins_of, net_of


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    connections = {}
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        instance = plain(found.group(2))
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)):
            connections.setdefault(plain(net), []).append((instance, pin))
    return connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="Verilog netlist of the same layout")
    parser.add_argument("--rtl", default="rtl/ha_register_file.sv")
    parser.add_argument("--revision", type=int, help="expected revision in place of the RTL's, for a trial in metal")
    arguments = parser.parse_args()

    try:
        values = expected_values(arguments.rtl)
        if arguments.revision is not None:
            values = {bit: (arguments.revision >> bit) & 1 for bit in range(BITS)}
        say("reading %s" % arguments.def_file)
        cells, pins_of, net_of = read_def(arguments.def_file)
        connections = read_netlist(arguments.netlist) if arguments.netlist else None
    except (OSError, ValueError) as error:
        say(str(error))
        say("FAIL")
        return 1
    source = "the command line" if arguments.revision is not None else arguments.rtl
    say("expected revision %d from %s" % (sum(values[bit] << bit for bit in range(BITS)), source))

    for bit in range(BITS):
        driving = []
        for suffix, (master, pin, value) in TIES.items():
            name = PREFIX + "%d.%s" % (bit, suffix)
            cell = cells.get(name)
            if cell is None:
                check(False, "bit %d: no cell %s" % (bit, name))
                continue
            check(cell["master"] == master, "bit %d: %s is %s" % (bit, name, cell["master"]))
            check(cell["status"] in ("FIXED", "FIRM"), "bit %d: %s is %s" % (bit, name, cell["status"]))
            net = net_of.get((name, pin))
            loads = [other for other in pins_of.get(net, []) if other != (name, pin)]
            if loads:
                driving.append((name, cell, net, loads, value))

        # Each bit is one tie's net into the read logic
        if len(driving) != 1:
            check(False, "bit %d: %d ties drive a net with loads, expected 1" % (bit, len(driving)))
            continue
        name, cell, net, loads, value = driving[0]
        logic = [load for load in loads if load[0] in cells and not cells[load[0]]["master"].startswith("sg13g2_tie")]
        check(len(logic) == len(loads) and len(logic) > 0,
              "bit %d: net %s runs from %s to %d read logic pins (%s)" % (
                  bit, net, name, len(logic), ", ".join("%s/%s" % load for load in logic[:3])))
        check(value == values[bit], "bit %d: tied to %d, expected %d" % (bit, value, values[bit]))
        if logic and cell["x"] is not None:
            distance = min(math.hypot(cells[load[0]]["x"] - cell["x"], cells[load[0]]["y"] - cell["y"]) for load in logic)
            check(distance <= LOAD_DISTANCE_UM, "bit %d: %.1f um from its nearest load (at most %.0f)" % (
                bit, distance, LOAD_DISTANCE_UM))

        # Show the same net in the Verilog netlist
        if connections is not None:
            netlist_pins = [pin for pin in connections.get(net, []) if pin[0] != name]
            check(sorted(netlist_pins) == sorted(logic) and len(netlist_pins) > 0,
                  "bit %d: netlist net %s has %d read logic pins" % (bit, net, len(netlist_pins)))

    if failures:
        say("FAIL, %d problems" % len(failures))
        return 1
    say("PASS, %d bits each from one tie cell to the read logic" % BITS)
    return 0


if __name__ == "__main__":
    sys.exit(main())
