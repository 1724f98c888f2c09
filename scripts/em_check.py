#!/usr/bin/env python3
# ============================================================================
# em_check.py
# Supply electromigration and IR drop at 1.25 times peak
# ============================================================================
#
# openroad -python -exit scripts/em_check.py [SIGNOFF_RUN] [--odb DATABASE] [--lef TECH_LEF]
#     [--em-report FILE] [--ir-report FILE]

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_file import ReportFile  # noqa: E402

RAILS = ("VDD", "VSS")
PEAK_SCALE = 1.25
EM_SHARE = 0.60
IR_LIMIT_PCT = 2.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
EDGE_UM = 1e-4
PIN_LAYER = "TopMetal2"
SUM_TOLERANCE = 0.01


def fail(message):
    print(f"EM_CHECK FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Technology LEF limits
# ----------------------------------------------------------------------------

# The LEF holds one DCCURRENTDENSITY AVERAGE value per layer, with no table by
# temperature or width, in mA per um of width for wires and mA per cut for
# vias. It is taken as written, and the 60% share stands for the 15 years at
# 125 C junction. A table form of the statement stops the check.
def lef_limits(path):
    if not os.path.isfile(path):
        fail(f"technology LEF {path} not found")
    limits = {}
    layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["DCCURRENTDENSITY"]:
            if len(words) != 3 or words[1] != "AVERAGE":
                fail(f"DCCURRENTDENSITY of {layer} is not a single AVERAGE value: {line.strip()}")
            limits[layer] = float(words[2])
    if not limits:
        fail(f"{path} states no DCCURRENTDENSITY")
    return limits


# ----------------------------------------------------------------------------
# Database shapes of a rail
# ----------------------------------------------------------------------------

def bucket_keys(box):
    step = BUCKET_UM
    for i in range(int(box[0] // step), int(box[2] // step) + 1):
        for j in range(int(box[1] // step), int(box[3] // step) + 1):
            yield i, j


def rail_shapes(block, net):
    """Grid and pin boxes by layer in um, bucketed, and via cut centres with their array by cut layer."""
    scale = 1.0 / block.getDbUnitsPerMicron()
    wires = defaultdict(lambda: defaultdict(list))
    pins = defaultdict(lambda: defaultdict(list))
    cuts = defaultdict(list)

    def add_wire(layer, rect, index=wires):
        box = (rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale)
        for key in bucket_keys(box):
            index[layer][key].append(box)

    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                add_wire(sbox.getTechLayer().getName(), sbox)
                continue
            via = sbox.getBlockVia() or sbox.getTechVia()
            x, y = sbox.getViaXY()
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer is not None and layer.getType() == "CUT":
                    cuts[layer.getName()].append(((x + (shape.xMin() + shape.xMax()) / 2) * scale,
                                                  (y + (shape.yMin() + shape.yMax()) / 2) * scale, sbox.getId()))
                elif layer is not None:
                    enclosure = odb.Rect(x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                    add_wire(layer.getName(), enclosure)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                add_wire(box.getTechLayer().getName(), box)

    # Supply pins of cells and macros, where the solver has nodes too. Their
    # metal belongs to the library and the macro, whose own rules cover it.
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                add_wire(layer.getName(), rect, pins)
    return wires, pins, cuts


# Width is the drawn width of the widest wire under the segment's midpoint,
# its short side. A segment across a strap, which the solver adds between
# nodes inside a wide shape, is divided by the strap width, which errs high.
def drawn_width(wires, layer, start, end):
    x, y = (start[0] + end[0]) / 2, (start[1] + end[1]) / 2
    key = (int(x // BUCKET_UM), int(y // BUCKET_UM))
    widths = [min(b[2] - b[0], b[3] - b[1]) for b in wires[layer].get(key, ())
              if b[0] - EDGE_UM <= x <= b[2] + EDGE_UM and b[1] - EDGE_UM <= y <= b[3] + EDGE_UM]
    return max(widths) if widths else None


# ----------------------------------------------------------------------------
# Solver currents
# ----------------------------------------------------------------------------

def read_currents(path):
    if not os.path.isfile(path):
        fail(f"{path} not found; the signoff ir check did not write it")
    segments, vias = [], []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            try:
                first, second = (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                fail(f"unreadable line {number} of {path}: {','.join(row)}")
            if len(row) != 7 or not math.isfinite(amperes):
                fail(f"unreadable line {number} of {path}: {','.join(row)}")
            if first[0] == second[0]:
                segments.append((first[0], first[1:], second[1:], amperes))
            else:
                vias.append((first[0], second[0], first[1:], second[1:], amperes))
    if not segments or not vias:
        fail(f"{path} holds {len(segments)} segments and {len(vias)} vias")
    return segments, vias


# The solver turns every cut into its own resistor and then merges each node
# into a kept node of its layer within half the node pitch (10 um or ten
# routing pitches, whichever is less), so a row of the file stands for some
# cuts of one via array, and which ones depends on the order of merging. The
# rows are therefore summed over their array, found by the cuts within that
# reach of both nodes, and the array's current is shared over all its cuts.
def via_arrays(vias, cut_centres, cut_layer_of, reach):
    buckets = defaultdict(lambda: defaultdict(list))
    sizes = defaultdict(int)
    sums = defaultdict(lambda: [0.0, 0.0])
    layers = {}
    for layer, centres in cut_centres.items():
        for x, y, array in centres:
            buckets[layer][(int(x // BUCKET_UM), int(y // BUCKET_UM))].append((x, y, array))
            sizes[array] += 1
            sums[array][0] += x
            sums[array][1] += y
            layers[array] = layer

    totals = defaultdict(float)
    unmatched = []
    for bottom, top, start, end, amperes in vias:
        layer = cut_layer_of.get((bottom, top))
        low, high = reach[bottom], reach[top]
        i, j = int(start[0] // BUCKET_UM), int(start[1] // BUCKET_UM)
        found = defaultdict(int)
        for key in ((i + di, j + dj) for di in (-1, 0, 1) for dj in (-1, 0, 1)):
            for x, y, array in buckets[layer].get(key, ()):
                if max(abs(x - start[0]), abs(y - start[1])) <= low and max(abs(x - end[0]), abs(y - end[1])) <= high:
                    found[array] += 1
        if found:
            totals[max(found, key=found.get)] += amperes
        else:
            unmatched.append((layer, start, amperes))
    arrays = [(layers[array], (sums[array][0] / sizes[array], sums[array][1] / sizes[array]), amperes, sizes[array])
              for array, amperes in totals.items()]
    return arrays, unmatched


# ----------------------------------------------------------------------------
# IR figures of the signoff run
# ----------------------------------------------------------------------------

DROP_TEXT = re.compile(r"^([-\d.e+]+) % \(at most ([-\d.e+]+)\), ([-\d.e+]+) mV at (\S+) \(([-\d.e+]+), ([-\d.e+]+)\)")


def ir_drops(report_path):
    if not os.path.isfile(report_path):
        fail(f"{report_path} not found")
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"the signoff ir check did not run in {report_path} ({check.get('status') if check else 'absent'})")
    drops = {}
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        fail(f"{report_path} has no power_mw figure")
    for item in check.get("items", []):
        if item["name"].startswith("drop/"):
            match = DROP_TEXT.match(item["text"])
            if not match:
                fail(f"unreadable ir item {item['name']}: {item['text']}")
            share, _, millivolts, instance, x, y = match.groups()
            drops[item["name"][5:]] = (float(share), float(millivolts), instance, float(x), float(y))
    return drops, float(power)


# ----------------------------------------------------------------------------
# Supply pin currents
# ----------------------------------------------------------------------------

# A pin's current is the sum over the solver's elements that leave it: one
# node on the pin layer inside the pin's box and the other node elsewhere.
def pin_currents(block, rail, segments, vias):
    scale = 1.0 / block.getDbUnitsPerMicron()
    boxes = []
    for bterm in block.findNet(rail).getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == PIN_LAYER:
                    boxes.append((box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale))
    if not boxes:
        fail(f"{rail} has no {PIN_LAYER} pin in the database")
    boxes.sort()

    def inside(layer, point, box):
        return layer == PIN_LAYER and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

    elements = [(layer, start, layer, end, amperes) for layer, start, end, amperes in segments]
    elements += [(first, start, second, end, amperes) for first, second, start, end, amperes in vias]
    currents = []
    for box in boxes:
        total = sum(amperes for first, start, second, end, amperes in elements
                    if inside(first, start, box) != inside(second, end, box))
        currents.append((box, total))
    return currents


# ----------------------------------------------------------------------------
# Judgement of one rail
# ----------------------------------------------------------------------------

def judge_rail(block, rail, segments, vias, limits, cut_layer_of, reach):
    """Worst (ratio, value, allowed, place, amperes, size) per layer, and problems."""
    net = block.findNet(rail)
    if net is None:
        fail(f"the database has no net {rail}")
    wires, pins, cut_centres = rail_shapes(block, net)
    worst, problems, counts = {}, [], defaultdict(int)

    def keep(layer, entry):
        counts[layer] += 1
        if layer not in worst or entry > worst[layer]:
            worst[layer] = entry

    # Grid segments, mA per um of drawn width
    unmatched = on_pins = 0
    for layer, start, end, amperes in segments:
        width = drawn_width(wires, layer, start, end)
        if width is None and drawn_width(pins, layer, start, end) is not None:
            on_pins += 1
        elif width is None or layer not in limits:
            unmatched += 1
            if unmatched <= 3:
                print(f"  {rail} {layer} ({start[0]:.3f} {start[1]:.3f}) to ({end[0]:.3f} {end[1]:.3f}) lies on no wire")
        else:
            density = PEAK_SCALE * amperes * 1e3 / width
            allowed = EM_SHARE * limits[layer]
            keep(layer, (density / allowed, density, allowed, start, end, amperes, width))
    if unmatched:
        problems.append(f"{rail}: {unmatched} segments lie on no wire of the database or layer of the LEF")

    # Via arrays, mA per cut; a row with no cut in reach counts as one cut
    arrays, loose = via_arrays(vias, cut_centres, cut_layer_of, reach)
    for layer, place, amperes, cuts in arrays + [(layer, place, amperes, 1) for layer, place, amperes in loose]:
        if layer not in limits:
            problems.append(f"{rail}: cut layer {layer} has no limit in the LEF")
            continue
        per_cut = PEAK_SCALE * amperes * 1e3 / cuts
        allowed = EM_SHARE * limits[layer]
        keep(layer, (per_cut / allowed, per_cut, allowed, place, place, amperes, cuts))

    notes = [f"{rail} {on_pins} of {len(segments)} segments lie inside cell or macro pins and are not judged"]
    if loose:
        notes.append(f"{rail} {len(loose)} of {len(vias)} via rows have no cut in reach and count as one cut")
    for layer, entry in worst.items():
        if entry[0] >= 1.0:
            problems.append(f"{rail} {layer} at {entry[0]:.2f} of the allowed density")
    return worst, counts, problems, notes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", default="build/signoff/machakos_div")
    parser.add_argument("--odb")
    parser.add_argument("--em-report")
    parser.add_argument("--ir-report")
    parser.add_argument("--lef", default=os.environ.get(
        "TECH_LEF", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")))
    options = parser.parse_args()

    # Inputs, the cheap ones first
    limits = lef_limits(options.lef)
    drops, power_mw = ir_drops(os.path.join(options.run, "report.json"))
    currents = {rail: read_currents(os.path.join(options.run, "ir", f"{rail}.current.csv")) for rail in RAILS}
    database = options.odb or os.path.join(options.run, "layout", "final.odb")
    if not os.path.isfile(database):
        fail(f"{database} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{database} holds no design")
    layers, cut_layer_of, reach = [], {}, {}
    for layer in db.getTech().getLayers():
        if layer.getType() == "ROUTING":
            layers.append(layer.getName())
            reach[layer.getName()] = min(10.0, 10 * layer.getPitch() / block.getDbUnitsPerMicron()) / 2 + 1e-6
            above = layer.getUpperLayer()
            if above is not None and above.getUpperLayer() is not None:
                cut_layer_of[(layer.getName(), above.getUpperLayer().getName())] = above.getName()
                layers.append(above.getName())

    # Rails
    results = {rail: judge_rail(block, rail, *currents[rail], limits, cut_layer_of, reach) for rail in RAILS}
    print(f"DC limits of {options.lef}, one AVERAGE value a layer as written, {EM_SHARE:.0%} allowed, "
          f"currents at {PEAK_SCALE:g} x peak")
    print(f"{'layer':<10} {'unit':<7} {'allowed':>8} " + " ".join(f"{rail + ' items':>9} {rail + ' worst':>9} {'ratio':>6}"
                                                                for rail in RAILS))
    for layer in layers:
        if not any(layer in results[rail][0] for rail in RAILS):
            continue
        unit = "mA/cut" if layer in cut_layer_of.values() else "mA/um"
        line = f"{layer:<10} {unit:<7} {EM_SHARE * limits.get(layer, 0):8.3f} "
        for rail in RAILS:
            worst, counts = results[rail][:2]
            ratio, value = worst[layer][:2] if layer in worst else (0.0, 0.0)
            line += f"{counts[layer]:9d} {value:9.4f} {ratio:6.3f} "
        print(line.rstrip())

    # Worst segment and via of each rail, then the static drop
    problems = []
    worst_items = []
    for rail in RAILS:
        worst, _, rail_problems, notes = results[rail]
        problems += rail_problems
        for line in notes:
            print(line)
        for kind, names in (("segment", [n for n in worst if n not in cut_layer_of.values()]),
                            ("via", [n for n in worst if n in cut_layer_of.values()])):
            if not names:
                problems.append(f"{rail} has no {kind} to judge")
                continue
            layer = max(names, key=lambda name: worst[name])
            ratio, value, allowed, start, end, amperes, size = worst[layer]
            place = f"({start[0]:.2f} {start[1]:.2f})" + (f" to ({end[0]:.2f} {end[1]:.2f})" if kind == "segment" else "")
            spread = f"{size:.2f} um" if kind == "segment" else f"{size} cuts"
            worst_items.append((rail, kind, layer, place, spread, worst[layer]))
            print(f"{rail} worst {kind:<7} {layer} {place}, {PEAK_SCALE * amperes * 1e3:.3f} mA over {spread}, "
                  f"{value:.4f} of {allowed:.3f} {'mA/um' if kind == 'segment' else 'mA/cut'}, ratio {ratio:.3f}")
        if rail not in drops:
            problems.append(f"the signoff ir check reports no drop for {rail}")
            continue
        share, millivolts, instance, x, y = drops[rail]
        print(f"{rail} IR drop {millivolts:.2f} mV ({share:.3f}%) at peak, {PEAK_SCALE * millivolts:.2f} mV "
              f"({PEAK_SCALE * share:.3f}%) at {PEAK_SCALE:g} x peak of {millivolts / share / 10:.3f} V "
              f"against {IR_LIMIT_PCT:g}%, at {instance} ({x:g} {y:g})")
    print("IR drop is judged by the signoff ir check, at 1.6% of peak power, and is shown here only")

    if problems:
        fail("; ".join(problems[:8]))
    if options.em_report:
        em_report(options, database, layers, cut_layer_of, limits, results, worst_items)
    if options.ir_report:
        ir_report(options, database, block, currents, drops, power_mw)
    print(f"EM_CHECK PASS every supply segment and via under {EM_SHARE:.0%} of the LEF limit at {PEAK_SCALE:g} x peak")


# ----------------------------------------------------------------------------
# Hand-off reports
# ----------------------------------------------------------------------------

def em_report(options, database, layers, cut_layer_of, limits, results, worst_items):
    report = ReportFile(options.em_report, f"Supply EM of machakos_div at {PEAK_SCALE:g} x peak current",
                        database, options.run)
    report.add("The currents are those of the sign-off ir check at peak power (ir/VDD.current.csv and")
    report.add(f"ir/VSS.current.csv), scaled by {PEAK_SCALE:g}. The allowance is {EM_SHARE:.0%} of the DC limit "
               "of the technology LEF")
    report.add(f"({options.lef}), per um of drawn width on wires and per cut on vias. A via's")
    report.add("current is that of its whole array shared over its cuts. Segments inside cell and macro pins are")
    report.add("left to the library's and the macro's own rules.")
    for number, rail in enumerate(RAILS, start=1):
        worst, counts = results[rail][:2]
        report.add("")
        report.add(f"{number} {rail}")
        report.add("")
        report.add(f"Table {number} gives the worst item of each layer of {rail}.")
        report.add("")
        report.add(f"{'layer':<10} {'unit':<7} {'LEF limit':>9} {'allowed':>8} {'items':>7} {'worst':>8} "
                   f"{'current (mA)':>12} {'ratio':>6}")
        for layer in layers:
            if layer not in worst:
                continue
            ratio, value, allowed, _, _, amperes, _ = worst[layer]
            unit = "mA/cut" if layer in cut_layer_of.values() else "mA/um"
            report.add(f"{layer:<10} {unit:<7} {limits[layer]:9.3f} {allowed:8.3f} {counts[layer]:7d} {value:8.4f} "
                       f"{PEAK_SCALE * amperes * 1e3:12.3f} {ratio:6.3f}")
    report.add("")
    report.add(f"{len(RAILS) + 1} Worst segment and via")
    report.add("")
    report.add(f"Table {len(RAILS) + 1} gives the worst segment and the worst via array of each rail, locations in "
               "um.")
    report.add("")
    report.add(f"{'rail':<5} {'item':<8} {'layer':<10} {'current (mA)':>12} {'size':>10} {'ratio':>6}  location")
    for rail, kind, layer, place, spread, entry in worst_items:
        report.add(f"{rail:<5} {kind:<8} {layer:<10} {PEAK_SCALE * entry[5] * 1e3:12.3f} {spread:>10} "
                   f"{entry[0]:6.3f}  {place}")
    report.write()


def ir_report(options, database, block, currents, drops, power_mw):
    report = ReportFile(options.ir_report, f"Static IR drop of machakos_div at peak and {PEAK_SCALE:g} x peak",
                        database, options.run)
    report.add("The sign-off ir check solves each rail as a resistor network fed at its five TopMetal2 pins, which")
    report.add("it holds at the ideal supply, and loaded with the instance currents of the peak power window. The")
    report.add(f"network is linear, so every current and every drop at {PEAK_SCALE:g} times the load is "
               f"{PEAK_SCALE:g} times its figure")
    report.add("at peak. The drops at peak are the drop/VDD and drop/VSS items of report.json, and the pin")
    report.add("currents are summed from ir/VDD.current.csv and ir/VSS.current.csv over the elements that leave")
    report.add(f"each pin. The limit is {IR_LIMIT_PCT:g}% of the supply at {PEAK_SCALE:g} x peak.")
    report.add("")
    report.add("1 Drop")
    report.add("")
    report.add("Table 1 gives the worst static drop of each rail, location in um.")
    report.add("")
    report.add(f"{'rail':<5} {'peak (mV)':>9} {'peak (%)':>8} {'1.25x (mV)':>10} {'1.25x (%)':>9} {'limit (%)':>9}  "
               "worst instance and location")
    for rail in RAILS:
        share, millivolts, instance, x, y = drops[rail]
        report.add(f"{rail:<5} {millivolts:9.3f} {share:8.3f} {PEAK_SCALE * millivolts:10.3f} {PEAK_SCALE * share:9.3f} "
                   f"{IR_LIMIT_PCT:9.1f}  {instance} ({x:g} {y:g})")
    volts = drops[RAILS[0]][1] / drops[RAILS[0]][0] / 10
    supply_ma = power_mw / volts
    report.add("")
    report.add("2 Supply pins")
    report.add("")
    report.add(f"Table 2 gives the current of each supply pin, at x in um from the west die edge. The sign-off's "
               f"peak power of {power_mw:.2f} mW")
    report.add(f"at {volts:.2f} V gives {supply_ma:.3f} mA per rail, which each rail's pins must add up to within "
               f"{SUM_TOLERANCE:.0%}.")
    report.add("")
    report.add(f"{'rail':<5} {'pin x (um)':>10} {'peak (mA)':>10} {'1.25x (mA)':>11}")
    for rail in RAILS:
        pins = pin_currents(block, rail, *currents[rail])
        for box, amperes in pins:
            report.add(f"{rail:<5} {(box[0] + box[2]) / 2:10.1f} {amperes * 1e3:10.3f} {PEAK_SCALE * amperes * 1e3:11.3f}")
        total = sum(amperes for _, amperes in pins) * 1e3
        report.add(f"{rail:<5} {'sum':>10} {total:10.3f} {PEAK_SCALE * total:11.3f}")
        if abs(total - supply_ma) > SUM_TOLERANCE * supply_ma:
            fail(f"the {rail} pin currents add up to {total:.3f} mA, not the {supply_ma:.3f} mA of the peak power")
    report.write()


if __name__ == "__main__":
    main()
