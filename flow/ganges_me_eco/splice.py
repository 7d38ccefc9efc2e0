#!/usr/bin/env python3

import argparse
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
    for name, branch in branched.items():
        head, wiring = split_statement(lines_of(patched, patched_at, name))
        _, added = split_statement(lines_of(scratch, scratch_at, branch))
        if not wiring or not added:
            sys.exit(f"splice: {name} or its branch {branch} has no wire")
        added[0] = added[0].replace("+ ROUTED", "NEW", 1)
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
