#!/usr/bin/env python3
import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys

from gate_views import gate_views

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)", re.M)

# mode, corner and the checks timed there; setup at the slow corner only
SESSIONS = [
    ("func", "SS", "setup hold"),
    ("func", "FF", "hold"),
    ("shift", "SS", "setup hold"),
    ("shift", "FF", "hold"),
]


def session(options, mode, corner, checks):
    log = f"{options.work}/{mode}_{corner}.log"
    libs = options.slow_libs if corner == "SS" else options.fast_libs
    environment = {
        "MODE": mode, "CORNER": corner, "CHECKS": checks, "LIBS": libs,
        "NETLISTS": " ".join(options.netlist), "TOP": options.top, "SPEFS": " ".join(options.spef),
        "SDC": options.func_sdc if mode == "func" else options.shift_sdc, "OUT": options.work,
        "BLOCK": options.block,
    }
    if mode == "func":
        environment["PORT_REGISTERS"] = options.port_registers
    command = " ".join(f"{key}={shlex.quote(value)}" for key, value in environment.items())
    with open(log, "w") as handle:
        try:
            status = subprocess.run(f"{command} {options.sta} checks/flat_timing.tcl", shell=True,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=options.seconds).returncode
        except subprocess.TimeoutExpired:
            return log, None, f"timed out after {options.seconds} s"
    with open(log, errors="replace") as handle:
        text = handle.read()
    if status != 0 or "flat timing: done" not in text:
        return log, None, f"exit status {status}"
    return log, {name: float(value) for name, value in FIGURE.findall(text)}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", required=True, help="timer command up to its script")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--spef", nargs="*", default=[], help="PATH=FILE, an empty PATH for the top")
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--port-registers", required=True)
    parser.add_argument("--skew-limit-ps", type=float, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--sessions", help="MODE:CORNER,... to time only these")
    options = parser.parse_args()

    try:
        options.slow_libs = gate_views(options.slow_libs, f"{options.work}/liberty")
        options.fast_libs = gate_views(options.fast_libs, f"{options.work}/liberty")
    except (OSError, ValueError) as error:
        print(f"FAIL flat_timing: {error}")
        sys.exit(1)

    sessions = SESSIONS
    if options.sessions:
        wanted = {tuple(entry.split(":")) for entry in options.sessions.split(",")}
        sessions = [entry for entry in SESSIONS if entry[:2] in wanted]

    figures = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(session, options, *entry) for entry in sessions]
        for (mode, corner, checks), job in zip(sessions, jobs):
            log, found, error = job.result()
            if error:
                failures.append(f"{mode} at {corner} could not run ({error}, see {log})")
                continue
            figures.update(found)
            for check in checks.split():
                if f"flat_{check}_slack_ns_{mode}_{corner}" not in found:
                    failures.append(f"{mode} at {corner} gave no {check} slack, see {log}")

    for name in sorted(figures):
        print(f"FIGURE {name} {figures[name]:g}")
    for name, value in figures.items():
        if name.startswith("flat_") and "_slack_ns_" in name and value < 0:
            failures.append(f"{name.replace('flat_', '').replace('_slack_ns_', ' ')} {value * 1000:.1f} ps")
    skew = figures.get("port_register_skew_ps_SS")
    if skew is None:
        failures.append("no port register skew")
    elif skew > options.skew_limit_ps:
        failures.append(f"port registers up to {skew:.1f} ps from their copy's mean")

    if failures:
        print(f"FAIL flat_timing: {'; '.join(failures)} ({options.label})")
        return 1
    worst_setup = min(value for name, value in figures.items() if name.startswith("flat_setup_slack"))
    worst_hold = min(value for name, value in figures.items() if name.startswith("flat_hold_slack"))
    print(f"PASS flat_timing: setup {worst_setup * 1000:.1f} ps, hold {worst_hold * 1000:.1f} ps worst over both modes, "
          f"port registers within {skew:.1f} ps of their copy's mean ({options.label})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
