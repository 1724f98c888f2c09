#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Peak power of a sign-off run by unit and kind
# ============================================================================
#
# scripts/power_split.py SIGNOFF_RUN --netlist NETLIST [--liberty FILE ...]

import argparse
import collections
import glob
import json
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("clock", "sequential", "combinational", "macro")
CLOCK_PORTS = ("core_clk", "reg_clk")
SCAN_PORTS = ("scan_en", "test_mode")
SCAN_PINS = ("SCD", "SCE")
TOLERANCE_MW = 0.01

STANDARD_LIBERTY = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_typ_1p20V_25C.lib"

# Names given by the flow's own stages
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
REPAIR_NAME = re.compile(r"^(place|fanout|wire|rebuffer|load_slew|max_cap|split|net_buffer_|port_tap_)\d+$")
ANTENNA_NAME = re.compile(r"^(ANTENNA_\d+|antenna_near_\d+)$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
HOLD_SOURCES = ((r"hold\d+$", "hold<N>, repair_timing"), (r"hold_cell_\d+$", "hold_cell_<N>, ECO stage"),
                (r"hold_delay_", "hold_delay_*, ECO shift-mode chain"))


def fail(message):
    print(f"POWER_SPLIT FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as stream:
        return stream.read()


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|\bdirection\s*:\s*\"?(\w+)|"
                           r"\b(clock_gating_integrated_cell)\s*:")
STORAGE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, close, direction, gating = match.groups()
            if close:
                if not stack:
                    fail(f"unbalanced braces in {path}")
                stack.pop()
                continue
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cells[name] = {"pins": {}, "sequential": False, "gate": False}
            owner = [name for kind, name in stack if kind == "cell"]
            if not owner:
                continue
            cell = cells[owner[0]]
            if group in STORAGE_GROUPS:
                cell["sequential"] = True
            elif gating:
                cell["gate"] = True
            elif direction and stack[-1][0] in ("pin", "bus", "bundle"):
                cell["pins"][stack[-1][1]] = direction
        if stack:
            fail(f"unbalanced braces in {path}")
    if not cells:
        fail("no Liberty cell read")
    return cells


def pin_direction(cells, master, pin):
    pins = cells[master]["pins"]
    base = pin.split("[")[0]
    if pin in pins:
        return pins[pin]
    if base in pins:
        return pins[base]
    fail(f"{master} has no pin {pin} in the Liberty files")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^\s(){}]*)\s*\)")
NET_WORD = re.compile(r"\\\S+|[^\s,{}]+")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)$")
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(word) for word in NET_WORD.findall(text[1:-1])]
    return [plain(text)] if text else []


