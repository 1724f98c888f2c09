#!/usr/bin/env python3
# ============================================================================
# check_handoff.py
# Hand-off views read back and held to the block
# ============================================================================
#
# Run with the flow settings in the environment:
#   python3 scripts/check_handoff.py build/handoff

import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import pin_order  # noqa: E402

DESIGN = "machakos_div"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYER = "TopMetal2"
CORNERS = ["slow", "fast"]
STA_LIMIT = 900

# Each model port slack must lie within TOLERANCE_NS of the flat netlist's,
# and never more than OPTIMISM_NS above it, because an integrator closes hold
# and setup on the model. What is left after the models take each input at
# its sg13g2_buf_2 slew is the driver seeing a lumped pin capacitance in
# place of the extracted net, about 1 ps on the clock pins.
TOLERANCE_NS = 0.010
OPTIMISM_NS = 0.002


class Report:
    def __init__(self):
        self.failures = []

    def line(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {detail}")
        if not passed:
            self.failures.append(name)


def setting(name):
    if name not in os.environ:
        raise SystemExit(f"check_handoff: setting {name} is missing from the environment")
    return os.environ[name]


def close(a, b):
    return abs(a - b) < 1e-6


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_lef(path):
    """Size, pins with their ports as (layer, rect), and obstructions by layer."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            words = raw.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"use": None, "direction": None, "ports": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "PORT":
                pin["ports"].append([])
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
                if section == "obs":
                    macro["obstructions"].setdefault(layer, [])
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if len(rect) != 4:
                    raise ValueError(f"{path}:{number}: cannot read {raw.strip()!r}")
                if section == "obs":
                    macro["obstructions"][layer].append(rect)
                elif section == "pin":
                    pin["ports"][-1].append((layer, rect))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or obstruction")
            elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
                section = None
    if macro["size"] is None:
        raise ValueError(f"{path}: no SIZE")
    return macro


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_abstract(path, interface, report):
    macro = read_lef(path)
    width, height = float(setting("DIE_WIDTH")), float(setting("DIE_HEIGHT"))
    report.line("lef outline", macro["size"] == (width, height),
                f"{macro['size'][0]:g} x {macro['size'][1]:g} um, expected {width:g} x {height:g}")

    # Signal pins
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    expected = [name for _, name in pin_order.ordered_pins(interface)]
    report.line("lef signal pins", len(signals) == len(expected) and set(signals) == set(expected),
                f"{len(signals)} pins, interface specification lists {len(expected)}")
    pin_layer = setting("PIN_LAYER")
    misplaced = []
    positions = {}
    for name, pin in signals.items():
        shapes = [shape for port in pin["ports"] for shape in port]
        if len(shapes) != 1 or shapes[0][0] != pin_layer or not close(shapes[0][1][1], 0.0):
            misplaced.append(name)
            continue
        rect = shapes[0][1]
        positions[name] = (rect[0] + rect[2]) / 2
    report.line("lef pin side", not misplaced and len(positions) == len(signals),
                f"{len(positions)} pins on {pin_layer} at the south edge"
                + (f", not there: {' '.join(sorted(misplaced)[:8])}" if misplaced else ""))
    order = sorted(positions, key=positions.get)
    wrong = [f"{position}:{found}/{wanted}" for position, (found, wanted) in enumerate(zip(order, expected))
             if found != wanted]
    report.line("lef pin order", order == expected,
                "west to east as the interface specification" if order == expected
                else f"{len(wrong)} positions differ, first {' '.join(wrong[:4])}")

    # Supply pins
    supply_pins = int(setting("SUPPLY_PINS"))
    for net in ("VDD", "VSS"):
        pin = macro["pins"].get(net)
        ports = pin["ports"] if pin else []
        placed = [port for port in ports
                  if len(port) == 1 and port[0][0] == SUPPLY_LAYER and close(port[0][1][3], height)]
        use = pin["use"] if pin else None
        report.line("lef supply pins", use in ("POWER", "GROUND") and len(placed) == len(ports) == supply_pins,
                    f"{net}: {len(placed)} of {len(ports)} ports on {SUPPLY_LAYER} at the north edge, "
                    f"{supply_pins} expected, use {use}")

    # Obstructions
    layers = list(macro["obstructions"])
    report.line("lef obstructions", layers == LAYER_ORDER, f"layers {' '.join(layers)}")
    covered = []
    for name, pin in macro["pins"].items():
        for port in pin["ports"]:
            for layer, rect in port:
                if any(overlaps(rect, block) for block in macro["obstructions"].get(layer, [])):
                    covered.append(name)
    report.line("lef pin access", not covered,
                "no pin under an obstruction of its layer" if not covered
                else f"{len(covered)} pins covered, first {' '.join(sorted(set(covered))[:6])}")
    return macro


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def check_layout(path, macro, report):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    report.line("gds top cell", tops == [DESIGN], f"top cells {' '.join(tops)}")
    if DESIGN not in tops:
        return
    box = layout.cell(DESIGN).dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    expected = (0.0, 0.0) + macro["size"]
    report.line("gds outline", all(close(a, b) for a, b in zip(outline, expected)),
                "bounding box (%g %g %g %g) um, abstract (%g %g %g %g)" % (outline + expected))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def check_netlist(path, report):
    with open(path) as stream:
        text = stream.read()
    masters = re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)
    # Decap cells stay in the netlist, because their devices are in the GDS
    # and a chip-level LVS must find them; fill cells hold no device
    physical = sorted({master for master in masters
                       if master in setting("FILL_CELLS").split() or master.startswith("sg13g2_fill")})
    scan_flops = sum(1 for master in masters if master.startswith("sg13g2_sdf"))
    macros = sum(1 for master in masters if master.startswith("RM_IHPSG13"))
    scan_ports = all(re.search(rf"^\s*{direction}\s+\[7:0\]\s+{name};", text, re.M)
                     for direction, name in (("input", "scan_in"), ("output", "scan_out")))
    report.line("netlist cells", masters and not physical and macros == 13,
                f"{len(masters)} instances, {macros} SRAM macros, fill: {' '.join(physical) or 'none'}")
    report.line("netlist scan", scan_ports and scan_flops > 0,
                f"{scan_flops} scan flip-flops, ports scan_in[7:0] and scan_out[7:0] "
                + ("present" if scan_ports else "missing"))


def write_wrapper(netlist, path):
    """One instance of the block with every port brought out by name."""
    with open(netlist) as stream:
        text = stream.read()
    body = text[:text.index("endmodule")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not declarations:
        raise ValueError(f"{netlist}: no port declarations")
    names = [name for _, _, name in declarations]
    with open(path, "w") as stream:
        stream.write(f"module handoff_wrapper ({', '.join(names)});\n")
        for direction, width, name in declarations:
            stream.write(f"  {direction} {width}{name};\n")
        stream.write(f"  {DESIGN} block ({', '.join(f'.{name}({name})' for name in names)});\n")
        stream.write("endmodule\n")


# ----------------------------------------------------------------------------
# Parasitics and port timing
# ----------------------------------------------------------------------------

def run_sta(view, handoff, corner, libraries, work, wrapper=None):
    environment = dict(os.environ, CHECK_VIEW=view, CHECK_DIR=handoff, CHECK_CORNER=corner,
                       CHECK_LIBS=" ".join(libraries), CHECK_WRAPPER=wrapper or "")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")
    log = os.path.join(work, f"{view}_{corner}.log")
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=STA_LIMIT)
    with open(log) as stream:
        lines = stream.read().splitlines()
    if result.returncode != 0 or any(line.startswith("Error") for line in lines):
        raise RuntimeError(f"sta {view} {corner} failed, see {log}")
    slacks = {}
    annotation = []
    for line in lines:
        words = line.split()
        if words[:1] == ["slack"]:
            slacks[words[1]] = tuple(float(value) for value in words[2:4])
        elif words[:1] == ["annotation"]:
            annotation.append(words[1:])
    if not slacks:
        raise RuntimeError(f"sta {view} {corner} gave no port slack, see {log}")
    return slacks, annotation


def bounded_ports(sdc):
    """Ports that start a set_max_delay, which a model constraint cannot hold."""
    with open(sdc) as stream:
        text = stream.read().replace("\\\n", " ")
    return set(re.findall(r"^set_max_delay .*-from \[get_ports \{([^}]+)\}\]", text, re.M))


def check_corner(handoff, corner, work, wrapper, report):
    prefix = "SLOW" if corner == "slow" else "FAST"
    libraries = [setting(f"{prefix}_LIB")] + setting(f"MACRO_{prefix}_LIBS").split()
    flat, annotation = run_sta("flat", handoff, corner, libraries, work)
    model, _ = run_sta("model", handoff, corner, [setting(f"{prefix}_LIB")], work, wrapper)

    # Annotation
    kinds = {}
    for kind, *rest in annotation:
        kinds.setdefault(kind, []).extend(rest)
    missing = kinds.get("missing", [])
    partial = int(kinds.get("partial", ["-1"])[0])
    unloaded = kinds.get("unloaded_port", [])
    report.line(f"spef {corner}", not missing and partial == 0,
                f"drivers without parasitics: {len(kinds.get('open_output', []))} outputs left open "
                f"(clock load cells), {len(unloaded)} unloaded inputs ({' '.join(unloaded)}), "
                f"{len(missing)} others, {partial} partly annotated")

    # Port slacks, flat against model
    bounded = bounded_ports(os.path.join(handoff, f"{DESIGN}_func_{corner}.sdc"))
    differences = {"setup": [], "hold": []}
    worst_flat = {"setup": math.inf, "hold": math.inf}
    for port, values in sorted(flat.items()):
        if port in bounded or port in unloaded:
            continue
        if port not in model:
            raise RuntimeError(f"{port} has no slack in the {corner} model")
        for check, flat_slack, model_slack in zip(("setup", "hold"), values, model[port]):
            if math.isinf(flat_slack) and math.isinf(model_slack):
                continue
            differences[check].append((model_slack - flat_slack, port))
            worst_flat[check] = min(worst_flat[check], flat_slack)
    for check, pairs in differences.items():
        if not pairs:
            raise RuntimeError(f"no {check} slack compared at the {corner} corner")
        outside = [port for difference, port in pairs
                   if not (abs(difference) <= TOLERANCE_NS and difference <= OPTIMISM_NS)]
        difference, port = max(pairs, key=lambda pair: abs(pair[0]) if not math.isnan(pair[0]) else math.inf)
        optimistic, optimistic_port = max(pairs, key=lambda pair: pair[0] if not math.isnan(pair[0]) else math.inf)
        report.line(f"model {corner} {check}", not outside,
                    f"{len(pairs)} ports, worst model minus flat {difference * 1000:+.1f} ps at {port}, "
                    f"most optimistic {optimistic * 1000:+.1f} ps at {optimistic_port}, "
                    f"{len(outside)} outside -{TOLERANCE_NS * 1000:.0f} to +{OPTIMISM_NS * 1000:.0f} ps"
                    + (f" (first {' '.join(outside[:4])})" if outside else "")
                    + f", worst flat port slack {worst_flat[check]:.3f} ns")
    for port in sorted(bounded):
        print(f"NOTE  model {corner:<10} {port} not compared (set_max_delay from the pin), "
              f"flat setup slack {flat[port][0]:.3f} ns")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--work", default="build/checks/handoff")
    arguments = parser.parse_args()
    handoff = arguments.handoff
    os.makedirs(arguments.work, exist_ok=True)
    report = Report()
    try:
        macro = check_abstract(os.path.join(handoff, f"{DESIGN}.lef"), arguments.interface, report)
        check_layout(os.path.join(handoff, f"{DESIGN}.gds"), macro, report)
        netlist = os.path.join(handoff, f"{DESIGN}.v")
        check_netlist(netlist, report)
        wrapper = os.path.join(arguments.work, "wrapper.v")
        write_wrapper(netlist, wrapper)
        for corner in CORNERS:
            check_corner(handoff, corner, arguments.work, wrapper, report)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        report.line("readable", False, str(error))
    if report.failures:
        print(f"HANDOFF FAIL ({len(report.failures)}: {' '.join(report.failures)})")
        sys.exit(1)
    print("HANDOFF PASS")


if __name__ == "__main__":
    main()
