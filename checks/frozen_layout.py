#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL frozen_layout: {message}")
    sys.exit(1)


def statements(text, section):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.S | re.M)
    if not match:
        fail(f"no {section} section")
    count = int(match.group(1))
    body = [s.strip() for s in match.group(2).split(";")]
    body = [" ".join(s.split()) for s in body if s]
    if len(body) != count:
        fail(f"{section} declares {count} entries and holds {len(body)}")
    return body


def read_layout(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    die = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    if not die:
        fail(f"no DIEAREA in {path}")
    components = {}
    for entry in statements(text, "COMPONENTS"):
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 3:
            fail(f"unparsed component in {path}: {entry[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)( \( -?\d+ -?\d+ \) \w+)?", entry)
        if not place:
            fail(f"component without placement in {path}: {fields[1]}")
        components[fields[1]] = (fields[2], place.group(0))
    pins = {}
    for entry in statements(text, "PINS"):
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 2:
            fail(f"unparsed pin in {path}: {entry[:80]}")
        pins[fields[1]] = entry
    clocks = {}
    for entry in statements(text, "NETS"):
        fields = entry.split()
        if fields[0] != "-" or len(fields) < 2:
            fail(f"unparsed net in {path}: {entry[:80]}")
        if "+ USE CLOCK" in entry:
            clocks[fields[1]] = entry
    if not clocks:
        fail(f"no clock net in {path}")
    return die.group(1), components, pins, clocks


def compare(kind, base, revision):
    missing = sorted(set(base) - set(revision))
    added = sorted(set(revision) - set(base))
    changed = sorted(name for name in set(base) & set(revision) if base[name] != revision[name])
    problems = []
    for label, names in (("missing", missing), ("added", added), ("changed", changed)):
        if names:
            problems.append(f"{len(names)} {kind} {label} (first {names[0]})")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    args = parser.parse_args()

    base = read_layout(args.base)
    revision = read_layout(args.revision)
    problems = []
    if base[0] != revision[0]:
        problems.append(f"outline {base[0]} became {revision[0]}")
    problems += compare("components", base[1], revision[1])
    problems += compare("pins", base[2], revision[2])
    problems += compare("clock nets", base[3], revision[3])
    if problems:
        fail("; ".join(problems))
    print(f"PASS frozen_layout: {args.revision} keeps the outline, {len(base[2])} pins, "
          f"{len(base[1])} components and {len(base[3])} clock nets of {args.base}")


if __name__ == "__main__":
    main()
