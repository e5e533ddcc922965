import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--add", nargs="*", default=[], help="shapes for the top cell alone: seal ring, fill")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # every path is given whole: the technology's own LEF list would count from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # abstracts out, layouts in; vias and fill stay as the DEF made them
    kept_prefixes = ("VIA_",)
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith(kept_prefixes):
            continue
        if cell.name.endswith("_DEF_FILL"):
            continue
        abstracts.add(cell.name)
        cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and cell.name in abstracts:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    for cell in merged.top_cells():
        if cell.cell_index() != merged_top.cell_index():
            print(f"gds: error: {cell.name} is a second top cell")
            errors += 1

    # the map writes top-level pins on both the pin and the drawing datatype; the decks read only the latter
    for layer_index in merged.layer_indexes():
        info = merged.get_info(layer_index)
        if info.datatype != 2:
            continue
        pins = db.Region(merged_top.shapes(layer_index))
        drawing = merged.find_layer(info.layer, 0)
        if drawing is not None:
            pins -= db.Region(merged_top.shapes(drawing))
        if not pins.is_empty():
            print(f"gds: error: {pins.count()} pin shapes on {info.layer}/2 lack drawing on {info.layer}/0")
            errors += 1

    # database fill comes in a cell of its own; the decks want it in the top cell
    for instance in list(merged_top.each_inst()):
        if instance.cell.name.endswith("_DEF_FILL"):
            fill_cell = instance.cell
            for index in merged.layer_indexes():
                merged_top.shapes(index).insert(fill_cell.shapes(index), instance.cplx_trans)
            instance.delete()
            merged.delete_cell(fill_cell.cell_index())

    for path in args.add:
        extra = db.Layout()
        extra.read(path)
        for extra_top in extra.top_cells():
            for index in extra.layer_indexes():
                info = extra.get_info(index)
                shapes = db.Region(extra_top.begin_shapes_rec(index))
                merged_top.shapes(merged.layer(info.layer, info.datatype)).insert(shapes)
        print(f"gds: added the shapes of {path}")

    instances = merged_top.child_instances()
    print(f"gds: {args.top}: {instances} instances, {len(abstracts)} cells given layouts")
    if errors:
        sys.exit(f"gds: {errors} errors")
    merged.write(args.out)


if __name__ == "__main__":
    main()
