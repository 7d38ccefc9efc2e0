#!/usr/bin/env python3
"""Cut a moved pin out of its old net's wire in a DEF.

The patch moves a register's D pin from the net that fed it to the spare
logic's output. The old net keeps its wire, since parts of it may lie on the
held layers, but the wire that led to the moved pin alone must go, or it
would join the two nets at the pin. This script takes off the elements of
that stub, from the pin up to the first element on a held layer or to the
point where the wire meets the way to another pin, whichever comes first.
What it keeps must still reach every other pin of the net, and nothing it
keeps may touch the moved pin.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare import def_vias, lef_vias, read_def  # noqa: E402


class Element:
    """One wiring element of a net: a line of its ROUTED statement"""

    def __init__(self, line, vias):
        self.line = line
        self.layers = set()
        self.nodes = set()
        self.segments = []
        text = line.strip().rstrip(";").strip()
        if text.startswith("+ ROUTED "):
            text = text[len("+ ROUTED "):]
        elif text.startswith("NEW "):
            text = text[len("NEW "):]
        else:
            raise ValueError(f"not a wiring element: {line.strip()}")
        tokens = re.findall(r"\([^)]*\)|\S+", text)
        layer = tokens[0]
        self.layers.add(layer)
        last = None
        previous_point = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("() ").split()
                if len(values) not in (2, 3):
                    raise ValueError(f"unread point {token} in {line.strip()}")
                point = tuple(int(last[i]) if values[i] == "*" else int(values[i]) for i in range(2))
                if previous_point:
                    self.segments.append((layer, last, point))
                self.nodes.add((layer, point))
                last = point
                previous_point = True
            elif token == "RECT":
                self.nodes.add((layer, last))
                index += 1
                previous_point = False
            elif token in vias and last is not None:
                layers = [name for name in vias[token] if name in ROUTING]
                if len(layers) != 2:
                    raise ValueError(f"via {token} joins {vias[token]}")
                self.layers.update(vias[token])
                for name in layers:
                    self.nodes.add((name, last))
                layer = layers[1] if layer == layers[0] else layers[0]
                previous_point = False
            else:
                raise ValueError(f"unread token {token} in {line.strip()}")
            index += 1
        if last is None:
            raise ValueError(f"no point in {line.strip()}")

    def touches(self, layer, box):
        """Whether a node or segment of the element lies in or crosses a box on a layer"""
        x1, y1, x2, y2 = box
        for name, (x, y) in self.nodes:
            if name == layer and x1 <= x <= x2 and y1 <= y <= y2:
                return True
        for name, (ax, ay), (bx, by) in self.segments:
            if name == layer and min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1:
                return True
        return False


ROUTING = set()


def on_segment(point, segment):
    (x, y), (ax, ay), (bx, by) = point, segment[1], segment[2]
    if ax == bx:
        return x == ax and min(ay, by) <= y <= max(ay, by)
    if ay == by:
        return y == ay and min(ax, bx) <= x <= max(ax, bx)
    return False


def joined(elements):
    """Groups of element indices that share a node, a node on a segment counting too"""
    parent = list(range(len(elements)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    owners = {}
    for index, element in enumerate(elements):
        for node in element.nodes:
            if node in owners:
                parent[find(index)] = find(owners[node])
            else:
                owners[node] = index
    for index, element in enumerate(elements):
        for segment in element.segments:
            for (layer, point), other in owners.items():
                if layer == segment[0] and on_segment(point, segment):
                    parent[find(index)] = find(other)
    return find


def reach(elements, keep, pin):
    """Indices of kept elements that meet a pin: (layer, box)"""
    return {index for index in keep if elements[index].touches(*pin)}


def connected_pins(elements, keep, pins):
    """The pins that one group of the kept elements reaches, as index sets by group"""
    chosen = [elements[index] for index in sorted(keep)]
    order = sorted(keep)
    find = joined(chosen)
    groups = {}
    for number, pin in enumerate(pins):
        for position, index in enumerate(order):
            if elements[index].touches(*pin):
                groups.setdefault(find(position), set()).add(number)
    return groups


def contact_points(elements):
    """For each element, the elements it meets and the points where they meet"""
    contacts = {index: {} for index in range(len(elements))}
    for index, element in enumerate(elements):
        for other, neighbour in enumerate(elements):
            if other == index:
                continue
            shared = element.nodes & neighbour.nodes
            shared |= {node for node in element.nodes for segment in neighbour.segments
                       if node[0] == segment[0] and on_segment(node[1], segment)}
            shared |= {node for node in neighbour.nodes for segment in element.segments
                       if node[0] == segment[0] and on_segment(node[1], segment)}
            if shared:
                contacts[index][other] = shared
    return contacts


def main():
    parser = argparse.ArgumentParser(description="Take the stub of a moved pin off its old net's wire.")
    parser.add_argument("--input", required=True, help="DEF with the pin moved")
    parser.add_argument("--output", required=True)
    parser.add_argument("--nets", required=True, help="the patch's list: trim and keep lines")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--held", required=True, help="layers whose elements stay")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    held = set(args.held.split())
    vias = lef_vias(args.lef)
    for path in args.lef:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and line.startswith("LAYER"):
                    current = words[1]
                elif len(words) >= 2 and words[0] == "TYPE" and words[1].rstrip(";") == "ROUTING":
                    ROUTING.add(current)
    if not ROUTING:
        sys.exit("trim: the LEF files name no routing layer")

    trims, keeps = {}, {}
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["trim"], ["keep"]):
                if len(words) != 8:
                    sys.exit(f"trim: unread line in {args.nets}: {line.strip()}")
                net, owner, layer = words[1], words[2], words[3]
                box = tuple(int(value) for value in words[4:8])
                (trims if words[0] == "trim" else keeps).setdefault(net, []).append((owner, layer, box))
    if not trims:
        sys.exit(f"trim: {args.nets} names no pin to cut off")

    with open(args.input) as handle:
        lines = handle.readlines()
    _, statements = read_def(args.input)
    vias.update(def_vias(statements))

    report = []
    for net, cut in sorted(trims.items()):
        kept_pins = [(layer, box) for _, layer, box in keeps.get(net, [])]
        cut_pins = [(layer, box) for _, layer, box in cut]
        if not kept_pins:
            sys.exit(f"trim: {net} keeps no pin")

        # The statement's lines, each wiring line one element
        first = last = None
        inside = False
        for number, line in enumerate(lines):
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.startswith("    - ") and line.split()[1] == net:
                first = number
            if first is not None and line.rstrip().endswith(";"):
                last = number
                break
        if first is None or last is None:
            sys.exit(f"trim: no net {net} in {args.input}")
        wiring = [number for number in range(first, last + 1)
                  if lines[number].strip().startswith(("+ ROUTED", "NEW "))]
        if not wiring or wiring != list(range(wiring[0], last + 1)):
            sys.exit(f"trim: the wiring of {net} is not one element a line")
        try:
            elements = [Element(lines[number], vias) for number in wiring]
        except ValueError as error:
            sys.exit(f"trim: {net}: {error}")

        everything = set(range(len(elements)))
        before = connected_pins(elements, everything, kept_pins + cut_pins)
        if len(before) != 1 or len(next(iter(before.values()))) != len(kept_pins + cut_pins):
            sys.exit(f"trim: the wire of {net} does not join all its {len(kept_pins + cut_pins)} pins before the cut")

        # The core of the wire joins the kept pins: what is left once every
        # element that meets the rest at one point at most, and no kept pin,
        # has been taken off, again and again. The stub is the part outside
        # the core that meets the cut pin, from the pin up to the first
        # element on a held layer.
        contacts = contact_points(elements)
        core = set(everything)
        pinned = {index for index in everything if any(elements[index].touches(*pin) for pin in kept_pins)}
        changed = True
        while changed:
            changed = False
            for index in sorted(core - pinned):
                points = set()
                for other, shared in contacts[index].items():
                    if other in core:
                        points |= shared
                if len(points) <= 1:
                    core.discard(index)
                    changed = True
        free = {index for index in everything if not (elements[index].layers & held)}
        stub = set()
        frontier = set()
        for pin in cut_pins:
            frontier |= reach(elements, everything, pin)
        if frontier & core:
            sys.exit(f"trim: the wire of {net} runs through the cut pin on its way to other pins")
        while frontier:
            index = frontier.pop()
            if index in stub or index in core or index not in free:
                continue
            stub.add(index)
            frontier |= set(contacts[index]) - stub
        if not stub:
            sys.exit(f"trim: no element of {net} leads to the cut pin alone on a free layer")
        keep = everything - stub

        order = sorted(keep)
        find = joined([elements[index] for index in order])
        if len({find(position) for position in range(len(order))}) != 1:
            sys.exit(f"trim: the cut leaves wire of {net} joined to no pin")
        after = connected_pins(elements, keep, kept_pins)
        if len(after) != 1 or len(next(iter(after.values()))) != len(kept_pins):
            sys.exit(f"trim: after the cut the wire of {net} no longer joins its {len(kept_pins)} other pins")
        for pin in cut_pins:
            if reach(elements, keep, pin):
                sys.exit(f"trim: after the cut the wire of {net} still touches the cut pin")

        for index in sorted(stub):
            report.append(f"removed {net} {elements[index].line.strip().removeprefix('+ ROUTED ').removeprefix('NEW ').rstrip(' ;')}")
        report.append(f"trimmed {net} {len(stub)} of {len(elements)} elements, "
                      f"layers {' '.join(sorted(set().union(*(elements[i].layers for i in stub))))}")

        # Rewrite the wiring: the first kept element opens with + ROUTED
        # and the last closes the statement
        kept_lines = [elements[index].line for index in sorted(keep)]
        bodies = [re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", line.rstrip("\n")).rstrip(" ;") for line in kept_lines]
        indent = re.match(r"\s*", lines[wiring[0]]).group(0)
        new_indent = re.match(r"\s*", lines[wiring[1]]).group(0) if len(wiring) > 1 else indent
        rewritten = [f"{indent}+ ROUTED {bodies[0]}\n"] + [f"{new_indent}NEW {body}\n" for body in bodies[1:]]
        rewritten[-1] = rewritten[-1].rstrip("\n") + " ;\n"
        lines[wiring[0]:last + 1] = rewritten

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("TRIM " + "; ".join(line for line in report if line.startswith("trimmed")))


if __name__ == "__main__":
    main()
