#!/usr/bin/env python3
# Deliberate test bug: damages the ECO partition's final DEF in place. Run
# it only in a copy of the project and its build.

import argparse
import shutil

from def_fault import Def, location, plain, relocate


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


def main():
    parser = argparse.ArgumentParser(description="Damage the ECO partition's final DEF in place.")
    parser.add_argument("fault", choices=("unpatched", "overlap", "move-start"))
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("final", help="DEF of the ECO, which is changed")
    arguments = parser.parse_args()
    {"unpatched": unpatched, "overlap": overlap, "move-start": move_start}[arguments.fault](arguments.start,
                                                                                            arguments.final)


if __name__ == "__main__":
    main()
