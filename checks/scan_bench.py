#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+|[^()\s]*)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)", re.M)
REPORT = re.compile(r"^chain (\d+) clock (\S+) flops (\d+)\b", re.M)

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one module, found {len(modules)}")
        self.name = modules[0]
        self.ports = [(kind, net_name(name), int(high) if high else None, int(low) if low else None)
                      for kind, high, low, name in PORT.findall(text)]
        self.output_bits = set()
        for kind, name, high, low in self.ports:
            if kind == "output":
                bits = range(min(high, low), max(high, low) + 1) if high is not None else [None]
                self.output_bits.update(name if bit is None else f"{name}[{bit}]" for bit in bits)
        self.loads = {}
        self.outputs = {}
        self.cells = {}
        self.pins = {}
        body = text.split(";", 1)[1]
        for cell, inst, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            inst = net_name(inst)
            self.cells[inst] = cell
            for pin, net in CONNECTION.findall(pins):
                nets = [net_name(part) for part in net.strip("{}").split(",")] if net.startswith("{") else [net_name(net)]
                for index, bit in enumerate(nets):
                    name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.pins[(inst, name)] = bit
                    if pin in OUTPUT_PINS or (cell == "dpd_chain" and pin.startswith("scan_out")):
                        self.outputs[(inst, name)] = bit
                    elif bit:
                        self.loads.setdefault(bit, []).append((cell, inst, name))
        for target, source in ASSIGN.findall(text):
            self.loads.setdefault(net_name(source), []).append(("assign", net_name(target), "A"))

    def step(self, net):
        # loads behind buffers and inverters, each with the inverters passed
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.output_bits:
                found.append(("port", current, inverted))
            for cell, inst, pin in self.loads.get(current, []):
                if cell == "assign":
                    found.append(("port", inst, inverted))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    pending.append((self.outputs[(inst, "Y")], inverted))
                elif cell.startswith("INV") and pin == "A":
                    pending.append((self.outputs[(inst, "Y")], inverted + 1))
                elif cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", inst, inverted))
                elif cell == "dpd_chain" and pin.startswith("scan_in"):
                    found.append(("block", (inst, int(pin[8:-1])), inverted))
        return found

    def trace(self, port, out_port, blocks):
        net = port
        length = 0
        inverted = 0
        visited = set()
        while True:
            steps = self.step(net)
            ends = [entry for entry in steps if entry[0] == "port" and entry[1] == out_port]
            nexts = [entry for entry in steps if entry[0] in ("flop", "block")]
            if ends and not nexts:
                return length, inverted + ends[0][2]
            if len(nexts) != 1:
                raise ValueError(f"{self.name} {port}: {len(nexts)} scan loads after {length} flops")
            kind, target, passed = nexts[0]
            inverted += passed
            if target in visited:
                raise ValueError(f"{self.name} {port}: loop at {target}")
            visited.add(target)
            if kind == "flop":
                length += 1
                inverted += 1
                net = self.outputs[(target, "QN")]
            else:
                inst, bit = target
                block_length, block_inverted = blocks[bit]
                length += block_length
                inverted += block_inverted
                net = self.outputs[(inst, f"scan_out[{bit}]")]


def read_report(path):
    with open(path) as handle:
        chains = {int(port): int(flops) for port, _, flops in REPORT.findall(handle.read())}
    if not chains:
        raise ValueError(f"{path}: no chain lines")
    return chains


