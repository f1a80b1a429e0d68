#!/usr/bin/env python3
"""Length and layers of the routed nets that the fix changed, from its DEF."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file with one changed net a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the changed nets and the DEF's routes
    changed = [line.strip() for line in open(arguments.nets) if line.strip()]
    text = open(arguments.def_file).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found or "\nNETS" not in text:
        print("net_report: FAIL, %s has no units or no NETS section" % arguments.def_file)
        return 1
    units = float(found.group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    lengths = {}
    vias = {}
    for statement in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in changed:
            continue
        layers = lengths.setdefault(name.group(1), {})
        count = vias.setdefault(name.group(1), {})
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)",
                                        statement):
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last is not None:
                    layers[layer] = layers.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        for via in re.findall(r"\)\s+(Via\w+|TopVia\w+)", statement):
            kind = re.match(r"(TopVia\d|Via\d)", via).group(1)
            count[kind] = count.get(kind, 0) + 1

    # Write one line a net
    missing = [name for name in changed if name not in lengths]
    with open(arguments.output, "w") as stream:
        stream.write("# Routed length in um by layer of each net that the fix changed, from %s\n" % arguments.def_file)
        stream.write("%-46s %9s  %s\n" % ("net", "length", "layers and vias"))
        for name in changed:
            if name not in lengths:
                stream.write("%-46s %9s  %s\n" % (name, "-", "no routing"))
                continue
            total = sum(lengths[name].values())
            layers = ", ".join("%s %.1f" % item for item in sorted(lengths[name].items()))
            cuts = ", ".join("%s %d" % item for item in sorted(vias[name].items()))
            stream.write("%-46s %9.1f  %s%s\n" % (name, total, layers or "pins only", "; " + cuts if cuts else ""))
    longest = max(lengths, key=lambda name: sum(lengths[name].values()))
    print("net_report: %d changed nets, longest %s at %.1f um, %d without routing, wrote %s"
          % (len(changed), longest, sum(lengths[longest].values()), len(missing), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
