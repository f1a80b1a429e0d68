#!/usr/bin/env python3
# Fold one revision bit in a copy of a layout

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--bit", type=int, default=1)
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()

    # Drop the read logic from the bit's net, as if synthesis had put a constant in its place
    net = r"u_axi_slave\.u_register_file\.u_revision_%d\.value" % arguments.bit
    found = re.search(r"^\s*- %s\b(.*?);" % net, text, re.M | re.S)
    if not found:
        print("fold_bit: no net for bit %d in %s" % (arguments.bit, arguments.def_file))
        return 1
    body = found.group(1)
    kept = re.sub(r"\(\s*(?!u_axi_slave\.u_register_file\.u_revision_)\S+ \S+\s*\)", "", body.split("+")[0])
    folded = text[:found.start(1)] + kept + ("+" + "+".join(body.split("+")[1:]) if "+" in body else "") + text[found.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(folded)
    print("fold_bit: bit %d of %s folded into %s" % (arguments.bit, arguments.def_file, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
