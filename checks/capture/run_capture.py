#!/usr/bin/env python3
# Capture clock check

import argparse
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import netlist as nl  # noqa: E402

UNITS = ("u_core_clock", "u_acq_clock")
BENCH = ["checks/capture/capture_tb.sv", "checks/capture/capture_monitor.sv"]
CONTROLLER = ("ha_clock_controller.sv", "ha_sync.sv", "ha_clock_gate.sv")


def say(message):
    print("capture: " + message, flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def controller_sources(design_file):
    """The clock controller's RTL files as the design lists them, so that a patched copy is taken when it is named."""
    try:
        with open(design_file) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the RTL files from %s: %s" % (design_file, error))
    sources = []
    for name in CONTROLLER:
        found = [path for path in files if os.path.basename(path) == name]
        if len(found) != 1:
            fail("%s names %s %d times" % (design_file, name, len(found)))
        sources += found
    return sources


def reference(netlist, net):
    """Hierarchical name of a net bit below the netlist instance."""
    found = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if found and found.group(1) in netlist.vectors:
        return "u_top.\\%s [%s]" % found.groups()
    return "u_top.\\%s " % net


def core_half_period(design_file):
    """Half of the clk_core period that the design description gives, in ps."""
    try:
        with open(design_file) as handle:
            clocks = json.load(handle)["clocks"]
        periods = [clock["period_ns"] for clock in clocks if clock["port"] == "clk_core"]
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read the clocks from %s: %s" % (design_file, error))
    if len(periods) != 1:
        fail("%s names clk_core %d times" % (design_file, len(periods)))
    return int(round(periods[0] * 1000.0 / 2))


def through_buffers(connectivity, net, steps=8):
    """Nets reached from a net through a chain of buffers and delay cells, such as a clock tree's root cells."""
    reached = []
    for _ in range(steps):
        loads = connectivity.loads.get(net, [])
        if len(loads) != 1:
            break
        instance = loads[0][0]
        cell = connectivity.cells[instance][0]
        if not re.match(r"sg13g2_(buf|dlygate)", cell):
            break
        outputs = [pin for pin in connectivity.cells[instance][1]
                   if connectivity.net(instance, pin) in connectivity.drivers
                   and (instance, pin, 0) in connectivity.drivers[connectivity.net(instance, pin)]]
        if len(outputs) != 1:
            break
        net = connectivity.net(instance, outputs[0])
        reached.append(net)
    return reached


def find_outputs(path, kit):
    """Each controller's output net, by name and by the gate that joins its functional branch."""
    netlist = nl.read_netlist(path, "harmonic_analyzer")
    connectivity = nl.Connectivity(netlist, nl.read_directions(kit.liberty()))
    probes = {}
    for unit in UNITS:
        named = connectivity.root(unit + ".clock_out")
        if not connectivity.drivers.get(named):
            named = None
        joined = None
        gates = [name for name, (cell, _) in connectivity.cells.items()
                 if name.startswith(unit + ".") and "GCLK" in connectivity.cells[name][1]]
        if len(gates) == 1:
            loads = connectivity.loads.get(connectivity.net(gates[0], "GCLK"), [])
            if len(loads) == 1:
                instance = loads[0][0]
                outputs = [pin for pin in connectivity.cells[instance][1]
                           if connectivity.net(instance, pin) in connectivity.drivers
                           and (instance, pin, 0) in connectivity.drivers[connectivity.net(instance, pin)]]
                if len(outputs) == 1:
                    joined = connectivity.net(instance, outputs[0])
        if named and joined and named != joined and named not in through_buffers(connectivity, joined):
            raise nl.NetlistError("%s: net %s and the gate after its clock gate (%s) disagree" % (unit, named, joined))
        net = named or joined
        if net is None:
            raise nl.NetlistError("%s: no net %s.clock_out and no single gate after its clock gate" % (unit, unit))
        say("%s: output net %s, %d loads" % (unit, net, len(connectivity.loads.get(net, []))))
        probes[unit] = reference(netlist, net)
    return probes


def run(command, log_path, timeout):
    try:
        with open(log_path, "w") as log:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail("%s took over %d s, see %s" % (os.path.basename(command[0]), timeout, log_path))


def main():
    parser = argparse.ArgumentParser(description="Check the capture pulses of the clock controllers")
    parser.add_argument("--netlist", help="gate netlist of harmonic_analyzer, in place of the RTL")
    parser.add_argument("--build", default="build/checks/capture", help="folder for the simulation")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--iterations", type=int, default=60)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for each run")
    arguments = parser.parse_args()

    # Collect the sources
    folder = os.path.join(arguments.build, "netlist" if arguments.netlist else "rtl")
    os.makedirs(folder, exist_ok=True)
    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            fail("no netlist at %s" % arguments.netlist)
        try:
            kit = nl.Kit(arguments.design)
            say("reading %s" % arguments.netlist)
            probes = find_outputs(arguments.netlist, kit)
            models = kit.write_cell_models(os.path.join(folder, "cells.v"))
        except (OSError, nl.NetlistError, subprocess.TimeoutExpired) as error:
            fail(str(error))
        with open(os.path.join(folder, "capture_probes.svh"), "w") as handle:
            handle.write("assign core_clock = %s;\n" % probes["u_core_clock"])
            handle.write("assign acq_clock = %s;\n" % probes["u_acq_clock"])
        sources = BENCH + ["checks/capture/capture_netlist.sv", arguments.netlist] + models
    else:
        sources = BENCH + ["checks/capture/capture_rtl.sv"] + controller_sources(arguments.design) + \
            ["tb/models/sg13g2_slgcp_1.v"]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        fail("missing %s" % ", ".join(missing))

    # Build
    core_half = core_half_period(arguments.design)
    say("building from %d files, clk_core at %d ps" % (len(sources), 2 * core_half))
    build_log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "-j", "4", "--top-module", "capture_tb", "-GCORE_HALF=%d" % core_half, "-I" + folder, "--Mdir", os.path.join(folder, "obj"),
               "-o", "capture_sim"] + sources
    if run(command, build_log, arguments.timeout) != 0:
        with open(build_log) as log:
            print("".join(log.readlines()[-20:]))
        fail("the build failed, see %s" % build_log)

    # Run each seed
    failed = 0
    for seed in range(1, arguments.seeds + 1):
        run_log = os.path.join(folder, "seed%d.log" % seed)
        code = run([os.path.join(folder, "obj", "capture_sim"), "+verilator+seed+%d" % seed,
                    "+verilator+rand+reset+2", "+seed=%d" % seed, "+iterations=%d" % arguments.iterations],
                   run_log, arguments.timeout)
        with open(run_log) as log:
            lines = [line.rstrip() for line in log if line.startswith("capture:")]
        for line in lines:
            if "ERROR" in line or " captures, " in line:
                print(line)
        passed = code == 0 and lines and lines[-1] == "capture: PASS"
        say("seed %d %s" % (seed, "passed" if passed else "failed, see %s" % run_log))
        failed += not passed
    if failed:
        fail("%d of %d seeds failed" % (failed, arguments.seeds))
    say("%d seeds of %d iterations, two capture pulses every time and no short pulse or low phase"
        % (arguments.seeds, arguments.iterations))
    say("PASS")


if __name__ == "__main__":
    main()
