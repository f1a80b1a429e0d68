#!/usr/bin/env python3
# Broken spare groups for the layout check

import argparse
import os
import re
import sys

# Each fault breaks one rule of the spare groups and names the check item that must fail
FAULTS = {
    "foreign_tie": "every spare logic input on a tie of its own group",
    "driven_output": "every spare logic output open",
    "open_loop": "every spare flop with Q fed back to D",
    "scan_enable": "every spare flop's SCE on scan_en",
    "other_domain": "spare flops clocked in the domain of the flops around them",
    "loose_cell": "every spare cell fixed in place",
    "missing_cell": "spare groups of",
}


def say(message):
    print("spare_faults: " + message, flush=True)


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")

    def section(self, name):
        start = next(i for i, line in enumerate(self.lines) if line.startswith(name + " "))
        end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith("END " + name))
        return start, end

    def statements(self, name):
        """(first line, last line, text) of each statement in a section."""
        start, end = self.section(name)
        found = []
        first = None
        for index in range(start + 1, end):
            if first is None and self.lines[index].lstrip().startswith("-"):
                first = index
            if first is not None and self.lines[index].rstrip().endswith(";"):
                found.append((first, index, " ".join(self.lines[first:index + 1])))
                first = None
        return found

    def net_of(self, instance, pin):
        token = "( %s %s )" % (instance, pin)
        for first, last, text in self.statements("NETS"):
            if token in text:
                return text.split()[1]
        raise KeyError(token)

    def move_pin(self, instance, pin, net):
        token = "( %s %s )" % (instance, pin)
        for first, last, text in self.statements("NETS"):
            if token in text:
                for index in range(first, last + 1):
                    self.lines[index] = self.lines[index].replace(" " + token, "")
        self.add_pin(instance, pin, net)

    def add_pin(self, instance, pin, net):
        for first, last, text in self.statements("NETS"):
            if text.split()[1] == net:
                self.lines[first] = re.sub(r"^(\s*-\s+\S+)", r"\1 ( %s %s )" % (instance, pin), self.lines[first], count=1)
                return
        raise KeyError(net)

    def component(self, instance):
        for first, last, text in self.statements("COMPONENTS"):
            if text.split()[1] == instance:
                return first, last
        raise KeyError(instance)

    def remove_cell(self, instance):
        first, last = self.component(instance)
        del self.lines[first:last + 1]
        start, _ = self.section("COMPONENTS")
        count = int(self.lines[start].split()[1]) - 1
        self.lines[start] = "COMPONENTS %d ;" % count
        for first, last, text in self.statements("NETS"):
            for index in range(first, last + 1):
                self.lines[index] = re.sub(r" \( %s \S+ \)" % re.escape(instance), "", self.lines[index])

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))


def main():
    parser = argparse.ArgumentParser(description="Write copies of a placed DEF, each with one spare group broken")
    parser.add_argument("def_file")
    parser.add_argument("out")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Pick a grid group and the register slave's group
    with open(arguments.def_file) as handle:
        names = sorted(set(re.findall(r"^\s*-\s+spare_(x\d+y\d+)_flop_0\s", handle.read(), re.M)))
    if not names:
        say("no spare group in %s" % arguments.def_file)
        return 1
    group = "spare_" + names[0]
    other = "spare_axi"
    say("breaking %s, with %s as the other group" % (group, other))

    for fault in FAULTS:
        layout = Layout(arguments.def_file)
        if fault == "foreign_tie":
            layout.move_pin(group + "_nand2_0", "A", layout.net_of(other + "_tielo_0", "L_LO"))
        elif fault == "driven_output":
            layout.add_pin(group + "_inv_0", "Y", layout.net_of(group + "_flop_0", "SCE"))
        elif fault == "open_loop":
            layout.move_pin(group + "_flop_0", "D", layout.net_of(group + "_tiehi_0", "L_HI"))
        elif fault == "scan_enable":
            layout.move_pin(group + "_flop_1", "SCE", layout.net_of(group + "_tiehi_0", "L_HI"))
        elif fault == "other_domain":
            clock = layout.net_of(other + "_flop_0", "CLK")
            layout.move_pin(group + "_flop_0", "CLK", clock)
            layout.move_pin(group + "_flop_1", "CLK", clock)
        elif fault == "loose_cell":
            first, _ = layout.component(group + "_xor2")
            layout.lines[first] = layout.lines[first].replace("+ FIXED", "+ PLACED")
        elif fault == "missing_cell":
            layout.remove_cell(group + "_xor2")
        path = os.path.join(arguments.out, fault + ".def")
        layout.write(path)
        with open(os.path.join(arguments.out, fault + ".expect"), "w") as handle:
            handle.write(FAULTS[fault] + "\n")
        say("wrote %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
