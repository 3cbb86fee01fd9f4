#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL drop_in: {message}")
    sys.exit(1)


def statements(text, section, path):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.S | re.M)
    if not match:
        fail(f"no {section} section in {path}")
    body = [" ".join(s.split()) for s in match.group(2).split(";")]
    body = [s for s in body if s]
    if len(body) != int(match.group(1)):
        fail(f"{section} of {path} declares {match.group(1)} entries and holds {len(body)}")
    return body


def read_layout(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    if not units or not die:
        fail(f"no units or outline in {path}")
    pins = {}
    for entry in statements(text, "PINS", path):
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 2:
            fail(f"unparsed pin in {path}: {entry[:80]}")
        # the net behind a scan output is named by synthesis
        pins[fields[1]] = re.sub(r" \+ NET \S+", "", entry)
    macros = {}
    for entry in statements(text, "COMPONENTS", path):
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            fail(f"unparsed component in {path}: {entry[:80]}")
        # fixed standard cells (taps, fill, spare cells) are not blocks
        if "+ FIXED" in entry and "_ASAP7_75t_" not in fields[2]:
            place = re.search(r"\+ FIXED \( -?\d+ -?\d+ \) \w+", entry)
            macros[fields[1]] = (fields[2], place.group(0))
    return units.group(1), die.group(1), pins, macros


def main():
    parser = argparse.ArgumentParser(description="outline, pins, supply pins and fixed blocks of a layout against another")
    parser.add_argument("--name", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--grade", required=True)
    args = parser.parse_args()

    base_units, base_die, base_pins, base_macros = read_layout(args.base)
    units, die, pins, macros = read_layout(args.grade)
    faults = []
    if units != base_units:
        faults.append(f"database units {units} against {base_units}")
    if die != base_die:
        faults.append(f"outline {die} against {base_die}")
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} missing")
        elif name not in base_pins:
            faults.append(f"pin {name} added")
        elif pins[name] != base_pins[name]:
            faults.append(f"pin {name} differs")
    if not base_macros:
        fail(f"no fixed block or macro in {args.base}")
    for name in sorted(set(base_macros) | set(macros)):
        if macros.get(name) != base_macros.get(name):
            faults.append(f"fixed instance {name}: {macros.get(name)} against {base_macros.get(name)}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{args.name}: {len(faults)} differences from {args.base}")
    print(f"PASS drop_in {args.name}: outline, {len(pins)} pins and {len(macros)} fixed instances equal to {args.base}")


if __name__ == "__main__":
    main()
