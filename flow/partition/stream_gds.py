import re
import sys

import pya

# DEF AND LEF
# KLayout gives the values of -rd design, out, top, tech, lefs, gds and empty as globals. The LEF
# files are named in full: the technology file's own paths count from the DEF's folder, and a
# DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Every macro is built from its LEF, although the LEF names a FOREIGN cell, as in the top's merge.
# Here the cells and RAMs come out at the same places either way.
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)

# CELL LAYOUTS
# Every cell but the design and its vias loses its LEF shapes and takes its shapes from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# Only the design's tree is written, so cells of the libraries that it does not use are left out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# The RAMs have no layout in the kit and stay empty, as black boxes. Any other empty cell is an error.
allowed = re.compile(empty)
missing = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
kept = sorted({cell.name for cell in result.each_cell() if cell.is_empty() and allowed.match(cell.name)})
for name in kept:
    print("empty cell %s, a black box" % name)
if missing:
    print("cells without layout: %s" % " ".join(sorted(missing)))
    sys.exit(1)

# The library and structure dates are written as zero, so that the same layout gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print("wrote %s" % out)
