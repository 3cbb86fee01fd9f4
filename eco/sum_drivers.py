#!/usr/bin/env python3
"""List the cell and pin that drive each accumulate sum in the synthesized
partition, as Tcl, for the saturating-accumulate ECO. Repair in the layout can
rename a sum's net but keeps the name of the cell that drives it."""

import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
text = open(netlist).read()
drivers = {}
for cell in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
    name = cell.group(2).strip()
    if name.startswith("\\"):
        name = name[1:]
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", cell.group(3)):
        net = net.strip().lstrip("\\")
        if re.fullmatch(r"g_tap\[\d\]\.u_table\.sum_(lo|hi)\[\d+\]", net) and pin in ("Y", "QN", "CON", "SN"):
            if net in drivers:
                sys.exit(f"{net} has two drivers")
            drivers[net] = (name, pin)
expected = [f"g_tap[{tap}].u_table.sum_{port}[{bit}]" for tap in (0, 1) for port in ("lo", "hi") for bit in range(28)]
missing = [net for net in expected if net not in drivers]
if missing:
    sys.exit(f"no driver found for {len(missing)} sums, first {missing[0]}")
with open(output, "w") as out:
    for net in expected:
        name, pin = drivers[net]
        out.write(f"dict set sum_drivers {{{net}}} [list {{{name}}} {pin}]\n")
print(f"{output}: {len(expected)} sums")
