#!/usr/bin/env python3

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

PROPERTY = re.compile(r"^\[#(\w+)\] float: (\S+)$")
LIMIT = re.compile(r"(\d+(?:\.\d+)?)\.?$")
LAYERS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
          "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1",
          "TopVia2": "tv2"}


def plain(text):
    return (text or "").strip().strip("'")


# Antenna rules judge the cumulative ratio from Metal1 or Via1 up to the
# rule's layer, which the deck keeps as a property of each marker
def judged_property(rule):
    found = re.fullmatch(r"Ant\.[bdef]_(\w+)", rule)
    if not found or found.group(1) not in LAYERS:
        return None
    layer = LAYERS[found.group(1)]
    if layer == "m1":
        return "m1_ratio"
    if layer == "v1":
        return "sum_v1"
    return f"sum_{'v1' if layer.startswith(('v', 'tv')) else 'm1'}_{layer}"


def read(path):
    """Each rule of a KLayout report, with its limit and each marker's judged ratio (None where none is given)."""
    root = ElementTree.parse(path).getroot()
    rules = {}
    for category in root.find("categories").iter("category"):
        limit = LIMIT.search((category.findtext("description") or "").strip())
        rules[plain(category.findtext("name"))] = [float(limit.group(1)) if limit else None, []]
    for item in root.find("items"):
        rule = plain(item.findtext("category"))
        entry = rules.setdefault(rule, [None, []])
        properties = {}
        for value in item.iter("value"):
            found = PROPERTY.match((value.text or "").strip())
            if found:
                properties[found.group(1)] = float(found.group(2))
        ratio = properties.get(judged_property(rule))
        entry[1].extend([ratio] * int(item.findtext("multiplicity") or 1))
    return rules


def main():
    parser = argparse.ArgumentParser(description="Count the markers of KLayout reports by rule.")
    parser.add_argument("reports", nargs="+", type=Path, help="report files, or folders searched for *.lyrdb")
    parser.add_argument("--name", required=True, help="the run's name on every printed line")
    parser.add_argument("--allow", type=float,
                        help="an antenna marker whose ratio is at most the rule's limit times 1 + ALLOW does not fail")
    arguments = parser.parse_args()

    files = []
    for path in arguments.reports:
        files += sorted(path.rglob("*.lyrdb")) if path.is_dir() else [path]
    files = [path for path in files if path.is_file()]
    if not files:
        sys.exit(f"{arguments.name}: no marker report in {' '.join(map(str, arguments.reports))}")

    total, failing, highest = 0, 0, None
    for path in files:
        for rule, (limit, markers) in sorted(read(path).items()):
            if not markers:
                continue
            total += len(markers)
            ratios = [ratio for ratio in markers if ratio is not None]
            line = f"{arguments.name} {path.name} {rule} {len(markers)}"
            if ratios:
                line += f" ratio {max(ratios):.1f} limit {limit:g}"
                if highest is None or max(ratios) / limit > highest[0] / highest[2]:
                    highest = (max(ratios), rule, limit)
            print(line)
            for ratio in markers:
                if arguments.allow is None or ratio is None or limit is None or ratio > limit * (1 + arguments.allow):
                    failing += 1

    summary = f"{arguments.name} markers {total} in {len(files)} reports"
    if highest is not None:
        summary += f", highest ratio {highest[0]:.1f} against its limit ({highest[1]}, {highest[2]:g})"
    if arguments.allow is not None:
        summary += f", {failing} beyond {arguments.allow:.0%} over the rule's limit"
    print(summary)
    if failing:
        sys.exit(1)


if __name__ == "__main__":
    main()
