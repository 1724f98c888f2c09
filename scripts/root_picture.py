# ============================================================================
# root_picture.py
# Picture of one clock root from the routed database
# ============================================================================
#
# openroad -python -exit scripts/root_picture.py DATABASE CLOCK_PORT OUT.png

import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

database, port, out_path = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
um = 1.0 / db.getTech().getDbUnitsPerMicron()
bterm = block.findBTerm(port)
if bterm is None or bterm.getNet() is None:
    raise SystemExit(f"root_picture: port {port} is missing or unconnected")
net = bterm.getNet()


def dbox(rect, x=0, y=0):
    return kdb.DBox((rect.xMin() + x) * um, (rect.yMin() + y) * um, (rect.xMax() + x) * um, (rect.yMax() + y) * um)


# ----------------------------------------------------------------------------
# Wire of a net
# ----------------------------------------------------------------------------

def wire_shapes(wire):
    """Pieces (layer, width, box), vias (name, x, y, boxes) and patches, in um."""
    pieces, vias, patches = [], [], []
    step_of = odb.dbWireDecoder

    # getRect wants int references that the binding can't return, so the
    # patch offsets are read from the raw opcodes (RECT is 14, then 3 operands)
    offsets = [[wire.getData(index + k) for k in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = width = previous = None
    while (step := decoder.next()) != step_of.END_DECODE:
        if step in (step_of.PATH, step_of.JUNCTION, step_of.SHORT):
            layer, previous = decoder.getLayer(), None
            width = layer.getWidth()
        elif step == step_of.RULE:
            width = decoder.getRule().getWidth()
        elif step in (step_of.POINT, step_of.POINT_EXT):
            point = (*decoder.getPoint(), width // 2) if step == step_of.POINT else tuple(decoder.getPoint_ext())
            if previous is not None and point[:2] != previous[:2]:
                (x1, y1, end1), (x2, y2, end2) = sorted([previous, point])
                half = width // 2
                if x1 == x2:
                    box = kdb.DBox((x1 - half) * um, (y1 - end1) * um, (x1 + half) * um, (y2 + end2) * um)
                else:
                    box = kdb.DBox((x1 - end1) * um, (y1 - half) * um, (x2 + end2) * um, (y1 + half) * um)
                pieces.append((layer.getName(), width * um, box))
            previous = point
        elif step in (step_of.VIA, step_of.TECH_VIA):
            via = decoder.getVia() if step == step_of.VIA else decoder.getTechVia()
            x, y = previous[:2]
            boxes = [(box.getTechLayer().getName(), box.getTechLayer().getType() == "CUT", dbox(box, x, y))
                     for box in via.getBoxes()]
            vias.append((via.getName(), x * um, y * um, boxes))
            layer = via.getBottomLayer() if layer == via.getTopLayer() else via.getTopLayer()
        elif step == step_of.RECT:
            left, bottom, right, top = offsets[len(patches)]
            x, y = previous[:2]
            patches.append((layer.getName(), kdb.DBox((x + left) * um, (y + bottom) * um,
                                                      (x + right) * um, (y + top) * um)))
    return pieces, vias, patches


# ----------------------------------------------------------------------------
# Root geometry
# ----------------------------------------------------------------------------

pins = [(box.getTechLayer().getName(), dbox(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
pieces, vias, patches = wire_shapes(net.getWire())
cells = [([iterm.getInst().getName(), iterm.getInst().getMaster().getName()], dbox(iterm.getInst().getBBox()))
         for iterm in net.getITerms()]
shapes = pins + [(layer, box) for layer, _, box in pieces] + patches
shapes += [(layer.getName(), dbox(rect)) for iterm in net.getITerms() for layer, rect in iterm.getGeometries()]
shapes += [(layer, box) for _, _, _, boxes in vias for layer, cut, box in boxes if not cut]
net_window = kdb.DBox()
for _, box in shapes + cells:
    net_window += box
net_window = net_window.enlarged(2.0, 2.0)

# Close window of 6 x 6 um on the pin, kept within 1 um of the die
pin_layer, pin_box = pins[0]
die_box = dbox(block.getDieArea())
limit = die_box.enlarged(1.0, 1.0)
pin_window = kdb.DBox(pin_box.center(), pin_box.center()).enlarged(3.0, 3.0)
pin_window = pin_window.moved(max(0.0, limit.left - pin_window.left) - max(0.0, pin_window.right - limit.right),
                              max(0.0, limit.bottom - pin_window.bottom) - max(0.0, pin_window.top - limit.top))

# Where the net's own metal meets the pin, measured along the pin
contacts = [(f"{layer} {width:.2f} wire", box & pin_box) for layer, width, box in pieces
            if layer == pin_layer and (box & pin_box).area() > 0]
contacts += [(f"{name} enclosure", box & pin_box) for name, _, _, boxes in vias for layer, _, box in boxes
             if layer == pin_layer and (box & pin_box).area() > 0]
along = (lambda box: box.height()) if pin_box.height() > pin_box.width() else (lambda box: box.width())
meeting = ", ".join(f"{name} {along(box):.3f} um" for name, box in contacts) or "nothing of the net"
if contacts and not any(name.endswith("wire") for name, _ in contacts):
    meeting += ", no wire on the pin"
print(f"root_picture: {port} pin {pin_layer} {pin_box} meets {meeting}")

# Other nets and cells in the window. The binding can't read a wire's own
# bounding box (an optional), so the terminals' box plus 20 um stands in.
context = []
for other in block.getNets():
    if other == net or other.getWire() is None or not net_window.overlaps(
            dbox(other.getTermBBox()).enlarged(20.0, 20.0)):
        continue
    other_pieces, other_vias, other_patches = wire_shapes(other.getWire())
    context += [box for _, _, box in other_pieces] + [box for _, box in other_patches]
    context += [box for _, _, _, boxes in other_vias for _, cut, box in boxes if not cut]
outlines = [die_box] + [dbox(inst.getBBox()) for inst in block.getInsts()
                        if net_window.overlaps(dbox(inst.getBBox()))]


# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

# Drawn in this order, last on top: name, fill, frame, stipple, frame width (px)
STYLES = [
    ("context",   "#e6e6e6", "#e6e6e6", 0, 0),
    ("outline",   "#ffffff", "#c8c8c8", 1, 1),
    ("Metal1",    "#4169e1", "#4169e1", 5, 1),
    ("Metal2",    "#d03c3c", "#d03c3c", 9, 1),
    ("Metal3",    "#2e9e4f", "#2e9e4f", 5, 1),
    ("Metal4",    "#8a4fc0", "#8a4fc0", 9, 1),
    ("Metal5",    "#e08a1e", "#e08a1e", 5, 1),
    ("TopMetal1", "#8b6b3d", "#8b6b3d", 9, 1),
    ("pin",       "#000000", "#000000", 2, 2),
    ("cut",       "#202020", "#202020", 0, 1),
    ("overlap",   "#ffc800", "#000000", 0, 1),
    ("cell",      "#ffffff", "#404040", 1, 2),
    ("leader",    "#606060", "#606060", 0, 0),
    ("paper",     "#ffffff", "#ffffff", 0, 0),
    ("text",      "#000000", "#000000", 0, 0),
]
LABEL_SIZE = 18
CELL_SIZE  = 14
TITLE_SIZE = 22

picture = kdb.Layout()
picture.dbu = 0.01
canvas = picture.create_cell("picture")
index = {name: picture.layer(number + 1, 0) for number, (name, *_) in enumerate(STYLES)}


def paint(style, shape):
    canvas.shapes(index.get(style, index["Metal1"])).insert(shape)


# Font 2 is KLayout's sans stroke font, which scales with the text size
def text(line, x, y, size=LABEL_SIZE):
    label = kdb.DText(line, x, y)
    label.size = size
    label.font = 2
    canvas.shapes(index["text"]).insert(label)


# ----------------------------------------------------------------------------
# Panels
# ----------------------------------------------------------------------------

def draw_panel(window, left, bottom, scale, caption, close):
    def place(box):
        box = box & window
        return kdb.DBox(left + (box.left - window.left) * scale, bottom + (box.bottom - window.bottom) * scale,
                        left + (box.right - window.left) * scale, bottom + (box.top - window.bottom) * scale)

    def inside(box):
        return (box & window).area() > 0

    frame = place(window)
    layers = [("context", box) for box in context] + [("outline", box) for box in outlines] + shapes
    layers += [("cut", box) for _, _, _, boxes in vias for _, cut, box in boxes if cut]
    layers += [("pin", box) for _, box in pins] + [("overlap", box) for _, box in contacts]
    layers += [("cell", box) for _, box in cells]
    for style, box in layers:
        if inside(box):
            paint(style, place(box))
    obstacles = [place(box) for _, box in shapes + cells if inside(box)]
    paint("cell", frame)

    # Labels clear of the net's own shapes and of each other, longest first
    items = [(box, lines, CELL_SIZE) for lines, box in cells]
    items.append((pin_box, [f"{port} pin {pin_layer}"], LABEL_SIZE))
    if close:
        items += [(box, [f"overlap {along(box):.3f} um"], LABEL_SIZE) for _, box in contacts]
    items += [(box, [f"{layer} {width:.2f}"], LABEL_SIZE) for layer, width, box in pieces]
    stacks = {}
    for name, x, y, boxes in vias:
        cuts = sum(1 for _, cut, _ in boxes if cut)
        stacks.setdefault((x, y), []).insert(0, f"{name} {cuts} cut{'s' if cuts > 1 else ''}")
    items += [(kdb.DBox(x, y, x, y).enlarged(0.15, 0.15), lines, LABEL_SIZE) for (x, y), lines in stacks.items()]
    taken = []
    for box, lines, size in items:
        if not inside(box):
            continue
        anchor = place(box)
        width = max(0.85 * size * len(line) for line in lines) + 8
        height = len(lines) * size * 1.45 + 4

        # Nearest clear spot on a 6 px grid to the middle of the shape, else
        # the least crowded one
        middle = kdb.DBox(anchor.center(), anchor.center()).enlarged(min(anchor.width(), 40) / 2,
                                                                      min(anchor.height(), 40) / 2)

        def gap(spot):
            return max(0, spot.left - middle.right, middle.left - spot.right) + \
                max(0, spot.bottom - middle.top, middle.bottom - spot.top)

        def crowding(spot):
            return sum(spot.overlaps(other) for other in taken + obstacles)

        grid = sorted((kdb.DBox(x, y, x + width, y + height)
                       for x in range(round(frame.left) + 2, round(frame.right - width - 2), 6)
                       for y in range(round(frame.bottom) + 2, round(frame.top - height - 2), 6)), key=gap)
        spot = next((spot for spot in grid if crowding(spot) == 0), None) or min(grid, key=crowding)
        taken.append(spot)
        if gap(spot) > 8:
            end = kdb.DPoint(min(max(anchor.center().x, spot.left), spot.right),
                             min(max(anchor.center().y, spot.bottom), spot.top))
            paint("leader", kdb.DPath([anchor.center(), end], 1.0))
        paint("paper", spot)
        for number, line in enumerate(lines):
            text(line, spot.left + 4, spot.top - 2 - size - number * size * 1.45, size)

    # Caption, scale bar and corner
    text(caption, frame.left, frame.top + 8)
    length = min((step for step in (0.5, 1, 2, 5, 10, 20, 50, 100) if step * scale >= 60), default=100)
    paint("cut", kdb.DBox(frame.left, frame.bottom - 16, frame.left + length * scale, frame.bottom - 11))
    text(f"{length:g} um", frame.left + length * scale + 8, frame.bottom - 22)
    text(f"lower left ({window.left:.2f}, {window.bottom:.2f}) um", frame.left, frame.bottom - 46, 14)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The net panel is at most 900 px high and at least 600 px wide, for its
# labels, and the pin panel takes the rest of the width
MARGIN, GAP, WIDTH = 16, 48, 1150
available = WIDTH - 2 * MARGIN - GAP
net_scale = min(900 / net_window.height(), (available - 420) / net_window.width())
net_width = min(max(net_window.width() * net_scale, 600), available - 420)
net_window = net_window.enlarged((net_width / net_scale - net_window.width()) / 2, 0.0)
pin_scale = (available - net_width) / pin_window.width()
height = max(net_window.height() * net_scale, pin_window.height() * pin_scale)
bottom = 60
draw_panel(pin_window, MARGIN, bottom + height - pin_window.height() * pin_scale, pin_scale,
           f"Pin, {pin_window.width():.0f} x {pin_window.height():.0f} um", True)
draw_panel(net_window, MARGIN + available - net_width + GAP, bottom + height - net_window.height() * net_scale,
           net_scale, f"Net {net.getName()}, {net_window.width():.1f} x {net_window.height():.1f} um", False)
text(f"{port} clock root in {os.path.basename(database)}", MARGIN, bottom + height + 72, TITLE_SIZE)
text(f"Pin meets {meeting}", MARGIN, bottom + height + 40)

# Legend under the pin panel where there is room
legend = [(name, name) for name, *_ in STYLES if name.startswith(("Metal", "TopMetal")) and name in dict(shapes)]
legend += [("pin", "port pin"), ("overlap", "net on the pin"), ("cut", "via cut"),
           ("cell", "first buffer level"), ("context", "other nets")]
top = bottom + height - pin_window.height() * pin_scale - 80
if top - 24 * len(legend) > bottom - 40:
    for number, (style, name) in enumerate(legend):
        paint(style, kdb.DBox(MARGIN, top - 24 * number - 14, MARGIN + 32, top - 24 * number))
        text(name, MARGIN + 42, top - 24 * number - 14)

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, (name, fill, frame, stipple, frame_width) in enumerate(STYLES):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = properties.text_color = int(frame[1:], 16)
    properties.dither_pattern = stipple
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
total_height = round(bottom + height + 104)
view.save_image_with_options(out_path, WIDTH, total_height, 0, 2, 0, kdb.DBox(0, 0, WIDTH, total_height), False)
print(f"root_picture: {out_path} ({WIDTH} x {total_height} px)")
