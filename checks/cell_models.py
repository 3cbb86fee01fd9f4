#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", re.M)
GROUP = re.compile(r"^\s*([a-z_]+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*([a-z_]+)\s*:\s*"?([^";]*)"?\s*;')
FUNCTION_TEXT = re.compile(r"^[A-Za-z0-9_ ()!*+^]+$")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        cell = None
        stack = []
        with open_text(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        name = name.strip('"')
                        cell = {"name": name, "pins": {}, "ff": None, "icg": False} if name in wanted else None
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        cell["pins"][name.strip('"')] = {}
                    elif cell is not None and kind == "ff" and len(stack) == 3:
                        cell["ff"] = {"state": [part.strip() for part in name.split(",")]}
                    elif cell is not None and kind in ("latch", "statetable") and len(stack) == 3:
                        cell["icg"] = True
                    if line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    if len(stack) == 3 and stack[-1][0] == "pin":
                        pin = cell["pins"][stack[-1][1].strip('"')]
                        if key in ("direction", "function"):
                            pin[key] = value.strip()
                    elif len(stack) == 3 and stack[-1][0] == "ff":
                        if key in ("clocked_on", "next_state"):
                            cell["ff"][key] = value.strip()
                    elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["icg"] = True
                if line.rstrip().endswith("}") and stack:
                    kind, _ = stack.pop()
                    if kind == "cell" and cell is not None:
                        cells[cell["name"]] = cell
                        cell = None
    return cells


def expression(text, cell):
    if not FUNCTION_TEXT.match(text):
        raise ValueError(f"{cell}: function '{text}' is not understood")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def model(cell):
    name = cell["name"]
    ports = []
    body = []
    for pin, attributes in sorted(cell["pins"].items()):
        direction = attributes.get("direction")
        if direction not in ("input", "output"):
            raise ValueError(f"{name}: pin {pin} has direction '{direction}'")
        ports.append(f"  {direction} {pin}")
        if direction == "output":
            if "function" not in attributes:
                raise ValueError(f"{name}: output {pin} has no function")
            body.append(f"  assign {pin} = {expression(attributes['function'], name)};")

    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["state"]
        clock = ff.get("clocked_on", "")
        if not re.fullmatch(r"!?[A-Za-z0-9_]+", clock):
            raise ValueError(f"{name}: clock '{clock}' is not understood")
        edge = "negedge" if clock.startswith("!") else "posedge"
        body.insert(0, f"  reg {state};")
        body.insert(1, f"  wire {inverse} = ~{state};")
        body.insert(2, f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(ff['next_state'], name)};")

    return "\n".join([f"module {name} (", ",\n".join(ports), ");"] + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--own", action="append", default=[], help="cells with a hand-written model")
    parser.add_argument("--physical", action="append", default=[], help="cells without signal pins, such as taps")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    wanted = set()
    for path in options.netlist:
        with open(path) as handle:
            wanted.update(CELL_NAME.findall(handle.read()))
    wanted -= set(options.own)
    physical = {name for name in wanted if any(fnmatch.fnmatch(name, pattern) for pattern in options.physical)}
    wanted -= physical

    cells = read_cells(options.lib, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"FAIL cell_models: no Liberty cell for {', '.join(missing[:5])}")
        return 1

    models = [f"module {name} ();\nendmodule\n" for name in sorted(physical)]
    for name in sorted(cells):
        cell = cells[name]
        if cell["icg"]:
            print(f"FAIL cell_models: {name} is a clock gate or latch and needs its own model")
            return 1
        try:
            models.append(model(cell))
        except ValueError as error:
            print(f"FAIL cell_models: {error}")
            return 1

    with open(options.output, "w") as handle:
        handle.write("\n".join(models))
    print(f"{len(models)} cell models from {len(options.lib)} Liberty files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
