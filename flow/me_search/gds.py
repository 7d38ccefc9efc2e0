#!/usr/bin/env python3

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PIN_DATATYPES = (1, 2)
LABEL_DATATYPE = 25


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells and macros")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def read_options(lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Relative LEF paths count from the DEF's real folder, and a LEF that is
    # not found there costs only a warning and the signal vias, so every
    # path is made absolute. The map file lies beside the technology.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = True
    map_file = ElementTree.parse(lyt).getroot().findtext("reader-options/lefdef/map-file")
    if map_file:
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt)), map_file)
    return options


def place_cell_layouts(layout, top, gds_files):
    library = db.Layout()
    for gds in gds_files:
        library.read(gds)

    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        source = library.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
    return missing


# Every pin of the top cell needs its name as a text on the label datatype
# of its metal, where the kit's decks read port names. The map file puts
# them there; names that the reader left on the pin or label datatype are
# copied over.
def label_pins(layout, top):
    labelled = set()
    pins = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            if info.datatype == LABEL_DATATYPE and shape.is_text():
                labelled.add((info.layer, shape.text_string))
            if info.datatype in PIN_DATATYPES and shape.is_text():
                pins.append((info.layer, shape.text_string, shape.text_trans))

    added = 0
    for layer, name, trans in pins:
        if (layer, name) in labelled:
            continue
        target = layout.layer(layer, LABEL_DATATYPE)
        top.shapes(target).insert(db.Text(name, trans))
        labelled.add((layer, name))
        added += 1
    return len(labelled), added


def main():
    args = arguments()
    layout = db.Layout()
    layout.read(args.def_file, read_options(args.lyt, args.lef))
    top = layout.top_cell()

    missing = place_cell_layouts(layout, top, args.gds)
    empty = [name for name in missing if layout.cell(name).is_empty()]
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    labels, added = label_pins(layout, top)
    layout.write(args.output)
    print(f"GDS {args.output}: top {top.name}, {layout.cells()} cells, {labels} pin labels ({added} added)")


if __name__ == "__main__":
    main()
