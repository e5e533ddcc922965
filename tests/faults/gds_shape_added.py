# deliberate test bug: a 10 um square is drawn in the middle of the chip on one layer (Activ unless named)
import sys

import klayout.db as db

if len(sys.argv) not in (2, 3):
    sys.exit(f"usage: {sys.argv[0]} CHIP.gds [LAYER/DATATYPE]")
layer, datatype = (int(value) for value in (sys.argv[2] if len(sys.argv) == 3 else "1/0").split("/"))
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
centre = top.dbbox().center()
top.shapes(layout.layer(layer, datatype)).insert(db.DBox(centre.x - 5, centre.y - 5, centre.x + 5, centre.y + 5))
layout.write(sys.argv[1])
print(f"drew a 10 um square on {layer}/{datatype} at ({centre.x:.0f}, {centre.y:.0f}) in {top.name}")
