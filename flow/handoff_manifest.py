#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import os
import sys


def say(message):
    print("manifest: " + message, flush=True)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stamp_matches(stamp):
    """Whether the finish stage's scripts and constraints in the stamp match this tree, and which differ."""
    differ = []
    with open(stamp) as handle:
        for line in handle:
            recorded, path = line.split()
            if path.endswith(".odb"):
                continue
            if not os.path.exists(path) or digest_md5(path) != recorded:
                differ.append(path)
    return differ


def digest_md5(path):
    with open(path, "rb") as handle:
        return hashlib.md5(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List the hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--grade", required=True, choices=("nominal", "fast"))
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--stamp", required=True)
    arguments = parser.parse_args()
    top = arguments.top
    grade = arguments.grade

    entries = [
        (top + ".gds", "final layout, merged with the standard cells and memories", "8_finish", "8_finish.gds"),
        (top + ".lef", "abstract: Metal1 to Metal5 obstructed over the block, VDD and VSS on TopMetal1, TopMetal2 free",
         "8_finish", "8_finish.lef"),
        (top + "_slow.lib", "timing model, %s grade, slow corner (slow_1p08V_125C), func mode without driving cells" % grade,
         "8_finish view", "8_finish.%s.slow.lib" % grade),
        (top + "_fast.lib", "timing model, %s grade, fast corner (fast_1p32V_m40C, memories m55C), func mode without driving cells" % grade,
         "8_finish view", "8_finish.%s.fast.lib" % grade),
        (top + ".v", "scan-inserted netlist without supply pins or fill cells", "8_finish", "8_finish.v"),
        (top + ".pg.v", "scan-inserted netlist with supply pins and fill cells", "8_finish", "8_finish.power.v"),
        (top + ".spef", "parasitics, one extraction model (rcx_patterns.rules) for both corners", "8_finish",
         "8_finish.spef"),
        ("scan_chains.csv", "scan chains traced from scan_in to scan_out", "8_finish", "8_finish.v"),
        ("wave_pins.csv", "waveform bus pins in bit order, checked", "8_finish", "8_finish.def"),
        ("spare_cells.csv", "spare cells with group, place and orientation", "8_finish", "8_finish.def"),
    ]
    for mode in ("func", "shift", "capture"):
        for corner in ("slow", "fast"):
            entries.append(("%s_%s.sdc" % (mode, corner),
                            "%s grade, %s mode constraints with the %s corner's mean clock arrivals" % (grade, mode, corner),
                            "8_finish", "constraints/harmonic_analyzer.sdc, 8_finish.odb, 8_finish.spef"))

    # Check the folder
    missing = [name for name, _, _, _ in entries if not os.path.isfile(os.path.join(arguments.folder, name))]
    if missing:
        say("missing " + ", ".join(missing))
        return 1
    differ = stamp_matches(arguments.stamp) if os.path.isfile(arguments.stamp) else None

    # Write the table
    path = os.path.join(arguments.folder, "MANIFEST.csv")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "contents", "stage", "source", "commit", "tree", "sha256"])
        for name, contents, stage, source in entries:
            writer.writerow([name, contents, stage, source, arguments.commit, arguments.tree,
                             digest(os.path.join(arguments.folder, name))])
    if differ is None:
        note = "no stamp %s, so the layout's scripts were not compared with this commit" % arguments.stamp
    elif differ:
        note = "the finish stage ran with other versions of %s than this commit holds" % ", ".join(differ)
    else:
        note = "the finish stage's scripts and constraints in %s match this commit" % os.path.basename(arguments.stamp)
    with open(path, "a") as handle:
        handle.write("# Layout folder %s. Commit is git rev-parse HEAD when the hand-off was built; a dirty tree "
                     "had uncommitted changes to tracked files. Note that %s.\n" % (os.path.abspath(arguments.layout), note))
    say("wrote %s, %d files, commit %s (%s tree)" % (path, len(entries), arguments.commit[:12], arguments.tree))
    say(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
