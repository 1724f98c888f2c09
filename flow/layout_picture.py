# ============================================================================
# layout_picture.py
# Renders a placed or routed DEF to a PNG
# ============================================================================
#
# klayout -zz -r flow/layout_picture.py -rd def=IN.def -rd lefs=A.lef,B.lef -rd out=OUT.png
#         [-rd width=900]

import sys

import pya

def_path = globals().get("def")
lef_list = globals().get("lefs", "")
out_path = globals().get("out")
width = int(globals().get("width", "900"))

if not def_path or not lef_list or not out_path:
    sys.stderr.write("layout_picture: def, lefs and out are required\n")
    sys.exit(1)

# Read the DEF with its LEF views
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_list.split(",")
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef
source = pya.Layout()
source.read(def_path, options)
top = source.top_cell()

# Picture layers
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
top_strap_layer = picture.layer(5, 0)
pin_layer = picture.layer(6, 0)
metal5_layer = picture.layer(7, 0)
topmetal1_layer = picture.layer(8, 0)

canvas.shapes(die_layer).insert(top.bbox())

# Master sizes from the LEF files
sizes = {}
for path in lef_list.split(","):
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))

# Standard cells and macros by the size of their master; vias and filler
# cells are left out
for instance in top.each_inst():
    size = sizes.get(instance.cell.name)
    if size is None or instance.cell.name.startswith("sg13g2_fill"):
        continue
    outline = pya.Box(0, 0, int(round(size[0] / source.dbu)), int(round(size[1] / source.dbu)))
    box = outline.transformed(instance.cplx_trans)
    if size[1] > 20.0:
        canvas.shapes(macro_layer).insert(box)
    else:
        canvas.shapes(cell_layer).insert(box)

# Signal pins on the south edge and supply pins on the north edge
for name, target in (("Metal2.PIN", pin_layer), ("TopMetal2.PIN", top_strap_layer)):
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            for shape in top.shapes(index).each():
                canvas.shapes(target).insert(shape.bbox())

# Wires of a routed DEF on the two layers that cross the SRAM field: Metal5
# (east-west) and TopMetal1 (north-south, with the grid straps)
for name, target in (("Metal5", metal5_layer), ("TopMetal1", topmetal1_layer)):
    for index in source.layer_indexes():
        if source.get_info(index).name == name:
            for shape in top.shapes(index).each():
                canvas.shapes(target).insert(shape.bbox())

# View with solid fills
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "picture"

styles = {
    (1, 0): ("#f2f2f2", "#404040"),
    (2, 0): ("#9db7d5", "#9db7d5"),
    (3, 0): ("#2f4f7f", "#1a2f4f"),
    (5, 0): ("#c0504d", "#c0504d"),
    (6, 0): ("#000000", "#000000"),
    (7, 0): ("#6a9f58", "#6a9f58"),
    (8, 0): ("#d08a3c", "#d08a3c"),
}
for (layer, datatype), (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (layer, datatype, index + 1)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if layer == 1 else 0
    view.insert_layer(view.end_layers(), properties)

print("layout_picture: %d cells, %d macros" % (canvas.shapes(cell_layer).size(), canvas.shapes(macro_layer).size()))
view.max_hier()
box = picture.top_cell().dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
height = max(1, int(width * box.height() / box.width()))
view.save_image(out_path, width, height)
print("layout_picture: wrote %s (%dx%d)" % (out_path, width, height))
