import argparse
import os
import shutil
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

CELL_PREFIX = "sg13g2_"
FILLER_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
VIA_PREFIX = "VIA_"
MEMORY_PREFIX = "RM_IHPSG13_"

NWELL = "31/0"
METAL5 = "67/0"
TOP_METALS = ("126/0", "134/0")
TOP_METAL2 = "134/0"
BOUNDARY = "189/4"
MEMORY_METALS = ("10/0", "30/0", "50/0")

MEMORY_BRIGHTNESS = -120
WIRE_BRIGHTNESS = -100
ROW_BRIGHTNESS = -60
GRID_WIDTH = 1.0
MARK_COLOR = 0xFF40FF
MARK_GROWTH = 6.0


def fail(message):
    print(f"routed_picture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def source_of(properties):
    return properties.source.split("@")[0].split("#")[0].strip()


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("png")
parser.add_argument("--lyp")
parser.add_argument("--size", type=int, default=800)
parser.add_argument("--colors", type=int, default=64)
parser.add_argument("--marks", help="boxes to mark, one 'name x0 y0 x1 y1 ...' line each, in um")
options = parser.parse_args()

platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
lyp = options.lyp or os.path.join(platform_dir, "sg13g2.lyp")
for path in (options.gds, lyp) + ((options.marks,) if options.marks else ()):
    if not os.path.isfile(path):
        fail(f"missing input {path}")

view = lay.LayoutView()
view.set_config("drawing-workers", "2")
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

index = view.load_layout(options.gds, False)
cellview = view.cellview(index)
layout = cellview.layout()
top = layout.cell(options.top)
if top is None:
    fail(f"no cell {options.top} in {options.gds}")
cellview.cell = top

# depth of the memories below the top cell
depth = {top.cell_index(): 0}
level = [top.cell_index()]
while level:
    below = []
    for parent in level:
        for child in layout.cell(parent).each_child_cell():
            if child not in depth:
                depth[child] = depth[parent] + 1
                below.append(child)
    level = below
memory_depths = [depth[cell.cell_index()] for cell in layout.each_cell()
                 if cell.name.startswith(MEMORY_PREFIX) and cell.cell_index() in depth]

# Standard cells and vias are hidden, so the cell area is drawn as two fills made in every block: all
# rows, and the logic without fillers and decaps. Only the wide Metal5 of a block is its power grid.
rows = layout.layer(db.LayerInfo("rows"))
logic = layout.layer(db.LayerInfo("logic"))
grid = layout.layer(db.LayerInfo("metal5_grid"))
metal5 = layout.find_layer(db.LayerInfo.from_string(METAL5))
for cell in layout.each_cell():
    if cell.name.startswith(CELL_PREFIX):
        continue
    occupied = db.Region()
    placed = db.Region()
    for instance in cell.each_inst():
        name = instance.cell.name
        if name.startswith(CELL_PREFIX):
            occupied.insert(instance.bbox())
            if not name.startswith(FILLER_PREFIXES):
                placed.insert(instance.bbox())
    cell.shapes(rows).insert(occupied.merged())
    cell.shapes(logic).insert(placed.merged())
    if metal5 is not None:
        for shape in cell.shapes(metal5).each():
            if min(shape.dbbox().width(), shape.dbbox().height()) >= GRID_WIDTH:
                cell.shapes(grid).insert(shape)

for cell in layout.each_cell():
    if cell.name.startswith((CELL_PREFIX, VIA_PREFIX)):
        view.hide_cell(cell.cell_index(), index)

# kit layers and hierarchy levels
# Metal2 to Metal4 are shown from the memories' level down only, which leaves out the routing of both
# levels. Metal5 wires are shown dimmed for the drawn cell alone.
shown = {METAL5: (0, 1), BOUNDARY: (0, None)}
for source in TOP_METALS:
    shown[source] = (0, None)
if memory_depths:
    shown[BOUNDARY] = (0, min(memory_depths) + 1)
    for source in MEMORY_METALS:
        shown[source] = (min(memory_depths), None)

view.load_layer_props(lyp)
styles = {}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    source = source_of(properties)
    styles[source] = properties.dup()
    properties.visible = source in shown
    if properties.visible:
        lower, upper = shown[source]
        properties.set_lower_hier_level(lower, False)
        if upper is not None:
            properties.set_upper_hier_level(upper, False)
    if source in MEMORY_METALS:
        properties.fill_brightness = MEMORY_BRIGHTNESS
        properties.frame_brightness = MEMORY_BRIGHTNESS
    if source == METAL5:
        properties.fill_brightness = WIRE_BRIGHTNESS
        properties.frame_brightness = WIRE_BRIGHTNESS
    # TopMetal2 straps cover half of the top, so they are drawn half-toned without a frame to let the
    # engines show through once the picture is averaged down.
    if source == TOP_METAL2:
        properties.dither_pattern = 2
        properties.width = 0
    view.set_layer_properties(node, properties)
    node.next()
for source in (NWELL, METAL5):
    if source not in styles:
        fail(f"no layer {source} in {lyp}")

# derived layers, fills below the kit layers and the grid below TopMetal1
for name, brightness in (("logic", 0), ("rows", ROW_BRIGHTNESS)):
    properties = lay.LayerPropertiesNode()
    properties.assign(styles[NWELL])
    properties.source = f"{name}@1"
    properties.name = name
    properties.dither_pattern = 0
    properties.fill_brightness = brightness
    properties.frame_brightness = brightness
    properties.visible = True
    view.insert_layer(view.begin_layers(), properties)

# marked boxes, such as the spare groups, drawn enlarged so that each shows at the picture's scale
if options.marks:
    marks = layout.layer(db.LayerInfo("marks"))
    count = 0
    with open(options.marks) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) < 5:
                continue
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            top.shapes(marks).insert(db.DBox(x0, y0, x1, y1).enlarged(MARK_GROWTH))
            count += 1
    if count == 0:
        fail(f"no box in {options.marks}")
    properties = lay.LayerPropertiesNode()
    properties.source = "marks@1"
    properties.name = "marks"
    properties.fill_color = MARK_COLOR
    properties.frame_color = MARK_COLOR
    properties.dither_pattern = 0
    properties.visible = True
    view.insert_layer(view.end_layers(), properties)
    print(f"routed_picture: {count} boxes marked from {options.marks}")

properties = lay.LayerPropertiesNode()
properties.assign(styles[METAL5])
properties.source = "metal5_grid@1"
properties.name = "metal5_grid"
properties.visible = True
node = view.begin_layers()
while not node.at_end() and source_of(node.current()) != TOP_METALS[0]:
    node.next()
view.insert_layer(node, properties)

# picture
# Drawn at three times the size and averaged down, so that straps narrower than a pixel keep their weight.
view.max_hier()
box = top.dbbox().enlarged(0.01 * max(top.dbbox().width(), top.dbbox().height()))
scale = options.size / max(box.width(), box.height())
width = round(box.width() * scale)
height = round(box.height() * scale)
try:
    view.save_image_with_options(options.png, width, height, 0, 3, 0, box, False)
except RuntimeError as error:
    fail(f"cannot write {options.png}: {error}")
if not os.path.isfile(options.png) or os.path.getsize(options.png) == 0:
    fail(f"no picture in {options.png}")

if shutil.which("convert"):
    subprocess.run(["convert", options.png, "-colors", str(options.colors), "-strip", options.png], check=True)
print(f"routed_picture: {options.png} {width}x{height} {os.path.getsize(options.png)} bytes")
