import re
import sys

import klayout.db as db

# Per-layer XOR of two GDS files of the same top cell, read hierarchically.
# Prints each layer/datatype with its shape counts and the area of the XOR,
# named from a KLayout layer properties file when one is given.
# With --may-differ L/D,L/D,... the comparison is a check: it fails when a
# layer outside that list differs, or when no layer differs at all.
# Usage: gds_layer_diff.py BEFORE.gds AFTER.gds [LAYERS.lyp] [--may-differ L/D,...]
arguments = sys.argv[1:]
may_differ = None
if "--may-differ" in arguments:
    at = arguments.index("--may-differ")
    if at + 1 >= len(arguments):
        sys.exit("--may-differ needs a list of layer/datatype pairs")
    may_differ = set()
    for item in arguments[at + 1].split(","):
        match = re.fullmatch(r"(\d+)/(\d+)", item.strip())
        if not match:
            sys.exit(f"--may-differ: '{item}' is not a layer/datatype pair")
        may_differ.add((int(match.group(1)), int(match.group(2))))
    del arguments[at : at + 2]
if len(arguments) not in (2, 3):
    sys.exit("usage: gds_layer_diff.py BEFORE.gds AFTER.gds [LAYERS.lyp] [--may-differ L/D,...]")
first_path, second_path = arguments[0], arguments[1]
names = {}
if len(arguments) > 2:
    text = open(arguments[2]).read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
first = db.Layout()
first.read(first_path)
second = db.Layout()
second.read(second_path)
store = db.DeepShapeStore()
store.threads = 4


def region(layout, info):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


infos = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})
differing = 0
unexpected = []
print(f"{'layer':>10} {'name':<14} {'shapes before':>14} {'shapes after':>13} {'xor area um2':>13}")
for number, datatype in infos:
    info = db.LayerInfo(number, datatype)
    before = region(first, info)
    after = region(second, info)
    xor = (before ^ after).merged()
    area = xor.area() * first.dbu * first.dbu
    name = names.get((number, datatype), "")
    if not xor.is_empty():
        differing += 1
        if may_differ is not None and (number, datatype) not in may_differ:
            unexpected.append(f"{number}/{datatype} {name}".strip())
    print(f"{number:>6}/{datatype:<3} {name:<14} {before.count():>14} {after.count():>13} {area:>13.4f}")
print(f"{differing} of {len(infos)} layers differ")
if may_differ is not None:
    allowed = ", ".join(f"{number}/{datatype}" for number, datatype in sorted(may_differ))
    for layer in unexpected:
        print(f"FAIL gds layers: {layer} differs, and only {allowed} may")
    if not differing:
        print("FAIL gds layers: no layer differs")
    if unexpected or not differing:
        sys.exit(1)
    print(f"PASS gds layers: {differing} of {len(infos)} layers differ, all among {allowed}")
