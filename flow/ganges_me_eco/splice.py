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


# A via line of a wiring: its lower layer, point and via
VIA = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) (\S+)\s*;?\s*$")
VIA_NAME = re.compile(r"^Via(\d)_")


def via_points(lines):
    """(layer, point) of each via's two metals"""
    points = []
    for line in lines:
        match = VIA.match(line.rstrip("\n"))
        if not match:
            continue
        layer, x, y, via = match.groups()
        name = VIA_NAME.match(via)
        if not name:
            continue
        lower = int(name.group(1))
        for metal in (lower, lower + 1):
            points.append((f"Metal{metal}", (int(x), int(y))))
    return points


def nearest_on(segment, point):
    """Nearest point of a straight segment's centre line"""
    _, _, _, a, b = segment
    x = min(max(point[0], min(a[0], b[0])), max(a[0], b[0]))
    y = min(max(point[1], min(a[1], b[1])), max(a[1], b[1]))
    return (x, y)


# CONTACT BEFORE THE BOX
# In the scratch session the old wire is special wire of the branch's own
# net, so the router may run over it on the way to the pin's box. Such a
# branch joins the old wire twice, which leaves a loop and overlapping metal.
# It is cut back to the shortest path from the spare's pin to its first
# point on the old wire's paths, and every piece past that point goes.
RECT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT ")


def on_segment(point, segment):
    _, _, _, a, b = segment
    return nearest_on(segment, point) == point and (a[0] == b[0] or a[1] == b[1])


def crossings(segment, old):
    """Points of an old segment of the same layer on a branch segment"""
    _, _, layer, a, b = segment
    _, _, _, c, d = old
    points = [point for point in (c, d) if on_segment(point, segment)]
    if a[1] == b[1] and c[0] == d[0] and min(c[1], d[1]) <= a[1] <= max(c[1], d[1]):
        points.append((c[0], a[1]))
    if a[0] == b[0] and c[1] == d[1] and min(c[0], d[0]) <= a[0] <= max(c[0], d[0]):
        points.append((a[0], c[1]))
    if a[1] == b[1] == c[1] or a[0] == b[0] == c[0]:
        points.extend(point for point in (a, b) if on_segment(point, old))
    return [point for point in points if on_segment(point, segment)]


def cut_at_contact(name, branch_lines, old_lines, place):
    layer_of_box, centre, half_x, half_y = place
    segments = [segment for segment in map(segment_of, branch_lines) if segment]
    old_segments = [segment for segment in map(segment_of, old_lines) if segment]
    old_vias = set(via_points(old_lines))
    vias = []
    for line in branch_lines:
        match = VIA.match(line.rstrip("\n"))
        if match and VIA_NAME.match(match.group(4)):
            lower = int(VIA_NAME.match(match.group(4)).group(1))
            vias.append((lower, (int(match.group(2)), int(match.group(3))), line))

    def touches(layer, point):
        return (layer, point) in old_vias or any(
            old[2] == layer and on_segment(point, old) for old in old_segments)

    # Nodes of each segment: its ends, the vias on it and the old wire's
    # points on it
    edges = {}

    def join(first, second, length):
        edges.setdefault(first, []).append((second, length))
        edges.setdefault(second, []).append((first, length))

    for segment in segments:
        _, _, layer, a, b = segment
        points = {a, b}
        points.update(point for lower, point, _ in vias
                      if f"Metal{lower}" == layer or f"Metal{lower + 1}" == layer)
        points = {point for point in points if on_segment(point, segment)}
        for old in old_segments:
            if old[2] == layer:
                points.update(crossings(segment, old))
        ordered = sorted(points)
        for first, second in zip(ordered, ordered[1:]):
            join((layer, first), (layer, second), abs(first[0] - second[0]) + abs(first[1] - second[1]))
    for lower, point, _ in vias:
        join((f"Metal{lower}", point), (f"Metal{lower + 1}", point), 0)

    starts = [(f"Metal{lower}", point) for lower, point, _ in vias if lower == 1]
    if not starts:
        return None
    distance = {start: 0 for start in starts}
    before = {}
    done = set()
    contact = None
    while True:
        open_nodes = [node for node in distance if node not in done]
        if not open_nodes:
            break
        node = min(open_nodes, key=lambda item: (distance[item], item))
        done.add(node)
        if node[0] != "Metal1" and touches(*node):
            contact = node
            break
        for other, length in edges.get(node, []):
            if other not in distance or distance[node] + length < distance[other]:
                distance[other] = distance[node] + length
                before[other] = node
    if contact is None:
        return None
    contact_layer, contact_point = contact
    if contact_layer == layer_of_box and abs(contact_point[0] - centre[0]) <= half_x \
            and abs(contact_point[1] - centre[1]) <= half_y:
        return None

    path = [contact]
    while path[-1] in before:
        path.append(before[path[-1]])
    indent = re.match(r"^(\s*)", branch_lines[0]).group(1)
    kept = []
    points_kept = set()
    for first, second in zip(path, path[1:]):
        points_kept.update([first, second])
        if first[0] == second[0] and first[1] != second[1]:
            kept.append(f"{indent}NEW {first[0]} ( {second[1][0]} {second[1][1]} ) ( {first[1][0]} {first[1][1]} )\n")
    for lower, via_point, line in vias:
        if (f"Metal{lower}", via_point) in points_kept and (f"Metal{lower + 1}", via_point) in points_kept:
            kept.append(line)
    for line in branch_lines:
        match = RECT.match(line)
        if match:
            anchor = (int(match.group(2)), int(match.group(3)))
            if any(node[0] == match.group(1) and abs(node[1][0] - anchor[0]) + abs(node[1][1] - anchor[1]) <= 300
                   for node in points_kept):
                kept.append(line)
    note = (f"branch of {name}: cut back to its first point on the old wire, {contact_layer} {contact_point}, "
            f"{len(branch_lines)} wiring lines before and {len(kept)} after")
    return kept, [note]


