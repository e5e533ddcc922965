import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# layer, GDS layer, clearance to drawn metal (um), box, pitch, leftover box and pitch, kept off
# A box of None is sized for METAL_TARGET of the chip, which keeps each layer within the kit's
# 35% to 60% whatever the routing took. Metal of 10 um or wider keeps WIDE_CLEARANCE, the
# technology LEF's wide-metal spacing, so that the fill in the database passes the router's checker.
# Metal2 is filled over the pad cells too: they draw about 10% of it, and the chip misses 35% without.
METAL_FILL = [
    ("Metal1", 8, 0.45, None, (4.2, 4.2), (1.9, 2.4), ("pads", "macros")),
    ("Metal2", 10, 0.45, None, (4.2, 4.2), (1.0, 1.5), ("macros",)),
    ("Metal3", 30, 0.45, None, (4.2, 4.2), (1.0, 1.5), ("pads", "macros")),
    ("Metal4", 50, 0.45, None, (4.2, 4.2), (1.0, 1.5), ("pads", "macros")),
    ("Metal5", 67, 0.45, None, (4.2, 4.2), (1.0, 1.5), ("pads",)),
    ("TopMetal1", 126, 3.05, (5.0, 10.0), (8.05, 13.05), None, ("pads",)),
    ("TopMetal2", 134, 3.05, (5.0, 10.0), (8.05, 13.05), None, ("pads",)),
]
WIDE_METAL = 10.0
WIDE_CLEARANCE = 0.65
METAL_TARGET = 0.46
SQUARE_RANGE = (1.0, 3.4)
FILL_SPACE = 0.5
RULE_SPACE = 0.42
GRID = 5

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
PIN_DATATYPE = 2

TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)
SEAL_BOUNDARY = (39, 4)
DIE_AREA = (189, 4)
ACTIV = 1
GATPOLY = 5

# Front-end fill is a GatPoly square over an Activ square 0.2 um smaller all round (GFil.j asks
# 0.18). It goes only where no instance lies, 1.5 um clear of each, since the 1.1 um rules
# against NWell and Activ would otherwise reach into the cells.
FEOL_POLY = 5.0
FEOL_ACTIV_INSET = 0.2
FEOL_PITCH = 5.8
FEOL_CLEARANCE = 1.5

# Activ, GatPoly, Cont, nSD, pSD, SalBlock, NWell, nBuLay, TRANS, and the nofill datatypes
FEOL_NEIGHBOURS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (28, 0), (31, 0), (32, 0), TRANS,
                   (1, NOFILL_DATATYPE), (5, NOFILL_DATATYPE)]

SEAL_CLEARANCE = 5.0
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
MACRO_CELLS = ("RM_IHPSG13_",)

layout = None
top = None
keepouts = {}
fill_area = None
chip_area = None


def um(value):
    return int(round(value * 1000))


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def instance_outlines():
    outlines = {"pads": db.Region(), "macros": db.Region(), "cells": db.Region()}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if name.startswith(PAD_CELLS):
            outlines["pads"].insert(instance.bbox())
        elif name.startswith(MACRO_CELLS):
            outlines["macros"].insert(instance.bbox())
        outlines["cells"].insert(instance.bbox())
    for region in outlines.values():
        region.merge()
    return outlines


