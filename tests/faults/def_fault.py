#!/usr/bin/env python3
# Deliberate test bug: damages a placed DEF in place. Run it only in a copy
# of the project and its build.

import argparse
import os
import re
import sys

OUTPUT_PINS = ("X", "Y", "Q")
FOURTH_STAGE = "fault_fourth_stage"
FOURTH_STAGE_CELL = "sg13g2_dfrbpq_2"


def plain(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        # The checkout's build folder is a link to the build cache, which a
        # fault must never touch
        if os.path.realpath(path) != os.path.join(os.getcwd(), os.path.normpath(path)):
            sys.exit(f"def_fault: {path} lies behind a link, plant faults only in a copy")
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")

    def write(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines))

    def section(self, name):
        start = next(index for index, line in enumerate(self.lines) if re.match(rf"{name} \d+ ;", line))
        end = next(index for index in range(start, len(self.lines)) if self.lines[index].strip() == f"END {name}")
        return start, end

    def statements(self, name):
        """First line, last line and words of each statement of a section."""
        start, end = self.section(name)
        index = start + 1
        while index < end:
            if self.lines[index].lstrip().startswith("- "):
                last = index
                while not self.lines[last].rstrip().endswith(";"):
                    last += 1
                yield index, last, " ".join(self.lines[index:last + 1]).split()
                index = last + 1
            else:
                index += 1

    def find(self, section, name):
        for first, last, words in self.statements(section):
            if plain(words[1]) == plain(name):
                return first, last, words
        sys.exit(f"def_fault: no {name} in {section} of {self.path}")

    def replace(self, first, last, text):
        self.lines[first:last + 1] = [text]

    def append(self, section, text):
        start, end = self.section(section)
        count = int(self.lines[start].split()[1])
        self.lines[start] = f"{section} {count + 1} ;"
        self.lines.insert(end, text)

    def dbu(self):
        line = next(line for line in self.lines if line.startswith("UNITS DISTANCE MICRONS"))
        return int(line.split()[3])

    def die(self):
        line = next(line for line in self.lines if line.startswith("DIEAREA"))
        numbers = [int(word) for word in re.findall(r"-?\d+", line)]
        return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])


def relocate(text, x, y):
    return re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", lambda found: f"+ {found.group(1)} ( {x} {y} )", text, 1)


def location(words):
    index = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
    return int(words[index + 2]), int(words[index + 3])


# MOVED MACRO
def move_macro(design, instance, dx_um, dy_um):
    first, last, words = design.find("COMPONENTS", instance)
    dbu = design.dbu()
    x, y = location(words)
    moved = (x + round(dx_um * dbu), y + round(dy_um * dbu))
    design.replace(first, last, "    " + relocate(" ".join(words), *moved))
    print(f"def_fault: {instance} moved from ( {x} {y} ) to ( {moved[0]} {moved[1]} )")


# MOVED PIN
def move_pin(design, pin, side):
    first, last, words = design.find("PINS", pin)
    x1, y1, x2, y2 = design.die()
    moved = {"N": ((x1 + x2) // 2, y2), "S": ((x1 + x2) // 2, y1),
             "W": (x1, (y1 + y2) // 2), "E": (x2, (y1 + y2) // 2)}[side]
    design.replace(first, last, "    " + relocate(" ".join(words), *moved))
    print(f"def_fault: pin {pin} moved from ( {location(words)[0]} {location(words)[1]} ) "
          f"to ( {moved[0]} {moved[1]} ) on the {side} edge")


# FOURTH PASS-THROUGH STAGE
def connections(words):
    return [(words[index + 1], words[index + 2]) for index, word in enumerate(words)
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")"]


def add_stage(design, bit):
    nets = {}
    net_of = {}
    for first, last, words in design.statements("NETS"):
        nets[words[1]] = (first, last, words)
        for component, pin in connections(words):
            net_of[(component, pin)] = words[1]
    port = net_of.get(("PIN", f"thru_out[{bit}]"))
    if port is None:
        sys.exit(f"def_fault: no net on thru_out[{bit}]")

    # The output buffer, then back through buffers to the last stage's flop
    driver = next((component, pin) for component, pin in connections(nets[port][2])
                  if component != "PIN" and pin in OUTPUT_PINS)
    stage = driver
    while stage[1] != "Q":
        source = net_of.get((stage[0], "A"))
        if source is None:
            sys.exit(f"def_fault: no flop behind thru_out[{bit}]")
        stage = next((component, pin) for component, pin in connections(nets[source][2])
                     if component != "PIN" and pin in OUTPUT_PINS)
    clock = net_of[(stage[0], "CLK")]
    reset = net_of.get((stage[0], "RESET_B"))

    # The new flop takes the buffer's output and drives the port
    first, last, words = design.find("COMPONENTS", driver[0])
    x, y = location(words)
    edits = [(port, f"( {driver[0]} {driver[1]} )", f"( {FOURTH_STAGE} Q )"),
             (clock, f"- {clock} ", f"- {clock} ( {FOURTH_STAGE} CLK ) ")]
    if reset:
        edits.append((reset, f"- {reset} ", f"- {reset} ( {FOURTH_STAGE} RESET_B ) "))
    for net, old, new in sorted(edits, key=lambda edit: -nets[edit[0]][0]):
        first, last, words = nets[net]
        design.replace(first, last, "    " + " ".join(words).replace(old, new, 1))
    design.append("NETS", f"    - {FOURTH_STAGE}_d ( {driver[0]} {driver[1]} ) ( {FOURTH_STAGE} D ) + USE SIGNAL ;")
    design.append("COMPONENTS", f"    - {FOURTH_STAGE} {FOURTH_STAGE_CELL} + PLACED ( {x} {y} ) N ;")
    print(f"def_fault: {FOURTH_STAGE} added between {driver[0]} and thru_out[{bit}], "
          f"clocked like {stage[0]}")


def main():
    parser = argparse.ArgumentParser(description="Damage a placed DEF in place.")
    parser.add_argument("def_file")
    commands = parser.add_subparsers(dest="fault", required=True)
    macro = commands.add_parser("move-macro")
    macro.add_argument("instance")
    macro.add_argument("dx_um", type=float)
    macro.add_argument("dy_um", type=float)
    pin = commands.add_parser("move-pin")
    pin.add_argument("pin")
    pin.add_argument("side", choices="NSWE")
    stage = commands.add_parser("add-stage")
    stage.add_argument("bit", type=int)
    arguments = parser.parse_args()

    design = Def(arguments.def_file)
    if arguments.fault == "move-macro":
        move_macro(design, arguments.instance, arguments.dx_um, arguments.dy_um)
    elif arguments.fault == "move-pin":
        move_pin(design, arguments.pin, arguments.side)
    else:
        add_stage(design, arguments.bit)
    design.write()


if __name__ == "__main__":
    main()
