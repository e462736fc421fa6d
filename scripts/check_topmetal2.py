import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
TOPVIA2 = 133

parser = argparse.ArgumentParser(description="Fails when any shape or label of the layout lies on TopMetal2 or TopVia2.")
parser.add_argument("gds")
parser.add_argument("--top", default="rangpur_pfb")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
if not layout.has_cell(arguments.top):
    print(f"FAIL topmetal2: {arguments.gds} has no cell {arguments.top}")
    sys.exit(1)
top = layout.cell(arguments.top)
if top.bbox().empty():
    print(f"FAIL topmetal2: the cell {arguments.top} is empty")
    sys.exit(1)

# Every datatype counts (drawing, pin, label, fill), in every cell below the top.
found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in (TOPMETAL2, TOPVIA2):
        continue
    shapes = 0
    box = db.Box()
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        box += iterator.shape().bbox().transformed(iterator.trans())
        iterator.next()
    if shapes:
        found.append(f"{shapes} on {info.layer}/{info.datatype} within {box.to_dtype(layout.dbu)}")

if found:
    print(f"FAIL topmetal2: {'; '.join(found)}")
    sys.exit(1)
print(f"PASS topmetal2: no shape on TopMetal2 or TopVia2 in {arguments.top}")
