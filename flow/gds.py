import sys

import pya

# INPUTS
# Given on the command line as -rd NAME=VALUE; lists are separated by spaces.
def_file = def_file  # noqa: F821
gds_out = gds_out  # noqa: F821
tech_file = tech_file  # noqa: F821
layer_map = layer_map  # noqa: F821
lef_files = lef_files.split()  # noqa: F821
gds_files = gds_files.split()  # noqa: F821


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# DEF
# The LEF files and the layer map are given by full path, since the technology file names them relative to the DEF.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Masters are the macros of the LEF files, which leaves out the cells that the reader makes for vias.
macros = set()
for lef in lef_files:
    with open(lef) as text:
        macros.update(line.split()[1] for line in text if line.startswith("MACRO "))
masters = {layout.cell(index).name for index in top.each_child_cell()} & macros
print(f"gds: {top.name} places {len(masters)} masters")

# CELL LAYOUTS
# Each master's abstract from the LEF is replaced by its drawn layout.
drawn = set()
for gds in gds_files:
    source = pya.Layout()
    source.read(gds)
    for cell in source.each_cell():
        if cell.name in masters:
            drawn.add(cell.name)
    reader = pya.LoadLayoutOptions()
    reader.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(gds, reader)

missing = sorted(masters - drawn)
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(missing[:10])}")

# Cells of the libraries that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.name != top.name:
        layout.delete_cell_rec(cell.cell_index())
if len(layout.top_cells()) != 1:
    fail("the merged layout has more than one top cell")

empty = sorted(name for name in masters if layout.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} placed cells are empty: {' '.join(empty[:10])}")

# OUTPUT
layout.write(gds_out)
print(f"gds: wrote {gds_out} with {layout.cells()} cells")
