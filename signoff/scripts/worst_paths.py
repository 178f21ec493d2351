#!/usr/bin/env python3
# Worst paths and congestion excerpts

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = "signoff/scripts/worst_paths.py"
SESSION_TIMEOUT_S = 1800

# Excerpts: file, mode, corner, check
EXCERPTS = [
    ("setup_func_SS.txt", "func", "SS", "setup"),
    ("hold_func_FF.txt", "func", "FF", "hold"),
    ("hold_shift_FF.txt", "shift", "FF", "hold"),
]
CONGESTION_FILE = "congestion_global_route.txt"
FLOW_CORNERS = {"SS": "slow", "FF": "fast"}
CORNER_TITLES = {"SS": "slow corner (SS)", "FF": "fast corner (FF)"}
PATH_TYPES = {"setup": "max", "hold": "min"}

# Report rows, times in ns
NUMBER = r"-?\d+\.\d+"
TEXT_ROW = re.compile(
    rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?"
    r"(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:ideal|propagated)\)"
    r"|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism"
    r"|library (?:setup|hold|recovery|removal) time|max_delay|min_delay|time borrowed from endpoint)\s*$")
PIN_ROW = re.compile(
    rf"^\s*(?:\d+\s+)?(?:{NUMBER}\s+){{0,2}}({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
TOTAL_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$")
COLUMNS = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description\s*$")
DASHES = re.compile(r"^-{20,}\s*$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
CLOCK_TREE = ("clock source latency", "clock network delay (ideal)", "clock network delay (propagated)")

# Congestion table of the global router
CONGESTION_START = "[INFO GRT-0096] Final congestion report:"
CONGESTION_HEADER = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Overflow\s*$")
CONGESTION_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
WIRELENGTH = re.compile(r"^\[INFO GRT-0018\] Total wirelength: (\d+) um\s*$")


class Failure(Exception):
    pass


class Row:
    def __init__(self, kind, delay, time, text, cell=None):
        self.kind = kind
        self.delay = delay
        self.time = time
        self.text = text
        self.cell = cell


class Path:
    def __init__(self, source, line):
        self.source = source
        self.line = line
        self.start = self.start_note = None
        self.end = self.end_note = None
        self.group = self.type = None
        self.launch = []
        self.capture = []
        self.arrival = self.required = self.slack = None
        self.status = None


def say(message):
    print(f"worst_paths: {message}", flush=True)


def shown(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


def ps(value_ns):
    return f"{value_ns * 1000:.1f}"


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"missing {what}: {shown(path)}")
    if os.path.getsize(path) == 0:
        raise Failure(f"empty {what}: {shown(path)}")


def read_lines(path, what):
    need_file(path, what)
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


# Split "NAME (note)" or a bare name whose note follows on the next line
def split_point(text):
    match = re.match(r"^(\S+)(?:\s+\((.*)\))?\s*$", text)
    if not match:
        return None, None
    return match.group(1), match.group(2)


def parse_row(line):
    match = TEXT_ROW.match(line)
    if match:
        return Row("text", float(match.group(1)), float(match.group(2)), match.group(3))
    match = PIN_ROW.match(line)
    if match:
        return Row("pin", float(match.group(1)), float(match.group(2)), match.group(4), match.group(5))
    return None


def parse_path(block, source, first_line):
    path = Path(source, first_line)
    state = "header"
    pending = None
    for offset, line in enumerate(block):
        where = f"{shown(source)} line {first_line + offset}"
        stripped = line.strip()

        # Read the header up to the column rule
        if state == "header":
            if pending and stripped.startswith("(") and stripped.endswith(")"):
                setattr(path, pending, stripped[1:-1])
                pending = None
            elif line.startswith("Startpoint: ") or line.startswith("Endpoint: "):
                field = "start" if line.startswith("Startpoint: ") else "end"
                name, note = split_point(line.split(": ", 1)[1])
                if name is None:
                    raise Failure(f"{where}: unparsed point: {stripped}")
                setattr(path, field, name)
                setattr(path, field + "_note", note)
                pending = None if note is not None else field + "_note"
            elif line.startswith("Path Group: "):
                path.group = line.split(": ", 1)[1].strip()
            elif line.startswith("Path Type: "):
                path.type = line.split(": ", 1)[1].strip()
            elif re.match(r"^(Corner|Scene): \S+\s*$", line) or not stripped or COLUMNS.match(line):
                pass
            elif DASHES.match(line):
                if None in (path.start, path.end, path.group, path.type):
                    raise Failure(f"{where}: path header lacks a startpoint, endpoint, group or type")
                state = "launch"
            else:
                raise Failure(f"{where}: unparsed header line: {stripped}")
            continue

        # Read the launch and capture rows, then the slack summary
        total = TOTAL_ROW.match(line)
        if state in ("launch", "capture"):
            if not stripped:
                continue
            if total:
                value = float(total.group(1))
                if state == "launch" and total.group(2) == "data arrival time":
                    path.arrival = value
                    state = "capture"
                    continue
                if state == "capture" and total.group(2) == "data required time":
                    path.required = value
                    state = "summary"
                    continue
                raise Failure(f"{where}: '{total.group(2)}' out of place")
            row = parse_row(line)
            if row is None:
                raise Failure(f"{where}: unparsed row: {stripped}")
            (path.launch if state == "launch" else path.capture).append(row)
            continue
        if state == "summary":
            if not stripped or DASHES.match(line):
                continue
            if total and total.group(2).startswith("slack"):
                path.slack = float(total.group(1))
                path.status = total.group(3)
                state = "done"
                continue
            if total:
                continue
            raise Failure(f"{where}: unparsed summary line: {stripped}")
        if stripped:
            raise Failure(f"{where}: text after the slack: {stripped}")

    if state != "done":
        raise Failure(f"{shown(source)} line {first_line}: path to {path.end} ends without its slack (report cut short?)")
    return path


def parse_report(source, check):
    lines = read_lines(source, f"{check} report")
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise Failure(f"{shown(source)}: no path found")
    for index in range(starts[0]):
        if lines[index].strip():
            raise Failure(f"{shown(source)} line {index + 1}: unparsed line before the first path: {lines[index].strip()}")
    paths = []
    for number, begin in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        path = parse_path(lines[begin:end], source, begin + 1)
        check_path(path, check)
        paths.append(path)
    return paths


# Hold each path to its own arithmetic, so that a misread row shows
def check_path(path, check):
    where = f"{shown(path.source)} line {path.line}"
    if path.type != PATH_TYPES[check]:
        raise Failure(f"{where}: path type {path.type} in a {check} report")
    expected = path.required - path.arrival if check == "setup" else path.arrival - path.required
    if abs(expected - path.slack) > 0.0002:
        raise Failure(f"{where}: slack {path.slack} does not follow from arrival {path.arrival} and required {path.required}")
    if not path.launch or path.launch[-1].kind != "pin" or abs(path.launch[-1].time - path.arrival) > 0.00015:
        raise Failure(f"{where}: data arrival {path.arrival} does not end the launch rows")
    split_launch(path)


# Split the launch rows into the clock part, an external delay and the data part
def split_launch(path):
    rows = path.launch
    where = f"{shown(path.source)} line {path.line}"
    if "input port" in (path.start_note or ""):
        marks = [index for index, row in enumerate(rows) if row.text == "input external delay"]
        if not marks:
            raise Failure(f"{where}: input port path without its external delay")
        return rows[:marks[0]], rows[marks[0]], rows[marks[0] + 1:]
    for index, row in enumerate(rows):
        if row.kind == "pin" and row.text.startswith(path.start + "/"):
            return rows[:index + 1], None, rows[index + 1:]
    raise Failure(f"{where}: no clock pin of startpoint {path.start}")


def line(delay, time, text):
    delay_text = "" if delay is None else ps(delay)
    return f"  {delay_text:>9} {ps(time):>9}  {text}"


def pin_text(row):
    return f"{row.text} ({row.cell})" if row.cell else row.text


def excerpt_path(number, path):
    clock, external, data = split_launch(path)
    lines = [
        f"Path {number}: slack {ps(path.slack)} ps ({path.status}), group {path.group}",
        f"  Startpoint {path.start} ({path.start_note})",
        f"  Endpoint   {path.end} ({path.end_note})",
        f"  {'Delay':>9} {'Time':>9}  Description",
    ]

    # Launch clock edge and its arrival at the startpoint
    edge = clock[0] if clock and clock[0].kind == "text" and EDGE.match(clock[0].text) else None
    base = edge.time if edge else 0.0
    if edge:
        lines.append(line(edge.delay, edge.time, edge.text))
    if clock and clock[-1] is not edge:
        last = clock[-1]
        label = f"launch clock at {last.text}" if last.kind == "pin" else last.text
        lines.append(line(last.time - base, last.time, label))
    if external:
        lines.append(line(external.delay, external.time, external.text))

    # Data delay, with its largest step
    start_time = external.time if external else clock[-1].time
    cells = sum(1 for row in data[:-1] if row.cell not in (None, "in", "out"))
    largest = max(data, key=lambda row: row.delay)
    lines.append(line(path.arrival - start_time, path.arrival,
                      f"data through {cells} {'cell' if cells == 1 else 'cells'} to {data[-1].text}, largest step {ps(largest.delay)} at {pin_text(largest)}"))

    # Capture clock edge, its arrival at the endpoint and the margins
    index = 0
    capture = path.capture
    capture_edge = None
    if capture and capture[0].kind == "text" and EDGE.match(capture[0].text):
        capture_edge = capture[0]
        lines.append(line(capture_edge.delay, capture_edge.time, capture_edge.text))
        index = 1
    tree = []
    while index < len(capture) and (capture[index].kind == "pin" or capture[index].text in CLOCK_TREE):
        tree.append(capture[index])
        index += 1
    if tree:
        last = tree[-1]
        label = f"capture clock at {last.text}" if last.kind == "pin" else last.text
        capture_base = capture_edge.time if capture_edge else 0.0
        lines.append(line(last.time - capture_base, last.time, label))
    for row in capture[index:]:
        if row.kind == "pin":
            raise Failure(f"{shown(path.source)} line {path.line}: pin row {row.text} after the capture clock margins")
        lines.append(line(row.delay, row.time, row.text))
    lines.append(line(None, path.required, "data required time"))
    return lines


def group_counts(paths):
    counts = {}
    for path in paths:
        counts[path.group] = counts.get(path.group, 0) + 1
    return counts


def worst(paths, count):
    return sorted(paths, key=lambda path: path.slack)[:count]


# Write the OpenROAD session of one mode and run it
def run_session(mode, jobs, inputs, work, platform):
    corners = sorted({FLOW_CORNERS[corner] for corner, _, _ in jobs}, key=["slow", "fast"].index)
    script = os.path.join(work, f"session_{mode}.tcl")
    log = os.path.join(work, f"session_{mode}.log")
    session = [
        f"# Worst paths of mode {mode}",
        "source flow/route_setup.tcl",
        "set_thread_count 2",
        "",
        "# Read the corners, the layout and its parasitics",
        f"read_corner_libraries {{{' '.join(corners)}}}",
        f"read_db {{{inputs['odb']}}}",
    ]
    session += [f"read_spef -corner {corner} {{{inputs['spef'][corner]}}}" for corner in corners]
    session += [
        "",
        "# Read the constraints after the parasitics, because the port budgets",
        "# take the register nearest the mean clock arrival as the SDC is read",
        "set ::clock_tree_built 1",
        f"read_sdc {{{inputs['sdc'][mode]}}}",
        "set_cmd_units -time ns -capacitance fF",
        "",
        "# Write the worst paths of each group",
    ]
    for corner, check, report in jobs:
        session.append(
            f"report_checks -path_delay {PATH_TYPES[check]} -scenes {FLOW_CORNERS[corner]} -group_path_count {inputs['count']} "
            f"-format full_clock_expanded -fields {{slew cap fanout}} -digits 4 > {{{report}}}")
    with open(script, "w") as handle:
        handle.write("\n".join(session) + "\n")
    for _, _, report in jobs:
        if os.path.exists(report):
            os.remove(report)

    # Keep the run-time Liberty copies of the flow out of the build folder
    liberty = tempfile.mkdtemp(prefix="liberty_", dir=work)
    environment = dict(os.environ, FLOW_BUILD=liberty, PLATFORM_DIR=platform, FLOW_THREADS="2")
    say(f"running OpenROAD for mode {mode} at {', '.join(corners)} (log {shown(log)})")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"OpenROAD session of mode {mode} ran out of its {SESSION_TIMEOUT_S} s (log {shown(log)})")
    finally:
        shutil.rmtree(liberty, ignore_errors=True)
    if result.returncode != 0:
        with open(log, errors="replace") as handle:
            tail = "".join(handle.readlines()[-5:]).rstrip()
        raise Failure(f"OpenROAD session of mode {mode} exited with {result.returncode} (log {shown(log)}):\n{tail}")


def timing_excerpts(arguments, platform):
    signoff_timing = os.path.join(arguments.signoff, "timing")
    inputs = {
        "odb": os.path.abspath(os.path.join(arguments.flow, "6_final.odb")),
        "spef": {corner: os.path.abspath(os.path.join(arguments.flow, f"6_final_{corner}.spef")) for corner in ("slow", "fast")},
        "sdc": {mode: os.path.join(ROOT, f"flow/blustery_tcn_{mode}.sdc") for mode in ("func", "shift")},
        "count": arguments.count,
    }

    # Read sign-off's reports and see whether they hold enough paths
    plans = []
    sessions = {}
    for name, mode, corner, check in EXCERPTS:
        report = os.path.join(signoff_timing, mode, corner, f"{check}.rpt")
        say(f"reading {shown(report)}")
        paths = parse_report(report, check)
        counts = group_counts(paths)
        short = {group: count for group, count in counts.items() if count < arguments.count}
        if not short:
            plans.append((name, mode, corner, check, report, None, paths, None))
            continue
        listed = ", ".join(f"{group} {count}" for group, count in short.items())
        note = (f"Sign-off's report {shown(report)} holds fewer than {arguments.count} paths in a group "
                f"({listed}), so these paths come from this script's own OpenROAD session.")
        say(f"{shown(report)} holds fewer than {arguments.count} paths in a group ({listed}); reporting them with OpenROAD")
        own = os.path.join(arguments.work, f"{mode}_{corner}_{check}.rpt")
        sessions.setdefault(mode, []).append((corner, check, own))
        plans.append((name, mode, corner, check, report, own, None, note))

    # Report the short ones in sessions of our own
    if sessions:
        if shutil.which("openroad") is None:
            raise Failure("openroad is not on the PATH")
        need_file(inputs["odb"], "database")
        for mode, jobs in sessions.items():
            need_file(inputs["sdc"][mode], "SDC")
            for corner, _, _ in jobs:
                need_file(inputs["spef"][FLOW_CORNERS[corner]], "parasitics")
        os.makedirs(arguments.work, exist_ok=True)
        for mode, jobs in sessions.items():
            run_session(mode, jobs, inputs, arguments.work, platform)

    excerpts = {}
    for name, mode, corner, check, report, own, paths, note in plans:
        if own:
            say(f"reading {shown(own)}")
            paths = parse_report(own, check)
            spef = inputs["spef"][FLOW_CORNERS[corner]]
            sources = (f"{shown(inputs['odb'])}, {shown(spef)}, {shown(inputs['sdc'][mode])} and the kit's {corner} Liberty as "
                       f"flow/route_setup.tcl reads it, in its own OpenROAD session (report {shown(own)})")
        else:
            sources = shown(report)
        chosen = worst(paths, arguments.count)
        lines = [
            f"Generated by {SCRIPT} from {sources}",
            f"Run {arguments.run}, mode {mode}, {CORNER_TITLES[corner]}, {check}: the worst path to each of the "
            f"{len(chosen)} worst endpoints, times in ps.",
        ]
        if note:
            lines.append(note)
        if len(chosen) < arguments.count:
            lines.append(f"The report holds only {len(chosen)} paths.")
        for number, path in enumerate(chosen, 1):
            lines += [""] + excerpt_path(number, path)
        excerpts[name] = lines
        say(f"{name}: {len(chosen)} paths, worst slack {ps(chosen[0].slack)} ps")
    return excerpts


def congestion_excerpt(arguments, log):
    lines = read_lines(log, "global route log")
    starts = [index for index, text in enumerate(lines) if text.strip() == CONGESTION_START]
    if not starts:
        raise Failure(f"{shown(log)}: no final congestion report")
    if not any(re.match(r"^saved \S*5_1_global_route\.odb\s*$", text) for text in lines[starts[-1]:]):
        raise Failure(f"{shown(log)}: the stage's save line is missing after the congestion report (log cut short?)")

    # Read the last congestion table
    index = starts[-1] + 1
    if index >= len(lines) or not CONGESTION_HEADER.match(lines[index]):
        raise Failure(f"{shown(log)} line {index + 1}: expected the congestion table's header")
    index += 1
    if index >= len(lines) or not DASHES.match(lines[index]):
        raise Failure(f"{shown(log)} line {index + 1}: expected the rule under the header")
    rows = []
    total = None
    for index in range(index + 1, len(lines)):
        text = lines[index]
        if DASHES.match(text):
            continue
        match = CONGESTION_ROW.match(text)
        if not match:
            raise Failure(f"{shown(log)} line {index + 1}: unparsed congestion row: {text.strip()}")
        if match.group(1) == "Total":
            total = match.groups()
            break
        rows.append(match.groups())
    if total is None or not rows:
        raise Failure(f"{shown(log)}: congestion table without layers or its total")
    wirelength = [WIRELENGTH.match(text) for text in lines[index:]]
    wirelength = [match.group(1) for match in wirelength if match]
    if not wirelength:
        raise Failure(f"{shown(log)}: no total wirelength after the congestion table")

    excerpt = [
        f"Generated by {SCRIPT} from {shown(log)}",
        f"Run {arguments.run}, global route (stage 5_1_global_route): the router's final congestion report, as the log gives it.",
        "",
        f"{'Layer':<8} {'Resource':>10} {'Demand':>10} {'Usage':>8} {'Overflow H':>11} {'Overflow V':>11} {'Overflow':>9}",
    ]
    for layer, resource, demand, usage, horizontal, vertical, overflow in rows + [total]:
        excerpt.append(f"{layer:<8} {resource:>10} {demand:>10} {usage + '%':>8} {horizontal:>11} {vertical:>11} {overflow:>9}")
    excerpt += ["", f"Total wirelength {wirelength[0]} um"]
    say(f"{CONGESTION_FILE}: {len(rows)} layers, usage {total[3]}%, overflow {total[6]}")
    return excerpt


def main():
    parser = argparse.ArgumentParser(description="Write the worst paths and the global route congestion of a layout.")
    parser.add_argument("--run", required=True, help="run number that the excerpts name")
    parser.add_argument("--out", required=True, help="folder for the excerpts")
    parser.add_argument("--flow", default="build/flow", help="flow build folder")
    parser.add_argument("--signoff", default="build/signoff/blustery_tcn", help="sign-off output folder")
    parser.add_argument("--work", default="build/own/worst_paths", help="folder for the OpenROAD sessions")
    parser.add_argument("--route-log", help="global route log (default: FLOW/logs/5_1_global_route.log)")
    parser.add_argument("--count", type=int, default=10, help="paths per excerpt")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    log = arguments.route_log or os.path.join(arguments.flow, "logs", "5_1_global_route.log")

    try:
        platform = os.environ.get("PLATFORM_DIR") or (
            os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") else "")
        if not platform or not os.path.isdir(platform):
            raise Failure("no ASAP7 platform: set PLATFORM_DIR or FLOW_HOME")
        congestion = congestion_excerpt(arguments, log)
        excerpts = timing_excerpts(arguments, platform)
        excerpts[CONGESTION_FILE] = congestion
    except Failure as failure:
        print(f"worst_paths: FAIL {failure}", file=sys.stderr)
        return 1

    # Write every excerpt only once all of them are read
    os.makedirs(arguments.out, exist_ok=True)
    for name, lines in excerpts.items():
        target = os.path.join(arguments.out, name)
        with open(target + ".part", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(target + ".part", target)
        say(f"wrote {shown(target)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
