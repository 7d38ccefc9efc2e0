#!/usr/bin/env python3

import argparse
import re
import sys


# Cells with an output pin, as the LEF gives them: logic, ties and macros,
# but not fill or antenna diodes
def logic_masters(lefs):
    masters = set()
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:2] == ["DIRECTION", "OUTPUT"]:
                    masters.add(macro)
    return masters


def read_def(path):
    """({cell: (master, place)}, {net: wiring}, die, {pin: text})"""
    cells, nets, pins = {}, {}, {}
    die = None
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = line.strip()
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            match = re.match(r"- (\S+) (\S+)", text)
            if not match:
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (\S+) (\S+) \) (\S+)", text)
                cells[match.group(1)] = (match.group(2), place.group(2, 3, 4) if place else None)
            elif section == "NETS":
                routed = text.find("+ ROUTED")
                nets[match.group(1)] = text[routed:] if routed >= 0 else ""
            elif section == "PINS":
                pins[match.group(1)] = text
    return cells, nets, die, pins


def main():
    parser = argparse.ArgumentParser(description="Count what an ECO changed between two DEF files of one block.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist whose standard cells the change is counted against")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True, help="largest share of the synthesized cells that may change")
    parser.add_argument("--corners", help="the final stage's corner report, whose slacks the report repeats")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    logic = logic_masters(args.lef)
    start_cells, start_nets, start_die, start_pins = read_def(args.start)
    final_cells, final_nets, final_die, final_pins = read_def(args.final)
    start_logic = {name: value for name, value in start_cells.items() if value[0] in logic}
    final_logic = {name: value for name, value in final_cells.items() if value[0] in logic}

    added = sorted(final_logic.keys() - start_logic.keys())
    removed = sorted(start_logic.keys() - final_logic.keys())
    kept = start_logic.keys() & final_logic.keys()
    resized = sorted(name for name in kept if start_logic[name][0] != final_logic[name][0])
    moved = sorted(name for name in kept if start_logic[name][1] != final_logic[name][1])
    rerouted = sorted(name for name in start_nets.keys() | final_nets.keys()
                      if start_nets.get(name) != final_nets.get(name))
    pins_changed = sorted(name for name in start_pins.keys() | final_pins.keys()
                          if start_pins.get(name) != final_pins.get(name))

    with open(args.synth) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    synthesized = len(re.findall(r"^\s*sg13g2_\w+\s+\S+\s*\(", text, flags=re.M))
    changed = len(added) + len(removed) + len(resized)
    share = changed / synthesized

    with open(args.report, "w") as report:
        report.write(f"synthesized_cells {synthesized}\n")
        report.write(f"cells_added {len(added)}\n")
        report.write(f"cells_removed {len(removed)}\n")
        report.write(f"cells_resized {len(resized)}\n")
        report.write(f"cells_changed_fraction {share:.4f}\n")
        report.write(f"cells_moved {len(moved)}\n")
        report.write(f"nets_rerouted {len(rerouted)}\n")
        report.write(f"pins_changed {len(pins_changed)}\n")
        report.write(f"die_changed {int(start_die != final_die)}\n")
        if args.corners:
            with open(args.corners) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) > 9 and words[2] == "setup_wns":
                        report.write(f"setup_wns_{words[1]}_ns {words[3]}\n")
                        report.write(f"hold_wns_{words[1]}_ns {words[7]}\n")
        for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                             ("pin_changed", pins_changed)):
            for name in names:
                report.write(f"{title} {name}\n")
    print(f"ECO COMPARE added {len(added)} removed {len(removed)} resized {len(resized)} "
          f"of {synthesized} synthesized cells ({100 * share:.2f}%), moved {len(moved)}, "
          f"nets rerouted {len(rerouted)}, pins changed {len(pins_changed)}")

    # Outline and pins must stay exactly, no cell of the start, macros
    # included, may move, and the changes keep within their share
    faults = []
    if share > args.limit:
        faults.append(f"{changed} cells changed, over {args.limit:g} of {synthesized}")
    if start_die != final_die:
        faults.append("the die area changed")
    if pins_changed:
        faults.append(f"{len(pins_changed)} pins changed")
    if moved:
        faults.append(f"{len(moved)} cells of the start moved")
    if faults:
        sys.exit("compare: " + ", ".join(faults))


if __name__ == "__main__":
    main()
