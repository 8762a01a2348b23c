import sys

import klayout.db as db

# Writes a copy of a GDS file with one box added to its top cell, as the bad
# input of a layer comparison.
# Usage: gds_add_shape.py IN.gds OUT.gds LAYER/DATATYPE X1 Y1 X2 Y2 (um)
if len(sys.argv) != 8:
    sys.exit("usage: gds_add_shape.py IN.gds OUT.gds LAYER/DATATYPE X1 Y1 X2 Y2")
layout = db.Layout()
layout.read(sys.argv[1])
number, datatype = (int(part) for part in sys.argv[3].split("/"))
box = db.DBox(*(float(value) for value in sys.argv[4:8]))
layout.top_cell().shapes(layout.layer(number, datatype)).insert(box)
layout.write(sys.argv[2])
print(f"added {box} on {number}/{datatype} to {layout.top_cell().name} in {sys.argv[2]}")
