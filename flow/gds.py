# ==========================================================================
# gds.py
# Stream the final layout to GDS with every cell's layout
# ==========================================================================

# Run by KLayout: klayout -zz -r flow/gds.py -rd layout_def=D -rd lefs="L ..."
#   -rd lyt=T -rd blocks="B.gds ..." -rd cells="C.gds ..." -rd black_boxes=REGEXP
#   -rd out=O.gds

import os
import re
import sys

import pya

# ---------------------------------------------------------------- design --
# The technology gives the layer map. Its LEF paths, like any relative
# path given to the reader, count from the DEF's folder, so the LEFs are
# named here by absolute paths instead.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# Every cell that a LEF defines is filled from the GDS files, not from its
# LEF view. Via cells stay as the DEF made them.
macros = set()
for lef in lefs.split():
    with open(lef) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)\s*$", text.read(), re.M))
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

# -------------------------------------------------------- hardened blocks --
# A block brings its own copies of the kit's cells, which fill the cells of
# the same names here.
for block in blocks.split():
    layout.read(block)

# ------------------------------------------------------------- kit cells --
# Kit cells are flat, so their shapes are copied into each cell still empty.
empty = {cell.name: cell for cell in layout.each_cell()
         if cell.name in macros and cell.is_empty()}
for library in cells.split():
    source = pya.Layout()
    source.read(library)
    mapping = pya.LayerMapping()
    mapping.create_full(layout, source)
    for cell in source.each_cell():
        if cell.name in empty:
            empty.pop(cell.name).copy_shapes(cell, mapping)

# The SRAM models have no layout, so they stay black boxes.
missing = [name for name in empty if not re.fullmatch(black_boxes, name)]
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)
for name in sorted(empty):
    print(f"gds: black box {name}")

# ------------------------------------------------------------------ pins --
# Pin shapes get their metal too, so that wires from the level above meet
# drawn metal at the block's edge.
for info in list(layout.layer_infos()):
    metal = layout.find_layer(info.layer, 0)
    if info.datatype == 251 and metal is not None:
        top.shapes(metal).insert(top.shapes(layout.find_layer(info)))

# ----------------------------------------------------------------- write --
save = pya.SaveLayoutOptions()
save.format = "GDS2"
# Without the write date, the same layout gives the same bytes, so that a
# rebuilt GDS matches the one that a sign-off run read.
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds: {out} written, top cell {top.name}")
