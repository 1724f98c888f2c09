# ============================================================================
# metal_eco.py
# Metal-only ECO on the closed database
# ============================================================================

# The closed database is that of stage 5_4_taper, the closing stage's
# database with its trunk tapers widened (flow/trunk_taper.py), which reads
# this file's wire procedures.

# Edits change wires and vias of signal nets on Metal1 to TopMetal1 and
# nothing else: no instance is added, moved, resized or swapped, and the
# supply nets are not read for writing. The router does not run again, so a
# new shape is placed only where the layer is free of other nets' shapes by
# the layer's spacing and a margin.

import os
import re
import shutil
import sys

import odb


def fail(message):
    print(f"METAL_ECO FAIL {message}")
    sys.exit(1)


BUILD = os.environ.get("FLOW_BUILD", "build/flow")
SOURCE = os.path.join(BUILD, "5_4_taper.odb")
TARGET = os.path.join(BUILD, "5_5_metal.odb")
REPORT = os.path.join(BUILD, "reports", "5_5_metal.rpt")
EDITS = os.environ.get("METAL_EDITS", "flow/metal_edits.txt")
LEFS = (os.environ.get("SC_LEF", "") + " " + os.environ.get("MACRO_LEFS", "")).split()
SPACING_MARGIN = int(float(os.environ.get("METAL_SPACING_MARGIN", "0.05")) * 1000)
JUMPER_SPANS = [int(float(value) * 1000) for value in
                os.environ.get("METAL_JUMPER_SPANS", "1.44 1.92 0.96 2.40").split()]
DIFFUSION_FLOOR = 0.16
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1"}
FROZEN = {"TopMetal2", "TopVia2"}

report_lines = []


def note(line):
    print(line)
    report_lines.append(line)


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

def read_edits(path):
    if not os.path.isfile(path):
        fail(f"no edit list at {path}")
    edits = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if fields[0] == "root" and len(fields) == 2:
                edits.append(dict(kind="root", port=fields[1], line=number))
                continue
            if fields[0] != "jumper" or len(fields) != 5:
                fail(f"{path} line {number}: expected 'jumper INSTANCE PIN LAYER RATIO' or 'root PORT', "
                     f"read {line!r}")
            try:
                ratio = float(fields[4])
            except ValueError:
                fail(f"{path} line {number}: ratio {fields[4]!r} is not a number")
            if fields[3] not in METALS[1:-1]:
                fail(f"{path} line {number}: layer {fields[3]} takes no jumper")
            edits.append(dict(kind="jumper", instance=fields[1], pin=fields[2], layer=fields[3], ratio=ratio,
                              line=number))
    return edits


# ----------------------------------------------------------------------------
# Antenna data of the views
# ----------------------------------------------------------------------------

