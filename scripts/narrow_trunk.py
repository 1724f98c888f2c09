# ============================================================================
# narrow_trunk.py
# Bad input for the trunk check: one trunk piece at default width
# ============================================================================
#
# openroad -python -exit scripts/narrow_trunk.py IN.odb OUT.odb CLOCK_PORT

import sys

import odb

Decoder = odb.dbWireDecoder


def read_steps(wire):
    """Steps of a wire, each with what the encoder needs to write it again."""
    decoder = Decoder()
    decoder.begin(wire)
    steps = []
    while True:
        step = decoder.next()
        if step == Decoder.END_DECODE:
            return steps
        if step == Decoder.PATH:
            value = (decoder.getLayer(), decoder.getWireType())
        elif step == Decoder.RULE:
            value = decoder.getRule()
        elif step == Decoder.POINT:
            value = tuple(decoder.getPoint())
        elif step == Decoder.POINT_EXT:
            value = tuple(decoder.getPoint_ext())
        elif step == Decoder.VIA:
            value = decoder.getVia()
        elif step == Decoder.TECH_VIA:
            value = decoder.getTechVia()
        elif step == Decoder.RECT:
            index = decoder.getJunctionId()
            value = tuple(wire.getData(index + k) for k in range(4))
        elif step == Decoder.ITERM:
            value = decoder.getITerm()
        elif step == Decoder.BTERM:
            value = decoder.getBTerm()
        else:
            raise SystemExit(f"narrow_trunk: wire step {len(steps) + 1} (opcode {step}) is not handled")
        steps.append((step, value))


def signature(steps):
    """Steps as plain values, to compare two wires."""
    plain = []
    for step, value in steps:
        if step == Decoder.PATH:
            value = (value[0].getName(), value[1])
        elif step not in (Decoder.POINT, Decoder.POINT_EXT, Decoder.RECT):
            value = value.getId()
        plain.append((step, value))
    return plain


source, target, port = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
bterm = block.findBTerm(port)
if bterm is None or bterm.getNet() is None or bterm.getNet().getWire() is None:
    raise SystemExit(f"narrow_trunk: {port} has no routed net")
net = bterm.getNet()
wire = net.getWire()
steps = read_steps(wire)

# Longest ruled path that holds one straight piece
longest, chosen = 0, None
for start, (step, value) in enumerate(steps):
    if step != Decoder.PATH or start + 1 == len(steps) or steps[start + 1][0] != Decoder.RULE:
        continue
    points = []
    for later, later_value in steps[start + 2:]:
        if later == Decoder.PATH:
            break
        if later in (Decoder.POINT, Decoder.POINT_EXT) and (not points or later_value[:2] != points[-1]):
            points.append(later_value[:2])
    if len(points) == 2:
        length = abs(points[1][0] - points[0][0]) + abs(points[1][1] - points[0][1])
        if length > longest:
            longest, chosen = length, (start, value[0].getName(), points)
if chosen is None:
    raise SystemExit(f"narrow_trunk: {port} has no ruled path of one piece")
start, layer_name, points = chosen

# Write the wire again without the RULE step of that path
encoder = odb.dbWireEncoder()
encoder.begin(wire)
kept = steps[:start + 1] + steps[start + 2:]
for position, (step, value) in enumerate(kept):
    if step == Decoder.PATH:
        following = kept[position + 1] if position + 1 < len(kept) else (None, None)
        if following[0] == Decoder.RULE:
            encoder.newPath(value[0], value[1], following[1])
        else:
            encoder.newPath(value[0], value[1])
    elif step == Decoder.POINT:
        encoder.addPoint(value[0], value[1])
    # Four arguments pick the overload with an extension, since three also
    # match the one with a property
    elif step == Decoder.POINT_EXT:
        encoder.addPoint(value[0], value[1], value[2], 0)
    elif step == Decoder.VIA:
        encoder.addVia(value)
    elif step == Decoder.TECH_VIA:
        encoder.addTechVia(value)
    elif step == Decoder.RECT:
        encoder.addRect(*value)
    elif step == Decoder.ITERM:
        encoder.addITerm(value)
    elif step == Decoder.BTERM:
        encoder.addBTerm(value)
encoder.end()

# Read back
if signature(read_steps(wire)) != signature(kept):
    raise SystemExit(f"narrow_trunk: the rewritten wire of {net.getName()} does not read back as written")

odb.write_db(db, target)
dbu = block.getDbUnitsPerMicron()
ends = "-".join(f"({x / dbu:.2f} {y / dbu:.2f})" for x, y in points)
print(f"narrow_trunk: {net.getName()} {layer_name} piece {ends} at default width in {target}")
