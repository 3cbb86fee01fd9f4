#!/usr/bin/env python3
import argparse
import re
import sys

from scan_bench import Netlist

SKIPPED = re.compile(r"^(dpd_clk|scan_)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL port_registers: {error}")
        return 1
    drivers = {net: key for key, net in netlist.outputs.items()}

    registers = set()
    for kind, name, high, low in netlist.ports:
        if SKIPPED.match(name):
            continue
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            pending = [bit]
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                if kind == "input":
                    for cell, inst, pin in netlist.loads.get(net, []):
                        if re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                            pending.append(netlist.outputs[(inst, "Y")])
                        elif re.match(r"(SDFH|DFF)", cell) and pin == "D":
                            registers.add(inst)
                elif net in drivers:
                    inst, pin = drivers[net]
                    cell = netlist.cells[inst]
                    if re.match(r"(BUF|HB|INV)", cell):
                        pending.append(netlist.pins[(inst, "A")])
                    elif re.match(r"(SDFH|DFF)", cell) and pin == "QN":
                        registers.add(inst)

    if not registers:
        print(f"FAIL port_registers: none found in {options.netlist}")
        return 1
    with open(options.output, "w") as handle:
        handle.write("\n".join(sorted(registers)) + "\n")
    print(f"{len(registers)} port registers in {options.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
