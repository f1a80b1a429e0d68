#!/usr/bin/env python3
"""Point a patched copy of design.json at the patched sources beside it.

The copy of rtl/, tb/ and tests/ lies in the folder of the copied design.json. Paths of sources, bench files and
bench data move into that folder; the specification, model and flow settings stay those of the checkout, since an
ECO does not patch them.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the copied design.json, rewritten in place")
    arguments = parser.parse_args()

    folder = os.path.dirname(arguments.design)
    with open(arguments.design) as stream:
        design = json.load(stream)

    def moved(path):
        target = os.path.join(folder, path)
        if not os.path.exists(target):
            sys.exit("design_copy: %s is not in the patched copy" % target)
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]

    with open(arguments.design, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print("design_copy: %s names %d sources and %d bench files in %s"
          % (arguments.design, len(design["files"]), len(design["bench"]["files"]), folder))


if __name__ == "__main__":
    main()
