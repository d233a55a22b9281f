# Lane picture
#
# klayout -zz -r flow/lane/image.py -rd design=DEF -rd lefs="LEF ..." -rd image=PNG

import re
import pya

# Read cells as outlines, without straps, vias or pins
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_pins = False
config.produce_labels = False
config.produce_blockages = False
config.instance_property_name = "name"

print(f"image: reading {design}")
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Drop fill, decap and tap cells
dropped = 0
for cell in list(layout.each_cell()):
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell.name):
        dropped += len(list(cell.each_parent_inst()))
        layout.delete_cell(cell.cell_index())
print(f"image: dropped {dropped} fill, decap and tap cells")

# Move the die and macro outlines to layers of their own
outline = layout.find_layer("OUTLINE")
die = layout.layer(pya.LayerInfo("DIE"))
macro = layout.layer(pya.LayerInfo("MACRO"))
top.move(outline, die)
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.move(outline, macro)

# Name each macro by its bank
label = layout.layer(pya.LayerInfo("LABEL"))
font = pya.TextGenerator.default_generator()
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        bank = re.search(r"g_(\w+)_bank\\?\[(\d+)", instance.property("name"))
        text = font.text(f"{bank[1]} {bank[2]}", layout.dbu, 4.0)
        box = instance.bbox()
        if text.bbox().width() > box.width():
            text.transform(pya.Trans.R90)
        text.move(box.center() - text.bbox().center())
        top.shapes(label).insert(text)
        print(f"image: macro {bank[1]} {bank[2]} at {box.to_dtype(layout.dbu)}")

# Write the layer key in the empty lower right corner, each name on its own layer
corner = top.dbbox().p2.x - 12.0
for row, name in enumerate(("M2", "M3", "M4", "M5", "M6")):
    text = font.text(name, layout.dbu, 4.0)
    text.move(pya.DVector(corner, 4.0 + 6.0 * row).to_itype(layout.dbu))
    top.shapes(layout.find_layer(name)).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#101418")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()

# Colour the layers from the bottom up, as frame, fill and pattern
# The standard cells are only a tint, since a row is one pixel high at this scale.
colours = {
    "OUTLINE": (0x3a4048, 0x2a3038, 0),
    "MACRO": (0xe0c060, 0x3a3320, 0),
    "M2": (0x4f8cff, 0x4f8cff, 0),
    "M3": (0xff5050, 0xff5050, 0),
    "M4": (0x40d040, 0x40d040, 0),
    "M5": (0xffa500, 0xffa500, 0),
    "M6": (0xd070ff, 0xd070ff, 0),
    "DIE": (0x808080, 0x808080, 1),
    "LABEL": (0xffffff, 0xffffff, 0),
}
view.clear_layers()
for name, (frame, fill, pattern) in colours.items():
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layout.find_layer(name)
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    props.width = 3 if name in ("MACRO", "DIE") else 1
    view.insert_layer(view.end_layers(), props)

# Draw at three times the size and scale down, so the wires blend
view.zoom_fit()
view.save_image_with_options(image, 820, 1200, 1, 3)
print(f"image: wrote {image}")
