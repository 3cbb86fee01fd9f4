#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

DECLARATION = re.compile(r"(input|output|inout|wire|assign|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
STANDARD_CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        raise ValueError(f"no SIZE in {' '.join(paths)}")
    return sizes


def read_netlist(path, sizes):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*(?:\([^;]*\))?\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise ValueError(f"{path}: no module")

    level = {"cells": 0, "slvt": 0, "spares": {}}
    for module, body in modules:
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: module {module}: cannot read '{statement[:80]}'")
            master, name = match.groups()
            cell = STANDARD_CELL.fullmatch(master)
            if not cell:
                if name.startswith("spare"):
                    raise ValueError(f"{path}: spare {name} is a {master}, not a standard cell")
                continue
            kind, flavour = cell.groups()
            if any(fnmatch.fnmatchcase(kind, pattern) for pattern in PHYSICAL):
                continue
            level["cells"] += 1
            if flavour == "SL":
                level["slvt"] += 1
            if not name.startswith("spare"):
                continue
            if master not in sizes:
                raise ValueError(f"{path}: no SIZE for {master} (spare {name}) in the LEFs")
            entry = level["spares"].setdefault(kind, {"R": 0, "L": 0, "SL": 0, "area": 0.0})
            entry[flavour] += 1
            entry["area"] += sizes[master]

    if not level["cells"]:
        raise ValueError(f"{path}: no standard cells")
    if not level["spares"]:
        raise ValueError(f"{path}: no spare cells (instances named spare*)")
    return level


def list_table(rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Spare cells of each level's netlist as reStructuredText tables.")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH of a final netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF with the SIZE of each cell")
    options = parser.parse_args()

    try:
        sizes = read_sizes(options.lef)
        levels = {}
        for entry in options.netlist:
            name, separator, path = entry.partition("=")
            if not separator or not name or not path:
                raise ValueError(f"--netlist {entry} is not LEVEL=PATH")
            levels[name] = (path, read_netlist(path, sizes))
    except OSError as error:
        print(f"spare_table: {error.filename}: {error.strerror}", file=sys.stderr)
        return 1
    except ValueError as error:
        print(f"spare_table: {error}", file=sys.stderr)
        return 1

    # RVT gets a column only when a spare uses it
    flavours = [flavour for flavour in FLAVOURS
                if flavour != "R" or any(entry["R"] for path, level in levels.values() for entry in level["spares"].values())]
    kinds = sorted({kind for path, level in levels.values() for kind in level["spares"]})

    sources = ", ".join(f"{path} ({name})" for name, (path, level) in levels.items())
    netlists = "netlists" if len(levels) > 1 else "netlist"
    lefs = ", ".join(os.path.basename(path) for path in options.lef)
    print(f"Counted from the final {netlists} {sources}, with cell areas from {lefs}. "
          f"Spare cells are the instances named spare*, tie cells included.")
    print()

    header = ["kind"]
    for name in levels:
        header += [f"{name} {FLAVOURS[flavour]}" for flavour in flavours] + [f"{name} area (um2)"]
    rows = [header]
    for kind in kinds:
        row = [kind]
        for path, level in levels.values():
            entry = level["spares"].get(kind, {"R": 0, "L": 0, "SL": 0, "area": 0.0})
            row += [entry[flavour] for flavour in flavours] + [f"{entry['area']:.2f}"]
        rows.append(row)
    total = ["all kinds"]
    for path, level in levels.values():
        total += [sum(entry[flavour] for entry in level["spares"].values()) for flavour in flavours]
        total.append(f"{sum(entry['area'] for entry in level['spares'].values()):.2f}")
    rows.append(total)
    print(list_table(rows))
    print()

    rows = [["level", "spare cells", "spare area (um2)", "share of standard cells (%)", "share of SLVT cells (%)"]]
    for name, (path, level) in levels.items():
        spares = level["spares"].values()
        count = sum(entry[flavour] for entry in spares for flavour in FLAVOURS)
        slvt = sum(entry["SL"] for entry in spares)
        slvt_share = f"{100.0 * slvt / level['slvt']:.1f}" if level["slvt"] else "no SLVT cells"
        rows.append([name, count, f"{sum(entry['area'] for entry in spares):.2f}",
                     f"{100.0 * count / level['cells']:.2f}", slvt_share])
    print(list_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
