#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import klayout.db as db


# Child cells are named as in the partition's own file, whatever suffix
# the merge into the top gave them
def base_name(name):
    return re.sub(r"\$\d+$", "", name)


def instances(cell):
    layout = cell.layout()
    found = collections.Counter()
    for inst in cell.each_inst():
        found[(base_name(layout.cell(inst.cell_index).name), str(inst.cplx_trans), inst.a.to_s(), inst.b.to_s(),
               inst.na, inst.nb)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the partition cell inside the top's GDS with a partition GDS.")
    parser.add_argument("--top", required=True, help="GDS of the top")
    parser.add_argument("--partition", required=True, help="GDS of the partition that the top must hold")
    parser.add_argument("--cell", required=True, help="name of the partition cell")
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    held = top.cell(args.cell)
    if held is None:
        sys.exit(f"check_top: {args.top} has no cell {args.cell}")
    partition = db.Layout()
    partition.read(args.partition)
    wanted = partition.top_cell()

    # Own shapes of the partition cell: its wires, vias, pins and fill
    layers = {(info.layer, info.datatype) for info in partition.layer_infos()}
    layers |= {(info.layer, info.datatype) for info in top.layer_infos()}
    differing = []
    shapes = 0
    for layer, datatype in sorted(layers):
        info = db.LayerInfo(layer, datatype)
        ours = db.Region(wanted.shapes(partition.layer(info))) if partition.find_layer(info) is not None else db.Region()
        theirs = db.Region(held.shapes(top.find_layer(info))) if top.find_layer(info) is not None else db.Region()
        shapes += ours.count()
        difference = (ours ^ theirs).count()
        if difference:
            differing.append(f"{layer}/{datatype} {difference}")

    # Placed cells and macros
    ours = instances(wanted)
    theirs = instances(held)
    missing = sum((ours - theirs).values())
    extra = sum((theirs - ours).values())

    print(f"CHECK TOP {args.cell} of {args.top} against {args.partition}: {shapes} shapes, "
          f"{sum(ours.values())} instances; {len(differing)} layers differ, {missing} instances missing, {extra} extra")
    if differing or missing or extra:
        if differing:
            print("layers that differ (layer/datatype and polygons): " + ", ".join(differing[:10]))
        sys.exit(f"check_top: {args.cell} in the top's GDS is not {args.partition}")


if __name__ == "__main__":
    main()
