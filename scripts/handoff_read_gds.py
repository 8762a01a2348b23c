import sys

import klayout.db

path, top_name, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

layout = klayout.db.Layout()
layout.read(path)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"{path}: top cells {tops}, expected {top_name} alone")

# The flow draws the die outline on layer 235, so the top cell's box is the
# die exactly.
box = layout.top_cell().dbbox()
print(f"{path}: top cell {top_name}, {layout.cells()} cells, "
      f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 \
        or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
    sys.exit(f"{path}: box differs from the die, 0 0 {width} {height} um")