def bench(netlist, chains, clocks, check, label):
    lines = ["module scan_shift_tb;", "", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    count = len(chains)
    longest = max(length for _, length, _ in chains)
    width = max(high for kind, name, high, _ in netlist.ports if name == "scan_in") + 1
    lines += [
        f"  localparam int CHAINS = {count};",
        "  localparam int WINDOW = 64;",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int PORT [CHAINS] = '{{{', '.join(str(port) for port, _, _ in chains)}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for _, length, _ in chains)}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(inverted % 2) for _, _, inverted in chains)}}};",
        "",
        "  logic clk;",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        "  bit pattern [CHAINS][LONGEST + WINDOW];",
        "  int errors [CHAINS];",
        "  int first_known [CHAINS];",
        "  int failed;",
        "",
    ]
    connections = []
    for kind, name, high, low in netlist.ports:
        if name in clocks:
            value = "clk"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif kind == "output":
            value = ""
        else:
            value = "'0" if high is not None else "1'b0"
        connections.append(f"    .{name}({value})")
    lines += [f"  {netlist.name} dut ("] + [",\n".join(connections)] + ["  );", ""]
    lines += [
        "  initial begin",
        "    clk = 0;",
        "    forever #5 clk = ~clk;",
        "  end",
        "",
        "  // a pattern bit goes in at each falling edge and the output is read at",
        "  // the next, so bit n must appear after exactly LENGTH rising edges",
        "  initial begin",
        "    scan_in = 'x;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      errors[c] = 0;",
        "      first_known[c] = -1;",
        "      for (int n = 0; n < LONGEST + WINDOW; n++)",
        "        pattern[c][n] = 1'($urandom);",
        "    end",
        "    for (int edge_count = 0; edge_count <= LONGEST + WINDOW; edge_count++) begin",
        "      @(negedge clk);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        int index;",
        "        index = edge_count - LENGTH[c];",
        "        if (first_known[c] < 0 && !$isunknown(scan_out[PORT[c]]))",
        "          first_known[c] = edge_count;",
        "        if (index >= 0 && index < WINDOW && scan_out[PORT[c]] !== (pattern[c][index] ^ INVERT[c]))",
        "          errors[c]++;",
        "        if (edge_count < LENGTH[c] + WINDOW)",
        "          scan_in[PORT[c]] = pattern[c][edge_count];",
        "      end",
        "    end",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"chain %0d: %0d flops, %0s, first known output after %0d edges, %0d of %0d bits wrong\",",
        "               PORT[c], LENGTH[c], INVERT[c] ? \"inverting\" : \"not inverting\", first_known[c], errors[c], WINDOW);",
        "      if (errors[c] != 0 || first_known[c] != LENGTH[c])",
        "        failed++;",
        "    end",
        "    $display(\"FIGURE scan_chains_failed %0d\", failed);",
        "    if (failed == 0)",
        f"      $display(\"PASS {check}: %0d chains of {label}, each pattern arrived after exactly its chain length\", CHAINS);",
        "    else",
        f"      $display(\"FAIL {check}: %0d of %0d chains of {label} wrong\", failed, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-report")
    parser.add_argument("--block-ports", type=int, default=0, help="top scan ports that pass through the blocks")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--label", help="the netlist's name in the result line")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        reported = read_report(options.report)
        blocks = {}
        if options.block_netlist:
            block = Netlist(options.block_netlist)
            for port, length in read_report(options.block_report).items():
                traced, inverted = block.trace(f"scan_in[{port}]", f"scan_out[{port}]", {})
                if traced != length:
                    raise ValueError(f"{block.name} chain {port}: {traced} flops traced, {length} reported")
                blocks[port] = (length, inverted)
            for port in range(options.block_ports):
                reported[port] = reported.get(port, 0) + blocks[port % len(blocks)][0]
        chains = []
        for port in sorted(reported):
            traced, inverted = netlist.trace(f"scan_in[{port}]", f"scan_out[{port}]", blocks)
            if traced != reported[port]:
                raise ValueError(f"{netlist.name} chain {port}: {traced} flops traced, {reported[port]} expected")
            chains.append((port, traced, inverted))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {options.name}: {error}")
        return 1

    with open(options.output, "w") as handle:
        handle.write(bench(netlist, chains, options.clock, options.name, options.label or options.netlist))
    for port, length, inverted in chains:
        print(f"chain {port}: {length} flops, {inverted} inversions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
