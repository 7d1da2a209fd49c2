# GDS from the routed DEF

import re
import sys

import pya


def log(message):
    print(f"stream: {message}", flush=True)


# Variables given by klayout -rd
tech_path = tech_file  # noqa: F821
def_path = def_file  # noqa: F821
top_name = design  # noqa: F821
lef_paths = lefs.split()  # noqa: F821
gds_paths = gds_files.split()  # noqa: F821
out_path = out  # noqa: F821
empty_allowed = re.compile(allow_empty)  # noqa: F821

# Read the kit's technology, with every LEF by its absolute path
#
# The kit's .lyt names its technology LEF relative to the DEF's folder, and a
# DEF read from any other folder then loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
log(f"technology {tech_path}, {len(lef_paths)} LEF files")

# Read the DEF
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    log(f"error: no cell {top_name} in {def_path}")
    sys.exit(1)

# Empty the cells that the DEF drew from LEF, keeping its vias
#
# Each emptied cell is marked a ghost, so that the first GDS that holds it
# fills it. A block's GDS brings its own copies of the standard cells, which
# are then skipped instead of drawn a second time over the kit's.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Read the cell layouts
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_paths:
    layout.read(path, read_options)
    log(f"read {path}")

# Write a cell that no GDS filled as an empty cell, not as a ghost
for cell in layout.each_cell():
    cell.ghost_cell = False

# Copy the design's tree alone into the output
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

# Check that every cell has a layout, and that nothing is left over
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if empty_allowed.fullmatch(cell.name):
            log(f"{cell.name} has no layout and stays a black box")
        else:
            log(f"error: {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        log(f"error: cell {cell.name} is not placed in {top_name}")
        errors += 1
if errors:
    sys.exit(1)

output.write(out_path)
log(f"wrote {out_path}")
