#!/usr/bin/env python3
import argparse
import json
import re
import sys

PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run ({check.get('status')})")

    # one item a supply net where the report gives them, else the worst net for every rail
    rails = {}
    for item in check.get("items", []):
        found = PERCENT.search(item.get("text", ""))
        if found:
            rails[item["name"].split("/")[-1]] = float(found.group(1))
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not rails and figure is None:
        raise ValueError(f"{path}: no ir_drop_pct")
    if figure is not None and rails and abs(max(rails.values()) - float(figure)) > 0.01:
        raise ValueError(f"{path}: worst rail {max(rails.values())}% but ir_drop_pct {figure}%")
    return rails, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="the partition's sign-off report")
    parser.add_argument("--top", required=True, help="the top's sign-off report")
    parser.add_argument("--limit", type=float, required=True, help="drop of both levels together, percent of the supply")
    options = parser.parse_args()

    try:
        partition_rails, partition_worst = drops(options.partition)
        top_rails, top_worst = drops(options.top)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL ir_split: {error}")
        return 1

    names = sorted(set(partition_rails) | set(top_rails)) or ["worst"]
    over = []
    for name in names:
        partition = partition_rails.get(name, partition_worst)
        top = top_rails.get(name, top_worst)
        if partition is None or top is None:
            print(f"FAIL ir_split: rail {name} is missing from one report")
            return 1
        total = float(partition) + float(top)
        print(f"{name}: partition {float(partition):.2f}% + top {float(top):.2f}% = {total:.2f}%")
        print(f"FIGURE ir_drop_sum_{name}_pct {total:.2f}")
        if total > options.limit:
            over.append(f"{name} {total:.2f}%")
    if over:
        print(f"FAIL ir_split: over {options.limit:g}% of the supply: {', '.join(over)}")
        return 1
    print(f"PASS ir_split: partition and top drops add up to at most {options.limit:g}% on {', '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