def read_antenna_views(paths):
    """Gate, diffusion and partial metal areas by (master, pin) from the LEFs."""
    gate, diffusion, partial = {}, {}, {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif pin and fields[0] == "ANTENNAGATEAREA":
                    gate[(macro, pin)] = gate.get((macro, pin), 0.0) + float(fields[1])
                elif pin and fields[0] == "ANTENNADIFFAREA":
                    diffusion[(macro, pin)] = diffusion.get((macro, pin), 0.0) + float(fields[1])
                elif pin and fields[0] == "ANTENNAPARTIALMETALAREA":
                    layer = fields[3] if len(fields) > 3 and fields[2] == "LAYER" else None
                    partial.setdefault((macro, pin), []).append((layer, float(fields[1])))
    return gate, diffusion, partial


# ----------------------------------------------------------------------------
# Wire of one net as paths
# ----------------------------------------------------------------------------

RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def decode_paths(wire, tolerant=False):
    """The wire as a list of paths, each a dict of layer, type, points, via and rects."""
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    current = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            current = dict(layer=decoder.getLayer(), type=decoder.getWireType(), points=[], via=None, rects=[], terms=[],
                           width=decoder.getLayer().getWidth())
            paths.append(current)
        elif op == odb.dbWireDecoder.RULE and tolerant:
            current["rule"] = decoder.getRule()
            current["width"] = max(current["width"], decoder.getRule().getWidth())
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                    odb.dbWireDecoder.VIA, odb.dbWireDecoder.RULE):
            fail(f"net {wire.getNet().getName()}: wire opcode {op} is not handled by this stage")
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            current["points"].append((x, y, None))
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            current["points"].append((x, y, ext))
        elif op == odb.dbWireDecoder.TECH_VIA:
            current["via"] = decoder.getTechVia()
        elif op == odb.dbWireDecoder.RECT:
            current["rects"].append(rects.pop(0))
        elif op == odb.dbWireDecoder.ITERM:
            current["terms"].append(("iterm", decoder.getITerm()))
        elif op == odb.dbWireDecoder.BTERM:
            current["terms"].append(("bterm", decoder.getBTerm()))
    if rects:
        fail(f"net {wire.getNet().getName()}: {len(rects)} patches not matched to the decoder")
    for path in paths:
        if len(path["points"]) > 2 or (path["via"] and len(path["points"]) != 1):
            fail(f"net {wire.getNet().getName()}: a path of {len(path['points'])} points is not handled by this stage")
    return paths


def encode_paths(wire, paths):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        if path.get("rule") is not None:
            encoder.newPath(path["layer"], path["type"], path["rule"])
        else:
            encoder.newPath(path["layer"], path["type"])
        for x, y, ext in path["points"]:
            if ext is None:
                encoder.addPoint(x, y)
            else:
                encoder.addPoint(x, y, ext)
        if path["via"]:
            encoder.addTechVia(path["via"])
        for rect in path["rects"]:
            encoder.addRect(*rect)
        for kind, term in path["terms"]:
            if kind == "iterm":
                encoder.addITerm(term)
            else:
                encoder.addBTerm(term)
    encoder.end()


