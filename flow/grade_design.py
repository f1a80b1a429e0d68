#!/usr/bin/env python3
"""Write a grade's design description: design.json with some clock periods changed."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the nominal grade's design.json")
    parser.add_argument("output", help="the grade's design description")
    parser.add_argument("clocks", nargs="+", metavar="PORT=PERIOD", help="new period of a clock port, in ns")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)

    # Set each named clock's period and target
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in arguments.clocks:
        port, _, period = setting.partition("=")
        if port not in clocks:
            sys.exit("grade_design: %s has no clock %s" % (arguments.design, port))
        try:
            value = float(period)
        except ValueError:
            sys.exit("grade_design: %s is not a period in ns" % setting)
        clocks[port]["period_ns"] = value
        clocks[port]["target_ns"] = value
        print("grade_design: %s at %.3f ns" % (port, value))

    # Write the description
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print("grade_design: wrote %s" % arguments.output)


if __name__ == "__main__":
    main()
