import argparse
import math
import sys

import klayout.db as db

# The kit's seal ring leaves 25 um (edgeBox) outside its EdgeSeal, whose straight part ends
# 36.4 um inside the outer box. Bond pad openings keep the recommended 25 um to it (Pad.dR),
# well beyond the 7.5 um that Pad.d requires.
SEAL_DEPTH = 36.4
PAD_CLEARANCE = 25.0
DIE_AREA = (189, 4)


def main():
    parser = argparse.ArgumentParser(description="Seal ring size and offset around a streamed die.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--grid", type=float, default=1.0, help="round the ring's outer box to this (um)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    die_layer = layout.find_layer(*DIE_AREA)
    if top is None or die_layer is None or top.shapes(die_layer).is_empty():
        sys.exit(f"seal: no die area in {args.gds}")
    die = db.Region(top.shapes(die_layer)).bbox().to_dtype(layout.dbu)

    # the ring takes the die's outline unless the design reaches into its band
    extent = db.DBox()
    for index in layout.layer_indexes():
        if index != die_layer:
            extent += top.dbbox_per_layer(index)
    margin = SEAL_DEPTH + PAD_CLEARANCE
    grow = max(0.0, die.left - (extent.left - margin), die.bottom - (extent.bottom - margin),
               (extent.right + margin) - die.right, (extent.top + margin) - die.top)
    grow = math.ceil(grow / args.grid) * args.grid
    ring = die.enlarged(grow, grow)
    print(f"-rd width={ring.width():.3f} -rd height={ring.height():.3f} "
          f"-rd offset_x={ring.left:.3f} -rd offset_y={ring.bottom:.3f}")
    print(f"seal: die {die.width():.1f} x {die.height():.1f} um, ring {ring.width():.1f} x "
          f"{ring.height():.1f} um, {grow:.1f} um outside the die", file=sys.stderr)


if __name__ == "__main__":
    main()