def path_key(path):
    return (path["layer"].getName(), str(path["type"]), tuple(path["points"]),
            path["via"].getName() if path["via"] else "", tuple(path["rects"]))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def path_shapes(path):
    """(layer name, (x0, y0, x1, y1)) of each shape of a path."""
    shapes = []
    layer = path["layer"]
    width = path.get("width", layer.getWidth())
    points = path["points"]
    if path["via"]:
        x, y, _ = points[0]
        for box in path["via"].getBoxes():
            shapes.append((box.getTechLayer().getName(),
                           (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    elif len(points) == 2:
        (x0, y0, e0), (x1, y1, e1) = points
        e0 = width // 2 if e0 is None else e0
        e1 = width // 2 if e1 is None else e1
        half = width // 2
        if y0 == y1:
            low, high = (x0, e0), (x1, e1)
            if x1 < x0:
                low, high = high, low
            shapes.append((layer.getName(), (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)))
        elif x0 == x1:
            low, high = (y0, e0), (y1, e1)
            if y1 < y0:
                low, high = high, low
            shapes.append((layer.getName(), (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])))
        else:
            fail("a diagonal segment is not handled by this stage")
    if points:
        x, y, _ = points[-1]
        rect_layer = path["via"].getTopLayer() if path["via"] else layer
        for dx0, dy0, dx1, dy1 in path["rects"]:
            shapes.append((rect_layer.getName(), (x + dx0, y + dy0, x + dx1, y + dy1)))
    return shapes


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return max(dx, dy) if min(dx, dy) == 0 else int((dx * dx + dy * dy) ** 0.5)


def union_area(boxes):
    """Area of the union of boxes, um2."""
    if not boxes:
        return 0.0
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area / 1e6


ORIENT_MAPS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
               "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0)}


def transformed(inst, box):
    """Box of a master in the block's coordinates."""
    transform = inst.getTransform()
    xx, xy, yx, yy = ORIENT_MAPS[str(transform.getOrient())]
    dx, dy = transform.getOffset()
    corners = [(x * xx + y * xy + dx, x * yx + y * yy + dy)
               for x in (box.xMin(), box.xMax()) for y in (box.yMin(), box.yMax())]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


# ----------------------------------------------------------------------------
# Antenna ratios of one net
# ----------------------------------------------------------------------------

class NetModel:
    """Shapes and terminals of one net, for cumulative antenna ratios."""

    def __init__(self, net, views):
        self.net = net
        self.gate, self.diffusion, self.partial = views
        self.terms = []
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            boxes = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                     for layer, rect in iterm.getGeometries() if layer is not None]
            self.terms.append(dict(iterm=iterm, name=f"{iterm.getInst().getName()}/{pin}",
                                   gate=self.gate.get((master, pin), 0.0),
                                   diffusion=self.diffusion.get((master, pin), 0.0),
                                   partial=self.partial.get((master, pin), []), boxes=boxes))

    def components(self, paths, top):
        """Groups of shapes and terminals joined on layers up to top."""
        allowed = set(METALS[:METALS.index(top) + 1]) | {CUTS[m] for m in METALS[:METALS.index(top)]}
        shapes = [(layer, box) for path in paths for layer, box in path_shapes(path) if layer in allowed]
        nodes = [("shape", s) for s in shapes] + [("term", t, b) for t in self.terms for b in t["boxes"]
                                                   if b[0] in allowed]
        parent = list(range(len(nodes)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def layer_box(node):
            return node[1] if node[0] == "shape" else node[2]

        for i in range(len(nodes)):
            for j in range(i + 1, len(nodes)):
                (la, ba), (lb, bb) = layer_box(nodes[i]), layer_box(nodes[j])
                same = la == lb
                stacked = (la in CUTS.values() or lb in CUTS.values()) and abs(self.level(la) - self.level(lb)) == 1
                if (same or stacked) and touches(ba, bb):
                    parent[find(i)] = find(j)
            if nodes[i][0] == "term":
                for j in range(len(nodes)):
                    if nodes[j][0] == "term" and nodes[j][1] is nodes[i][1]:
                        parent[find(i)] = find(j)
        groups = {}
        for i, node in enumerate(nodes):
            groups.setdefault(find(i), []).append(node)
        result = []
        for members in groups.values():
            terms = []
            for node in members:
                if node[0] == "term" and all(node[1] is not t for t in terms):
                    terms.append(node[1])
            boxes = [node[1] for node in members if node[0] == "shape"]
            result.append(dict(terms=terms, shapes=boxes))
        return result

    @staticmethod
    def level(layer):
        order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
                 "TopMetal1"]
        return order.index(layer) if layer in order else -10

    def ratios(self, paths, top):
        """Cumulative ratio up to top for each gate terminal, with the per-layer parts."""
        result = {t["name"]: dict(total=0.0, parts={}, term=t) for t in self.terms if t["gate"] > 0}
        for metal in METALS[:METALS.index(top) + 1]:
            for group in self.components(paths, metal):
                gates = [t for t in group["terms"] if t["gate"] > 0]
                if not gates:
                    continue
                if sum(t["diffusion"] for t in group["terms"]) > DIFFUSION_FLOOR:
                    continue
                gate_area = sum(t["gate"] for t in gates)
                area = union_area([box for layer, box in group["shapes"] if layer == metal])
                area += sum(value for t in group["terms"] for layer, value in t["partial"] if layer == metal)
                for t in gates:
                    entry = result[t["name"]]
                    entry["parts"][metal] = (area, area / gate_area)
                    entry["total"] += area / gate_area
        return result


# ----------------------------------------------------------------------------
# Obstacles around an edit
# ----------------------------------------------------------------------------

class Obstacles:
    """Shapes of other nets, supplies and instances on the routing layers."""

    def __init__(self, block, skip_net):
        self.boxes = {}
        self.skip_net = skip_net
        for net in block.getNets():
            if net.getName() == skip_net.getName():
                continue
            wire = net.getWire()
            if wire is not None:
                for path in decode_paths(wire, tolerant=True):
                    for layer, box in path_shapes(path):
                        self.boxes.setdefault(layer, []).append(box)
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        x, y = sbox.getViaXY()
                        for box in via.getBoxes():
                            self.boxes.setdefault(box.getTechLayer().getName(), []).append(
                                (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                    else:
                        self.boxes.setdefault(sbox.getTechLayer().getName(), []).append(
                            (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
        self.block = block

    def add_instances(self, window):
        for inst in self.block.getInsts():
            bbox = inst.getBBox()
            if not touches((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), window):
                continue
            master = inst.getMaster()
            for box in master.getObstructions():
                if box.getTechLayer() is not None:
                    self.boxes.setdefault(box.getTechLayer().getName(), []).append(transformed(inst, box))
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getNet().getName() == self.skip_net.getName():
                    continue
                for mpin in iterm.getMTerm().getMPins():
                    for box in mpin.getGeometry():
                        if box.getTechLayer() is not None:
                            self.boxes.setdefault(box.getTechLayer().getName(), []).append(transformed(inst, box))

    def clash(self, layer, box, spacing):
        for other in self.boxes.get(layer, []):
            if gap(box, other) < spacing:
                return other
        return None


# ----------------------------------------------------------------------------
# Jumpers
# ----------------------------------------------------------------------------

def find_via(tech, bottom, bottom_dir, top_dir):
    name = f"{CUTS[bottom]}_{bottom_dir}{top_dir}"
    via = tech.findVia(name)
    if via is None:
        fail(f"no via {name} in the technology")
    return via


def segment_direction(path):
    (x0, y0, _), (x1, y1, _) = path["points"]
    return "X" if y0 == y1 else "Y"


def new_via_path(layer, via, x, y, wire_type):
    return dict(layer=layer, type=wire_type, points=[(x, y, None)], via=via, rects=[], terms=[])


def new_patch(layer, x, y, rect, wire_type):
    """A path of one point and a rect, as the router writes its patches."""
    return dict(layer=layer, type=wire_type, points=[(x, y, None)], via=None, rects=[rect], terms=[])


def new_segment(layer, start, end, wire_type):
    return dict(layer=layer, type=wire_type, points=[(start[0], start[1], None), (end[0], end[1], None)],
                via=None, rects=[], terms=[])


def patch(layer, axis, sign):
    """Patch rect for the minimum area of a pad on layer, from the via point along axis."""
    length = -(-int(layer.getArea() * 1e6 / layer.getWidth()) // 5) * 5
    half = layer.getWidth() // 2
    if axis == "X":
        return (0, -half, length, half) if sign > 0 else (-length, -half, 0, half)
    return (-half, 0, half, length) if sign > 0 else (-half, -length, half, 0)


def free(obstacles, tech, shapes, own=(), cover=()):
    """None when the shapes keep their spacing to other nets and to the given own shapes.

    A shape inside one of the net's present shapes on its layer adds no metal
    and is not checked."""
    for layer, box in own:
        for new_layer, new_box in shapes:
            if new_layer == layer and gap(new_box, box) < tech.findLayer(layer).getSpacing():
                return f"{layer} {new_box} would join the net's own {box}"
    shapes = [(layer, box) for layer, box in shapes
              if not any(layer == c_layer and c[0] <= box[0] and c[1] <= box[1] and box[2] <= c[2] and box[3] <= c[3]
                         for c_layer, c in cover)]
    for layer, box in shapes:
        tech_layer = tech.findLayer(layer)
        if layer in FROZEN:
            return f"{layer} is frozen"
        spacing = tech_layer.getSpacing() + SPACING_MARGIN
        other = obstacles.clash(layer, box, spacing)
        if other is not None:
            return f"{layer} {box} within {spacing / 1000:.3f} um of {other}"
    return None


def junctions(model, paths, term, layer):
    """Vias from the layer below up to layer on the terminal's lower-layer component."""
    below = METALS[METALS.index(layer) - 1]
    for group in model.components(paths, below):
        if any(t is term for t in group["terms"]):
            found = []
            for index, path in enumerate(paths):
                if not path["via"] or path["layer"].getName() != below:
                    continue
                pads = [box for lay, box in path_shapes(path) if lay == below]
                if any(touches(pad, box) for pad in pads for lay, box in group["shapes"] if lay == below):
                    found.append(index)
            return found
    return []


def lift(block, tech, obstacles, paths, via_index, layer):
    """Take the connection at one via off layer and join it again on a higher layer."""
    via_path = paths[via_index]
    x, y, _ = via_path["points"][0]
    wire_type = via_path["type"]
    upper = tech.findLayer(METALS[METALS.index(layer) + 1])
    upper2 = tech.findLayer(METALS[METALS.index(layer) + 2])
    metal = tech.findLayer(layer)
    pad = [box for lay, box in path_shapes(via_path) if lay == layer][0]
    attached = [i for i, path in enumerate(paths) if i != via_index and not path["via"] and
                path["layer"].getName() == layer and
                any(touches(pad, box) for lay, box in path_shapes(path) if lay == layer)]
    if len(attached) != 1:
        return None, f"{len(attached)} {layer} segments at ({x / 1000:.3f}, {y / 1000:.3f}), one handled"
    segment = paths[attached[0]]
    direction = segment_direction(segment)
    (x0, y0, _), (x1, y1, _) = segment["points"]
    far = (x1, y1) if (x0, y0) == (x, y) else (x0, y0)
    if (x0, y0) != (x, y) and (x1, y1) != (x, y):
        return None, f"the {layer} segment does not end at the via"
    length = abs(far[0] - x) + abs(far[1] - y)
    step = ((far[0] > x) - (far[0] < x), (far[1] > y) - (far[1] < y))
    reasons = []

    # Overhead wire of the net on the layer two above: a via stack at the point
    for path in paths:
        if path["via"] or path["layer"].getName() != upper2.getName() or len(path["points"]) != 2:
            continue
        box = path_shapes(path)[0][1]
        if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            continue
        far_joined = any(touches(b, far_box) for i, p in enumerate(paths) if i not in (attached[0], via_index)
                         for lay, b in path_shapes(p) if lay == layer
                         for far_box in [(far[0] - 1, far[1] - 1, far[0] + 1, far[1] + 1)])
        if not far_joined:
            reasons.append("overhead: the far end of the segment joins nothing else")
            break
        bottom_dir = direction
        lower_via = find_via(tech, layer, bottom_dir, "Y" if upper.getDirection() == "VERTICAL" else "X")
        upper_via = find_via(tech, upper.getName(), "Y" if upper.getDirection() == "VERTICAL" else "X",
                             "X" if upper2.getDirection() == "HORIZONTAL" else "Y")
        upper_axis = "Y" if upper.getDirection() == "VERTICAL" else "X"
        for lower_sign in (-1, 1):
            for upper_sign in (-1, 1):
                added = [new_via_path(metal, lower_via, x, y, wire_type),
                         new_via_path(upper, upper_via, x, y, wire_type),
                         new_patch(metal, x, y, patch(metal, direction, lower_sign), wire_type),
                         new_patch(upper, x, y, patch(upper, upper_axis, upper_sign), wire_type)]
                shapes = [s for p in added for s in path_shapes(p)]
                own = [s for i, p in enumerate(paths) if i not in (attached[0], via_index)
                       for s in path_shapes(p) if s[0] == layer]
                cover = [s for i, p in enumerate(paths) if i != attached[0] for s in path_shapes(p)]
                reason = free(obstacles, tech, shapes, own, cover)
                if reason is None:
                    kept = [p for i, p in enumerate(paths) if i != attached[0]]
                    return (kept + added, f"via stack to the net's {upper2.getName()} at "
                            f"({x / 1000:.3f}, {y / 1000:.3f}), {layer} segment of {length / 1000:.2f} um removed"), None
                reasons.append(f"overhead: {reason}")

    # Bridge on the layer above over a cut in the segment
    bridge_dir = direction
    for span in JUMPER_SPANS:
        if span >= length:
            reasons.append(f"bridge {span / 1000:.2f} um: segment only {length / 1000:.2f} um")
            continue
        end = (x + step[0] * span, y + step[1] * span)
        lower_via = find_via(tech, layer, direction, bridge_dir)
        shortened = dict(segment, points=[(end[0], end[1], None), (far[0], far[1], None)])
        back = -(step[0] + step[1])
        added = [new_via_path(metal, lower_via, x, y, wire_type),
                 new_via_path(metal, lower_via, end[0], end[1], wire_type),
                 new_segment(upper, (x, y), end, wire_type),
                 new_patch(metal, x, y, patch(metal, direction, back), wire_type)]
        shapes = [s for p in added for s in path_shapes(p)]
        own = [s for i, p in enumerate(paths) if i not in (attached[0], via_index)
               for s in path_shapes(p) if s[0] == layer]
        own += path_shapes(shortened)
        isolated = [s for p in (added[0], added[3]) for s in path_shapes(p) if s[0] == layer]
        reason = free(obstacles, tech, isolated, own)
        reason = reason or free(obstacles, tech, shapes)
        if reason is None:
            kept = [p for i, p in enumerate(paths) if i != attached[0]]
            return (kept + [shortened] + added, f"{upper.getName()} bridge of {span / 1000:.2f} um from "
                    f"({x / 1000:.3f}, {y / 1000:.3f}) over a cut in the {layer} segment"), None
        reasons.append(f"bridge {span / 1000:.2f} um: {reason}")
    return None, "; ".join(reasons)


def report_ratios(title, ratios, layer):
    note(f"  {title}")
    for name, entry in sorted(ratios.items()):
        parts = " ".join(f"{metal}={ratio:.1f}" for metal, (area, ratio) in entry["parts"].items())
        area = entry["parts"].get(layer, (0.0, 0.0))[0]
        note(f"    {name:48s} gate {entry['term']['gate']:.4f} um2  {layer} area {area:8.3f} um2  "
             f"cumulative {entry['total']:7.1f}  ({parts})")


def apply_jumpers(block, tech, views, edit):
    inst = block.findInst(edit["instance"])
    if inst is None:
        fail(f"edit line {edit['line']}: no instance {edit['instance']}")
    iterm = inst.findITerm(edit["pin"])
    if iterm is None or iterm.getNet() is None:
        fail(f"edit line {edit['line']}: no connected pin {edit['pin']} on {edit['instance']}")
    net = iterm.getNet()
    if net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None:
        fail(f"edit line {edit['line']}: net {net.getName()} is not a plain signal net")
    layer = edit["layer"]
    paths = decode_paths(net.getWire())
    model = NetModel(net, views)
    note(f"jumper {edit['instance']}/{edit['pin']}: net {net.getName()}, {len(paths)} paths, "
         f"{len(model.terms)} pins, target ratio {edit['ratio']:.0f} up to {layer}")
    before = model.ratios(paths, METALS[-1])
    report_ratios("before", before, layer)

    obstacles = Obstacles(block, net)
    boxes = [box for path in paths for layer, box in path_shapes(path)]
    window = (min(b[0] for b in boxes) - 10000, min(b[1] for b in boxes) - 10000,
              max(b[2] for b in boxes) + 10000, max(b[3] for b in boxes) + 10000)
    obstacles.add_instances(window)

    lifted = 0
    while True:
        ratios = model.ratios(paths, METALS[-1])
        worst = max(ratios.values(), key=lambda entry: entry["total"])
        if worst["total"] <= edit["ratio"]:
            break
        vias = junctions(model, paths, worst["term"], layer)
        if not vias:
            fail(f"{worst['term']['name']} at ratio {worst['total']:.1f} has no {layer} junction to lift")
        for via_index in vias:
            result, reason = lift(block, tech, obstacles, paths, via_index, layer)
            if result is None:
                fail(f"{worst['term']['name']} at ratio {worst['total']:.1f}: no jumper fits ({reason})")
            paths, action = result
            note(f"  {worst['term']['name']}: {action}")
            lifted += 1
            break
        if lifted > 8:
            fail(f"net {net.getName()}: more than 8 jumpers")
    after = model.ratios(paths, METALS[-1])
    report_ratios("after", after, layer)
    groups = model.components(paths, METALS[-1])
    if len(groups) != 1:
        fail(f"net {net.getName()}: the edited wiring falls into {len(groups)} pieces")

    encode_paths(net.getWire(), paths)
    check = decode_paths(net.getWire())
    if sorted(map(path_key, check)) != sorted(map(path_key, paths)):
        fail(f"net {net.getName()}: the written wire differs from the edited paths")
    return lifted


# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

def apply_root(block, tech, views, edit):
    """A wire of the net's rule width on the port's pin layer, from the pin to the router's landing."""
    where = f"edit line {edit['line']}"
    bterm = block.findBTerm(edit["port"])
    if bterm is None or bterm.getNet() is None:
        fail(f"{where}: no connected port {edit['port']}")
    net = bterm.getNet()
    rule = net.getNonDefaultRule()
    if rule is None:
        fail(f"{where}: net {net.getName()} has no non-default rule to take the width from")
    pins = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(pins) != 1:
        fail(f"{where}: port {edit['port']} has {len(pins)} pin shapes, one handled")
    layer = pins[0].getTechLayer()
    pin = (pins[0].xMin(), pins[0].yMin(), pins[0].xMax(), pins[0].yMax())
    layer_rule = rule.getLayerRule(layer)
    if layer_rule is None:
        fail(f"{where}: rule {rule.getName()} has no {layer.getName()} width")
    width, spacing = layer_rule.getWidth(), max(layer_rule.getSpacing(), layer.getSpacing())
    paths = decode_paths(net.getWire(), tolerant=True)
    note(f"root {edit['port']}: net {net.getName()}, pin {layer.getName()} {tuple(v / 1000 for v in pin)}, "
         f"rule {rule.getName()} width {width / 1000:.2f} um, spacing {spacing / 1000:.2f} um")

    # The router's shapes on the pin
    wires = [p for p in paths if not p["via"] and p["layer"].getName() == layer.getName() and len(p["points"]) == 2
             and any(touches(box, pin) for _, box in path_shapes(p))]
    wide = [p for p in wires if p["width"] >= 2 * layer.getWidth()]
    if wide:
        fail(f"{where}: {edit['port']} already has a {layer.getName()} wire of "
             f"{wide[0]['width'] / 1000:.2f} um on its pin, nothing to mend")
    landings = [(p["points"][0][0], p["points"][0][1], f"{p['via'].getName()} enclosure") for p in paths
                if p["via"] and any(lay == layer.getName() and touches(box, pin) for lay, box in path_shapes(p))]
    for p in wires:
        ends = sorted(p["points"], key=lambda point: gap(pin, (point[0], point[1], point[0], point[1])))
        landings.append((ends[-1][0], ends[-1][1], f"{p['width'] / 1000:.2f} um wire"))
    if not landings:
        fail(f"{where}: no shape of {net.getName()} meets the pin of {edit['port']}")
    upright = pin[3] - pin[1] >= pin[2] - pin[0]
    x, y, kind = min(landings, key=lambda landing: gap(pin, (landing[0], landing[1], landing[0], landing[1])))
    if (upright and not pin[0] <= x <= pin[2]) or (not upright and not pin[1] <= y <= pin[3]):
        fail(f"{where}: the {kind} at ({x / 1000:.3f}, {y / 1000:.3f}) is off the pin's axis")
    start = (x, (pin[1] + pin[3]) // 2) if upright else ((pin[0] + pin[2]) // 2, y)
    added = dict(layer=layer, type="ROUTED", points=[(start[0], start[1], 0), (x, y, width // 2)], via=None,
                 rects=[], terms=[], width=width)
    box = path_shapes(added)[0][1]

    # Spacing to other nets, cells and the net's own detached shapes
    obstacles = Obstacles(block, net)
    obstacles.add_instances((box[0] - 10000, box[1] - 10000, box[2] + 10000, box[3] + 10000))
    other = obstacles.clash(layer.getName(), box, spacing + SPACING_MARGIN)
    if other is not None:
        fail(f"{where}: {edit['port']} root does not fit, {layer.getName()} {box} within "
             f"{(spacing + SPACING_MARGIN) / 1000:.3f} um of {other}")
    nearest = min((gap(box, shape) for shape in obstacles.boxes.get(layer.getName(), [])), default=None)
    for path in paths:
        for lay, own in path_shapes(path):
            if lay == layer.getName() and not touches(own, box) and gap(own, box) < layer.getSpacing():
                fail(f"{where}: {edit['port']} root {box} would notch the net's own {own}")

    # Append with the rule, then read the net back
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED", layer_rule)
    encoder.addPoint(start[0], start[1], 0, 0)
    encoder.addPoint(x, y, width // 2, 0)
    encoder.end()
    check = decode_paths(net.getWire(), tolerant=True)
    written = check[-1] if len(check) == len(paths) + 1 else None
    if written is None or written["layer"].getName() != layer.getName() or written["points"] != added["points"] \
            or written["width"] != width:
        fail(f"net {net.getName()}: the written wire differs from the edited paths")
    groups = NetModel(net, views).components(check, METALS[-1])
    if len(groups) != 1:
        fail(f"net {net.getName()}: the edited wiring falls into {len(groups)} pieces")
    joined = [g for g in groups if any(lay == layer.getName() and touches(pin, box) for lay, box in g["shapes"])]
    if not joined:
        fail(f"net {net.getName()}: the edited wiring does not reach the pin of {edit['port']}")
    length = abs(y - start[1]) + abs(x - start[0])
    note(f"  {layer.getName()} {width / 1000:.2f} um from ({start[0] / 1000:.3f}, {start[1] / 1000:.3f}) to the "
         f"{kind} at ({x / 1000:.3f}, {y / 1000:.3f}), {length / 1000:.2f} um, shape "
         f"{tuple(v / 1000 for v in box)}, nearest other {layer.getName()} shape "
         f"{'none' if nearest is None else f'{nearest / 1000:.3f} um'} away")
    return 1


# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

def main():
    edits = read_edits(EDITS)
    os.makedirs(os.path.dirname(REPORT), exist_ok=True)
    if not edits:
        shutil.copyfile(SOURCE, TARGET)
        note(f"no edits in {EDITS}: {SOURCE} copied")
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, SOURCE)
        block = db.getChip().getBlock()
        tech = db.getTech()
        views = read_antenna_views(LEFS)
        instances = [(i.getName(), i.getMaster().getName(), tuple(i.getLocation()), i.getOrient(),
                      i.getPlacementStatus()) for i in block.getInsts()]
        total = 0
        for edit in edits:
            apply = apply_root if edit["kind"] == "root" else apply_jumpers
            total += apply(block, tech, views, edit)
        after = [(i.getName(), i.getMaster().getName(), tuple(i.getLocation()), i.getOrient(),
                  i.getPlacementStatus()) for i in block.getInsts()]
        if after != instances:
            fail("the instance list changed")
        odb.write_db(db, TARGET)
        note(f"{total} changes on {len(edits)} edits, {len(instances)} instances unchanged, {TARGET} written")
    with open(REPORT, "w") as stream:
        stream.write("\n".join(report_lines) + "\n")


if __name__ == "__main__":
    main()
