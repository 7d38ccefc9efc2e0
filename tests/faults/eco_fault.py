#!/usr/bin/env python3
# Deliberate test bug: damages an ECO's final DEF in place. Run it only in
# a copy of the project and its build.

import argparse
import re
import shutil

from def_fault import Def, location, plain, relocate

ADDED_CELL = "fault_added_cell"
HELD_STEP = 480


def logic_cells(design):
    """Name, master and statement of each placed cell that is neither fill nor tap nor diode."""
    for first, last, words in design.statements("COMPONENTS"):
        if "PLACED" not in words or any(kind in words[2] for kind in ("fill", "tap", "antenna", "decap")):
            continue
        yield plain(words[1]), words[2], (first, last, words)


# UNPATCHED NETLIST
# The start written as the ECO's final layout
def unpatched(start, final):
    Def(final)
    shutil.copyfile(start, final)
    print(f"eco_fault: {final} replaced by the start {start}")


# ECO CELL ON A START CELL
# The first cell that the ECO added, by name, is put on the place of a
# start cell of the same master
def overlap(start, final):
    started = {name for name, _, _ in logic_cells(Def(start))}
    design = Def(final)
    cells = list(logic_cells(design))
    added = sorted((name, master, statement) for name, master, statement in cells if name not in started)
    if not added:
        raise SystemExit("eco_fault: the ECO added no cell")
    name, master, (first, last, words) = added[0]
    target = next((other for other, other_master, _ in cells if other in started and other_master == master), None)
    if target is None:
        raise SystemExit(f"eco_fault: no start cell is a {master}")
    x, y = location(next(statement for other, _, statement in cells if other == target)[2])
    design.replace(first, last, "    " + relocate(" ".join(words), x, y))
    design.write()
    print(f"eco_fault: {name} ({master}) placed on {target} at ( {x} {y} )")


# START CELL MOVED
# The first start cell by name moves by one site to the east
def move_start(start, final):
    started = {name for name, _, _ in logic_cells(Def(start))}
    design = Def(final)
    name, master, (first, last, words) = min(cell for cell in logic_cells(design) if cell[0] in started)
    x, y = location(words)
    row = next(line for line in design.lines if line.startswith("ROW "))
    site = int(row.split()[row.split().index("STEP") + 1])
    design.replace(first, last, "    " + relocate(" ".join(words), x + site, y))
    design.write()
    print(f"eco_fault: start cell {name} ({master}) moved from ( {x} {y} ) to ( {x + site} {y} )")


# ADDED CELL
# A copy of the first spare cell by name, placed on that spare
def add_cell(start, final):
    design = Def(final)
    spares = [(plain(words[1]), words) for first, last, words in design.statements("COMPONENTS")
              if plain(words[1]).startswith("spare_") and "tie" not in words[2]]
    if not spares:
        raise SystemExit("eco_fault: the final DEF has no spare cell")
    words = min(spares)[1]
    text = " ".join(words).replace(f"- {words[1]} ", f"- {ADDED_CELL} ", 1)
    design.append("COMPONENTS", "    " + text)
    design.write()
    print(f"eco_fault: {ADDED_CELL} ({words[2]}) added on {plain(words[1])}")


# HELD WIRE MOVED
# The first Metal4 segment of a net's wire moves by one track to the east
def move_held_wire(start, final):
    design = Def(final)
    for first, last, words in design.statements("NETS"):
        for index in range(first, last + 1):
            found = re.search(r"(NEW|ROUTED) Metal4 \( (\d+) (\d+) \) \( \* (\d+) \)", design.lines[index])
            if not found:
                continue
            x = int(found.group(2))
            design.lines[index] = design.lines[index].replace(f"( {x} {found.group(3)} ) ( * ",
                                                              f"( {x + HELD_STEP} {found.group(3)} ) ( * ", 1)
            design.write()
            print(f"eco_fault: Metal4 of {plain(words[1])} at x {x} moved to {x + HELD_STEP}")
            return
    raise SystemExit("eco_fault: no upright Metal4 segment in the final DEF")


def main():
    parser = argparse.ArgumentParser(description="Damage an ECO's final DEF in place.")
    parser.add_argument("fault", choices=("unpatched", "overlap", "move-start", "add-cell", "held-wire"))
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("final", help="DEF of the ECO, which is changed")
    arguments = parser.parse_args()
    faults = {"unpatched": unpatched, "overlap": overlap, "move-start": move_start, "add-cell": add_cell,
              "held-wire": move_held_wire}
    faults[arguments.fault](arguments.start, arguments.final)


if __name__ == "__main__":
    main()
