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


# Cells of the start that a step of the ECO removes on purpose, with why:
# the patch's own list in the cone report, then the stage's sweep
def explained_removals(patch, sweep):
    reasons = {}
    if patch:
        with open(patch) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[0] == "removed":
                    reasons[plain(words[1])] = f"{words[2]}, every load rewired by the patch"
    if sweep:
        with open(sweep) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 4 and words[0] == "swept" and words[3] == "start":
                    reasons[plain(words[1])] = f"{words[2]}, left without a load by the patch"
    return reasons


def swept_cells(sweep):
    if not sweep:
        return []
    with open(sweep) as handle:
        return [line.split()[1:] for line in handle if line.startswith("swept ")]


def plain(name):
    return name.replace("\\", "")


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# The sign-off configuration includes this file, so that its frozen check
# allows exactly the removals of this start and its size goal divides by
# this start's cells
def write_frozen(path, synthesized, removed, reasons):
    lines = ["# Written by flow/me_search_eco/compare.py from the start and final layouts of the ECO", "",
             "[vars]", f"start_synthesized_cells = {toml_string(str(synthesized))}", ""]
    if removed:
        lines += ["[frozen]", "except = ["]
        lines += [f"  {toml_string(name)},  # {reasons[name]}" for name in removed]
        lines += ["]", "reason = " + toml_string("each listed cell of the start drives nothing once the patch is in, "
                                                 "so the ECO removes it, and its comment says which step did")]
    else:
        lines.append("# No cell of the start was removed")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Count what an ECO changed between two DEF files of one block.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist whose standard cells the change is counted against")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True, help="largest share of the synthesized cells that may change")
    parser.add_argument("--corners", help="the final stage's corner report, whose slacks the report repeats")
    parser.add_argument("--patch", help="the cone report, which lists the cells of the start that the patch removes")
    parser.add_argument("--sweep", help="the stage's list of cells removed for want of a load")
    parser.add_argument("--frozen", help="sign-off settings to write: removed cells and the start's cell count")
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
    reasons = explained_removals(args.patch, args.sweep)
    unexplained = [name for name in removed if plain(name) not in reasons]
    swept = swept_cells(args.sweep)

    with open(args.report, "w") as report:
        report.write(f"synthesized_cells {synthesized}\n")
        report.write(f"cells_added {len(added)}\n")
        report.write(f"cells_removed {len(removed)}\n")
        report.write(f"cells_resized {len(resized)}\n")
        if args.sweep:
            report.write(f"cells_swept {len(swept)}\n")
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
        for name, master, origin in swept:
            report.write(f"swept {name} {master} {origin}\n")
    if args.frozen:
        write_frozen(args.frozen, synthesized, [plain(name) for name in removed if plain(name) in reasons], reasons)
    print(f"ECO COMPARE added {len(added)} removed {len(removed)} resized {len(resized)} swept {len(swept)} "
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
    if unexplained and (args.patch or args.sweep):
        faults.append(f"{len(unexplained)} cells of the start removed that neither the patch nor the sweep removes, "
                      f"such as {' '.join(unexplained[:5])}")
    if faults:
        sys.exit("compare: " + ", ".join(faults))


if __name__ == "__main__":
    main()
