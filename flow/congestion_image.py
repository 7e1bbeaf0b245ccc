# ==========================================================================
# congestion_image.py
# Picture of the global-route congestion over the floorplan
# ==========================================================================

# Run by KLayout: klayout -zz -r flow/congestion_image.py -rd layout_def=D -rd lefs="L ..."
#   -rd report=R -rd image=PNG

import os
import re

import pya

# ---------------------------------------------------------------- design --
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
design = pya.Layout()
design.read(layout_def, options)
design_top = design.top_cell()

# ---------------------------------------------------------------- canvas --
# Die, macros and congested gcells in a layout of their own, one layer for
# each band of overflow (tracks over capacity).
canvas = pya.Layout()
canvas.dbu = design.dbu
top = canvas.create_cell(design_top.name)
die_layer = canvas.layer(1, 0)
macro_layer = canvas.layer(2, 0)
bands = [(1, 3, "#f0e040"), (4, 9, "#f08020"), (10, 10 ** 9, "#e01010")]
band_layers = [canvas.layer(10 + index, 0) for index in range(len(bands))]

# Macro outlines come from the sizes in the LEFs.
sizes = {}
for lef in lefs.split():
    with open(lef) as text:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
with open(layout_def) as text:
    header = text.read(20000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]
top.shapes(die_layer).insert(pya.DBox(*corners))
for instance in design_top.each_inst():
    width, height = sizes.get(instance.cell.name, (0.0, 0.0))
    if width * height > 200.0:
        top.shapes(macro_layer).insert(instance.dcplx_trans * pya.DBox(0, 0, width, height))

pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
count = 0
with open(report) as text:
    for match in pattern.finditer(text.read()):
        overflow = int(match.group(1))
        box = pya.DBox(*[float(value) for value in match.group(2, 3, 4, 5)])
        for (low, high, colour), layer in zip(bands, band_layers):
            if low <= overflow <= high:
                top.shapes(layer).insert(box)
        count += 1

# ----------------------------------------------------------------- image --
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(canvas, False)
view.clear_layers()
styles = [(die_layer, "#000000", 1, False), (macro_layer, "#404080", 1, True)]
styles += [(layer, colour, 0, True) for (low, high, colour), layer in zip(bands, band_layers)]
for layer, colour, width, filled in styles:
    properties = pya.LayerProperties()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.frame_color = int(colour[1:], 16)
    properties.fill_color = int(colour[1:], 16)
    properties.width = width
    properties.dither_pattern = 2 if layer == macro_layer else (0 if filled else 1)
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
die = top.dbbox()
width_px = 1600
height_px = max(200, int(width_px * die.height() / die.width()))
view.save_image(image, width_px, height_px)
print(f"congestion image: {count} congested gcells drawn to {image}")
