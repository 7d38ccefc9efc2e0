#!/usr/bin/env python3
# Deliberate test bug: adds a router marker to the top ECO's marker report
# in place. Run it only in a copy of the project and its build.

import argparse
import os
import sys


# SHORT BETWEEN TWO BIAS NETS
# The first branch net of each of the first two bias nets by name, as the
# router would report a short between them on Metal2
def main():
    parser = argparse.ArgumentParser(description="Add a marker between two branch nets to a router report.")
    parser.add_argument("owners", help="branch nets and pins, each with its bias net")
    parser.add_argument("drc", help="the router's marker report, which is changed")
    arguments = parser.parse_args()

    if os.path.realpath(arguments.drc) != os.path.join(os.getcwd(), os.path.normpath(arguments.drc)):
        sys.exit(f"marker_fault: {arguments.drc} lies behind a link, plant faults only in a copy")

    branches = {}
    with open(arguments.owners) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and "/" not in words[0]:
                branches.setdefault(words[1], []).append(words[0])
    if len(branches) < 2:
        sys.exit(f"marker_fault: {arguments.owners} names fewer than two bias nets")
    first, second = (min(branches[owner]) for owner in sorted(branches)[:2])

    with open(arguments.drc, "a") as handle:
        handle.write("violation type: Short\n")
        handle.write(f"\tsrcs: net:{first} net:{second}\n")
        handle.write("\tbbox = (1000.0000, 1000.0000) - (1000.2000, 1000.2000) on Layer Metal2\n")
    print(f"marker_fault: short between {first} and {second} added to {arguments.drc}")


if __name__ == "__main__":
    main()
