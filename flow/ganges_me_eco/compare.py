#!/usr/bin/env python3

import argparse
import collections
import re
import sys


# Layers of each via, from the LEF files and the DEF's own VIAS section
def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                keyword = words[0].upper() if words else ""
                if len(words) >= 2 and keyword == "VIA":
                    name = words[1]
                    vias[name] = []
                elif name and keyword == "LAYER":
                    vias[name].append(words[1])
                elif name and keyword == "END" and words[1:2] == [name]:
                    name = None
    return vias


def read_def(path):
    """Sections of a DEF: the text of each, and its statements by name"""
    sections = collections.defaultdict(list)
    statements = collections.defaultdict(dict)
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES") \
                    and len(words) > 1:
                section = words[0]
                continue
            if section and words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                continue
            sections[section].append(line.strip())
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if text.startswith("- "):
                statements[section][text.split()[1]] = text
    return sections, statements


def def_vias(statements):
    vias = {}
    for name, text in statements.get("VIAS", {}).items():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            vias[name] = list(match.groups())
    return vias


# Wiring elements of a regular net: segments, vias and rectangles, each with
# the layers that it draws on
def elements(text, vias):
    routed = text.find("+ ROUTED")
    if routed < 0:
        return []
    found = []
    for part in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + text[routed:].rstrip(" ;")):
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        if not tokens or tokens[0] == "+":
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("() ").split()
                point = [last[i] if last and values[i] == "*" else values[i] for i in range(2)]
                extension = values[2] if len(values) > 2 else ""
                if last is not None and tokens[index - 1].startswith("("):
                    found.append((("segment", layer, tuple(sorted([tuple(last), tuple(point)])), extension), [layer]))
                last = point
            elif token == "RECT":
                offsets = tokens[index + 1].strip("() ").split()
                found.append((("rect", layer, tuple(last), tuple(offsets)), [layer]))
                index += 1
            elif token == "VIRTUAL":
                values = tokens[index + 1].strip("() ").split()
                last = [last[i] if last and values[i] == "*" else values[i] for i in range(2)]
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token == "TAPER":
                pass
            else:
                layers = vias.get(token, [])
                found.append((("via", token, tuple(last)), layers))
                others = [name for name in layers if name != layer]
                layer = others[-1] if others else layer
            index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the held layers of two DEF files of one top, and its cells, pins and supply wires.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--held", required=True, help="layers whose wire, vias and cuts must stay exactly")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    held = set(args.held.split())
    start_sections, start = read_def(args.start)
    final_sections, final = read_def(args.final)
    vias = lef_vias(args.lef)
    vias.update(def_vias(start))
    vias.update(def_vias(final))

    # Every cell stays, fill included, with its master and place
    components = lambda statements: {name: re.sub(r"\s+", " ", text) for name, text in statements["COMPONENTS"].items()}
    start_cells, final_cells = components(start), components(final)
    added = sorted(final_cells.keys() - start_cells.keys())
    removed = sorted(start_cells.keys() - final_cells.keys())
    changed = sorted(name for name in start_cells.keys() & final_cells.keys() if start_cells[name] != final_cells[name])

    # Pins, supply wires and blockages stay as they are
    fixed_sections = [section for section in ("PINS", "SPECIALNETS", "BLOCKAGES", "VIAS")
                      if start_sections.get(section) != final_sections.get(section)]

    # Held layers of every net
    unknown = set()
    held_count = 0
    masks = set()
    differing = []
    rewired = []
    nets = sorted(start["NETS"].keys() | final["NETS"].keys())
    for name in nets:
        before = elements(start["NETS"].get(name, ""), vias)
        after = elements(final["NETS"].get(name, ""), vias)
        for element, layers in before + after:
            if element[0] == "via" and element[1] not in vias:
                unknown.add(element[1])
        on_held = lambda found: collections.Counter(element for element, layers in found if held & set(layers))
        held_before, held_after = on_held(before), on_held(after)
        held_count += sum(held_before.values())
        if held_before != held_after:
            differing.append((name, sum((held_before - held_after).values()), sum((held_after - held_before).values())))
        counted_before = collections.Counter(element for element, _ in before)
        counted_after = collections.Counter(element for element, _ in after)
        if counted_before != counted_after:
            rewired.append(name)
            layers_of = {element: layers for element, layers in before + after}
            for element in (counted_before - counted_after) + (counted_after - counted_before):
                masks.update(layers_of[element])
        start_pins = start["NETS"].get(name, "").split("+")[0]
        final_pins = final["NETS"].get(name, "").split("+")[0]
        if start_pins != final_pins and name not in rewired:
            rewired.append(name)

    with open(args.report, "w") as report:
        report.write(f"held_layers {' '.join(sorted(held))}\n")
        report.write(f"nets {len(nets)}\n")
        report.write(f"held_elements_start {held_count}\n")
        report.write(f"nets_differing_on_held_layers {len(differing)}\n")
        report.write(f"nets_changed {len(rewired)}\n")
        report.write(f"layers_changed {' '.join(sorted(masks)) or 'none'}\n")
        report.write(f"cells_added {len(added)}\n")
        report.write(f"cells_removed {len(removed)}\n")
        report.write(f"cells_changed {len(changed)}\n")
        report.write(f"sections_changed {' '.join(fixed_sections) or 'none'}\n")
        for name, lost, gained in differing:
            report.write(f"held_differs {name} {lost} gone {gained} new\n")
        for name in rewired:
            report.write(f"changed {name}\n")
        for title, names in (("added", added), ("removed", removed), ("cell_changed", changed)):
            for name in names:
                report.write(f"{title} {name}\n")
    print(f"HELD LAYERS {' '.join(sorted(held))}: {held_count} elements in {len(nets)} nets, "
          f"{len(differing)} nets differ; {len(rewired)} nets changed on {' '.join(sorted(masks)) or 'no layer'}, cells added {len(added)}, "
          f"removed {len(removed)}, changed {len(changed)}, sections changed: {' '.join(fixed_sections) or 'none'}")

    faults = []
    if unknown:
        faults.append(f"vias of unknown layers: {' '.join(sorted(unknown))}")
    if held_count == 0:
        faults.append("the start has no wire on the held layers")
    if differing:
        faults.append(f"{len(differing)} nets differ on the held layers, such as "
                      + ", ".join(f"{name} ({lost} gone, {gained} new)" for name, lost, gained in differing[:5]))
    if added or removed or changed:
        faults.append(f"cells added {len(added)}, removed {len(removed)}, moved or resized {len(changed)}, such as "
                      + " ".join((added + removed + changed)[:5]))
    if fixed_sections:
        faults.append(f"changed: {' '.join(fixed_sections)}")
    if faults:
        sys.exit("compare: " + "; ".join(faults))


if __name__ == "__main__":
    main()
