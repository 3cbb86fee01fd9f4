#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)", re.M)
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
ANNOTATED = re.compile(r"^vcd\s+(\d+)\s*$", re.M)
UNANNOTATED = re.compile(r"^unannotated\s+(\d+)\s*$", re.M)


class CheckError(Exception):
    pass


def run(command, log, seconds):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"timed out after {seconds} s, see {log}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if status != 0:
        raise CheckError(f"exit status {status}, see {log}")
    return text


def simulate(options, test, log, extra=""):
    command = f"{options.simulate} {' '.join(options.files)} +test={test} {extra}"
    text = run(command, log, options.seconds)
    if "BENCH FAIL" in text or "FAIL power_window" in text:
        raise CheckError(f"+test={test} failed on the netlists, see {log}")
    if not extra and "BENCH PASS" not in text:
        raise CheckError(f"+test={test} did not pass on the netlists, see {log}")
    if extra and "dumped" not in text:
        raise CheckError(f"+test={test} ended before its window, see {log}")
    return {name: float(value) for name, value in FIGURE.findall(text)}


def power(options, vcd, log):
    environment = (f"LIBS={shlex.quote(' '.join(options.lib))} NETLISTS={shlex.quote(' '.join(options.netlist))} "
                   f"TOP={options.top} SDC={options.sdc} SPEFS={shlex.quote(' '.join(options.spef))} "
                   f"SCOPE={options.scope} VCD={vcd}")
    text = run(f"{environment} {options.sta} checks/power.tcl", log, options.seconds)
    groups = {name: [float(value) for value in values] for name, *values in GROUP.findall(text)}
    annotated = ANNOTATED.search(text)
    unannotated = UNANNOTATED.search(text)
    if "Total" not in groups or not annotated or not unannotated:
        raise CheckError(f"no power report in {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins
    if share < options.annotated:
        raise CheckError(f"activity on {share:.1f}% of the pins only, see {log}")
    cells = groups["Total"][3] - groups.get("Macro", [0] * 4)[3] - groups.get("Pad", [0] * 4)[3]
    return 1000.0 * cells, 1000.0 * groups.get("Macro", [0] * 4)[3], share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command up to its source files")
    parser.add_argument("--sta", required=True, help="timer command up to its script")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--spef", nargs="*", default=[], help="PATH=FILE, an empty PATH for the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--load-cycles", type=int, required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest idle share of full load in percent")
    parser.add_argument("--annotated", type=float, default=95.0, help="least share of pins with activity")
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--label", required=True)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    work = options.work
    try:
        # windows from whole runs, which must pass on the netlists
        load = simulate(options, "workload", f"{work}/workload.log")
        idle = simulate(options, "idle", f"{work}/idle.log")
        if "workload_from_ns" in load:
            load_from, load_to = load["workload_from_ns"], load["workload_to_ns"]
        elif "load_from_ns" in load:
            load_from, load_to = load["load_from_ns"], load["load_to_ns"]
        else:
            raise CheckError("the workload run gives no full-load window")
        if "idle_from_ns" not in idle:
            raise CheckError("the idle run gives no idle window")
        span = options.load_cycles * options.period_ns
        if load_to - load_from < span:
            raise CheckError(f"full-load window of {load_to - load_from:.0f} ns is shorter than {span:.0f} ns")
        middle = (load_from + load_to) / 2.0
        windows = {
            "load": ("workload", middle - span / 2.0, middle + span / 2.0),
            "idle": ("idle", idle["idle_from_ns"], idle["idle_to_ns"]),
        }
        for name, (test, start, end) in windows.items():
            print(f"{name}: +test={test} from {start:.0f} to {end:.0f} ns")
            simulate(options, test, f"{work}/{name}_dump.log",
                     f"+vcd={work}/{name}.vcd +from_ns={start:.3f} +to_ns={end:.3f}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {name: pool.submit(power, options, f"{work}/{name}.vcd", f"{work}/{name}_power.log")
                    for name in windows}
            results = {name: job.result() for name, job in jobs.items()}
    except CheckError as error:
        print(f"FAIL idle_power: {error}")
        return 1
    finally:
        for name in ("load", "idle"):
            if os.path.exists(f"{work}/{name}.vcd"):
                os.remove(f"{work}/{name}.vcd")

    load_mw, load_macro_mw, load_annotated = results["load"]
    idle_mw, idle_macro_mw, idle_annotated = results["idle"]
    share = 100.0 * idle_mw / load_mw
    print(f"FIGURE load_cell_power_mw {load_mw:.2f}")
    print(f"FIGURE idle_cell_power_mw {idle_mw:.2f}")
    print(f"FIGURE load_macro_power_mw {load_macro_mw:.2f}")
    print(f"FIGURE idle_macro_power_mw {idle_macro_mw:.2f}")
    print(f"FIGURE idle_power_pct {share:.1f}")
    print(f"activity on {load_annotated:.1f}% and {idle_annotated:.1f}% of the pins")
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"{verdict} idle_power: idle standard-cell power {idle_mw:.2f} mW is {share:.1f}% of full load "
          f"{load_mw:.2f} mW (limit {options.limit:g}%), {options.label}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
