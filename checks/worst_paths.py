#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import gzip
import json
import os
import re
import shlex
import subprocess
import sys

from gate_views import gate_views

# mode, corner and checks, with setup at the slow corner only
SESSIONS = [
    ("func", "SS", "setup hold"),
    ("func", "FF", "hold"),
    ("shift", "SS", "setup hold"),
    ("shift", "FF", "hold"),
]

# sign-off's figure for each of ours
SIGNOFF_FIGURES = {
    ("setup", "SS"): "setup_slack_{mode}_SS_ns",
    ("hold", "SS"): "hold_slack_{mode}_SS_ns",
    ("hold", "FF"): "hold_slack_{mode}_FF_ns",
}

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$", re.M)
NUMBER = r"(-?\d+\.\d+)"
PIN = re.compile(rf"^\s*{NUMBER}\s+{NUMBER} ([\^v]) (\S+) \(([^()]+)\)$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
EDGE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
STEP = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(?:[\^v] )?([a-z_][a-z_ ()]*?)$")
TOTAL = re.compile(rf"^\s+{NUMBER}\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s+{NUMBER}\s+slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
NOTE = re.compile(r"^\s+\((.+)\)$")
HEADER = re.compile(r"^\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")

# the labelled steps a path may hold besides its pins
LAUNCH_STEPS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
                "input external delay", "time borrowed from startpoint"}
CAPTURE_STEPS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
                 "clock uncertainty", "clock reconvergence pessimism", "output external delay",
                 "library setup time", "library hold time", "library recovery time", "library removal time",
                 "clock gating setup time", "clock gating hold time", "max_delay", "min_delay",
                 "time borrowed from endpoint", "cycle adjustment"}


class Unparsed(Exception):
    pass


