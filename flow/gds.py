"""Stream the routed DEF to GDS, with the kit's layouts of the cells and the SRAM."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # cell layouts
    sources = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)

    # DEF with the kit's map
    # LEF paths are given whole, because the reader would take relative ones
    # from the DEF's folder and drop the vias with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layouts = sources
    config.produce_labels = True
    config.produce_pins = True
    layout = db.Layout()
    layout.dbu = sources[0].dbu
    layout.read(args.def_file, options)

    top = layout.top_cell()
    if top is None:
        sys.exit(f"{args.def_file}: no single top cell")

    # Every cell that the top instantiates has a layout.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            if not (allowed and allowed.fullmatch(cell.name)):
                empty.add(cell.name)
    if empty:
        sys.exit(f"cells without a layout: {', '.join(sorted(empty))}")

    # Port labels go on the pin purpose too. The kit's LVS reads them on the
    # text purpose (25), Magic's extraction only on the pin purpose (2), where
    # a label makes a port.
    moved = 0
    for info in layout.layer_infos():
        if info.datatype != 25:
            continue
        text_layer = layout.layer(info)
        pin_layer = layout.layer(info.layer, 2)
        for shape in top.shapes(text_layer).each(db.Shapes.STexts):
            top.shapes(pin_layer).insert(shape.text)
            moved += 1

    layout.write(args.out)
    print(f"{args.out}: top cell {top.name}, {len(list(top.each_child_cell()))} cells, {moved} port labels on the pin purpose")


if __name__ == "__main__":
    main()
