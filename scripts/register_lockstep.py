#!/usr/bin/env python3
# ============================================================================
# register_lockstep.py
# Every register against a base commit, cycle by cycle
# ============================================================================
#
# scripts/register_lockstep.py BASE_COMMIT [--out DIR] [--rtl-dir DIR] [--runs RUN ...]

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from register_activity import KIT, SRAMS, parse_registers, split_name, synthesize  # noqa: E402

RUNS = ("+test=workload", "+test=reset_core", "+test=reset_reg", "+test=backpressure", "+test=restart",
        "+test=delay +d=0", "+test=delay +d=113", "+test=delay +d=511 +pair_interval=160",
        "+test=reference", "+test=slope", "+test=tones", "+test=axi")
PORT = re.compile(r"^\s*(input|output)\s+logic\s+(\[[^\]]+\])?\s*(\w+)")


def fail(message):
    print(f"LOCKSTEP FAIL {message}")
    sys.exit(1)


def netlist_of(out, rtl_dir, files, module):
    os.makedirs(out, exist_ok=True)
    netlist = synthesize(out, [os.path.join(rtl_dir, os.path.basename(name)) for name in files])
    with open(netlist) as handle:
        text = handle.read()
    registers = parse_registers(text.splitlines())
    renamed = os.path.join(out, f"{module}.v")
    with open(renamed, "w") as handle:
        handle.write(text.replace("module machakos_div(", f"module {module}(", 1))
    names = {}
    for register in registers:
        name = split_name(register["target"])[0]
        names[name] = register["clock_name"]
    return renamed, names


def ports_of(top_file):
    ports = []
    with open(top_file) as handle:
        text = handle.read()
    header = text[text.index("module machakos_div"):text.index(");")]
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            ports.append(match.groups())
    if not ports:
        fail(f"no ports found in {top_file}")
    return ports


def harness(path, ports, shared):
    lines = ["`timescale 1ns/1ps", "module machakos_div ("]
    lines.append(",\n".join(f"  {direction} logic {width or ''} {name}" for direction, width, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  logic {width or ''} base_{name};")
    for module, prefix in (("machakos_div_base", "base_"), ("machakos_div_work", "")):
        instance = "base" if prefix else "work"
        connections = []
        for direction, _, name in ports:
            target = f"{prefix}{name}" if direction == "output" else name
            connections.append(f"    .{name}({target})")
        lines.append(f"  {module} {instance} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines += ["  integer mismatches = 0;", "  always @(negedge core_clk) begin"]
    checks = [(name, f"\\{name} ") for name in shared]
    checks += [(f"port {name}", name) for direction, _, name in ports if direction == "output"]
    for label, reference in checks:
        if label.startswith("port "):
            before, after = f"base_{reference}", reference
        else:
            before, after = f"base.{reference}", f"work.{reference}"
        lines += [
            f"    if ({before} !== {after}) begin",
            "      mismatches = mismatches + 1;",
            f"      if (mismatches <= 20) $display(\"LOCKSTEP mismatch at %0t ns: {label}\", $time);",
            "    end",
        ]
    lines += ["  end", "  final $display(\"LOCKSTEP mismatches %0d\", mismatches);", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("--out", default="build/lockstep")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    if not os.path.isdir(KIT):
        fail(f"kit folder {KIT} not found")

    # Base RTL from git
    base_dir = os.path.join(args.out, "base_rtl")
    os.makedirs(base_dir, exist_ok=True)
    base_files = json.loads(subprocess.run(["git", "show", f"{args.base}:design.json"], check=True,
                                           capture_output=True, text=True).stdout)["files"]
    for name in base_files:
        text = subprocess.run(["git", "show", f"{args.base}:{name}"], check=True, capture_output=True).stdout
        with open(os.path.join(base_dir, os.path.basename(name)), "wb") as handle:
            handle.write(text)
    with open("design.json") as handle:
        work_files = json.load(handle)["files"]

    base_netlist, base_names = netlist_of(os.path.join(args.out, "base"), base_dir, base_files,
                                          "machakos_div_base")
    work_netlist, work_names = netlist_of(os.path.join(args.out, "work"), args.rtl_dir, work_files,
                                          "machakos_div_work")
    shared = sorted(set(base_names) & set(work_names))
    print(f"LOCKSTEP registers: base {len(base_names)}, work {len(work_names)}, compared {len(shared)}")
    for name in sorted(set(base_names) - set(work_names)):
        print(f"LOCKSTEP only in base: {name}")
    for name in sorted(set(work_names) - set(base_names)):
        print(f"LOCKSTEP only in work: {name}")

    top = os.path.join(args.out, "harness.v")
    harness(top, ports_of(os.path.join(args.rtl_dir, "machakos_div.sv")), shared)

    # Build the bench on both netlists
    sources = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "-j", "4", "--top-module", "machakos_div_tb", "-Mdir", os.path.join(args.out, "obj"),
               "-o", "lockstep_tb", top, base_netlist, work_netlist] + sources
    command += ["-v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
                "-v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", "tb/machakos_div_tb.sv"]
    with open(os.path.join(args.out, "build.log"), "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"verilator failed, see {args.out}/build.log")

    # Runs
    failed = False
    for run in args.runs:
        name = run.replace("+", "").replace(" ", ",")
        log = os.path.join(args.out, f"{name}.log")
        with open(log, "w") as handle:
            try:
                subprocess.run([os.path.join(args.out, "obj", "lockstep_tb")] + run.split() +
                               ["+period_ns=8.398"], stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
            except subprocess.TimeoutExpired:
                pass
        text = open(log).read()
        counts = re.findall(r"^LOCKSTEP mismatches (\d+)$", text, re.M)
        bench = "BENCH PASS" in text.splitlines()
        mismatches = int(counts[-1]) if counts else None
        verdict = "pass" if bench and mismatches == 0 else "FAIL"
        failed |= verdict != "pass"
        print(f"{name:<38} {verdict:<5} bench {'pass' if bench else 'FAIL'}, "
              f"mismatches {mismatches if mismatches is not None else 'not reported'}")
    print("LOCKSTEP FAIL" if failed else "LOCKSTEP PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
