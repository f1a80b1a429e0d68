#!/usr/bin/env python3
"""Nets whose load the ECO pushed close to their driver's capacitance limit.

Compares the extracted load of every net before and after the ECO. A net is listed when its load grew and now
stands above a share of the driver pin's max_capacitance in Liberty. New wires add coupling to untouched
neighbours, and sign-off's extraction reads about 12% more than the flow's, so the share is 0.85.
"""
import argparse
import re
import sys


def read_limits(liberty):
    limits = {}
    default = None
    cell = None
    pin = None
    with open(liberty) as stream:
        for line in stream:
            match = re.match(r"\s*default_max_capacitance\s*:\s*([\d.eE+-]+)", line)
            if match:
                default = float(match.group(1))
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*max_capacitance\s*:\s*([\d.eE+-]+)", line)
            if match and cell and pin:
                limits[(cell, pin)] = float(match.group(1))
    return limits, default


def read_spef(path):
    """Total load and driver of each net, by name."""
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                words = line.split()
                current = names.get(words[1], words[1])
                nets[current] = [float(words[2]), None]
                continue
            if section == "names":
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1].replace("\\", "")
                elif line.startswith("*") and not line.startswith("*NAME_MAP"):
                    section = None
            elif section == "net" and line.startswith("*I ") and " O " in line:
                match = re.search(r"\*I\s+(\S+)\s+O\b.*\*D\s+(\S+)", line)
                if match:
                    pin = match.group(1).rsplit(":", 1)[1]
                    nets[current][1] = (match.group(2), pin)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="extraction of the released layout")
    parser.add_argument("--after", required=True, help="extraction of the ECO layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--share", type=float, default=0.85, help="share of the limit that a grown net may reach")
    parser.add_argument("--output", required=True, help="file of net names to write")
    arguments = parser.parse_args()

    limits = {}
    default = None
    for liberty in arguments.liberty:
        file_limits, file_default = read_limits(liberty)
        limits.update(file_limits)
        default = default if default is not None else file_default
    before = read_spef(arguments.before)
    after = read_spef(arguments.after)
    if not before or not after:
        sys.exit("limit_guard: an extraction holds no nets")
    listed = []
    for net, (load, driver) in sorted(after.items()):
        if driver is None or net not in before or load <= before[net][0] * 1.001:
            continue
        limit = limits.get(driver, default)
        if limit is None:
            sys.exit("limit_guard: no capacitance limit for %s/%s" % driver)
        if load > arguments.share * limit:
            listed.append(net)
            print("limit_guard: %s grew from %.1f to %.1f fF against a limit of %.1f fF at %s/%s"
                  % (net, before[net][0] * 1000, load * 1000, limit * 1000, driver[0], driver[1]))
    with open(arguments.output, "w") as stream:
        stream.write("".join(net + "\n" for net in listed))
    print("limit_guard: %d of %d nets over %.0f%% of their limit after growing" % (len(listed), len(after),
                                                                                  arguments.share * 100))


if __name__ == "__main__":
    main()
