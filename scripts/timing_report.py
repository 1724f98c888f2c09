#!/usr/bin/env python3
# ============================================================================
# timing_report.py
# Timing summary and final paths of the sign-off run
# ============================================================================
#
# scripts/timing_report.py SIGNOFF_RUN --odb DATABASE --slow-libs "LIB ..." --fast-libs "LIB ..."
#     [--report FILE] [--work FOLDER]

import argparse
import os
import re
import shlex
import subprocess
import sys

from report_file import ReportFile

PATH_COUNT = 5
SLACK_TOLERANCE = 0.0011
SESSION_SECONDS = 900

NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*(?:\d+\s+{NUMBER}\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([\^v]) (\S+) \((.+)\)$")
EVENT_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})(?: [\^v])?\s+(clock \S+ \((?:rise|fall) edge\)|[a-z][a-z_ -]*[a-z](?: \([a-z]+\))?)$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((?:rise|fall) edge\)$")
COLUMNS = re.compile(r"^(Fanout\s+Cap\s+Slew\s+|Slew\s+)?Delay\s+Time\s+Description$")
RESET_START = re.compile(r"(_rst_n$|_reset_sync\.)")


def fail(message):
    print(f"TIMING_REPORT FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse_paths(path):
    """Every path of a report_checks text, with its pin lines and events."""
    if not os.path.isfile(path):
        fail(f"{path} not found")
    text = open(path).read().split("\n")
    blocks, current = [], None
    for number, line in enumerate(text, start=1):
        if line.startswith("Startpoint: "):
            current = []
            blocks.append(current)
        if current is None:
            if line.strip():
                fail(f"unreadable line {number} of {path}: {line}")
            continue
        current.append((number, line))
    if not blocks:
        fail(f"{path} holds no path")
    return [parse_path(path, block) for block in blocks]


def parse_path(path, block):
    found = {"arrival": [], "required": [], "events": {"arrival": [], "required": []}}
    header = {}
    section = "header"
    last_key = None
    for number, line in block:
        stripped = line.strip()
        if section == "header":
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+)$", line)
            if match:
                last_key = match.group(1)
                header[last_key] = [match.group(2)]
            elif stripped.startswith("(") and last_key in ("Startpoint", "Endpoint"):
                header[last_key].append(stripped)
            elif COLUMNS.match(stripped):
                section = "arrival"
            elif stripped:
                fail(f"unreadable line {number} of {path}: {line}")
            continue
        if not stripped or set(stripped) == {"-"}:
            continue
        pin = PIN_LINE.match(line)
        event = EVENT_LINE.match(line)
        total = TOTAL_LINE.match(line)
        slack = SLACK_LINE.match(line)
        if section in ("arrival", "required") and pin:
            found[section].append({"delay": float(pin.group(2)), "time": float(pin.group(3)), "edge": pin.group(4),
                                   "pin": pin.group(5), "cell": pin.group(6)})
        elif section in ("arrival", "required") and event:
            found["events"][section].append((event.group(3), float(event.group(1)), float(event.group(2)),
                                              len(found[section])))
        elif total and section == "arrival" and total.group(2) == "data arrival time":
            section = "required"
        elif total and section == "required" and total.group(2) == "data required time":
            section = "summary"
        elif total and section == "summary":
            pass
        elif slack and section == "summary":
            found["slack"] = float(slack.group(1))
            section = "done"
        else:
            fail(f"unreadable line {number} of {path}: {line}")
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            fail(f"path at line {block[0][0]} of {path} has no {key} line")
    if section != "done" or not found["arrival"]:
        fail(f"path at line {block[0][0]} of {path} ends before its slack")
    found.update(start=header["Startpoint"][0].split(" (")[0], start_note=" ".join(header["Startpoint"]),
                 end=header["Endpoint"][0].split(" (")[0], end_note=" ".join(header["Endpoint"]),
                 group=header["Path Group"][0], kind=header["Path Type"][0], line=block[0][0])
    found["clocks"] = {side: first_clock(found["events"][side]) for side in ("arrival", "required")}
    return found


def first_clock(events):
    """Name and edge time of the first clock edge of a section, or None."""
    for name, _, time, _ in events:
        match = CLOCK_EDGE.match(name)
        if match:
            return match.group(1), time
    return None


# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------

def launch_index(path):
    """Index of the pin line where the data path starts: launch clock pin or input port."""
    lines = path["arrival"]
    if "input port" in path["start_note"]:
        for index, line in enumerate(lines):
            if line["pin"] == path["start"]:
                return index
    else:
        for index, line in enumerate(lines):
            if instance_of(line["pin"]) == path["start"]:
                return index
    fail(f"path at line {path['line']} never reaches its startpoint {path['start']}")


