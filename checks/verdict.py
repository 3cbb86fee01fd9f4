#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("FAIL verdict: usage: verdict.py NAME LOG STATUS")
        return 1
    name, log, status = sys.argv[1], sys.argv[2], sys.argv[3]

    try:
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {name}: no log ({error.strerror})")
        return 1

    results = [line for line in lines if re.match(rf"(PASS|FAIL) {re.escape(name)}\b", line)]
    for line in lines:
        if line.startswith("FIGURE "):
            print(line)
    for line in results:
        print(line)

    if status != "0":
        reason = "timed out" if status == "124" else f"exit status {status}"
        print(f"FAIL {name}: {reason}, see {log}")
        for line in lines[-10:]:
            print(f"  {line}")
        return 1
    if not results:
        print(f"FAIL {name}: no result line in {log}")
        for line in lines[-10:]:
            print(f"  {line}")
        return 1
    if any(line.startswith("FAIL") for line in results):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
