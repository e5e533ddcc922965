import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Picture of the wires that a metal-only fix changed, over the chip.")
    parser.add_argument("--gds", required=True, help="the chip after the fix")
    parser.add_argument("--changes", required=True, help="GDS of the changed shapes, from flow/gds_xor.py --markers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1200)
    parser.add_argument("--margin", type=float, default=60.0, help="um around the changed wires")
    args = parser.parse_args()

    # the changed shapes without fill, which lie scattered around the new wires
    changes = db.Layout()
    changes.read(args.changes)
    region = db.Region()
    for index in changes.layer_indexes():
        info = changes.get_info(index)
        if info.datatype == 0:
            region += db.Region(changes.top_cell().begin_shapes_rec(index))
    box = region.bbox().to_dtype(changes.dbu).enlarged(args.margin, args.margin)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    design = view.active_cellview().index()
    view.load_layout(args.changes, True)
    marked = view.active_cellview().index()
    view.max_hier()
    view.clear_layers()

    # the chip in grey, cell outlines and the TopMetal1 grid, and the changed wires in colour
    for layer, datatype, colour in ((189, 0, 0x909090), (126, 0, 0xd8d8d8)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@{design + 1}"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    colours = {8: 0x1f77b4, 10: 0x2ca02c, 30: 0xd62728, 50: 0x9467bd, 67: 0xff7f0e}
    for layer, colour in colours.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@{marked + 1}"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0
        node.width = 2
        view.insert_layer(view.end_layers(), node)

    view.zoom_box(box)
    view.save_image(args.out, args.size, int(args.size * box.height() / box.width()))
    print(f"picture: changed wires in {box.width():.0f} x {box.height():.0f} um at ({box.left:.0f}, {box.bottom:.0f})")


if __name__ == "__main__":
    main()