def clock_arrivals(path):
    """Launch and capture clock arrival at their pins, counted from their edges."""
    launch = capture = None
    start = launch_index(path)
    clocks = path["clocks"]
    if clocks["arrival"]:
        if "input port" in path["start_note"]:
            ahead = [event for event in path["events"]["arrival"] if event[0] == "input external delay"]
            if ahead and ahead[0][3] > 0:
                launch = path["arrival"][ahead[0][3] - 1]["time"] - clocks["arrival"][1]
        else:
            launch = path["arrival"][start]["time"] - clocks["arrival"][1]
    if clocks["required"] and path["required"]:
        capture = path["required"][-1]["time"] - clocks["required"][1]
    pessimism = sum(delay for name, delay, _, _ in path["events"]["required"] if name == "clock reconvergence pessimism")
    if launch is None or capture is None:
        return None
    return capture - launch + pessimism


def path_class(path):
    launch_clock = path["clocks"]["arrival"][0] if path["clocks"]["arrival"] else None
    capture_clock = path["clocks"]["required"][0] if path["clocks"]["required"] else None
    start_cell = path["arrival"][launch_index(path)]["cell"]
    end_cell = path["arrival"][-1]["cell"]
    if RESET_START.search(path["start"]):
        return "reset"
    if "input port" in path["start_note"] or "output port" in path["end_note"]:
        return "port"
    if launch_clock and capture_clock and launch_clock != capture_clock:
        return "crossing"
    if start_cell.startswith("RM_IHPSG13"):
        return "SRAM read"
    if end_cell.startswith("RM_IHPSG13"):
        return "SRAM write"
    return "datapath"


def stages(path):
    """Largest cell arc and largest wire of the data path, from a report with input pins."""
    lines = path["arrival"][launch_index(path):]
    cell = wire = None
    for previous, line in zip(lines, lines[1:]):
        same = instance_of(line["pin"]) is not None and instance_of(line["pin"]) == instance_of(previous["pin"])
        if same and (cell is None or line["delay"] > cell[0]):
            cell = (line["delay"], f"{instance_of(line['pin'])} ({line['cell']})")
        elif not same and (wire is None or line["delay"] > wire[0]):
            wire = (line["delay"], line["pin"])
    if cell is None or wire is None:
        fail(f"the own session's path from {path['start']} has no cell or no wire stage")
    return cell, wire


def endpoint_pin(path):
    return path["arrival"][-1]


# ----------------------------------------------------------------------------
# Own timing session
# ----------------------------------------------------------------------------

def object_of(name):
    return f"[get_ports {{{name}}}]" if "/" not in name else f"[get_pins {{{name}}}]"


def session_script(database, libraries, spef, sdc, paths):
    lines = [f"read_liberty {library}" for library in libraries]
    lines += [f"read_db {database}",
              "set_cmd_units -time ns -capacitance fF -resistance kohm",
              f"read_sdc {sdc}",
              "sta::set_analysis_type_cmd on_chip_variation",
              "sta::set_recovery_removal_checks_enabled 1",
              "sta::set_gated_clk_checks_enabled 1",
              f"read_spef {spef}"]
    for side in ("max", "min"):
        lines.append(f'puts "WORST {side} [format %.4f [expr {{[sta::worst_slack_cmd {side}] * 1e9}}]]"')
        lines.append(f'puts "TNS {side} [format %.4f [expr {{[sta::total_negative_slack_cmd {side}] * 1e9}}]]"')
    for index, path in enumerate(paths):
        start = f"-from [get_ports {{{path['start']}}}]" if "input port" in path["start_note"] else \
            f"-from [get_cells {{{path['start']}}}]"
        through = ""
        if "input port" not in path["start_note"]:
            following = path["arrival"][launch_index(path) + 1]
            through = f"-through {object_of(following['pin'])}"
        end = endpoint_pin(path)
        to = f"-{'rise' if end['edge'] == '^' else 'fall'}_to {object_of(end['pin'])}"
        lines.append(f'puts "PATH {index}"')
        lines.append(f"report_checks -path_delay {path['kind']} {start} {through} {to} "
                     "-format full_clock_expanded -fields {input_pin slew cap fanout} -digits 4")
    lines.append('puts "SESSION END"')
    return "\n".join(lines) + "\n"


