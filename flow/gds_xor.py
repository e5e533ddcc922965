import argparse
import csv
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# a metal-only fix may change these layers and nothing else
ALLOWED = ({f"Metal{level}.{purpose}" for level in range(1, 6) for purpose in ("drawing", "pin", "filler")}
           | {f"Via{level}.drawing" for level in range(1, 5)})
BAR = "Metal1-Metal5,Via1-Via4"


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.total += obj


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source:
            layer, _, datatype = source.split("@")[0].partition("/")
            if layer.isdigit() and datatype.isdigit():
                names[(int(layer), int(datatype))] = name
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path} has no cell {top_name}")
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        raise ValueError(f"{path} has {len(layout.top_cells())} top cells; name one with --top")
    return layout, top


def compare(args):
    names = layer_names(args.layers)
    first, first_top = read(args.first, args.top)
    second, second_top = read(args.second, args.top)
    if first.dbu != second.dbu:
        raise ValueError(f"database units differ: {first.dbu} and {second.dbu}")
    layers = sorted({(info.layer, info.datatype) for layout in (first, second)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # Each tile merges the shapes of every layer from both files once, and sums the area of each and
    # of their XOR inside the tile. Texts carry no area and are left out.
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    sums = {}
    markers = db.Layout()
    markers.dbu = first.dbu
    marker_top = markers.create_cell(first_top.name)
    script = []
    for number, (layer, datatype) in enumerate(layers):
        processor.input(f"a{number}", first, first_top.cell_index(), first.layer(layer, datatype))
        processor.input(f"b{number}", second, second_top.cell_index(), second.layer(layer, datatype))
        for part in ("a", "b", "x"):
            sums[(layer, datatype, part)] = Sum()
            processor.output(f"{part}{number}_area", sums[(layer, datatype, part)])
        processor.output(f"x{number}", markers, marker_top.cell_index(), markers.layer(layer, datatype))
        script.append(f"var ma{number} = a{number}.merged; var mb{number} = b{number}.merged;"
                      f"var d{number} = ma{number} ^ mb{number};"
                      f"_output(a{number}_area, ma{number}.area(_tile.bbox));"
                      f"_output(b{number}_area, mb{number}.area(_tile.bbox));"
                      f"_output(x{number}_area, d{number}.area(_tile.bbox));"
                      f"_output(x{number}, d{number});")
    processor.queue("".join(script))
    processor.execute("gds xor")

    area = first.dbu * first.dbu
    rows = []
    for layer, datatype in layers:
        name = names.get((layer, datatype), "-")
        first_area, second_area, xor_area = (sums[(layer, datatype, part)].total * area for part in "abx")
        if xor_area == 0:
            state = "same"
        elif name in ALLOWED:
            state = "changed"
        else:
            state = "changed, not allowed"
        rows.append([f"{layer}/{datatype}", name, f"{first_area:.3f}", f"{second_area:.3f}", f"{xor_area:.3f}", state])

    if args.markers:
        markers.write(args.markers)
    return rows


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer and judge a metal-only change.")
    parser.add_argument("first", help="GDS before the change")
    parser.add_argument("second", help="GDS after the change")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms", "ihp-sg13g2", "sg13g2.lyp"))
    parser.add_argument("--table", help="CSV table of every layer")
    parser.add_argument("--markers", help="GDS of the XOR shapes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    args = parser.parse_args()

    start = time.time()
    try:
        rows = compare(args)
    except Exception as error:
        print(f"gds_xor: {error}")
        print(f"CHECK gds_xor FAIL - {BAR}")
        sys.exit(1)

    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["layer", "name", "first_um2", "second_um2", "xor_um2", "state"])
            writer.writerows(rows)
    changed = [row for row in rows if row[5] != "same"]
    for layer, name, first_area, second_area, xor_area, state in changed:
        print(f"gds_xor: {name} ({layer}) {state}, XOR {xor_area} um2, {first_area} um2 before, {second_area} um2 after")
    print(f"gds_xor: {len(rows)} layers compared, {len(changed)} changed, {time.time() - start:.0f} s")
    passed = all(row[5] != "changed, not allowed" for row in rows)
    figure = ",".join(row[1] if row[1] != "-" else row[0] for row in changed) or "none"
    print(f"CHECK gds_xor {'PASS' if passed else 'FAIL'} {figure} {BAR}")
    sys.exit(0 if passed else 1)


main()
