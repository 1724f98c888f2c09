#!/usr/bin/env python3
# ============================================================================
# register_activity.py
# Register load and change rates in the peak window
# ============================================================================
#
# scripts/register_activity.py [--out DIR] [--table FILE] [--test NAME]

import argparse
import collections
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
SRAMS = ("512x64", "512x32", "64x64", "256x32")
GROUP_ORDER = ("u_adapt_engine.u_host_regen", "u_adapt_engine", "u_input_join", "u_delay_line",
               "u_host_output", "u_fft_buffers", "u_domain_bridge")

IDENTIFIER = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^\s*(?:reg|wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;")
ALWAYS = re.compile(r"^\s*always @\(posedge (" + IDENTIFIER + r")\)\s*$")
ASSIGN = re.compile(r"^\s*(.+?) <= (.+);\s*$")
IF_ASSIGN = re.compile(r"^\s*(?:else )?if \((.+)\) (.+?) <= (.+);\s*$")
IF_ONLY = re.compile(r"^\s*if \((.+)\)\s*$")
ELSE_ASSIGN = re.compile(r"^\s*else (.+?) <= (.+);\s*$")


def fail(message):
    print(f"REGISTER_ACTIVITY FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Word-level netlist
# ----------------------------------------------------------------------------

def synthesize(out, rtl_files):
    script = os.path.join(out, "activity.ys")
    netlist = os.path.join(out, "netlist.v")
    libs = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libs += [f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib" for size in SRAMS]
    with open(script, "w") as handle:
        for lib in libs:
            handle.write(f"read_liberty -lib {lib}\n")
        handle.write(f"read_slang --top machakos_div {' '.join(rtl_files)}\n")
        handle.write("hierarchy -check -top machakos_div\n")
        handle.write("proc\nflatten\nopt_expr\nopt_clean\nmemory_collect\nmemory_map\nopt_expr\nopt_clean\n")
        handle.write("opt_dff\nopt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), script], os.path.join(out, "yosys.out"))
    return netlist


def split_name(expression):
    text = expression.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
    else:
        name, rest = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)(.*)$", text).groups()
    return name, rest.strip()


def width_of(expression, widths):
    text = expression.strip()
    if text.startswith("{"):
        return sum(width_of(part, widths) for part in split_concatenation(text[1:-1]))
    name, rest = split_name(text)
    if not rest:
        if name not in widths:
            fail(f"no declaration of {name}")
        return widths[name]
    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", rest)
    if not match:
        fail(f"cannot size {expression}")
    high, low = match.groups()
    return 1 if low is None else abs(int(high) - int(low)) + 1


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = text.index(" ", index)
            current += text[index:end + 1]
            index = end + 1
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    parts.append(current.strip())
    return parts


def base_name(expression):
    text = expression.strip()
    if text.startswith("{"):
        text = split_concatenation(text[1:-1])[0]
    name, _ = split_name(text)
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------
# Flip-flops of the netlist
# ----------------------------------------------------------------------------

def parse_registers(lines):
    widths = {}
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            high, low, name = match.groups()
            widths[split_name(name)[0]] = 1 if high is None else abs(int(high) - int(low)) + 1

    registers = []
    index = 0
    while index < len(lines):
        match = ALWAYS.match(lines[index])
        if not match:
            if lines[index].lstrip().startswith("always"):
                fail(f"unexpected process form: {lines[index].strip()}")
            index += 1
            continue
        clock = match.group(1)
        body = [lines[index + 1]]
        if IF_ONLY.match(body[0]) or (IF_ASSIGN.match(body[0]) and index + 2 < len(lines)
                                      and lines[index + 2].lstrip().startswith("else")):
            body.append(lines[index + 2])
            if IF_ONLY.match(body[0]):
                body.append(lines[index + 3])
        index += 1 + len(body)

        # $dff, $dffe, $sdff, $sdffe and $sdffce as written by write_verilog
        enable = "1'b1"
        reset = "1'b0"
        reset_value = None
        if len(body) == 1 and IF_ASSIGN.match(body[0]):
            enable, target, data = IF_ASSIGN.match(body[0]).groups()
        elif len(body) == 1 and ASSIGN.match(body[0]):
            target, data = ASSIGN.match(body[0]).groups()
        elif len(body) == 2:
            reset, target, reset_value = IF_ASSIGN.match(body[0]).groups()
            second = IF_ASSIGN.match(body[1])
            if second:
                enable, _, data = second.groups()
            else:
                _, data = ELSE_ASSIGN.match(body[1]).groups()
        elif len(body) == 3:
            enable = IF_ONLY.match(body[0]).group(1)
            reset, target, reset_value = IF_ASSIGN.match(body[1]).groups()
            _, data = ELSE_ASSIGN.match(body[2]).groups()
            reset = f"({enable}) && ({reset})"
        else:
            fail(f"unexpected flip-flop form after line {index}: {body}")
        registers.append({
            "clock": clock,
            "clock_name": split_name(clock)[0],
            "target": target,
            "data": data,
            "enable": enable,
            "reset": reset,
            "reset_value": reset_value,
            "bits": width_of(target, widths),
            "name": base_name(target),
        })
    return registers


def instrument(netlist, registers, instrumented):
    with open(netlist) as handle:
        text = handle.read()
    count = len(registers)
    probes = [
        "  integer activity_start_ns;",
        "  integer activity_end_ns;",
        "  reg activity_window;",
        "  integer activity_cycles;",
        f"  integer activity_load [0:{count - 1}];",
        f"  integer activity_change [0:{count - 1}];",
        f"  integer activity_edges [0:{count - 1}];",
        "  initial begin",
        "    activity_start_ns = -1;",
        "    activity_end_ns = -1;",
        "    activity_window = 1'b0;",
        "    activity_cycles = 0;",
        "    void'($value$plusargs(\"activity_start_ns=%d\", activity_start_ns));",
        "    void'($value$plusargs(\"activity_end_ns=%d\", activity_end_ns));",
        f"    for (int k = 0; k < {count}; k++) begin",
        "      activity_load[k] = 0;",
        "      activity_change[k] = 0;",
        "      activity_edges[k] = 0;",
        "    end",
        "  end",
        "  always @(posedge core_clk) begin",
        "    activity_window = (activity_start_ns >= 0) && ($time >= activity_start_ns) && ($time <= activity_end_ns);",
        "    if (activity_window) activity_cycles = activity_cycles + 1;",
        "  end",
    ]
    for number, register in enumerate(registers):
        target = register["target"]
        load = f"(({register['enable']}) || ({register['reset']}))"
        if register["reset_value"] is None:
            change = f"(({register['enable']}) && (({register['data']}) != {target}))"
        else:
            change = (f"(({register['reset']}) ? (({register['reset_value']}) != {target}) : "
                      f"(({register['enable']}) && (({register['data']}) != {target})))")
        probes += [
            f"  always @(posedge {register['clock']}) if (activity_window) begin",
            f"    activity_edges[{number}] = activity_edges[{number}] + 1;",
            f"    if ({load}) activity_load[{number}] = activity_load[{number}] + 1;",
            f"    if ({change}) activity_change[{number}] = activity_change[{number}] + 1;",
            "  end",
        ]
    probes += [
        "  final begin",
        "    $display(\"ACTIVITY cycles %0d\", activity_cycles);",
        f"    for (int k = 0; k < {count}; k++)",
        "      $display(\"ACTIVITY register %0d %0d %0d %0d\", k, activity_edges[k], activity_load[k], "
        "activity_change[k]);",
        "  end",
    ]
    marker = text.index("module machakos_div(")
    end = text.index("endmodule", marker)
    text = "`timescale 1ns/1ps\n" + text[:end] + "\n".join(probes) + "\n" + text[end:]
    with open(instrumented, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def build_bench(out, instrumented):
    sources = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "-j", "4", "--top-module", "machakos_div_tb", "-Mdir", os.path.join(out, "obj"),
               "-o", "activity_tb", instrumented] + sources
    command += ["-v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
                "-v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", "tb/machakos_div_tb.sv"]
    run(command, os.path.join(out, "build.log"))
    return os.path.join(out, "obj", "activity_tb")


def simulate(binary, test, log, extra):
    command = [binary, f"+test={test}", "+period_ns=8.398"] + extra
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdict = [line for line in lines if not line.startswith("- ") and not line.startswith("ACTIVITY ")]
    if result.returncode != 0 or not verdict or verdict[-1].strip() != "BENCH PASS":
        fail(f"the bench did not pass on the word-level netlist, see {log}")
    return lines


def figure(lines, name):
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "FIGURE" and fields[1] == name:
            return float(fields[2])
    fail(f"the run printed no FIGURE {name}")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def group_of(name):
    for group in GROUP_ORDER:
        if name.startswith(group + "."):
            return group
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "top"


def write_table(path, registers, cycles, window, test):
    free = [r for r in registers if r["clock_name"] == "core_clk"]
    others = [r for r in registers if r["clock_name"] != "core_clk"]

    by_group = collections.OrderedDict()
    for group in GROUP_ORDER:
        by_group[group] = []
    by_register = collections.OrderedDict()
    for register in free:
        by_group.setdefault(group_of(register["name"]), []).append(register)
        by_register.setdefault(register["name"], []).append(register)

    def rates(members):
        bits = sum(r["bits"] for r in members)
        if bits == 0 or cycles == 0:
            return bits, 0.0, 0.0
        load = sum(r["bits"] * r["load"] for r in members) / bits / cycles
        change = sum(r["bits"] * r["change"] for r in members) / bits / cycles
        return bits, load, change

    lines = [
        f"Run test={test} on the word-level netlist of the RTL, peak window {window[0]} to {window[1]} ns,",
        f"{cycles} core_clk cycles. Load is the fraction of cycles in which a flip-flop's enable or",
        "synchronous reset is asserted, change the fraction in which its value changes. Rates are",
        "weighted by flip-flop count.",
        "",
        "Groups on the free-running core_clk",
        "",
        f"{'Group':<36} {'Flip-flops':>10} {'Load':>8} {'Change':>8}",
    ]
    for group, members in by_group.items():
        if not members:
            continue
        bits, load, change = rates(members)
        lines.append(f"{group:<36} {bits:>10} {load:>8.4f} {change:>8.4f}")
    bits, load, change = rates(free)
    lines.append(f"{'total':<36} {bits:>10} {load:>8.4f} {change:>8.4f}")

    lines += ["", "Flip-flops on other clocks (open is the fraction of core_clk cycles with a clock edge)", "",
              f"{'Clock':<52} {'Flip-flops':>10} {'Open':>8} {'Load':>8} {'Change':>8}"]
    by_clock = collections.OrderedDict()
    for register in others:
        by_clock.setdefault(register["clock_name"], []).append(register)
    for clock, members in by_clock.items():
        bits, load, change = rates(members)
        opened = max(r["edges"] for r in members) / cycles if cycles else 0.0
        lines.append(f"{clock:<52} {bits:>10} {opened:>8.4f} {load:>8.4f} {change:>8.4f}")

    lines += ["", "Registers on the free-running core_clk", "",
              f"{'Register':<52} {'Flip-flops':>10} {'Load':>8} {'Change':>8}"]
    for group in by_group:
        for name, members in by_register.items():
            if group_of(name) != group:
                continue
            bits, load, change = rates(members)
            lines.append(f"{name:<52} {bits:>10} {load:>8.4f} {change:>8.4f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/activity")
    parser.add_argument("--table", default=None)
    parser.add_argument("--test", default="workload")
    args = parser.parse_args()
    if not os.path.isdir(KIT):
        fail(f"kit folder {KIT} not found")
    os.makedirs(args.out, exist_ok=True)

    with open("design.json") as handle:
        rtl_files = json.load(handle)["files"]
    netlist = synthesize(args.out, rtl_files)
    with open(netlist) as handle:
        registers = parse_registers(handle.read().splitlines())
    if not registers:
        fail("no flip-flop found in the netlist")
    instrumented = os.path.join(args.out, "instrumented.v")
    instrument(netlist, registers, instrumented)
    binary = build_bench(args.out, instrumented)

    # The first run finds the window, the second counts in it
    first = simulate(binary, args.test, os.path.join(args.out, "window.log"), [])
    window = (int(figure(first, "peak_start_ns")), int(figure(first, "peak_end_ns")) + 1)
    second = simulate(binary, args.test, os.path.join(args.out, "count.log"),
                      [f"+activity_start_ns={window[0]}", f"+activity_end_ns={window[1]}"])

    cycles = 0
    for line in second:
        fields = line.split()
        if fields[:2] == ["ACTIVITY", "cycles"]:
            cycles = int(fields[2])
        elif fields[:2] == ["ACTIVITY", "register"]:
            number, edges, load, change = (int(value) for value in fields[2:6])
            registers[number].update(edges=edges, load=load, change=change)
    if cycles == 0 or any("load" not in register for register in registers):
        fail("the counting run printed no counts")

    table = args.table or os.path.join(args.out, "activity.txt")
    write_table(table, registers, cycles, window, args.test)
    print(open(table).read())


if __name__ == "__main__":
    main()