def read_netlist(path, cells):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    ports = {}
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module"):
            modules += 1
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, _, high, low, name = declared.groups()
            name = plain(name)
            if kind in ("input", "output", "inout"):
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read ({statement[:80]})")
        found = INSTANCE.match(statement)
        if not found:
            fail(f"{path}: unreadable statement {statement[:120]!r}")
        master, name, body = found.groups()
        if master not in cells:
            fail(f"{path}: {master} is in no Liberty file")
        leftover = CONNECTION.sub("", body).replace(",", "").strip()
        if leftover:
            fail(f"{path}: unreadable connections of {name}: {leftover[:80]!r}")
        pins = []
        for pin, nets in CONNECTION.findall(body):
            direction = pin_direction(cells, master, pin)
            for net in net_list(nets):
                if not re.match(r"^\d+'[bh]", net):
                    pins.append((pin, direction, net))
        instances[plain(name)] = {"master": master, "pins": pins}
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    if not instances:
        fail(f"{path} holds no instances")
    return instances, ports


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not start with its header {' '.join(HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != len(HEADER):
            fail(f"unreadable line {number} of {path}: {line.strip()!r}")
        try:
            watts = [float(word) * 1e3 for word in words[2:]]
        except ValueError:
            fail(f"unreadable line {number} of {path}: {line.strip()!r}")
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 + 1e-6 * abs(watts[3]):
            fail(f"line {number} of {path}: parts do not add up to total_w")
        name = plain(words[0])
        if name in power:
            fail(f"{name} is listed twice in {path}")
        power[name] = {"cell": words[1], "internal": watts[0], "switching": watts[1], "leakage": watts[2],
                       "total": watts[3]}
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{path} holds no power check")
    figures = check.get("figures", {})
    values = {}
    for key in ["power_mw"] + [f"{part}_power_mw" for part in PARTS]:
        if key not in figures or "value" not in figures[key]:
            fail(f"{path}: the power check gives no {key}")
        values[key] = figures[key]["value"]
    return check.get("status"), values


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def connect(instances, ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, port in ports.items():
        if port == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for name, instance in instances.items():
        for pin, direction, net in instance["pins"]:
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net][1]} and {name}")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return loads


def outputs(instance):
    return [net for _, direction, net in instance["pins"] if direction == "output"]


def drives(cells, master):
    return "output" in cells[master]["pins"].values()


# Every cell that the clock reaches through its data input is a tree cell.
# A register, macro or gate ends the walk, and a gate starts a branch of its
# own, so each register takes the root it hangs from.
def trace_clocks(instances, cells, loads):
    root_of_net = {}
    tree = {}
    sinks = {}
    queue = collections.deque()
    for port in CLOCK_PORTS:
        if port not in loads:
            fail(f"clock port {port} has no load in the netlist")
        root_of_net[port] = port
        queue.append(port)
    while queue:
        net = queue.popleft()
        root = root_of_net[net]
        for name, pin in loads[net]:
            if name == "port":
                continue
            master = instances[name]["master"]
            if cells[master]["gate"]:
                sinks[name] = root
                branch = name
            elif cells[master]["sequential"] or master.startswith("RM_"):
                sinks[name] = root
                continue
            elif not drives(cells, master):
                continue
            else:
                tree[name] = root
                branch = root
            for output in outputs(instances[name]):
                if output not in root_of_net:
                    root_of_net[output] = branch
                    queue.append(output)
    return tree, sinks


def scan_cells(instances, loads, candidates):
    """Flow buffers fed from the scan ports or feeding only scan pins."""
    found = set()
    queue = collections.deque(port for port in SCAN_PORTS if port in loads)
    while queue:
        for name, _ in loads[queue.popleft()]:
            if name in candidates and name not in found:
                found.add(name)
                queue.extend(outputs(instances[name]))

    def only_scan(name, seen):
        if name in seen:
            return seen[name]
        seen[name] = False
        answer = True
        for net in outputs(instances[name]):
            for load, pin in loads[net]:
                if load == "port":
                    answer &= pin.startswith("scan_out")
                elif load in candidates:
                    answer &= only_scan(load, seen)
                else:
                    answer &= pin in SCAN_PINS
        seen[name] = answer and bool(outputs(instances[name]))
        return seen[name]

    seen = {}
    found.update(name for name in candidates if only_scan(name, seen))
    return found


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def hold_source(name):
    for pattern, source in HOLD_SOURCES:
        if re.match(pattern, name):
            return source
    return "other name"


def hierarchical_unit(name):
    if "$" in name:
        name = name[:name.index("$")]
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_adapt_engine" and parts[1] == "u_host_regen":
        return "u_adapt_engine.u_host_regen"
    return parts[0]


# A synthesized cell carries no hierarchy in its name. It takes the unit
# named by its output net, else the unit that most of its loads belong to,
# looking through buffers and other unnamed cells.
def resolve_units(instances, loads, units, transparent, silent):
    resolved = dict(units)

    def unit_of(start):
        stack = [(start, None)]
        state = {}
        while stack:
            name, tally = stack.pop()
            if name in resolved:
                continue
            if tally is None:
                if state.get(name) == "open":
                    resolved[name] = "unresolved"
                    continue
                state[name] = "open"
                nets = outputs(instances[name])
                named = [hierarchical_unit(net) for net in nets if hierarchical_unit(net)]
                if named and name not in transparent:
                    resolved[name] = named[0]
                    continue
                pending = [load for net in nets for load, _ in loads[net]
                           if load != "port" and load not in resolved and load not in silent]
                pending = [load for load in pending if state.get(load) != "open"]
                stack.append((name, True))
                stack.extend((load, None) for load in pending)
                continue
            votes = collections.Counter()
            for net in outputs(instances[name]):
                for load, _ in loads[net]:
                    if load == "port":
                        votes["top module"] += 1
                    elif load in silent:
                        continue
                    elif resolved.get(load, "unresolved") != "unresolved":
                        votes[resolved[load]] += 1
            resolved[name] = votes.most_common(1)[0][0] if votes else "unresolved"
        return resolved[start]

    for name in instances:
        if name not in resolved:
            unit_of(name)
    return resolved


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def add(table, key, power, kind=None):
    row = table.setdefault(key, {"count": 0, "flops": 0, "flop_total": 0.0, "sram_total": 0.0, "internal": 0.0,
                                 "switching": 0.0, "leakage": 0.0, "total": 0.0})
    row["count"] += 1
    if kind == "flip-flops":
        row["flops"] += 1
        row["flop_total"] += power["total"]
    if kind == "SRAM macros":
        row["sram_total"] += power["total"]
    for part in ("internal", "switching", "leakage", "total"):
        row[part] += power[part]


def print_table(title, table, total, key_title, flops=False, srams=False, order=None):
    print(title)
    print()
    width = max([len(key_title)] + [len(key) for key in table])
    heading = f"{key_title:<{width}}  {'cells':>6}"
    heading += f"  {'internal':>9}  {'switching':>9}  {'leakage':>8}  {'total mW':>9}  {'share':>6}"
    if srams:
        heading += f"  {'SRAM mW':>8}"
    if flops:
        heading += f"  {'flops':>6}  {'flop mW':>8}  {'uW/flop':>8}"
    print(heading)
    print("-" * len(heading))
    summed = {part: sum(row[part] for row in table.values()) for part in next(iter(table.values()))}
    keys = order or sorted(table, key=lambda key: -table[key]["total"])
    for key, row in [(key, table[key]) for key in keys] + [("sum", summed)]:
        if key == "sum":
            print("-" * len(heading))
        line = (f"{key:<{width}}  {row['count']:6d}  {row['internal']:9.3f}  {row['switching']:9.3f}"
                f"  {row['leakage']:8.4f}  {row['total']:9.3f}  {100 * row['total'] / total:5.1f}%")
        if srams:
            line += f"  {row['sram_total']:8.3f}"
        if flops:
            line += f"  {row['flops']:6d}  {row['flop_total']:8.3f}"
            line += f"  {1e3 * row['flop_total'] / row['flops']:8.2f}" if row["flops"] else f"  {'':>8}"
        print(line.rstrip())
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+")
    options = parser.parse_args()

    # Inputs
    patterns = options.liberty or [os.path.expandvars(STANDARD_LIBERTY), os.path.expandvars(SRAM_LIBERTY)]
    paths = [path for pattern in patterns for path in sorted(glob.glob(pattern))]
    missing = [pattern for pattern in patterns if not glob.glob(pattern)]
    if missing:
        fail(f"no Liberty file matches {', '.join(missing)}")
    cells = read_liberty(paths)
    instances, ports = read_netlist(options.netlist, cells)
    power = read_instances(os.path.join(options.run, "power", "instances.tsv"))
    status, figures = read_figures(os.path.join(options.run, "report.json"))

    # Filler cells are left out of the netlist, and they must carry no power
    fillers = sorted(set(power) - set(instances))
    for name in fillers:
        cell = power[name]["cell"]
        if cell not in cells or cells[cell]["pins"] or power[name]["total"] != 0.0:
            fail(f"{name} ({cell}) of instances.tsv is not in {options.netlist} and is no filler cell")
        del power[name]
    unlisted = sorted(set(instances) - set(power))
    if unlisted:
        fail(f"{len(unlisted)} instances of {options.netlist} are not in instances.tsv, first {unlisted[0]}")
    for name, row in power.items():
        if row["cell"] != instances[name]["master"]:
            fail(f"{name} is {row['cell']} in instances.tsv and {instances[name]['master']} in the netlist")

    # Clock network
    loads = connect(instances, ports)
    tree, sinks = trace_clocks(instances, cells, loads)
    gates = sorted(name for name in instances if cells[instances[name]["master"]]["gate"])
    flops = [name for name in instances if cells[instances[name]["master"]]["sequential"]
             and not cells[instances[name]["master"]]["gate"]]
    unclocked = [name for name in flops if name not in sinks]
    if unclocked:
        fail(f"{len(unclocked)} flip-flops hang from no clock port or gate, first {unclocked[0]}")

    # Kinds
    kinds = {}
    for name, instance in instances.items():
        master = instance["master"]
        if name in tree:
            kinds[name] = "clock tree cells"
        elif cells[master]["gate"]:
            kinds[name] = "clock gates"
        elif cells[master]["sequential"]:
            kinds[name] = "flip-flops"
        elif master.startswith("RM_"):
            kinds[name] = "SRAM macros"
        elif master.startswith("sg13g2_dlygate") or hold_source(name) != "other name":
            kinds[name] = "hold and delay cells"
        elif master.startswith("sg13g2_tie"):
            kinds[name] = "tie cells"
        elif master.startswith("sg13g2_decap"):
            kinds[name] = "decap cells"
        elif ANTENNA_NAME.match(name) or not drives(cells, master):
            kinds[name] = "antenna diodes"
        elif PORT_BUFFER_NAME.match(name):
            kinds[name] = "port buffers"
        elif REPAIR_NAME.match(name):
            kinds[name] = "repair buffers"
        elif SYNTHESIS_NAME.match(name) or hierarchical_unit(name):
            kinds[name] = "datapath logic"
        else:
            kinds[name] = "others"
    repair_buffers = {name for name, kind in kinds.items() if kind == "repair buffers"}
    scan = scan_cells(instances, loads, repair_buffers)
    for name in scan:
        kinds[name] = "scan buffers"

    # Units
    flow_rows = {"clock tree cells": "flow: clock tree", "clock gates": None, "hold and delay cells": "flow: hold",
                 "repair buffers": "flow: repair", "port buffers": "flow: port buffers", "scan buffers": "flow: scan",
                 "antenna diodes": "flow: antenna", "tie cells": "flow: tie", "decap cells": "flow: decap"}
    anchors = {}
    for name in instances:
        if flow_rows.get(kinds[name]):
            anchors[name] = flow_rows[kinds[name]]
        elif hierarchical_unit(name):
            anchors[name] = hierarchical_unit(name)
        elif kinds[name] in ("flip-flops", "SRAM macros"):
            anchors[name] = "top module"
    transparent = {name for name in instances if kinds[name] in ("hold and delay cells", "repair buffers",
                                                                 "port buffers", "scan buffers")}
    votes = resolve_units(instances, loads, {name: unit for name, unit in anchors.items()
                                             if name not in transparent}, transparent,
                            {name for name in instances if kinds[name] == "antenna diodes"})
    units = {name: anchors.get(name, votes[name]) for name in instances}

    # Split
    total = sum(row["total"] for row in power.values())
    by_unit, by_kind, by_group, by_master, hold_split, logic_split = {}, {}, {}, {}, {}, {}
    for name, row in power.items():
        kind = kinds[name]
        add(by_unit, units[name], row, kind)
        add(by_kind, kind, row, kind)
        if kind == "flip-flops":
            root = f"behind {sinks[name]}" if sinks[name] in gates else f"free-running {sinks[name]}"
            add(by_group, root, row, kind)
        if kind == "clock tree cells":
            role = "dummy load" if not outputs(instances[name]) else "buffer"
            add(by_master, f"{row['cell']} {role}, {'reg_clk' if tree[name] == 'reg_clk' else 'core_clk'}", row)
        if kind == "hold and delay cells":
            add(hold_split, f"{row['cell']}, {hold_source(name)}", row)
        if kind == "datapath logic" and units[name] == "unresolved":
            add(logic_split, row["cell"], row)

    # Report
    print(f"Peak-window power of {options.run}")
    print(f"netlist {options.netlist}, {len(instances)} instances, sign-off power check {status}")
    print(f"{len(fillers)} filler cells of instances.tsv, all at 0 W, are left out")
    print()
    print("instances.tsv gives each instance its internal, switching and leakage power. The switching")
    print("power of a net is carried by the instance that drives it, so a clock buffer carries its")
    print("net's wire and the clock pins it feeds, and a register carries its clock pin's internal")
    print("power but not the clock net. Nets driven from a port carry no instance's power.")
    print()
    print("A synthesized cell (named _N_) has no hierarchy. It is given the unit named by its output")
    print("net, else the unit most of its loads belong to, looking through unnamed logic and flow")
    print("buffers. Flip-flops, macros and clock gates keep the unit of their own names. Cells added by")
    print("the flow stand in rows of their own (flow: ...), tie cells too, although each is named after")
    print("the register it ties.")
    print()
    print_table("1 By unit", by_unit, total, "unit", flops=True, srams=True)
    order = [kind for kind in ("clock tree cells", "clock gates", "flip-flops", "hold and delay cells",
                               "datapath logic", "SRAM macros", "repair buffers", "port buffers", "scan buffers",
                               "tie cells", "decap cells", "antenna diodes", "others") if kind in by_kind]
    print_table("2 By kind", by_kind, total, "kind", flops=True, order=order)
    print_table("3 Flip-flops by clock root", by_group, total, "clock root", flops=True)
    print_table("4 Clock tree cells by master", by_master, total, "master, role, tree")
    print("A hold cell is a delay cell (sg13g2_dlygate*) anywhere off the clock, or a cell named by a hold")
    print("repair (hold<N> from repair_timing, hold_cell_<N> and hold_delay_* from the ECO stage), whatever")
    print("its master.")
    print()
    print_table("5 Hold and delay cells", hold_split, total, "cell and source")
    section = 6
    if logic_split:
        print_table(f"{section} Synthesized cells without a unit", logic_split, total, "master")
        section += 1

    # Totals
    kind_parts = {"clock": ("clock tree cells", "clock gates", "antenna diodes"), "sequential": ("flip-flops",),
                  "macro": ("SRAM macros",)}
    summed = {part: sum(by_kind[kind]["total"] for kind in kinds_of if kind in by_kind)
              for part, kinds_of in kind_parts.items()}
    summed["combinational"] = total - sum(summed.values())
    print(f"{section} Against the sign-off's figures")
    print()
    print(f"{'figure':<24}  {'sign-off':>9}  {'this split':>10}  {'difference':>10}")
    print(f"{'power_mw':<24}  {figures['power_mw']:9.3f}  {total:10.3f}  {total - figures['power_mw']:10.3f}")
    mismatch = abs(total - figures["power_mw"]) > TOLERANCE_MW
    for part in PARTS:
        value = figures[f"{part}_power_mw"]
        print(f"{part + '_power_mw':<24}  {value:9.3f}  {summed[part]:10.3f}  {summed[part] - value:10.3f}")
        mismatch |= abs(summed[part] - value) > TOLERANCE_MW
    print()
    print("Clock is the clock tree cells, clock gates and antenna diodes (cells with no output), sequential")
    print("the flip-flops, macro the SRAMs, and combinational every other cell.")
    undriven = sum(power[name]["switching"] for name in instances if not outputs(instances[name]))
    print(f"Cells that drive no net (antenna diodes, dummy clock loads) carry {undriven:.3f} mW of switching power.")
    print()
    if mismatch:
        fail(f"the split differs from the sign-off's figures by more than {TOLERANCE_MW} mW")
    print(f"POWER_SPLIT PASS {total:.2f} mW")


if __name__ == "__main__":
    main()
