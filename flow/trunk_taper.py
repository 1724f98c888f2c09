# ============================================================================
# trunk_taper.py
# Stage 5_4_taper: default-width pieces of the clock trunks widened to the rule
# ============================================================================

# The detailed router draws a net with a non-default rule at the default
# width inside a box of three track pitches round each cell pin's access
# points (its automatic taper of such nets, which the detailed_route command
# does not let a flow turn off). Where the trunk's path from its port to one
# first-level pin runs on through the box of another, that default-width
# piece carries the whole trunk: in run 032 the ECO and closing stages both
# left 1.26 um of Metal2 at 0.20 um between two Via2 stacks on the input of
# tree_delay_delaybuf_14_core_clk_0, from which the trunk's Metal3 goes on
# to the other first-level pin.
#
# This step gives every default-width wire piece of each trunk net the width
# of the net's rule on that layer, where the wider shape keeps the layer's
# spacing and METAL_SPACING_MARGIN from every shape of other nets and cells
# and from the net's own shapes that it does not touch. A piece without
# that room is left and named. The trunk check (scripts/trunk_widths.py)
# judges the result. No instance and no other net changes, and the router
# does not run again.

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_eco as me  # noqa: E402  (wire procedures of the metal-only stage)

SOURCE = os.path.join(me.BUILD, "5_4_close.odb")
TARGET = os.path.join(me.BUILD, "5_4_taper.odb")
REPORT = os.path.join(me.BUILD, "reports", "5_4_taper.rpt")
PORTS = ("core_clk", "reg_clk")
lines = []


def note(line):
    print(line)
    lines.append(line)


def fail(message):
    print(f"TRUNK_TAPER FAIL {message}")
    sys.exit(1)


def widen(block, net):
    rule = net.getNonDefaultRule()
    if rule is None:
        fail(f"trunk {net.getName()} has no non-default rule")
    if net.getWire() is None:
        fail(f"trunk {net.getName()} has no wire")
    paths = me.decode_paths(net.getWire(), tolerant=True)
    narrow = [i for i, p in enumerate(paths) if not p["via"] and len(p["points"]) == 2
              and p.get("rule") is None and p["layer"].getName() in me.METALS]
    if not narrow:
        note(f"{net.getName()}: rule {rule.getName()}, {len(paths)} paths, no default-width wire piece")
        return 0
    obstacles = me.Obstacles(block, net)
    changed = 0
    for index in narrow:
        path = paths[index]
        layer = path["layer"]
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None:
            fail(f"rule {rule.getName()} has no {layer.getName()} width")
        wide = dict(path, rule=layer_rule, width=layer_rule.getWidth())
        (box_layer, box), = me.path_shapes(wide)
        (_, old_box), = me.path_shapes(path)
        where = (f"{net.getName()} {layer.getName()} piece ({old_box[0] / 1000:.3f} {old_box[1] / 1000:.3f})-"
                 f"({old_box[2] / 1000:.3f} {old_box[3] / 1000:.3f})")
        spacing = max(layer_rule.getSpacing(), layer.getSpacing()) + me.SPACING_MARGIN
        obstacles.add_instances((box[0] - 10000, box[1] - 10000, box[2] + 10000, box[3] + 10000))
        other = obstacles.clash(box_layer, box, spacing)
        if other is not None:
            note(f"{where}: left at {path['width'] / 1000:.2f} um, {layer_rule.getWidth() / 1000:.2f} um "
                 f"would come within {spacing / 1000:.3f} um of {tuple(v / 1000 for v in other)}")
            continue
        own = [b for i, p in enumerate(paths) if i != index for lay, b in me.path_shapes(p) if lay == box_layer]
        joined = [b for b in own if me.touches(b, box)]

        # A piece inside a shape that joins the wider one merges with it and
        # leaves no notch
        notch = [b for b in own if not me.touches(b, box) and me.gap(b, box) < layer.getSpacing()
                 and not any(inside(b, shape) for shape in joined)]
        if notch:
            note(f"{where}: left, the wider shape would notch the net's own {tuple(v / 1000 for v in notch[0])}")
            continue
        paths[index] = wide
        changed += 1
        note(f"{where}: {path['width'] / 1000:.2f} um to {layer_rule.getWidth() / 1000:.2f} um, shape "
             f"{tuple(v / 1000 for v in box)}")
    if changed:
        me.encode_paths(net.getWire(), paths)
        check = me.decode_paths(net.getWire(), tolerant=True)
        key = [(me.path_key(p), p["width"]) for p in paths]
        if [(me.path_key(p), p["width"]) for p in check] != key:
            fail(f"net {net.getName()}: the written wire differs from the edited paths")
    return changed


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, SOURCE)
    block = db.getChip().getBlock()
    instances = [(i.getName(), i.getMaster().getName(), tuple(i.getLocation())) for i in block.getInsts()]
    total = 0
    for port in PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no connected port {port}")
        total += widen(block, bterm.getNet())
    if [(i.getName(), i.getMaster().getName(), tuple(i.getLocation())) for i in block.getInsts()] != instances:
        fail("the instance list changed")
    odb.write_db(db, TARGET)
    note(f"{total} trunk pieces widened, {TARGET} written")
    os.makedirs(os.path.dirname(REPORT), exist_ok=True)
    with open(REPORT, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
