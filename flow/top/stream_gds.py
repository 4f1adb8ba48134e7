import re
import sys

import pya

# DEF AND LEF
# KLayout gives the values of -rd design, out, top, tech, lefs, gds, blocks and empty as globals. The
# LEF files are named in full, since the technology file's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Every macro is built from its LEF, although the LEF names a FOREIGN cell.
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)

# PARTITION PLACEMENT
# The partition is still read as an empty cell, since its LEF has no shape on a mapped layer, so a
# mirrored partition comes out flipped about its origin and not within its outline. Each instance
# of a block is moved so that its outline from the LEF's SIZE starts at the DEF's placement point.
sizes = {}
for path in lefs.split():
    macro = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                sizes[macro] = None
            elif words[:1] == ["SIZE"] and macro in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
for instance in list(top_cell.each_inst()):
    if instance.cell.name not in sizes:
        continue
    width, height = sizes[instance.cell.name]
    trans = instance.dcplx_trans
    outline = pya.DCplxTrans(1, trans.angle, trans.is_mirror(), 0, 0) * pya.DBox(0, 0, width, height)
    instance.dcplx_trans = pya.DCplxTrans(1, trans.angle, trans.is_mirror(),
                                          trans.disp.x - outline.left, trans.disp.y - outline.bottom)
    print("%s placed at %s" % (instance.cell.name, instance.dcplx_trans))

# The top's own vias take a prefix, so that the partition's vias of the same name cannot replace them.
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = top + "_" + cell.name

# CELL AND PARTITION LAYOUTS
# Every cell but the top and its vias loses its LEF shapes. Kit cells take the kit's GDS, then the
# partition's GDS replaces the partition's abstract and brings its own vias. Cells of the same name
# are overwritten, never merged, since the partition's GDS holds the kit cells too.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith(top + "_VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in blocks.split():
    layout.read(path, block_options)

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
