"""Stream a routed DEF to GDS with KLayout, using the ASAP7 platform's technology and layer map."""
import fnmatch
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = os.environ.get("FLOW_VTS", "L SL").split()
def_file, gds_file, design = sys.argv[1:4]

# TECHNOLOGY
# The platform's .lyt names its LEF relative to the DEF's folder, so the LEF files are given here by full path.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
# The macros' LEFs give their sizes, without which a flipped or rotated macro is placed off its site.
# KLayout reads a relative LEF path from the DEF's folder and skips a missing file, so the paths are made
# absolute and checked here.
macro_lefs = [os.path.abspath(path) for path in os.environ.get("STREAM_LEFS", "").split()]
missing = [path for path in macro_lefs if not os.path.isfile(path)]
if missing:
    sys.exit(f"stream: no LEF at {missing}")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts] + macro_lefs
options.lefdef_config.read_lef_with_def = False

# DEF AND CELLS
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {design} is not in {def_file}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# MACROS
# Each macro's GDS fills the empty cell that the DEF left. Its standard cells and vias are already in the layout
# with the same names, and a generated via's name gives all its sizes, so the copies from the macro are skipped.
# The fakeram SRAMs have no layout in the kit and stay black boxes.
black_boxes = [pattern for pattern in os.environ.get("STREAM_BLACK_BOXES", "").split() if pattern]
macro_files = os.environ.get("STREAM_MACROS", "").split()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and cell.is_empty():
        cell.ghost_cell = True
macro_options = pya.LoadLayoutOptions()
macro_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for macro_file in macro_files:
    layout.read(macro_file, macro_options)

# OUTPUT
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in black_boxes)]
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, for example {empty[:5]}")
# Without a timestamp, a rerun writes the same bytes, so the stages after it are not redone.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"stream: {gds_file} with {result.cells()} cells")
