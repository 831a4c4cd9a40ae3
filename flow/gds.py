# ============================================================================
# gds.py  GDS of the final DEF with the kit's cell layouts
# ============================================================================

import os
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
platform_dir = platform
tech_file    = os.path.join(platform_dir, "KLayout", "asap7.lyt")
flavours     = ["L", "R", "SL"]
lef_files    = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")] \
    + [os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in flavours] \
    + [os.path.join(platform_dir, "lef", macro + ".lef")]
cell_gds     = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour) for flavour in flavours]

picture_width = 1600

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, and a
# via that is not found is only warned about. The LEF files are therefore
# given with full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds: top cell {0}, {1} cells from the DEF".format(top.name, layout.cells()))

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The abstracts that the LEF gave each cell are cleared and the kit's
# layouts read in their place, so every cell stays an instance with its
# own layout. Vias made from the DEF keep their geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

# The kit has no layout for the register-file macro, so its cell stays
# empty. Every instance keeps its name and place, and the layout checks
# take it as a black box.
errors = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty():
        if cell.name == macro:
            print("gds: {0} left empty, the kit has no layout for it".format(cell.name))
        else:
            print("gds: ERROR {0} has no layout".format(cell.name))
            errors += 1

# Only the design's own tree is written, not the unused cells of the kit.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
for cell in output.each_cell():
    if cell.name != top.name and cell.parent_cells() == 0:
        print("gds: ERROR orphan cell {0}".format(cell.name))
        errors += 1

output.write(gds)
print("gds: wrote {0}, {1} cells".format(gds, output.cells()))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Cells drawn at this width only hatch the picture over, so it shows the
# routing of M3 to M7 (GDS layers 30 to 70) with the macro outlines.
routing_colours = {30: 0x6060c0, 40: 0x3070ff, 50: 0xe0a000, 60: 0x20b040, 70: 0xd03030}
outline_layer   = (235, 0)

picture_layout = pya.Layout()
picture_layout.dbu = output.dbu
picture_top = picture_layout.create_cell(top.name)
final_top = output.top_cell()
for layer in routing_colours:
    index = output.find_layer(layer, 0)
    if index is not None:
        picture_top.shapes(picture_layout.layer(layer, 0)).insert(final_top.shapes(index))
outlines = picture_top.shapes(picture_layout.layer(*outline_layer))
outlines.insert(final_top.bbox())
for instance in final_top.each_inst():
    if instance.cell.name == macro:
        outlines.insert(instance.bbox())

view = pya.LayoutView()
view.show_layout(picture_layout, False)
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    colour = routing_colours.get(properties.source_layer, 0xffffff)
    properties.fill_color     = colour
    properties.frame_color    = colour
    properties.dither_pattern = 0 if properties.source_layer in routing_colours else 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
box = final_top.dbbox()
view.save_image(picture, picture_width, int(picture_width * box.height() / box.width()))
print("gds: wrote {0}".format(picture))

sys.exit(1 if errors else 0)
