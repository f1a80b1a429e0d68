#!/usr/bin/env python3
# Pin table of a block abstract

import argparse
import csv
import re
import sys


def say(message):
    print("lef_pins: " + message, flush=True)


def read_table(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^MACRO %s\n(.*?)^END %s\n" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not found:
        raise ValueError("no MACRO %s in %s" % (macro, path))
    body = found.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise ValueError("no SIZE in MACRO %s" % macro)
    rows = [["outline", macro, "", "", "", "0", "0", size.group(1), size.group(2)]]

    # List each pin's shapes in the order of the file
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        if not direction:
            raise ValueError("pin %s has no DIRECTION" % name)
        layer = None
        shapes = 0
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and "PORT" not in words:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise ValueError("pin %s has a RECT before its LAYER" % name)
                rows.append(["pin", name, direction.group(1), use.group(1) if use else "", layer] + words[1:5])
                shapes += 1
        if shapes == 0:
            raise ValueError("pin %s has no shape" % name)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write or compare the outline and pin shapes of a LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--write", help="write the table here")
    parser.add_argument("--against", help="compare with this committed table")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.lef, arguments.macro)
    except (OSError, ValueError) as error:
        say("cannot read the abstract: %s" % error)
        say("FAIL")
        return 1
    pins = len({row[1] for row in rows if row[0] == "pin"})
    say("%s holds %d pins with %d shapes" % (arguments.lef, pins, len(rows) - 1))

    header = ["kind", "name", "direction", "use", "layer", "x1", "y1", "x2", "y2"]
    if arguments.write:
        with open(arguments.write, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
        say("wrote %s" % arguments.write)

    # Compare row by row
    if arguments.against:
        try:
            with open(arguments.against, newline="") as handle:
                committed = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
        except OSError as error:
            say("cannot read %s: %s" % (arguments.against, error))
            say("FAIL")
            return 1
        if not committed or committed[0] != header:
            say("%s has no header row" % arguments.against)
            say("FAIL")
            return 1
        committed = committed[1:]
        differences = [(index, old, new) for index, (old, new) in enumerate(zip(committed, rows)) if old != new]
        if len(committed) != len(rows):
            say("%d rows against %d in %s" % (len(rows), len(committed), arguments.against))
        for index, old, new in differences[:6]:
            say("row %d was %s, is %s" % (index + 2, ",".join(old), ",".join(new)))
        if differences or len(committed) != len(rows):
            say("FAIL, the outline or pins differ from %s in %d rows" % (arguments.against, len(differences)))
            return 1
        say("PASS, the outline and every pin shape equal %s" % arguments.against)
    return 0


if __name__ == "__main__":
    sys.exit(main())