def boxes_in(region, box, pitch, second=None):
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    scratch_top = scratch.create_cell("fill_top")
    fill_layer = scratch.layer(1, 0)

    # first pattern on a lattice from the origin, so that its squares never meet
    lattice = scratch.create_cell("lattice")
    lattice_box = db.Box(0, 0, um(box[0]), um(box[1]))
    lattice.shapes(fill_layer).insert(lattice_box)
    left = db.Region()
    margin = db.Vector(um(FILL_SPACE), um(FILL_SPACE))
    scratch_top.fill_region(region, lattice.cell_index(), lattice_box,
                            db.Vector(um(pitch[0]), 0), db.Vector(0, um(pitch[1])),
                            db.Point(0, 0), left, margin, None)
    first = db.Region(scratch_top.begin_shapes_rec(fill_layer))
    if second is None:
        return box_list(first)

    # Small squares go afresh into each leftover polygon, such as the strip between two rails
    # or two wires. Their origins are free, so they are put on the 5 nm grid afterwards, and a
    # square that ends up nearer than the kit's fill spacing to another square is dropped.
    left.merge()
    left = left.sized(-GRID)
    small = scratch.create_cell("small")
    small_box = db.Box(0, 0, um(second[0]), um(second[0]))
    small.shapes(fill_layer).insert(small_box)
    small_top = scratch.create_cell("small_top")
    small_top.fill_region(left, small.cell_index(), small_box,
                          db.Vector(um(second[1]), 0), db.Vector(0, um(second[1])),
                          None, None, db.Vector(), None)
    snapped = db.Region()
    snapped.merged_semantics = False
    for polygon in db.Region(small_top.begin_shapes_rec(fill_layer)).each():
        corner = polygon.bbox().p1
        x = corner.x // GRID * GRID
        y = corner.y // GRID * GRID
        snapped.insert(db.Box(x, y, x + small_box.width(), y + small_box.height()))
    snapped = snapped.not_interacting(first.sized(um(RULE_SPACE) - 1))
    snapped.merged_semantics = False
    clusters = snapped.sized(um(RULE_SPACE) // 2 - 1)
    clusters.merge()
    alone = clusters.interacting(snapped, 1, 1)
    second_squares = snapped.interacting(alone)
    return box_list(first) + box_list(second_squares)


def box_list(region):
    return [(p.bbox().left, p.bbox().bottom, p.bbox().right, p.bbox().top) for p in region.each()]


def metal_job(spec):
    name, layer, clearance, box, pitch, second, keep_off = spec
    start = time.time()
    drawn = flat(layer, 0) + flat(layer, PIN_DATATYPE)
    drawn.merge()
    blocked = drawn.sized(um(clearance))
    wide = drawn.sized(-um(WIDE_METAL / 2)).sized(um(WIDE_METAL / 2))
    blocked += wide.sized(um(max(clearance, WIDE_CLEARANCE)))
    blocked += flat(layer, NOFILL_DATATYPE) + flat(*NO_METAL_FILL)
    trans_clearance = 4.9 if layer >= 126 else 1.0
    blocked += flat(*TRANS).sized(um(trans_clearance))
    for kind in keep_off:
        blocked += keepouts[kind].sized(um(clearance))
    free = fill_area - blocked
    if box is None:
        box = square_for(drawn.area(), free.area(), pitch)
    boxes = boxes_in(free, box, pitch, second=second)
    fill = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    return name, layer, boxes, drawn.area(), fill, box, time.time() - start


def square_for(drawn, free, pitch):
    wanted = max(0.0, METAL_TARGET * chip_area - drawn)
    share = wanted / free if free > 0 else 0.0
    side = pitch[0] * share ** 0.5
    side = min(max(side, SQUARE_RANGE[0]), SQUARE_RANGE[1])
    side = round(side * 20) / 20
    return (side, side)


def feol_job():
    start = time.time()
    # inside instances every device layer is covered by the outlines, so only top-level shapes count
    blocked = keepouts["cells"].sized(um(FEOL_CLEARANCE))
    for layer, datatype in FEOL_NEIGHBOURS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            blocked += db.Region(top.shapes(index)).sized(um(FEOL_CLEARANCE))
    free = fill_area - blocked
    boxes = boxes_in(free, (FEOL_POLY, FEOL_POLY), (FEOL_PITCH, FEOL_PITCH))
    activ = flat(ACTIV, 0)
    activ.merge()
    poly = flat(GATPOLY, 0)
    poly.merge()
    fill = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    return boxes, activ.area(), poly.area(), fill, time.time() - start


def run_job(job):
    if job == "feol":
        return ("feol",) + feol_job()
    return ("metal",) + metal_job(job)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Metal and front-end fill inside the seal ring.")
    parser.add_argument("--gds", required=True, help="streamed design")
    parser.add_argument("--seal", required=True, help="seal ring, in the design's coordinates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--metal-gds", required=True, help="metal fill shapes")
    parser.add_argument("--feol-gds", required=True, help="Activ and GatPoly fill shapes")
    parser.add_argument("--metal-tcl", help="metal fill as database fill, for OpenROAD")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def write_fill(path, top_name, layers):
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(top_name)
    for (layer, datatype), boxes in layers:
        shapes = cell.shapes(out.layer(layer, datatype))
        for box in boxes:
            shapes.insert(db.Box(*box))
    out.write(path)


def main():
    global layout, top, keepouts, fill_area, chip_area
    args = parse_arguments()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.gds}")

    seal_layout = db.Layout()
    seal_layout.read(args.seal)
    for seal_top in seal_layout.top_cells():
        for index in seal_layout.layer_indexes():
            info = seal_layout.get_info(index)
            shapes = db.Region(seal_top.begin_shapes_rec(index))
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)

    seal = flat(*EDGE_SEAL)
    if seal.is_empty():
        sys.exit("fill: no seal ring (EdgeSeal) in the layout")
    inside = seal.holes()
    if inside.is_empty():
        sys.exit("fill: the seal ring encloses nothing")
    fill_area = inside.sized(-um(SEAL_CLEARANCE))

    # fill stays on the die, where the database can hold it, when the ring lies outside the die
    die_layer = layout.find_layer(*DIE_AREA)
    if die_layer is not None and not top.shapes(die_layer).is_empty():
        fill_area &= db.Region(db.Region(top.shapes(die_layer)).bbox())

    # the decks take the seal ring's boundary as the chip for density
    boundary = flat(*SEAL_BOUNDARY)
    chip_area = boundary.area() if not boundary.is_empty() else seal.bbox().area()
    keepouts = instance_outlines()
    print(f"fill: layout read and outlines taken in {time.time() - start:.0f} s, "
          f"chip {chip_area * 1e-12:.3f} mm2", flush=True)

    # the workers inherit the parent's layout through fork
    jobs = ["feol"] + METAL_FILL
    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        results = pool.map(run_job, jobs, chunksize=1)

    metal_layers = []
    tcl_lines = []
    print(f"{'layer':10s} {'drawn %':>8s} {'fill %':>8s} {'total %':>8s} {'shapes':>8s} {'box um':>10s} {'s':>5s}")
    for result in results:
        if result[0] == "feol":
            _, boxes, activ, poly, fill, seconds = result
            activ_fill = fill * ((FEOL_POLY - 2 * FEOL_ACTIV_INSET) / FEOL_POLY) ** 2
            activ_side = FEOL_POLY - 2 * FEOL_ACTIV_INSET
            for name, drawn, added, side in (("Activ", activ, activ_fill, activ_side), ("GatPoly", poly, fill, FEOL_POLY)):
                print(f"{name:10s} {100 * drawn / chip_area:8.2f} {100 * added / chip_area:8.2f} "
                      f"{100 * (drawn + added) / chip_area:8.2f} {len(boxes):8d} {side:4.2f}x{side:<5.2f} {seconds:5.0f}")
            inset = um(FEOL_ACTIV_INSET)
            activ_boxes = [(b[0] + inset, b[1] + inset, b[2] - inset, b[3] - inset) for b in boxes]
            feol_layers = [((GATPOLY, FILL_DATATYPE), boxes), ((ACTIV, FILL_DATATYPE), activ_boxes)]
            continue
        _, name, layer, boxes, drawn, fill, box, seconds = result
        print(f"{name:10s} {100 * drawn / chip_area:8.2f} {100 * fill / chip_area:8.2f} "
              f"{100 * (drawn + fill) / chip_area:8.2f} {len(boxes):8d} {box[0]:4.2f}x{box[1]:<5.2f} {seconds:5.0f}")
        metal_layers.append(((layer, FILL_DATATYPE), boxes))
        tcl_lines.append(f"fill_layer {name} {{")
        tcl_lines.extend(f"{b[0]} {b[1]} {b[2]} {b[3]}" for b in boxes)
        tcl_lines.append("}")

    write_fill(args.metal_gds, args.top, metal_layers)
    write_fill(args.feol_gds, args.top, feol_layers)
    if args.metal_tcl:
        with open(args.metal_tcl, "w") as handle:
            handle.write("\n".join(tcl_lines) + "\n")
    print(f"fill: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
