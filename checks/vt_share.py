#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_([A-Za-z]+)\s+\S", re.M)
FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt"}
PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]


def count(path):
    with open(path) as handle:
        text = handle.read()
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    for cell, suffix in INSTANCE.findall(text):
        if any(fnmatch.fnmatch(cell, pattern) for pattern in PHYSICAL):
            continue
        if suffix not in FLAVOURS:
            raise ValueError(f"{path}: cell {cell}_ASAP7_75t_{suffix} has no known threshold flavour")
        counts[FLAVOURS[suffix]] += 1
    if not sum(counts.values()):
        raise ValueError(f"{path}: no standard cells found")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=PATH")
    parser.add_argument("--copies", action="append", default=[], help="LEVEL=N, instances of a level in the design")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    options = parser.parse_args()

    copies = {level: int(number) for level, number in (entry.split("=") for entry in options.copies)}
    total = dict.fromkeys(FLAVOURS.values(), 0)
    over = []
    try:
        for entry in options.netlist:
            level, path = entry.split("=", 1)
            counts = count(path)
            cells = sum(counts.values())
            share = 100.0 * counts["slvt"] / cells
            print(f"{level}: {cells} cells in {path}, "
                  + ", ".join(f"{counts[name]} {name}" for name in FLAVOURS.values()))
            print(f"FIGURE slvt_pct_{level} {share:.1f}")
            if share > options.limit:
                over.append(f"{level} {share:.1f}%")
            for name in total:
                total[name] += counts[name] * copies.get(level, 1)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    cells = sum(total.values())
    share = 100.0 * total["slvt"] / cells
    print(f"FIGURE slvt_pct_design {share:.1f}")
    if share > options.limit:
        over.append(f"design {share:.1f}%")
    if over:
        print(f"FAIL slvt_share: over {options.limit:g}% of cells: {', '.join(over)}")
        return 1
    print(f"PASS slvt_share: {share:.1f}% of the design's {cells} cells are SLVT, each level at most {options.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
