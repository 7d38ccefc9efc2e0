#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Sort the router's markers of the scratch session by the nets they join.")
    parser.add_argument("--drc", required=True, help="the router's marker report")
    parser.add_argument("--owners", required=True, help="branch nets and pins, each with the bias net it belongs to")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    owners = {}
    with open(args.owners) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                owners[words[0]] = words[1]
    bias_nets = set(owners.values())

    with open(args.drc) as handle:
        text = handle.read()
    kinds = re.findall(r"^violation type: (.*)$", text, re.M)
    sources = re.findall(r"^\s*srcs: (.*)$", text, re.M)
    if len(kinds) != len(sources):
        sys.exit(f"markers: {args.drc} has {len(kinds)} markers and {len(sources)} source lines")

    # A marker between a branch's net and the pins of its own bias net joins
    # that net to itself once the branch is spliced in
    own, counted = 0, []
    for kind, line in zip(kinds, sources):
        names = [word.split(":", 1)[1] for word in line.split()]
        joined = {owners.get(name, name) for name in names}
        if len(joined) == 1 and joined <= bias_nets:
            own += 1
        else:
            counted.append(f"{kind}: {line}")

    with open(args.report, "w") as report:
        report.write(f"markers {len(kinds)}\n")
        report.write(f"markers_of_a_bias_net_on_its_own_pins {own}\n")
        report.write(f"markers_counted {len(counted)}\n")
        for marker in counted:
            report.write(f"counted {marker}\n")
    print(f"MARKERS {len(kinds)}: {own} of a bias net on its own pins, {len(counted)} counted")
    if counted:
        sys.exit("markers: the router left markers on the changed nets, such as " + "; ".join(counted[:3]))


if __name__ == "__main__":
    main()
