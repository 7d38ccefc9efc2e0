#!/usr/bin/env python3
# Deliberate test bug: writes a copy of the top ECO's trim list in which the
# first pin that the old net keeps is moved 50 um off its place. The trim
# step must then fail, since the old wire no longer reaches that pin.

import argparse


def main():
    parser = argparse.ArgumentParser(description="Move a kept pin of the trim list off the wire.")
    parser.add_argument("nets", help="the patch's list of nets, read only")
    parser.add_argument("output", help="the faulty copy")
    arguments = parser.parse_args()

    moved = False
    with open(arguments.nets) as handle, open(arguments.output, "w") as output:
        for line in handle:
            words = line.split()
            if not moved and words[:1] == ["keep"] and len(words) == 8:
                box = [int(value) + 50000 for value in words[4:8]]
                line = " ".join(words[:4] + [str(value) for value in box]) + "\n"
                moved = True
                print(f"trim_fault: {words[2]} moved 50 um in x and y")
            output.write(line)
    if not moved:
        raise SystemExit(f"trim_fault: {arguments.nets} has no keep line")


if __name__ == "__main__":
    main()
