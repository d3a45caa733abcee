#!/usr/bin/env python3
"""Merge the routed DEF with the kit's cell layouts into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--black_box", default="fakeram.*", help="cells that have no layout")
    args = parser.parse_args()

    # Reader settings
    # The technology file gives the layer map. Its LEF paths count from the DEF's folder, and a DEF
    # streamed from elsewhere loses its vias, so we name every LEF by its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    # Placement regions and blockages are no mask layers.
    options.lefdef_config.produce_regions = False
    options.lefdef_config.produce_placement_blockages = False

    # Routed design
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Cell layouts
    # The DEF reader makes each cell from its LEF abstract. We empty them, except the via cells that
    # the reader made from the LEF's vias, and fill them from the kit's layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Pin metal
    # The reader puts the block's pins on the pin datatype alone, and the decks read metal from
    # datatype 0, so we copy each pin shape there to carry the port's wire to its edge.
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        shapes = top.shapes(layer_index)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons):
            top.shapes(metal).insert(shape.polygon)
            copied += 1

    # Top tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    black_box = re.compile(args.black_box)
    missing = [cell.name for cell in merged.each_cell()
               if cell.is_empty() and not black_box.fullmatch(cell.name)]
    orphans = [cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
    if missing or orphans:
        for name in missing:
            print(f"merge_gds: {name} has no layout")
        for name in orphans:
            print(f"merge_gds: {name} is placed nowhere")
        sys.exit(1)

    boxes = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    # Without timestamps the same layout gives the same bytes, so a GDS is named by its sha256.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(args.out_file, save)
    print(f"merge_gds: {args.out_file}, {merged_top.child_instances()} cell and via instances, "
          f"{copied} pin shapes copied to metal, black boxes {' '.join(boxes)}")


if __name__ == "__main__":
    main()
