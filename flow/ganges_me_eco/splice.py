#!/usr/bin/env python3

import argparse
import re
import sys


def net_statements(lines):
    """{net: (first, last)} line ranges of the NETS section's statements"""
    statements = {}
    inside = False
    first = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("    - "):
            first = number
            name = line.split()[1]
        if first is not None and line.rstrip().endswith(";"):
            statements[name] = (first, number)
            first = None
    return statements


# Head and wiring of a statement. The wiring runs from its ROUTED line to
# the end, and the closing semicolon is taken off.
def split_statement(lines):
    head, wiring = [], []
    for line in lines:
        if wiring or line.strip().startswith("+ ROUTED"):
            wiring.append(line)
        else:
            head.append(line)
    if wiring:
        wiring[-1] = wiring[-1].rstrip().removesuffix(";").rstrip() + "\n"
    else:
        head[-1] = head[-1].rstrip().removesuffix(";").rstrip() + "\n"
    return head, wiring


# A wiring line that holds one straight segment: its layer and end points
SEGMENT = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*;?\s*$")


def segment_of(line):
    match = SEGMENT.match(line.rstrip("\n"))
    if not match:
        return None
    indent, keyword, layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    return indent, keyword, layer, (x1, y1), (x2, y2)


def contains(outer, inner):
    """Whether a straight segment lies along and within another on its layer"""
    (_, _, layer, a, b), (_, _, other, c, d) = outer, inner
    if layer != other:
        return False
    if a[1] == b[1] == c[1] == d[1]:
        return min(a[0], b[0]) <= min(c[0], d[0]) and max(c[0], d[0]) <= max(a[0], b[0])
    if a[0] == b[0] == c[0] == d[0]:
        return min(a[1], b[1]) <= min(c[1], d[1]) and max(c[1], d[1]) <= max(a[1], b[1])
    return False


def pin_places(lines):
    """{pin: (layer, centre, half size)} of the PINS section's single-box pins"""
    places = {}
    text = "".join(lines)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        return places
    for statement in section.group(1).split(";"):
        match = re.search(r"- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                          r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", statement, re.S)
        if match:
            name, layer = match.group(1), match.group(2)
            x1, y1, x2, y2, x, y = (int(value) for value in match.groups()[2:])
            places[name] = (layer, (x + (x1 + x2) // 2, y + (y1 + y2) // 2), (x2 - x1) // 2, (y2 - y1) // 2)
    return places


# The router ends a branch anywhere on its pin's box, which is a square of
# the old wire under the piece's centre. A straight end inside the box, in
# line with the centre, is taken to the centre, where it meets the old
# wire's centre line; a branch segment that then lies along an old segment
# of its layer adds no metal and is left out, since its via meets that
# segment. Either way the branch joins the old wire where its own wire runs,
# and not at a stray point beside it.
def land_branch(name, branch_lines, old_lines, place):
    layer, centre, half_x, half_y = place
    old_segments = [segment for segment in map(segment_of, old_lines) if segment]
    landed = []
    notes = []
    for line in branch_lines:
        segment = segment_of(line)
        if segment and segment[2] == layer:
            indent, keyword, _, a, b = segment
            ends = []
            for point in (a, b):
                inside = abs(point[0] - centre[0]) <= half_x and abs(point[1] - centre[1]) <= half_y
                in_line = (a[1] == b[1] == centre[1]) or (a[0] == b[0] == centre[0])
                if inside and point != centre:
                    if not in_line:
                        sys.exit(f"splice: the branch of {name} ends at {point} inside its pin, out of line with {centre}")
                    notes.append(f"branch of {name}: end {point} taken to {centre}")
                    point = centre
                ends.append(point)
            a, b = ends
            moved = (indent, keyword, layer, a, b)
            if any(contains(old, moved) for old in old_segments):
                notes.append(f"branch of {name}: {layer} {a} {b} runs along the old wire, left out")
                continue
            line = f"{indent}{keyword} {layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )\n"
        landed.append(line)
    return landed, notes


def main():
    parser = argparse.ArgumentParser(description="Take the changed nets' wire from the router's scratch layout into the patched layout.")
    parser.add_argument("--patched", required=True, help="DEF with the patch's connections")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="the patch's list of nets to route and to branch")
    parser.add_argument("--branches", required=True, help="the router's branch net of each branched net")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    routed_nets, branched = [], {}
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "route":
                routed_nets.append(words[1])
    with open(args.branches) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                branched[words[0]] = words[1]

    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        scratch = handle.readlines()
    patched_at = net_statements(patched)
    scratch_at = net_statements(scratch)

    def lines_of(text, places, name):
        if name not in places:
            sys.exit(f"splice: no net {name}")
        first, last = places[name]
        return text[first:last + 1]

    # A routed net takes its whole wire from the scratch layout, a branched
    # net keeps its own and gains that of its branch
    replaced = {}
    for name in routed_nets:
        head, _ = split_statement(lines_of(patched, patched_at, name))
        _, wiring = split_statement(lines_of(scratch, scratch_at, name))
        replaced[name] = head + wiring
    places = pin_places(scratch)
    for name, branch in branched.items():
        head, wiring = split_statement(lines_of(patched, patched_at, name))
        _, added = split_statement(lines_of(scratch, scratch_at, branch))
        if not wiring or not added:
            sys.exit(f"splice: {name} or its branch {branch} has no wire")
        if branch not in places:
            sys.exit(f"splice: the scratch layout has no pin {branch}")
        added[0] = added[0].replace("+ ROUTED", "NEW", 1)
        added, notes = land_branch(name, added, wiring, places[branch])
        for note in notes:
            print(f"SPLICE {note}")
        if not added:
            sys.exit(f"splice: the branch of {name} keeps no wire")
        replaced[name] = head + wiring + added
    for name, lines in replaced.items():
        lines[-1] = lines[-1].rstrip() + " ;\n"

    output = []
    skip_to = -1
    starts = {first: name for name, (first, _) in patched_at.items() if name in replaced}
    for number, line in enumerate(patched):
        if number <= skip_to:
            continue
        if number in starts:
            name = starts[number]
            output.extend(replaced[name])
            skip_to = patched_at[name][1]
            continue
        output.append(line)
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"SPLICE {len(routed_nets)} nets routed anew, {len(branched)} branched, into {args.output}")


if __name__ == "__main__":
    main()