# The router ends a branch anywhere on its pin's box, which is a square of
# the old wire around the point of the piece nearest the spare, and the old
# wire's centre line need not pass through the branch's last point: the
# piece may be a patch, or lie a few nanometres off the router's track. The
# branch is kept as routed. Where none of its points inside the box lies on
# a centre line or via of the old wire on the pin's layer, a joint is drawn
# from the nearest of them to the nearest point of the old wire, so that the
# wiring joins by its paths and not by overlapping metal alone. A branch
# segment that lies along an old segment of its layer adds no metal and is
# left out; its ends lie on that segment, which then joins the branch.
def land_branch(name, branch_lines, old_lines, place):
    layer, centre, half_x, half_y = place
    old_segments = [segment for segment in map(segment_of, old_lines) if segment and segment[2] == layer]
    old_points = [point for via_layer, point in via_points(old_lines) if via_layer == layer]
    landed = []
    notes = []
    ends = []
    along = False
    for line in branch_lines:
        segment = segment_of(line)
        if segment and segment[2] == layer:
            if any(contains(old, segment) for old in old_segments):
                notes.append(f"branch of {name}: {layer} {segment[3]} {segment[4]} runs along the old wire, left out")
                along = True
                continue
            ends.extend([segment[3], segment[4]])
        landed.append(line)
    # The branch's points at a segment left out lie on the old wire's path
    if along:
        return landed, notes
    ends.extend(point for via_layer, point in via_points(branch_lines) if via_layer == layer)
    inside = [point for point in ends
              if abs(point[0] - centre[0]) <= half_x and abs(point[1] - centre[1]) <= half_y]
    if not inside:
        sys.exit(f"splice: the branch of {name} has no point inside its pin's box around {centre}")

    best = None
    for point in inside:
        targets = [nearest_on(old, point) for old in old_segments] + old_points
        for target in targets:
            gap = abs(target[0] - point[0]) + abs(target[1] - point[1])
            if best is None or gap < best[0]:
                best = (gap, point, target)
    if best is None:
        sys.exit(f"splice: the old wire of {name} has no path on {layer}")
    gap, point, target = best
    if gap:
        # A patch reaches at most about a micron past its path's end; the
        # final check on the whole layout judges the joint's metal
        if gap > 1000:
            sys.exit(f"splice: the branch of {name} ends {gap} nm from the old wire's path")
        indent = re.match(r"^(\s*)", landed[-1]).group(1) if landed else "      "
        corner = (target[0], point[1])
        for a, b in ((point, corner), (corner, target)):
            if a != b:
                landed.append(f"{indent}NEW {layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )\n")
        notes.append(f"branch of {name}: joint on {layer} from {point} to the old wire at {target}, {gap} nm")
    return landed, notes


def main():
    parser = argparse.ArgumentParser(description="Take the changed nets' wire from the router's scratch layout into the patched layout.")
    parser.add_argument("--patched", required=True, help="DEF with the patch's connections")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="the patch's list of nets to route and to branch")
    parser.add_argument("--branches", required=True, help="the router's branch net of each branched net")
    parser.add_argument("--freed", required=True, help="nets on the free layers that the router routed anew")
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
    freed = []
    with open(args.freed) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1:
                freed.append(words[0])
            elif words:
                sys.exit(f"splice: unparsed line in {args.freed}: {line.strip()}")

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
    for name in routed_nets + freed:
        head, _ = split_statement(lines_of(patched, patched_at, name))
        _, wiring = split_statement(lines_of(scratch, scratch_at, name))
        if name in freed and not wiring:
            sys.exit(f"splice: the freed net {name} has no wire in the scratch layout")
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
        cut = cut_at_contact(name, added, wiring, places[branch])
        if cut:
            added, notes = cut
        else:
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
    print(f"SPLICE {len(routed_nets)} nets routed anew, {len(branched)} branched, {len(freed)} freed nets routed again,"
          f" into {args.output}")


if __name__ == "__main__":
    main()