def run_session(command, work, name, script):
    os.makedirs(work, exist_ok=True)
    tcl = os.path.join(work, f"{name}.tcl")
    log = os.path.join(work, f"{name}.log")
    with open(tcl, "w") as stream:
        stream.write(script)
    try:
        result = subprocess.run(shlex.split(command) + [tcl], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"own session {name} ran past {SESSION_SECONDS} s")
    except OSError as error:
        fail(f"own session {name} did not start: {error}")
    open(log, "w").write(result.stdout)
    if result.returncode != 0 or "SESSION END" not in result.stdout:
        fail(f"own session {name} failed (exit {result.returncode}), see {log}")
    return result.stdout, log


def session_results(output, log, count):
    figures = {}
    for side in ("max", "min"):
        for word in ("WORST", "TNS"):
            match = re.search(rf"^{word} {side} ({NUMBER})$", output, re.M)
            if not match:
                fail(f"{log} has no {word} {side} line")
            figures[(word, side)] = float(match.group(1))
    reports = []
    for index in range(count):
        match = re.search(rf"^PATH {index}\n(.*?)(?=^PATH {index + 1}$|^SESSION END$)", output, re.M | re.S)
        if not match or "Startpoint: " not in match.group(1):
            fail(f"{log} holds no report of path {index}")
        text = match.group(1)[match.group(1).index("Startpoint: "):]
        part = os.path.join(os.path.dirname(log), f"{os.path.basename(log)}.path{index}")
        open(part, "w").write(text)
        reports.append(parse_paths(part)[0])
    return figures, reports


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--report")
    parser.add_argument("--work", default="build/handoff/timing_sessions")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad -threads 4 -no_init -exit"))
    options = parser.parse_args()

    # Sign-off reports of every mode and corner
    timing = os.path.join(options.run, "timing")
    if not os.path.isdir(timing):
        fail(f"{timing} not found")
    if not os.path.isfile(options.odb):
        fail(f"{options.odb} not found")
    modes = sorted(os.listdir(timing))
    results = {}
    for mode in modes:
        corners = sorted(os.listdir(os.path.join(timing, mode)), key=corner_order)
        roles = {role: [c for c in corners if c.startswith(role)] for role in ("slow", "fast")}
        if len(roles["slow"]) != 1 or len(roles["fast"]) != 1:
            fail(f"mode {mode} has corners {', '.join(corners)}, not one slow and one fast")
        for corner in corners:
            folder = os.path.join(timing, mode, corner)
            for name in ("setup.rpt", "hold.rpt", "effective.sdc"):
                if not os.path.isfile(os.path.join(folder, name)):
                    fail(f"{os.path.join(folder, name)} not found")
            results[(mode, corner)] = {"setup": parse_paths(os.path.join(folder, "setup.rpt")),
                                       "hold": parse_paths(os.path.join(folder, "hold.rpt"))}
            for check, kind in (("setup", "max"), ("hold", "min")):
                wrong = [p for p in results[(mode, corner)][check] if p["kind"] != kind]
                if wrong:
                    fail(f"{check}.rpt of {mode} {corner} holds a {wrong[0]['kind']} path at line {wrong[0]['line']}")
        results[mode] = roles

    # Own sessions: totals at every corner, stages of the chosen paths
    libraries = {"slow": options.slow_libs.split(), "fast": options.fast_libs.split()}
    for role, files in libraries.items():
        for library in files:
            if not os.path.isfile(library):
                fail(f"{role} Liberty {library} not found")
    spefs = {}
    sessions = {}
    for mode in modes:
        for corner in sorted(os.listdir(os.path.join(timing, mode)), key=corner_order):
            spef = os.path.join(options.run, "parasitics", f"{corner}.spef")
            if not os.path.isfile(spef):
                fail(f"{spef} not found")
            spefs[corner] = spef
            role = "slow" if corner.startswith("slow") else "fast" if corner.startswith("fast") else None
            chosen = []
            if role == "slow":
                chosen = sorted(results[(mode, corner)]["setup"], key=lambda p: p["slack"])[:PATH_COUNT]
            elif role == "fast":
                chosen = sorted(results[(mode, corner)]["hold"], key=lambda p: p["slack"])[:PATH_COUNT]
            kit = libraries[role] if role else typical_libraries(libraries["slow"], corner)
            sdc = os.path.join(timing, mode, corner, "effective.sdc")
            script = session_script(options.odb, kit, spef, sdc, chosen)
            output, log = run_session(options.openroad, options.work, f"{mode}_{corner}", script)
            figures, own = session_results(output, log, len(chosen))
            for sign_off, mine in zip(chosen, own):
                if abs(sign_off["slack"] - mine["slack"]) > SLACK_TOLERANCE or sign_off["start"] != mine["start"]:
                    fail(f"own session {mode} {corner} gives {mine['slack']:.4f} ns from {mine['start']} for the "
                         f"sign-off's path of {sign_off['slack']:.4f} ns from {sign_off['start']} to {sign_off['end']}")
            sessions[(mode, corner)] = (figures, chosen, own)

    # Report
    report = ReportFile(options.report, "Timing of machakos_div, sign-off run", options.odb, options.run)
    report.add("1 Summary")
    report.add("")
    report.add("Worst setup and hold slack are read from the sign-off's setup.rpt and hold.rpt of each mode and")
    report.add("corner. TNS comes from an own OpenSTA session on the database with the sign-off's SPEF and")
    report.add("effective.sdc of that mode and corner, whose worst slacks must equal the sign-off's to 1 ps.")
    report.add("Table 1 gives the worst slacks and totals of every mode and corner that the sign-off timed.")
    report.add("")
    report.add(f"{'mode':<7} {'corner':<17} {'WNS (ns)':>9} {'TNS (ns)':>9} {'worst hold (ns)':>16} "
               f"{'hold TNS (ns)':>14}")
    for mode in modes:
        for corner in sorted(os.listdir(os.path.join(timing, mode)), key=corner_order):
            figures = sessions[(mode, corner)][0]
            worst_setup = min(p["slack"] for p in results[(mode, corner)]["setup"])
            worst_hold = min(p["slack"] for p in results[(mode, corner)]["hold"])
            for side, worst in (("max", worst_setup), ("min", worst_hold)):
                if abs(figures[("WORST", side)] - worst) > SLACK_TOLERANCE:
                    fail(f"own session {mode} {corner} gives worst {side} slack {figures[('WORST', side)]:.4f} ns "
                         f"against the sign-off's {worst:.4f} ns")
            report.add(f"{mode:<7} {corner:<17} {worst_setup:9.4f} {figures[('TNS', 'max')]:9.4f} "
                       f"{worst_hold:16.4f} {figures[('TNS', 'min')]:14.4f}")

    report.add("")
    report.add("Sections 2 onward list the five worst setup paths of each mode at the slow corner and the five")
    report.add("worst hold paths at the fast corner, ranked by slack. Skew is the capture clock arrival less the")
    report.add("launch clock arrival, reconvergence credit included, and is blank where a side has no clock.")
    report.add("The stages are the largest cell arc and the largest wire of the data path, taken from the own")
    report.add("session's report of the same path, whose slack must equal the sign-off's to 1 ps.")
    section = 2
    for mode in modes:
        for check, role in (("setup", "slow"), ("hold", "fast")):
            corner = results[mode][role][0]
            _, chosen, own = sessions[(mode, corner)]
            report.add("")
            report.add(f"{section} Worst {check} paths, {mode}, {corner}")
            report.add("")
            report.add(f"{'#':>2} {'slack':>8} {'skew':>8}  {'class':<10}  startpoint -> endpoint")
            for rank, path in enumerate(chosen, start=1):
                skew = clock_arrivals(path)
                skew_text = f"{skew:8.4f}" if skew is not None else f"{'':8}"
                report.add(f"{rank:2d} {path['slack']:8.4f} {skew_text}  {path_class(path):<10}  "
                           f"{path['start']} -> {endpoint_pin(path)['pin']}")
            report.add("")
            report.add(f"{'#':>2} {'cell (ns)':>9} {'wire (ns)':>9}  largest cell stage, pin after the largest wire")
            for rank, mine in enumerate(own, start=1):
                cell, wire = stages(mine)
                report.add(f"{rank:2d} {cell[0]:9.4f} {wire[0]:9.4f}  {cell[1]}, {wire[1]}")
            section += 1

    print("\n".join(report.lines[5:]))
    report.write()
    print(f"TIMING_REPORT PASS {len(modes)} modes, {sum(len(s[1]) for s in sessions.values())} paths")


def corner_order(corner):
    return ({"slow": 0, "typ": 1, "fast": 2}.get(corner.split("_")[0], 3), corner)


def typical_libraries(slow_libraries, corner):
    """The slow Liberty files with the typical corner's name, which the kit ships beside them."""
    found = []
    for library in slow_libraries:
        name = library.replace("slow_1p08V_125C", corner)
        if not os.path.isfile(name):
            fail(f"typical Liberty {name} not found for corner {corner}")
        found.append(name)
    return found


if __name__ == "__main__":
    main()
