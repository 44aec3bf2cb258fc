import os
import sys

import pya

platform = os.path.abspath(platform_dir)
design = "pitta_idd"
engine = "pitta_engine"

# The DEF is read with every LEF named by its full path. With the .lyt's own
# LEF search the paths count from the DEF's folder, and a DEF streamed from
# elsewhere loses its vias with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    os.path.abspath(engine_lef),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {def_file} has no cell {design}")

# kit cells replace their LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(f"{platform}/gds/sg13g2_stdcell.gds")

# The engine's layout is merged by name. Its kit cells and vias must match
# the top's own, so a cell of the same name with other contents stops the run.
engine_layout = pya.Layout()
engine_layout.read(os.path.abspath(engine_gds))
engine_top = engine_layout.cell(engine)
if engine_top is None:
    sys.exit(f"stream: {engine_gds} has no cell {engine}")
if abs(engine_layout.dbu - layout.dbu) > 1e-12:
    sys.exit("stream: the engine's database unit differs from the top's")
clashes = []
for cell_index in engine_top.called_cells():
    cell = engine_layout.cell(cell_index)
    mine = layout.cell(cell.name)
    if mine is not None and not mine.is_empty() and mine.bbox() != cell.bbox():
        clashes.append(cell.name)
if clashes:
    sys.exit(f"stream: {len(clashes)} engine cells differ from the top's cells of the same name, first {clashes[:5]}")

placeholder = layout.cell(engine)
placeholder.name = f"{engine}_abstract"
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(os.path.abspath(engine_gds), merge)
engine_cell = layout.cell(engine)
if engine_cell is None or engine_cell.is_empty():
    sys.exit("stream: the engine's layout was not merged")
# The top's own instances are changed in place. An instance taken from the
# placeholder's parent list is a copy, and changing it leaves the placeholder
# in the layout, which then takes the engines with it when it is deleted.
for instance in list(top.each_inst()):
    if instance.cell_index == placeholder.cell_index():
        instance.cell_index = engine_cell.cell_index()
left = sum(1 for instance in top.each_inst() if instance.cell_index == placeholder.cell_index())
if left != 0:
    sys.exit(f"stream: {left} engine instances still point at the abstract")
layout.delete_cell(placeholder.cell_index())

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)
engine_index = output.cell(engine).cell_index() if output.cell(engine) is not None else None
copies = sum(1 for instance in output_top.each_inst() if instance.cell_index == engine_index)
if copies != 4:
    sys.exit(f"stream: {copies} engine copies in the written layout, four expected")

# The SRAM views hold empty bit-cell placeholders, which are allowed. Any
# other empty cell means a GDS is missing.
empty = [cell.name for cell in output.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT_")]
if empty:
    sys.exit(f"stream: {len(empty)} cells have no shapes, first {empty[:5]}")
vias = sum(1 for cell in output.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    sys.exit("stream: the layout has no vias, the LEF paths were not read")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
output.write(os.path.abspath(gds_file), save)
print(f"stream: {gds_file}, {output.cells()} cells, {vias} via cells, {copies} engine copies")
