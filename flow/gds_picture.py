import argparse

import klayout.lay as lay

# fill and the marker layers would hide the design under a uniform grey
HIDDEN_DATATYPES = {22, 23, 25}
HIDDEN_LAYERS = {(63, 0), (189, 0), (189, 4), (39, 4)}


def main():
    parser = argparse.ArgumentParser(description="Picture of a GDS, all levels, fill hidden.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1200)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    for node in view.each_layer():
        source = (node.source_layer, node.source_datatype)
        if source[1] in HIDDEN_DATATYPES or source in HIDDEN_LAYERS:
            node.visible = False

    view.zoom_fit()
    view.save_image(args.out, args.size, args.size)

    cell = view.active_cellview().cell
    box = cell.dbbox()
    print(f"picture: {cell.name} {box.width():.0f} x {box.height():.0f} um, {args.size} px")


if __name__ == "__main__":
    main()
