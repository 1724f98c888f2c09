#!/usr/bin/env python3
# ============================================================================
# power_report.py
# Peak power of the sign-off run
# ============================================================================
#
# scripts/power_report.py SIGNOFF_RUN --odb DATABASE [--report FILE]

import argparse
import json
import os
import re
import sys

from report_file import ReportFile

PARTS = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
TOTAL_TEXT = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
WINDOW_NOTE = re.compile(r"^activity is counted from ([\d.e+]+) to ([\d.e+]+) ns of the run's ([\d.e+]+)$")
INSTANCE_COUNT = 10


def fail(message):
    print(f"POWER_REPORT FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()

    # Sign-off figures
    path = os.path.join(options.run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    run_report = json.load(open(path))
    check = run_report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"the sign-off power check did not pass in {path} ({check.get('status') if check else 'absent'})")
    items = {item["name"]: item["text"] for item in check.get("items", [])}
    total = TOTAL_TEXT.match(items.get("total", ""))
    if not total:
        fail(f"unreadable power item total: {items.get('total')}")
    windows = [WINDOW_NOTE.match(note) for note in check.get("notes", []) if note.startswith("activity is counted")]
    if len(windows) != 1 or windows[0] is None:
        fail(f"the power check states no readable window: {check.get('notes')}")
    figures = check.get("figures", {})
    missing = [f"{part}_power_mw" for part in PARTS if f"{part}_power_mw" not in figures]
    if "power_mw" not in figures or missing:
        fail(f"the power check lacks {', '.join(missing) or 'power_mw'}")

    # Instances, by cell and the largest ones
    table = os.path.join(options.run, "power", "instances.tsv")
    if not os.path.isfile(table):
        fail(f"{table} not found")
    listed = 0.0
    instances = []
    with open(table) as stream:
        if stream.readline().rstrip("\n").split("\t") != ["instance", "cell", "internal_w", "switching_w",
                                                          "leakage_w", "total_w"]:
            fail(f"{table} does not start with its header")
        for number, line in enumerate(stream, start=2):
            words = line.rstrip("\n").split("\t")
            try:
                watts = float(words[5])
            except (IndexError, ValueError):
                fail(f"unreadable line {number} of {table}: {line.strip()}")
            if len(words) != 6:
                fail(f"unreadable line {number} of {table}: {line.strip()}")
            listed += watts * 1e3
            instances.append((watts, words[0], words[1]))
    if abs(listed - figures["power_mw"]["value"]) > 0.01 * figures["power_mw"]["value"]:
        fail(f"the instances of {table} add up to {listed:.2f} mW, not {figures['power_mw']['value']:.2f} mW")

    # Report
    # The note rounds the window to six digits, the bench's own figures do not
    length = float(windows[0].group(3))
    bench = run_report.get("figures", {})
    if "bench_peak_start_ns" not in bench or "bench_peak_end_ns" not in bench:
        fail(f"{path} has no bench_peak_start_ns or bench_peak_end_ns figure")
    start, end = bench["bench_peak_start_ns"], bench["bench_peak_end_ns"]
    report = ReportFile(options.report, "Peak power of machakos_div", options.odb, options.run)
    report.add(f"The peak power is {figures['power_mw']['value']:.2f} mW at the {total.group(4)} corner, mode "
               f"{total.group(3)}, with the activity of the bench")
    report.add(f"run {total.group(2)} from {start:,.0f} to {end:,.0f} ns ({(end - start) / 1e3:,.1f} us of its "
               f"{length / 1e3:,.1f} us). The window is the")
    report.add("one in which the FFT transforms both branches while both adaptive loops run, as the bench marks")
    report.add("it (peak_start_ns and peak_end_ns). Glitch power is not counted.")
    report.add("")
    report.add("1 Power by kind")
    report.add("")
    report.add("Table 1 gives the sign-off's figures. The first three add up to the total, and so do the last four.")
    report.add("")
    report.add(f"{'part':<15} {'power (mW)':>10}")
    for part in PARTS:
        report.add(f"{part:<15} {figures[f'{part}_power_mw']['value']:10.3f}")
    report.add(f"{'total':<15} {figures['power_mw']['value']:10.3f}")
    report.add("")
    report.add("2 Largest instances")
    report.add("")
    report.add(f"Table 2 gives the {INSTANCE_COUNT} instances of power/instances.tsv that draw the most.")
    report.add("")
    report.add(f"{'power (mW)':>10}  {'cell':<32} instance")
    for watts, name, cell in sorted(instances, reverse=True)[:INSTANCE_COUNT]:
        report.add(f"{watts * 1e3:10.3f}  {cell:<32} {name}")
    report.write()
    print("\n".join(report.lines[5:]))
    print(f"POWER_REPORT PASS {figures['power_mw']['value']:.2f} mW")


if __name__ == "__main__":
    main()