def split_paths(text, source):
    paths = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{source}:{number}"
        if line.startswith("Startpoint: "):
            if current is not None:
                raise Unparsed(f"{where}: new path before the slack of the one before")
            current = {"where": where, "lines": []}
        if current is None:
            if line.strip():
                raise Unparsed(f"{where}: text outside a path: {line.strip()}")
            continue
        current["lines"].append((where, line))
        if SLACK.match(line):
            paths.append(current)
            current = None
    if current is not None:
        raise Unparsed(f"{current['where']}: path ends before its slack (truncated report)")
    return paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(block):
    path = {"start": None, "end": None, "group": None, "type": None}
    section = "head"
    launch, capture = [], []
    arrival = required = slack = None
    pending_note = None
    for where, line in block["lines"]:
        if section == "head":
            match = POINT.match(line)
            if match:
                key = "start" if match.group(1) == "Startpoint" else "end"
                path[key] = match.group(2)
                path[key + "_kind"] = match.group(3)
                pending_note = key if match.group(3) is None else None
                continue
            match = NOTE.match(line)
            if match and pending_note:
                path[pending_note + "_kind"] = match.group(1)
                pending_note = None
                continue
            if line.startswith("Path Group: "):
                path["group"] = line[len("Path Group: "):]
                continue
            if line.startswith("Path Type: "):
                path["type"] = line[len("Path Type: "):]
                continue
            if not line.strip() or RULE.match(line):
                continue
            if HEADER.match(line):
                section = "launch"
                continue
            raise Unparsed(f"{where}: unexpected header line: {line.strip()}")

        if RULE.match(line):
            section = "summary" if section in ("capture", "summary") else section
            continue
        if not line.strip():
            if section == "launch" and arrival is not None:
                section = "capture"
            continue
        match = TOTAL.match(line)
        if match:
            value, label = float(match.group(1)), match.group(2)
            if label == "data arrival time" and section == "launch":
                arrival = value
            elif label == "data required time" and section == "capture":
                required = value
            elif section != "summary":
                raise Unparsed(f"{where}: {label} out of place")
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            continue
        if section == "summary":
            raise Unparsed(f"{where}: unexpected summary line: {line.strip()}")
        rows = launch if section == "launch" else capture
        match = EDGE.match(line)
        if match:
            rows.append(("edge", float(match.group(1)), float(match.group(2)), match.group(3)))
            continue
        match = PIN.match(line)
        if match:
            rows.append(("pin", float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
            continue
        match = NET.match(line)
        if match:
            rows.append(("net", match.group(1)))
            continue
        match = STEP.match(line)
        if match and match.group(3) in (LAUNCH_STEPS if section == "launch" else CAPTURE_STEPS):
            rows.append(("step", float(match.group(1)), float(match.group(2)), match.group(3)))
            continue
        raise Unparsed(f"{where}: unparsed line: {line.strip()}")

    for key in ("start", "end", "group", "type"):
        if path[key] is None:
            raise Unparsed(f"{block['where']}: path without {key}")
    if arrival is None or required is None or slack is None:
        raise Unparsed(f"{block['where']}: path without arrival, required time or slack")
    if path["type"] not in ("max", "min"):
        raise Unparsed(f"{block['where']}: path type {path['type']}")
    margin = required - arrival if path["type"] == "max" else arrival - required
    if abs(margin - slack) > 0.01:
        raise Unparsed(f"{block['where']}: slack {slack} does not follow from {required} and {arrival}")
    path["slack"] = slack
    path.update(launch_side(launch, path, block["where"]))
    path.update(capture_side(capture, block["where"]))
    path["skew"] = (None if path["capture_latency"] is None or path["launch_latency"] is None
                    else path["capture_latency"] - path["launch_latency"])
    return path


def launch_side(rows, path, where):
    edge = next((row[2] for row in rows if row[0] == "edge"), 0.0)
    external = next((index for index, row in enumerate(rows) if row[0] == "step" and row[3] == "input external delay"), None)
    start = path["start"]
    first = None
    for index, row in enumerate(rows):
        if row[0] == "pin" and (external is None or index > external) and (row[3] == start or row[3].startswith(start + "/")):
            first = index
            break
    if first is None:
        raise Unparsed(f"{where}: no pin of startpoint {start} in the launch path")

    # a register starts at its clock pin, a port after the clock of its reference pin
    if external is None:
        latency = rows[first][2] - edge
    else:
        before = [row for row in rows[:external] if row[0] == "pin"]
        network = [row for row in rows[:external] if row[0] == "step" and row[3].startswith("clock network delay")]
        latency = before[-1][2] - edge if before else (network[-1][1] if network else 0.0)

    stage = wire = None
    net = None
    previous = rows[first][3] if external is None else None
    for row in rows[first if external is not None else first + 1:]:
        if row[0] == "net":
            net = row[1]
            continue
        if row[0] != "pin":
            raise Unparsed(f"{where}: step {row[3]} inside the data path")
        delay, pin, cell = row[1], row[3], row[4]
        if cell == "in" or (previous is not None and cell != "out" and instance_of(pin) == instance_of(previous)):
            if stage is None or delay > stage[0]:
                stage = (delay, pin, "input driver" if cell == "in" else cell)
        else:
            if net is None:
                raise Unparsed(f"{where}: wire into {pin} without a net")
            if wire is None or delay > wire[0]:
                wire = (delay, pin, net)
        previous = pin
    if stage is None or wire is None:
        raise Unparsed(f"{where}: data path without a stage or a wire")
    return {"launch_latency": latency, "stage": stage, "wire": wire, "end_pin": previous}


def capture_side(rows, where):
    edges = [row for row in rows if row[0] == "edge"]
    crpr = sum(row[1] for row in rows if row[0] == "step" and row[3] == "clock reconvergence pessimism")
    if not edges:
        # a max or min delay that ignores clock latency has no capture clock
        if not any(row[0] == "step" and row[3] in ("max_delay", "min_delay") for row in rows):
            raise Unparsed(f"{where}: capture side without a clock edge or a path delay")
        return {"capture_latency": None, "crpr": crpr}
    edge = edges[0][2]
    pins = [row for row in rows if row[0] == "pin"]
    network = [row for row in rows if row[0] == "step" and row[3].startswith("clock network delay")]
    latency = pins[-1][2] - edge if pins else (network[-1][1] if network else 0.0)
    return {"capture_latency": latency, "crpr": crpr}


def read_report(file, count):
    if not os.path.isfile(file):
        raise Unparsed(f"{file}: missing")
    with open(file, errors="replace") as handle:
        text = handle.read()
    paths = sorted((parse_path(block) for block in split_paths(text, file)), key=lambda path: path["slack"])
    if len(paths) < count:
        raise Unparsed(f"{file}: {len(paths)} paths, {count} wanted")
    return paths[:count]


def session(options, mode, corner, checks):
    log = f"{options.work}/{mode}_{corner}.log"
    environment = {
        "MODE": mode, "CORNER": corner, "CHECKS": checks,
        "LIBS": options.slow_libs if corner == "SS" else options.fast_libs,
        "NETLIST": options.netlist, "TOP": options.top, "SPEF": options.spef,
        "SDC": options.func_sdc if mode == "func" else options.shift_sdc,
        "OUT": options.work, "PATHS": str(options.paths),
    }
    command = " ".join(f"{key}={shlex.quote(value)}" for key, value in environment.items())
    with open(log, "w") as handle:
        try:
            status = subprocess.run(f"{command} {options.sta} checks/worst_paths.tcl", shell=True,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=options.seconds).returncode
        except subprocess.TimeoutExpired:
            return log, None, f"timed out after {options.seconds} s"
    with open(log, errors="replace") as handle:
        text = handle.read()
    if status != 0 or "worst paths: done" not in text:
        return log, None, f"exit status {status}"
    return log, {name: float(value) for name, value in FIGURE.findall(text)}, None


def name_or_dash(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def row_of(layout, mode, check, corner, rank, path):
    return {
        "layout": layout, "mode": mode, "check": check, "corner": corner, "rank": rank,
        "start": path["start"], "end": path["end"], "end_pin": path["end_pin"], "group": path["group"],
        "slack_ps": f"{path['slack']:.1f}",
        "stage_ps": f"{path['stage'][0]:.1f}", "stage_pin": path["stage"][1], "stage_cell": path["stage"][2],
        "wire_ps": f"{path['wire'][0]:.1f}", "wire_pin": path["wire"][1], "wire_net": path["wire"][2],
        "launch_latency_ps": name_or_dash(path["launch_latency"]),
        "capture_latency_ps": name_or_dash(path["capture_latency"]),
        "skew_ps": name_or_dash(path["skew"]), "crpr_ps": f"{path['crpr']:.1f}",
    }


def parse_only(files, count):
    for file in files:
        for rank, path in enumerate(read_report(file, count), 1):
            row = row_of("-", "-", "-", "-", rank, path)
            print(f"{rank} {row['start']} -> {row['end']} slack {row['slack_ps']} stage {row['stage_ps']} "
                  f"({row['stage_cell']} {row['stage_pin']}) wire {row['wire_ps']} ({row['wire_net']}) skew {row['skew_ps']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parse", nargs="+", help="only tabulate these path reports")
    parser.add_argument("--sta", help="timer command up to its script")
    parser.add_argument("--layout")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--top")
    parser.add_argument("--slow-libs")
    parser.add_argument("--fast-libs")
    parser.add_argument("--func-sdc")
    parser.add_argument("--shift-sdc")
    parser.add_argument("--signoff", help="sign-off's report.json of the same layout")
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--work")
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    if options.parse:
        try:
            parse_only(options.parse, options.paths)
        except Unparsed as error:
            print(f"FAIL worst_paths: {error}")
            return 1
        return 0

    required = ["sta", "layout", "netlist", "spef", "top", "slow_libs", "fast_libs", "func_sdc", "shift_sdc", "signoff", "work"]
    missing = [f"--{name.replace('_', '-')}" for name in required if getattr(options, name) is None]
    if missing:
        parser.error(f"missing {' '.join(missing)}")

    # inputs first, so a missing file never reaches the timer
    inputs = [options.netlist, options.spef, options.func_sdc, options.shift_sdc, options.signoff]
    inputs += options.slow_libs.split() + options.fast_libs.split()
    absent = [file for file in inputs if not os.path.isfile(file)]
    if absent:
        print(f"FAIL worst_paths {options.layout}: missing {' '.join(absent)}")
        return 1
    with open(options.signoff) as handle:
        signoff = json.load(handle).get("figures", {})
    os.makedirs(options.work, exist_ok=True)
    views = os.path.join(os.path.dirname(os.path.abspath(options.work)), "liberty")
    try:
        options.slow_libs = gate_views(options.slow_libs, views)
        options.fast_libs = gate_views(options.fast_libs, views)
    except ValueError as error:
        print(f"FAIL worst_paths {options.layout}: {error}")
        return 1

    failures = []
    figures = {}
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(session, options, *entry) for entry in SESSIONS]
        for (mode, corner, checks), job in zip(SESSIONS, jobs):
            log, found, error = job.result()
            if error:
                failures.append(f"{mode} at {corner} could not run ({error}, see {log})")
                continue
            for check in checks.split():
                if f"{check}_slack_ps" not in found:
                    failures.append(f"{mode} at {corner} gave no {check} slack, see {log}")
                    continue
                figures[(check, mode, corner)] = found[f"{check}_slack_ps"]
                try:
                    paths = read_report(f"{options.work}/{check}_{mode}_{corner}.paths", options.paths)
                except Unparsed as error:
                    failures.append(str(error))
                    continue
                if abs(paths[0]["slack"] - found[f"{check}_slack_ps"]) > 0.01:
                    failures.append(f"{check} {mode} {corner}: worst reported path {paths[0]['slack']} ps, "
                                    f"worst slack {found[f'{check}_slack_ps']} ps")
                if check == "hold" and corner == "SS":
                    continue
                rows += [row_of(options.layout, mode, check, corner, rank, path) for rank, path in enumerate(paths, 1)]

    # against sign-off's own slacks of the same layout
    for (check, mode, corner), value in sorted(figures.items()):
        name = SIGNOFF_FIGURES[(check, corner)].format(mode=mode)
        print(f"FIGURE worst_{check}_slack_ps_{mode}_{corner} {value:.1f}")
        if name not in signoff:
            failures.append(f"sign-off report has no {name}")
            continue
        theirs = signoff[name] * 1000.0
        print(f"  sign-off {name} {theirs:.1f} ps, difference {value - theirs:+.1f} ps")
        if abs(value - theirs) > options.tolerance_ps:
            failures.append(f"{check} {mode} {corner} {value:.1f} ps against sign-off's {theirs:.1f} ps")

    if rows:
        with open(f"{options.work}/paths.csv", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        for row in rows:
            print(f"{row['mode']:5} {row['check']:5} {row['corner']} {row['rank']} {row['slack_ps']:>8} "
                  f"{row['start']} -> {row['end']} | stage {row['stage_ps']} {row['stage_cell']} {row['stage_pin']} "
                  f"| wire {row['wire_ps']} {row['wire_net']} | skew {row['skew_ps']} crpr {row['crpr_ps']}")

    label = f"{options.netlist}, {options.spef}"
    if failures:
        print(f"FAIL worst_paths {options.layout}: {'; '.join(failures)} ({label})")
        return 1
    print(f"PASS worst_paths {options.layout}: {len(rows)} paths in {options.work}/paths.csv, "
          f"within {options.tolerance_ps:g} ps of sign-off ({label})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
