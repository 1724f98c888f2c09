#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin and scan targets of a placed database
# ============================================================================
#
# Run inside OpenROAD's Python, with the flow settings in the environment:
#   openroad -python -exit scripts/check_floorplan.py build/flow/3_4_place.odb

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import pin_order  # noqa: E402

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP = "TopMetal1"
POWER_ONLY = "TopMetal2"
CORE_CHAINS = 7
REG_CHAINS = 1
# Outline fixed at RTL freeze (um)
FIXED_OUTLINE = (2750.0, 1838.0)
FIRST_STAGES = ("u_core_reset_sync.stage1", "u_reg_reset_sync.stage1")
SECOND_STAGES = ("u_core_reset_sync.stage2", "u_reg_reset_sync.stage2")


class Report:
    def __init__(self):
        self.failures = []

    def line(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
        if not passed:
            self.failures.append(name)


def setting(name, kind=str):
    if name not in os.environ:
        raise SystemExit(f"check_floorplan: setting {name} is missing from the environment")
    return kind(os.environ[name])


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_text(block, box):
    return "(%.2f %.2f %.2f %.2f)" % tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def check_outline(block, report):
    die = block.getDieArea()
    placed = (microns(block, die.dx()), microns(block, die.dy()))
    flow = (setting("DIE_WIDTH", float), setting("DIE_HEIGHT", float))
    report.line("outline", placed == FIXED_OUTLINE and flow == FIXED_OUTLINE and die.xMin() == 0 and die.yMin() == 0,
                f"die {placed[0]:g} x {placed[1]:g} um at ({microns(block, die.xMin()):g}, "
                f"{microns(block, die.yMin()):g}), flow setting {flow[0]:g} x {flow[1]:g} um, "
                f"fixed {FIXED_OUTLINE[0]:g} x {FIXED_OUTLINE[1]:g} um")


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def check_utilization(block, report):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = setting("UTIL_MIN", float), setting("UTIL_MAX", float)
    scale = block.getDbUnitsPerMicron() ** 2
    report.line("utilization", low <= utilization <= high,
                f"{utilization:.1f}% (cells {cell_area / scale:.0f} um2, macros {macro_area / scale:.0f} um2, "
                f"core {core_area / scale:.0f} um2), band {low:g} to {high:g}%")


# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

def check_macros(block, report):
    core = block.getCoreArea()
    halo = round(setting("MACRO_HALO", float) * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    keepouts = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        if inst.getOrient() not in ("R0", "MX"):
            problems.append(f"{name} has orientation {inst.getOrient()}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{name} lies outside the core {box_text(block, box)}")
        for other in macros:
            if other.getName() > name and overlaps(box, other.getBBox()):
                problems.append(f"{name} overlaps {other.getName()}")

        # Pins lie on the bottom edge of the master: R0 faces south, MX north
        depth = 2 * halo
        if inst.getOrient() == "R0":
            band = odb.Rect(box.xMin(), box.yMin() - depth, box.xMax(), box.yMin())
        else:
            band = odb.Rect(box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth)
        if band.yMin() < core.yMin() or band.yMax() > core.yMax():
            problems.append(f"{name} faces the core edge")
        for other in macros:
            if other is not inst and overlaps(band, other.getBBox()):
                problems.append(f"{name} faces {other.getName()} across less than {microns(block, depth):g} um")

        keepout = inst.getHalo()
        if keepout is None or min(keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()) < halo:
            problems.append(f"{name} has no halo of {microns(block, halo):g} um")
        keepouts.append(odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    for row in block.getRows():
        for keepout in keepouts:
            if overlaps(row.getBBox(), keepout):
                problems.append(f"row {row.getName()} enters a macro keep-out")
                break
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(overlaps(box, keepout) for keepout in keepouts):
            problems.append(f"cell {inst.getName()} lies in a macro keep-out")

    report.line("macros", len(macros) == 13 and not problems,
                f"{len(macros)} macros, R0/MX, inside the core, no overlap, pins facing a channel"
                + "".join(f"\n      {p}" for p in problems[:20]))
    report.line("keep-outs", not any("halo" in p or "keep-out" in p for p in problems),
                f"halo and row keep-out of {microns(block, halo):g} um around every macro")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        boxes.extend(bpin.getBoxes())
    return boxes


def check_signal_pins(block, report, spec):
    die = block.getDieArea()
    expected = [name for _, name in pin_order.ordered_pins(spec)]
    problems = []
    placed = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(bterm)
        if len(boxes) != 1:
            problems.append(f"{bterm.getName()} has {len(boxes)} shapes")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if box.yMin() != die.yMin():
            problems.append(f"{bterm.getName()} is not on the south edge {box_text(block, box)}")
        if layer not in LAYER_ORDER[1:LAYER_ORDER.index(SIGNAL_TOP) + 1]:
            problems.append(f"{bterm.getName()} is on {layer}")
        placed.append(((box.xMin() + box.xMax()) / 2, bterm.getName()))
    placed.sort()
    order = [name for _, name in placed]
    if order != expected:
        first = next((n for n, (a, b) in enumerate(zip(order, expected)) if a != b), min(len(order), len(expected)))
        problems.append(f"order differs from table 2.2 at position {first}: "
                        f"{order[first] if first < len(order) else 'none'} where "
                        f"{expected[first] if first < len(expected) else 'none'} belongs")
    report.line("signal pins", not problems and len(order) == 260,
                f"{len(order)} on the south edge in the order of table 2.2"
                + "".join(f"\n      {p}" for p in problems[:20]))


def check_supply_pins(block, report):
    die = block.getDieArea()
    count = setting("SUPPLY_PINS", int)
    problems = []
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        if bterm is None:
            problems.append(f"{name} has no pin")
            continue
        boxes = pin_boxes(bterm)
        for box in boxes:
            if box.getTechLayer().getName() != POWER_ONLY:
                problems.append(f"{name} pin on {box.getTechLayer().getName()}")
            if box.yMax() != die.yMax():
                problems.append(f"{name} pin off the north edge {box_text(block, box)}")
        if len(boxes) != count:
            problems.append(f"{name} has {len(boxes)} pins, expected {count}")
            continue
        centres = sorted((b.xMin() + b.xMax()) / 2 for b in boxes)
        steps = [b - a for a, b in zip(centres, centres[1:])]
        if max(steps) - min(steps) > block.getDbUnitsPerMicron():
            problems.append(f"{name} pins unevenly spaced: {[round(microns(block, s), 2) for s in steps]}")
    others = [b.getName() for b in block.getBTerms()
              if b.getSigType() in ("POWER", "GROUND") and b.getName() not in ("VDD", "VSS")]
    if others:
        problems.append(f"other supply pins: {others}")
    report.line("supply pins", not problems,
                f"VDD and VSS, {count} each, {POWER_ONLY}, north edge, evenly spaced"
                + "".join(f"\n      {p}" for p in problems))


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def check_layers(block, report):
    problems = []
    low, high = setting("SIGNAL_LAYERS").split("-")
    if low not in LAYER_ORDER or high not in LAYER_ORDER:
        problems.append(f"signal layers {low}-{high} unknown")
    elif LAYER_ORDER.index(high) > LAYER_ORDER.index(SIGNAL_TOP):
        problems.append(f"signal layers reach {high}")
    if setting("PIN_LAYER") not in LAYER_ORDER[1:LAYER_ORDER.index(SIGNAL_TOP) + 1]:
        problems.append(f"pin layer {setting('PIN_LAYER')}")

    routed = 0
    for net in block.getNets():
        signal = net.getSigType() not in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if signal and not box.isVia() and layer.getName() == POWER_ONLY:
                    problems.append(f"special wire of signal net {net.getName()} on {POWER_ONLY}")
        wire = net.getWire()
        if wire is None or not signal:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
                name = decoder.getLayer().getName()
                if name in LAYER_ORDER and LAYER_ORDER.index(name) > LAYER_ORDER.index(SIGNAL_TOP):
                    problems.append(f"signal net {net.getName()} routed on {name}")
                    break
    report.line("layers", not problems,
                f"signals {low} to {high}, {POWER_ONLY} for supply only, {routed} routed nets read"
                + "".join(f"\n      {p}" for p in problems[:20]))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def sinks(net, seen=None):
    """Input pins and ports reached from a net through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet() is not None:
                found.extend(sinks(output.getNet()))
        else:
            found.append(iterm)
    found.extend(net.getBTerms())
    return found


def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("sg13g2_buf_"):
            net = inst.findITerm("A").getNet()
        else:
            return f"{master} {inst.getName()}"
    return None


def check_chains(block, report):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_sdf")}
    problems = []
    chains = []
    for index in range(CORE_CHAINS + REG_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        out = f"scan_out[{index}]"
        chain = []
        net = port.getNet() if port else None
        while net is not None:
            reached = sinks(net)
            scan_inputs = [t for t in reached if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SCD"]
            ports = [t.getName() for t in reached if isinstance(t, odb.dbBTerm)]
            if len(scan_inputs) > 1:
                problems.append(f"chain {index} forks after {len(chain)} flops")
                break
            if scan_inputs:
                flop = scan_inputs[0].getInst()
                if flop.getName() in [f.getName() for f in chain[-1:]] or len(chain) > len(flops):
                    problems.append(f"chain {index} loops")
                    break
                chain.append(flop)
                net = flop.findITerm("Q").getNet()
                continue
            if out not in ports:
                problems.append(f"chain {index} does not reach {out}")
            break
        chains.append(chain)

    stitched = sum(len(c) for c in chains)
    members = [f.getName() for c in chains for f in c]
    if len(set(members)) != len(members):
        problems.append("a flop sits in two chains")
    if stitched != len(flops):
        problems.append(f"{len(flops) - stitched} of {len(flops)} scan flops are in no chain")

    domains = []
    for index, chain in enumerate(chains):
        clocks = {clock_source(f.findITerm("CLK")) for f in chain}
        domains.append(clocks)
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        expected = "core_clk" if index < CORE_CHAINS else "reg_clk"
        if clocks != {expected}:
            problems.append(f"chain {index} should be {expected}, is {sorted(map(str, clocks))}")
        if chain and chain[-1].getName().startswith(FIRST_STAGES):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")
    for name, flop in flops.items():
        if name.startswith(FIRST_STAGES):
            loads = sinks(flop.findITerm("Q").getNet())
            if any(not (isinstance(t, odb.dbITerm) and t.getInst().getName().startswith(SECOND_STAGES)) for t in loads):
                problems.append(f"{name} feeds more than its second stage")

    core = [len(c) for c in chains[:CORE_CHAINS]]
    if core and max(core) - min(core) > 1:
        problems.append(f"core_clk chain lengths differ by more than one: {core}")
    lengths = ", ".join(str(len(c)) for c in chains)
    report.line("scan chains", not problems,
                f"{len(chains)} chains of {lengths} flops, {stitched} of {len(flops)} stitched"
                + "".join(f"\n      {p}" for p in problems[:20]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: openroad -python -exit scripts/check_floorplan.py DATABASE")
    path = sys.argv[1]
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: {path} not found")
    spec = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "interface.rst")

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"check_floorplan: {path} holds no design")

    report = Report()
    check_outline(block, report)
    check_utilization(block, report)
    check_macros(block, report)
    check_signal_pins(block, report, spec)
    check_supply_pins(block, report)
    check_layers(block, report)
    check_chains(block, report)
    if report.failures:
        raise SystemExit(f"check_floorplan: FAIL ({', '.join(report.failures)})")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
