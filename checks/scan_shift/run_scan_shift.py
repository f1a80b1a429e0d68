#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import subprocess
import sys
from collections import deque

sys.dont_write_bytecode = True
import netlist as nl  # noqa: E402

CHAINS = 16
SPARE_PREFIX = "spare_"
PATTERN_LENGTH = 64
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)


def say(message):
    print("scan_shift: " + message, flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


class Tracer:
    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.scan_flops = {name for name, (cell, pins) in connectivity.cells.items() if "SCD" in pins}

    def reach(self, start, polarity):
        """Scan data pins and scan outputs behind a net, through buffers and inverters."""
        found = []
        queue = deque([(start, polarity)])
        seen = {start}
        while queue:
            net, parity = queue.popleft()
            for port in self.connectivity.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for instance, pin, _ in self.connectivity.loads.get(net, []):
                cell = self.connectivity.cells[instance][0]
                if pin == "SCD" and instance in self.scan_flops:
                    found.append(("flop", instance, parity))
                elif cell.startswith(BUFFERS + INVERTERS) and pin == "A":
                    output = self.connectivity.net(instance, "X" if cell.startswith(BUFFERS) else "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ cell.startswith(INVERTERS)))
        return found

    def trace(self, index):
        scan_in = self.connectivity.root("scan_in[%d]" % index)
        targets = self.reach(scan_in, 0)
        flops = []
        visited = set()
        while True:
            if len(targets) != 1:
                where = flops[-1][0] if flops else "scan_in[%d]" % index
                listed = ", ".join(name for _, name, _ in targets[:4]) or "nothing"
                raise nl.NetlistError("chain %d leads from %s to %d places: %s" % (index, where, len(targets), listed))
            kind, name, parity = targets[0]
            if kind == "port":
                if name != "scan_out[%d]" % index:
                    raise nl.NetlistError("chain %d ends on %s" % (index, name))
                return flops, parity
            if name in visited:
                raise nl.NetlistError("chain %d loops back to %s" % (index, name))
            visited.add(name)
            flops.append((name, parity))
            targets = []
            for pin, inverted in (("Q", 0), ("Q_N", 1)):
                output = self.connectivity.net(name, pin)
                if output is not None:
                    targets.extend(self.reach(output, parity ^ inverted))


def stimulus(lengths):
    """A few zeros, a different number on each chain, then alternating ones and zeros, then 0011."""
    preambles = [8 + 3 * index for index in range(CHAINS)]
    cycles = max(lengths) + max(preambles) + 2 * PATTERN_LENGTH + 4
    inputs = []
    for index in range(CHAINS):
        bits = [0] * preambles[index]
        bits += [1 - position % 2 for position in range(PATTERN_LENGTH)]
        bits += [(position // 2) % 2 for position in range(PATTERN_LENGTH)]
        bits += [0] * (cycles - len(bits))
        inputs.append(bits)
    return inputs, cycles


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through the stitched scan chains of a netlist")
    parser.add_argument("netlist", help="gate netlist with stitched chains")
    parser.add_argument("--build", default="build/checks/scan_shift", help="folder for the simulation")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    parser.add_argument("--spare-used", help="spare cells that a metal revision used, under their final names")
    arguments = parser.parse_args()

    # Read the netlist and the cell pins
    if not os.path.isfile(arguments.netlist):
        fail("no netlist at %s" % arguments.netlist)
    os.makedirs(arguments.build, exist_ok=True)
    try:
        kit = nl.Kit(arguments.design)
        say("reading %s" % arguments.netlist)
        netlist = nl.read_netlist(arguments.netlist, "harmonic_analyzer")
        connectivity = nl.Connectivity(netlist, nl.read_directions(kit.liberty()))
    except (OSError, nl.NetlistError) as error:
        fail(str(error))
    if connectivity.unknown_cells:
        say("cells without a Liberty view: %s" % ", ".join(connectivity.unknown_cells))
    tracer = Tracer(connectivity)
    spare_cells = [name for name in connectivity.cells if name.startswith(SPARE_PREFIX)]
    spare_flops = {name for name in tracer.scan_flops if name.startswith(SPARE_PREFIX)}
    say("%d cells, %d scan flops, of which %d spare cells and %d spare scan flops"
        % (len(netlist.instances), len(tracer.scan_flops), len(spare_cells), len(spare_flops)))
    used_flops = set()
    if arguments.spare_used:
        with open(arguments.spare_used) as stream:
            used = [line.split()[0].replace("\\", "") for line in stream if line.strip() and not line.startswith("#")]
        used_flops = {name for name in used if name in tracer.scan_flops}
        missing = [name for name in used if name not in connectivity.cells]
        if missing:
            fail("used spare cells not in the netlist: %s" % ", ".join(missing))
        say("%d used spare cells, %d of them scan flops that now hold registers" % (len(used), len(used_flops)))

    # Trace each chain from scan_in to scan_out
    chains = []
    problems = []
    for index in range(CHAINS):
        try:
            flops, parity = tracer.trace(index)
        except nl.NetlistError as error:
            problems.append(str(error))
            say(str(error))
            continue
        chains.append((flops, parity))
        inverted = sum(1 for position in range(1, len(flops)) if flops[position][1] != flops[position - 1][1])
        spares = sum(1 for name, _ in flops if name in spare_flops)
        say("chain %2d: %4d flops (%d spare), %s to %s, %s" % (index, len(flops), spares, flops[0][0] if flops else "-",
                                                               flops[-1][0] if flops else "-",
                                                               "inverting" if parity else "not inverting"))
        if inverted:
            say("chain %2d: %d inversions inside the chain" % (index, inverted))
    if problems:
        fail("%d of %d chains could not be traced" % (len(problems), CHAINS))
    stitched = {name for flops, _ in chains for name, _ in flops}
    loose = sorted(tracer.scan_flops - stitched)
    if loose:
        fail("%d scan flops on no chain, first %s" % (len(loose), ", ".join(loose[:4])))
    if any(not flops for flops, _ in chains):
        fail("a chain holds no flop")

    # Write the stimulus, one line a cycle with scan_in[15] first
    lengths = [len(flops) for flops, _ in chains]
    inputs, cycles = stimulus(lengths)
    stimulus_file = os.path.join(arguments.build, "stimulus.mem")
    with open(stimulus_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(inputs[index][cycle]) for index in reversed(range(CHAINS))) + "\n")

    # Build the simulation from cell models made from Liberty
    try:
        models = kit.write_cell_models(os.path.join(arguments.build, "cells.v"))
    except (OSError, nl.NetlistError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    say("building the simulation")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--top-module", "scan_shift_tb",
               "--Mdir", os.path.join(arguments.build, "obj"), "-o", "scan_shift_sim",
               "checks/scan_shift/scan_shift_tb.sv", arguments.netlist] + models
    build_log = os.path.join(arguments.build, "build.log")
    try:
        with open(build_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("the build took over %d s" % arguments.timeout)
    if result.returncode != 0:
        with open(build_log) as log:
            print("".join(log.readlines()[-20:]))
        fail("the build failed, see %s" % build_log)

    # Shift with random start values in every flop
    say("shifting %d cycles through chains of %d to %d flops" % (cycles, min(lengths), max(lengths)))
    run_log = os.path.join(arguments.build, "run.log")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([os.path.join(arguments.build, "obj", "scan_shift_sim"), "+verilator+rand+reset+2",
                                     "+verilator+seed+7", "+stimulus=" + stimulus_file, "+cycles=%d" % cycles],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("the run took over %d s" % arguments.timeout)
    outputs = {}
    with open(run_log) as log:
        for line in log:
            if line.startswith("OUT "):
                _, cycle, bits = line.split()
                outputs[int(cycle)] = bits
            elif line.startswith("scan_shift:"):
                print(line, end="")
    if result.returncode != 0 or len(outputs) != cycles:
        fail("the run ended with code %d after %d of %d cycles, see %s" % (result.returncode, len(outputs), cycles, run_log))

    # Compare each chain's output with its input one chain length earlier
    failed = 0
    for index, (flops, parity) in enumerate(chains):
        length = len(flops)
        mismatches = []
        for cycle in range(length, cycles):
            seen = outputs[cycle][CHAINS - 1 - index]
            expected = str(inputs[index][cycle - length] ^ parity)
            if seen != expected:
                mismatches.append(cycle)
        compared = cycles - length
        if mismatches:
            failed += 1
            say("chain %2d: %d of %d cycles wrong, first at cycle %d" % (index, len(mismatches), compared, mismatches[0]))
        else:
            say("chain %2d: %d flops, %d cycles match" % (index, length, compared))
    if failed:
        fail("%d of %d chains do not shift" % (failed, CHAINS))
    say("%d chains, %d flops (%d function, %d spare, %d of them used), both patterns seen at scan_out after each"
        " chain's length" % (CHAINS, sum(lengths), sum(lengths) - len(spare_flops) - len(used_flops),
                             len(spare_flops) + len(used_flops), len(used_flops)))
    say("PASS")


if __name__ == "__main__":
    main()
