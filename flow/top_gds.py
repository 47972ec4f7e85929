# Top GDS from the final DEF, with the kit's cell layouts and the tile's own GDS merged in
import os
import sys
import tempfile

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "stitch_top"
tile_name = "stitch_tile"

# Layer map and reader options of the platform, with the LEF files named in place
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_folder = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_folder, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_folder, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_folder, "asap7sc7p5t_28_L_1x_220121a.lef"),
    tile_lef,
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# Cells from LEF become empty placeholders, which the GDS files below fill
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

gds_folder = os.path.join(platform, "gds")
kit_files = [os.path.join(gds_folder, f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("R", "L")]
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in kit_files:
    layout.read(path, merge)

# The tile's own cells (its vias above all) may share names with the top's
# while their shapes differ, so they get the tile's name in front. Kit cells
# keep their names and join the ones already read.
kit_names = set()
for path in kit_files:
    kit = pya.Layout()
    kit.read(path)
    kit_names.update(cell.name for cell in kit.each_cell())

tile = pya.Layout()
tile.read(tile_gds)
if tile.cell(tile_name) is None:
    sys.exit(f"no cell {tile_name} in {tile_gds}")
for cell in tile.each_cell():
    if cell.name != tile_name and cell.name not in kit_names:
        cell.name = f"{tile_name}_{cell.name}"
with tempfile.TemporaryDirectory() as folder:
    renamed = os.path.join(folder, "tile.gds")
    tile.write(renamed)
    layout.read(renamed, merge)

# Only the top's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty)}")
orphans = sorted(
    cell.name for cell in result.each_cell()
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0
)
if orphans:
    sys.exit(f"cells outside the top's tree: {' '.join(orphans)}")

# No time stamps, so the same DEF always streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"{gds_file}: {result.cells()} cells, top {top_name}")
