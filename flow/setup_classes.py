#!/usr/bin/env python3
"""Sort the failing setup endpoints that sign-off's timing found into classes, with count, worst and total slack.

Sign-off writes each mode and corner's endpoint slacks and register clock sinks to timing/MODE/CORNER/sta.tsv. The final DEF
gives each cell's master and place.
"""
import argparse
import csv
import re
import sys

MEMORIES = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": "ring bank (1024x64)",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "working-store bank (512x64)",
    "RM_IHPSG13_1P_512x16_c2_bm_bist": "coefficient memory (512x16)",
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "256x32 memory",
}

# A start register that reaches this many failing endpoints drives control fanout
CONTROL_ENDPOINTS = 3


def fail(message):
    print("setup_classes: FAIL, " + message)
    sys.exit(1)


def read_placement(path):
    """Read each cell's master and origin from the DEF, in um."""
    cells = {}
    scale = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    cells[name] = (found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale)
    if not cells or scale is None:
        fail("%s gave no placed cells" % path)
    return cells


def read_timing(path, mode):
    """Read the setup slacks and the clock of every sink from one mode's table."""
    endpoints = []
    sinks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    fail("%s:%d: cannot read the sink '%s'" % (path, number, line.strip()))
                sinks[fields[2].split("/")[0]] = fields[1]
            elif fields[0] == "slack" and fields[1] == "max":
                if len(fields) != 7:
                    fail("%s:%d: cannot read the slack '%s'" % (path, number, line.strip()))
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail("%s:%d: no slack in '%s'" % (path, number, line.strip()))
                if slack < 0:
                    endpoints.append({"mode": mode, "check": fields[2], "slack": slack, "end": fields[5],
                                      "start": fields[6]})
    if not sinks:
        fail("%s lists no clock sinks" % path)
    return endpoints, sinks


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit(pin):
    """Name the unit of a pin: its first two levels of hierarchy, with generate indices dropped."""
    levels = re.sub(r"\[\d+\]", "", pin.split("/")[0]).split(".")
    return ".".join(levels[:2]) if len(levels) > 2 else levels[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--timing", nargs="+", required=True, metavar="MODE=TSV", help="sign-off's table of a mode")
    parser.add_argument("--output", required=True, help="class table to write")
    arguments = parser.parse_args()
    cells = read_placement(arguments.def_file)

    # Read every mode's failing endpoints
    endpoints = []
    for setting in arguments.timing:
        mode, _, path = setting.partition("=")
        if not path:
            fail("%s names no table" % setting)
        found, sinks = read_timing(path, mode)
        for endpoint in found:
            endpoint["sinks"] = sinks
        endpoints.extend(found)
        print("setup_classes: %s: %d failing setup and recovery endpoints in %s" % (mode, len(found), path))

    # Count the failing endpoints of each start register
    reached = {}
    for endpoint in endpoints:
        reached.setdefault((endpoint["mode"], endpoint["start"]), set()).add(endpoint["end"])

    # Classify each endpoint
    classes = {}
    for endpoint in endpoints:
        start, end = instance(endpoint["start"]), instance(endpoint["end"])
        for name in (start, end):
            if name is not None and name not in cells:
                fail("%s is not in %s" % (name, arguments.def_file))
        start_master = cells[start][0] if start else "port"
        end_master = cells[end][0] if end else "port"
        start_clock = endpoint["sinks"].get(start) if start else None
        end_clock = endpoint["sinks"].get(end) if end else None
        if start is None or end is None:
            name = "ports"
        elif endpoint["check"] != "setup":
            name = "reset recovery"
        elif start_master.startswith("RM_") or end_master.startswith("RM_"):
            memory = start_master if start_master.startswith("RM_") else end_master
            if memory not in MEMORIES:
                fail("no class for the memory %s" % memory)
            kind = "memory output to first register" if start_master == memory else "memory input"
            name = "%s: %s" % (kind, MEMORIES[memory])
        elif start_clock is None or end_clock is None:
            fail("no clock sink for %s or %s" % (start, end))
        elif start_clock != end_clock:
            name = "crossings %s to %s" % (start_clock, end_clock)
        elif len(reached[(endpoint["mode"], endpoint["start"])]) >= CONTROL_ENDPOINTS:
            name = "control fanout from %s" % re.sub(r"\[\d+\]|\$.*", "", start)
        else:
            name = "register to register in %s" % unit(end)
        distance = None
        if start and end:
            distance = abs(cells[start][1] - cells[end][1]) + abs(cells[start][2] - cells[end][2])
        entry = classes.setdefault((endpoint["mode"], name), {"count": 0, "worst": 0.0, "total": 0.0,
                                                              "distance": 0.0, "example": endpoint})
        entry["count"] += 1
        entry["total"] += endpoint["slack"]
        if distance is not None:
            entry["distance"] = max(entry["distance"], distance)
        if endpoint["slack"] < entry["worst"]:
            entry["worst"] = endpoint["slack"]
            entry["example"] = endpoint

    # Write the class table
    with open(arguments.output, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["mode", "class", "endpoints", "worst_ns", "total_ns", "largest_distance_um", "worst_start",
                         "worst_end"])
        for (mode, name), entry in sorted(classes.items(), key=lambda item: (item[0][0], item[1]["total"])):
            writer.writerow([mode, name, entry["count"], "%.3f" % entry["worst"], "%.3f" % entry["total"],
                             "%.0f" % entry["distance"], entry["example"]["start"], entry["example"]["end"]])
            print("setup_classes: %-8s %-52s %3d endpoints, worst %7.3f ns, total %8.3f ns, up to %5.0f um apart"
                  % (mode, name, entry["count"], entry["worst"], entry["total"], entry["distance"]))
    print("setup_classes: wrote %s, %d endpoints in %d classes" % (arguments.output, len(endpoints), len(classes)))


if __name__ == "__main__":
    main()
