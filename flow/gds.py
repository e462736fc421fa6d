import os
import re
import sys

import pya

# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS -rd top=NAME
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells_lef = os.path.join(kit, "libs.ref/sg13g2_stdcell/lef")
cells_gds = os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
sram_lef = os.path.join(kit, "libs.ref/sg13g2_sram/lef")
sram_gds = os.path.join(kit, "libs.ref/sg13g2_sram/gds")
layer_map = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")

# The SRAMs' own GDS leaves these bit-cell frame cells empty.
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr)(\$\d+)?$")

# GDS layers of the routing layers and vias
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
vias = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# DEF WITH ITS LEF
# The LEF files are named by absolute path. The kit's technology file names
# them relative to the DEF's folder, and a GDS streamed with a LEF that was
# not found has no vias, with only a warning. The kit's layer map puts each
# pin on its drawing (0) and pin (2) datatypes and its name on datatype 25,
# which the LVS decks read. Without the map, the reader numbers the layers
# in the LEF's order (Metal2 on 9/0) and puts the names on datatype 1.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = [os.path.join(cells_lef, "sg13g2_tech.lef"), os.path.join(cells_lef, "sg13g2_stdcell.lef")] + sorted(
    os.path.join(sram_lef, name) for name in os.listdir(sram_lef) if name.endswith(".lef")
)
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{def_file} has no cell {top}")

# CELL LAYOUTS
# Each cell that the DEF places gets the kit's GDS in place of its LEF
# abstract. copy_tree brings the cells below a macro under names of its own,
# since the SRAMs' GDS files share cell names.
libraries = {}


def library(path):
    if path not in libraries:
        libraries[path] = pya.Layout()
        libraries[path].read(path)
    return libraries[path]


placed = [layout.cell(index) for index in top_cell.each_child_cell()]
for cell in placed:
    if cell.name.startswith("VIA_"):
        continue
    path = cells_gds if cell.name.startswith("sg13g2_") else os.path.join(sram_gds, cell.name + ".gds")
    if not os.path.exists(path):
        fail(f"no GDS for the cell {cell.name}")
    source = library(path).cell(cell.name)
    if source is None:
        fail(f"{path} has no cell {cell.name}")
    cell.clear()
    cell.copy_tree(source)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not empty_allowed.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[:5]}")

# CHECKS
# Every via layer carries cuts, and every port has its pin shape and label.
for name, number in vias.items():
    cuts = top_cell.begin_shapes_rec(layout.layer(number, 0))
    if cuts.at_end():
        fail(f"the GDS has no {name} cuts: the LEF vias were not read")

labels = {}
pin_shapes = 0
for name, number in metals.items():
    for shape in top_cell.shapes(layout.layer(number, 25)).each(pya.Shapes.STexts):
        labels[shape.text_string] = name
    pin_shapes += top_cell.shapes(layout.layer(number, 2)).size()

with open(def_file) as file:
    text = file.read()
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
ports = re.findall(r"^\s*- (\S+) \+ NET", pins_section.group(1), re.M) if pins_section else []
ports = [port.replace("\\", "") for port in ports]
missing = [port for port in ports if port not in labels]
if not ports or missing:
    fail(f"{len(missing)} of {len(ports)} ports have no label on a pin datatype, such as {missing[:5]}")
if pin_shapes < len(ports):
    fail(f"{pin_shapes} pin shapes for {len(ports)} ports")

# Only the design's own cell tree is written.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
output.write(gds_file)
print(f"{gds_file}: {len(placed)} masters, {len(ports)} ports labelled, {pin_shapes} pin shapes")
