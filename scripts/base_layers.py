#!/usr/bin/env python3
# ============================================================================
# base_layers.py
# Base layers and placement unchanged by a metal-only ECO
# ============================================================================
#
# python3 scripts/base_layers.py --before-gds GDS --before-odb ODB --after-gds GDS --after-odb ODB
#     [--top NAME] [--layer-table LYP] [--work DIR] [--threads N] [--openroad COMMAND]
# openroad -python -exit scripts/base_layers.py --instances BEFORE.odb AFTER.odb RESULT.json

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

DESIGN = "machakos_div"
KIT_LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
ROUTING = re.compile(r"(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])$")
SHOWN_DIFFERENCES = 10
SHOWN_PLACES = 3
INSTANCE_TIMEOUT = 900


def fail(message):
    print(f"BASE_LAYERS FAIL {message}", flush=True)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------

def read_layer_table(path):
    """(name, (layer, datatype)) of every entry, in the order of the file."""
    if not os.path.isfile(path):
        fail(f"no layer table at {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        fail(f"layer table {path} unreadable: {error}")
    entries = []
    names = {}
    for number, entry in enumerate(root.iter("properties"), 1):
        if entry.find("properties") is not None:
            continue
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not re.fullmatch(r"\w+\.\w+", name) or not match:
            fail(f"layer table entry {number} ({name or 'no name'}, source '{source}') unreadable")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names:
            fail(f"layer table names {key[0]}/{key[1]} twice ({names[key]} and {name})")
        names[key] = name
        entries.append((name, key))
    if not entries:
        fail(f"layer table {path} names no layer")
    return entries


def is_routing(name):
    return ROUTING.match(name.split(".")[0]) is not None


# ----------------------------------------------------------------------------
# Instance lists (OpenROAD Python)
# ----------------------------------------------------------------------------

def instance_rows(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise RuntimeError(f"{path} holds no design")
    rows = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        rows[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return rows, block.getDbUnitsPerMicron()


def describe(name, before, after, scale):
    if before is None:
        return f"{name} ({after[0]}) only after"
    if after is None:
        return f"{name} ({before[0]}) only before"
    changes = []
    if before[0] != after[0]:
        changes.append(f"master {before[0]} -> {after[0]}")
    if before[1:3] != after[1:3]:
        changes.append("location (%g, %g) -> (%g, %g) um" % (before[1] / scale, before[2] / scale,
                                                               after[1] / scale, after[2] / scale))
    if before[3] != after[3]:
        changes.append(f"orientation {before[3]} -> {after[3]}")
    if before[4] != after[4]:
        changes.append(f"status {before[4]} -> {after[4]}")
    return f"{name} {', '.join(changes)}"


def compare_instances(before_path, after_path, result_path):
    for path in (before_path, after_path):
        if not os.path.isfile(path):
            raise RuntimeError(f"no database at {path}")
    before, before_scale = instance_rows(before_path)
    after, after_scale = instance_rows(after_path)
    if before_scale != after_scale:
        raise RuntimeError(f"database units differ ({before_scale} and {after_scale} a micron)")
    differing = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    result = {
        "before": len(before),
        "after": len(after),
        "differing": len(differing),
        "first": [describe(name, before.get(name), after.get(name), before_scale)
                  for name in differing[:SHOWN_DIFFERENCES]],
    }
    with open(result_path + ".new", "w") as stream:
        json.dump(result, stream, indent=1)
    os.replace(result_path + ".new", result_path)


def check_instances(options):
    """Compare the instance lists in OpenROAD: reason of failure or None, and count."""
    result_path = os.path.join(options.work, "instances.json")
    log_path = os.path.join(options.work, "instances.log")
    if os.path.exists(result_path):
        os.remove(result_path)
    command = shlex.split(options.openroad) + ["-python", os.path.abspath(__file__), "--instances",
                                                options.before_odb, options.after_odb, result_path]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=INSTANCE_TIMEOUT).returncode
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"instance comparison did not end within {INSTANCE_TIMEOUT} s (see {log_path})")
    if status != 0 or not os.path.isfile(result_path):
        with open(log_path) as log:
            lines = [line.strip() for line in log if line.strip()]
        last = lines[-1] if lines else "no output"
        fail(f"instance comparison in OpenROAD ended with status {status}: {last} (see {log_path})")
    with open(result_path) as stream:
        result = json.load(stream)

    print(f"instances     before {result['before']}, after {result['after']}, "
          f"{result['differing']} differing ({time.time() - start:.0f} s)")
    for line in result["first"]:
        print(f"  {line}")
    if result["before"] == 0:
        fail(f"{options.before_odb} holds no instance")
    if result["differing"]:
        return (f"instances differ: {result['differing']} of {result['before']} "
                f"(first {result['first'][0]})"), result["before"]
    return None, result["before"]


# ----------------------------------------------------------------------------
# GDS comparison (KLayout Python)
# ----------------------------------------------------------------------------

def read_gds(kdb, path, top, role):
    if not os.path.isfile(path):
        fail(f"no {role} GDS at {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{role} GDS {path} unreadable: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{role} GDS {path} has top cells {' '.join(tops) or 'none'}, not {top} alone")
    return layout


def used_layers(layout):
    """(layer, datatype) of every layer holding a shape in any cell."""
    used = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def text_strings(kdb, layout, index):
    return {shape.text_string for cell in layout.each_cell()
            for shape in cell.shapes(index).each(kdb.Shapes.STexts)}


def places(kdb, region, dbu):
    flat = region.dup()
    flat.flatten()
    boxes = []
    for polygon in flat.each():
        box = polygon.bbox()
        boxes.append("(%.3f %.3f %.3f %.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
        if len(boxes) == SHOWN_PLACES:
            break
    return boxes


def compare_layer(kdb, store, layouts, key):
    """Shape counts (polygons and texts) of both layouts, XOR count, first XOR places."""
    regions = []
    texts = []
    strings = set()
    for layout in layouts:
        index = layout.layer(*key)
        regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        texts.append(kdb.Texts(layout.top_cell().begin_shapes_rec(index), store))
        strings |= text_strings(kdb, layout, index)
    counts = [region.count() + text.count() for region, text in zip(regions, texts)]

    # Texts are compared as small squares, one XOR for each string
    differences = [regions[0] ^ regions[1]]
    for string in sorted(strings):
        marks = [text.with_text(string, False).polygons(1) for text in texts]
        differences.append(marks[0] ^ marks[1])

    xor = sum(difference.count() for difference in differences)
    shown = []
    for difference in differences:
        if not difference.is_empty() and len(shown) < SHOWN_PLACES:
            shown += places(kdb, difference, layouts[0].dbu)
    return counts, xor, shown[:SHOWN_PLACES]


def check_layers(options, table):
    """Compare every base layer: reason of failure or None, and layers compared."""
    import klayout.db as kdb

    start = time.time()
    layouts = [read_gds(kdb, options.before_gds, options.top, "before"),
               read_gds(kdb, options.after_gds, options.top, "after")]
    if layouts[0].dbu != layouts[1].dbu:
        fail(f"database units differ ({layouts[0].dbu:g} and {layouts[1].dbu:g} um)")
    used = used_layers(layouts[0]) | used_layers(layouts[1])
    named = {key for _, key in table}
    rows = [(name, key) for name, key in table if not is_routing(name)]
    rows += [("(not in table)", key) for key in sorted(used - named)]
    left_out = [f"{name} {key[0]}/{key[1]}" for name, key in table if is_routing(name) and key in used]
    print(f"left out      routing layers {', '.join(left_out) or 'none'}")

    store = kdb.DeepShapeStore()
    store.threads = options.threads
    print(f"{'layer':<22}{'gds':>8}{'before':>12}{'after':>12}{'xor':>8}  result")
    compared = []
    empty = []
    differing = []
    for name, key in rows:
        source = f"{key[0]}/{key[1]}"
        if key not in used:
            empty.append(name)
            print(f"{name:<22}{source:>8}{0:>12}{0:>12}{'-':>8}  empty in both")
            continue
        counts, xor, shown = compare_layer(kdb, store, layouts, key)
        compared.append(name)
        # A shape laid twice over itself leaves the XOR empty, so the counts
        # must match as well
        result = "equal"
        if xor or counts[0] != counts[1]:
            result = "DIFFERS"
            differing.append(f"{name} {source} (xor {xor}, shapes {counts[0]} and {counts[1]})")
        print(f"{name:<22}{source:>8}{counts[0]:>12}{counts[1]:>12}{xor:>8}  {result}", flush=True)
        for place in shown:
            print(f"  at {place} um")

    unnamed = sum(1 for name, _ in rows if name == "(not in table)")
    print(f"base layers   {len(compared)} with shapes ({unnamed} not in the layer table), "
          f"{len(compared) - len(differing)} equal, {len(empty)} empty in both "
          f"(deep mode, {options.threads} threads, {time.time() - start:.0f} s)")
    if not compared:
        fail("no base layer holds a shape in either GDS")
    if differing:
        return f"base layers differ: {', '.join(differing)}", len(compared)
    return None, len(compared)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--instances":
        if len(sys.argv) != 5:
            sys.exit("usage: base_layers.py --instances BEFORE.odb AFTER.odb RESULT.json")
        compare_instances(*sys.argv[2:5])
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--before-odb", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--after-odb", required=True)
    parser.add_argument("--top", default=DESIGN)
    parser.add_argument("--layer-table")
    parser.add_argument("--work", default="build/checks/base_layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad -threads 4 -no_init -exit"))
    options = parser.parse_args()

    origin = "given"
    if options.layer_table is None:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set")
        options.layer_table = os.path.join(os.environ["PDK_ROOT"], KIT_LAYER_TABLE)
        origin = "the PDK's KLayout layer list"
    table = read_layer_table(options.layer_table)
    base = sum(1 for name, _ in table if not is_routing(name))
    print(f"layer table   {options.layer_table}, {origin} ({len(table)} layers, {base} base)")
    for role in ("before", "after"):
        for kind in ("gds", "odb"):
            path = getattr(options, f"{role}_{kind}")
            if not os.path.isfile(path):
                fail(f"no {role} {'GDS' if kind == 'gds' else 'database'} at {path}")
        print(f"{role:<14}{getattr(options, role + '_gds')}, {getattr(options, role + '_odb')}")
    os.makedirs(options.work, exist_ok=True)

    instance_reason, instances = check_instances(options)
    layer_reason, layers = check_layers(options, table)
    reasons = [reason for reason in (layer_reason, instance_reason) if reason]
    if reasons:
        fail(" and ".join(reasons))
    print(f"BASE_LAYERS PASS {layers} base layers equal by XOR, {instances} instances equal")


if __name__ == "__main__":
    main()
