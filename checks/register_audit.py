#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import random
import re
import sys

X = 2
NOT = (1, 0, X)
AND = (0, 0, 0, 0, 1, X, 0, X, X)
OR = (0, 1, X, 1, 1, 1, X, 1, X)
XOR = (0, 1, X, 1, 0, X, X, X, X)

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class AuditError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise AuditError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty views

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class CellView:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")


def read_liberty(path, views):
    stack = []
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            if "{" in line:
                match = GROUP.match(line)
                kind, argument = (match.group(1), match.group(2)) if match else ("", "")
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = views.setdefault(argument, CellView(argument))
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = argument
                elif kind == "ff" and cell is not None and len(stack) == 3:
                    cell.state = [name.strip() for name in argument.split(",")]
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            if "}" in line:
                if not stack:
                    raise AuditError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == "cell":
                    cell = None
                elif closed in ("pin", "bus"):
                    pin = None
                continue
            match = ATTRIBUTE.match(line)
            if not match or cell is None:
                continue
            name, value = match.group(1), match.group(2).strip()
            if len(stack) == 3 and stack[-1] in ("pin", "bus"):
                if name == "direction":
                    cell.directions[pin] = value
                elif name == "function":
                    cell.functions[pin] = value
            elif len(stack) == 3 and stack[-1] == "ff":
                if name == "next_state":
                    cell.next_state = value
                elif name == "clocked_on":
                    cell.clocked_on = value


def read_lef_sizes(path, sizes, core):
    macro = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "CORE":
                core.add(macro)
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None


# liberty boolean functions in three values

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def parse_function(text, names):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            return ("not", primary())
        if kind == "op" and value == "(":
            result = disjunction()
            if take() != ("op", ")"):
                raise AuditError(f"function '{text}': missing ')'")
        elif kind == "name":
            if value not in names:
                raise AuditError(f"function '{text}': unknown pin {value}")
            result = ("pin", names.index(value))
        elif kind == "const":
            result = ("const", int(value))
        else:
            raise AuditError(f"function '{text}': unexpected '{value}'")
        while peek() == ("op", "'"):
            take()
            result = ("not", result)
        return result

    def binary(lower, operators, operation):
        result = lower()
        while peek()[0] == "op" and peek()[1] in operators:
            take()
            result = (operation, result, lower())
        return result

    def exclusive():
        return binary(primary, "^", "xor")

    def conjunction():
        return binary(exclusive, "*&", "and")

    def disjunction():
        return binary(conjunction, "+|", "or")

    tree = disjunction()
    if position != len(tokens):
        raise AuditError(f"function '{text}': trailing text")
    return tree


def three_valued(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[n[{tree[1]}]]"
    if kind == "const":
        return str(tree[1])
    if kind == "not":
        return f"NOT[{three_valued(tree[1])}]"
    return f"{kind.upper()}[3*{three_valued(tree[1])}+{three_valued(tree[2])}]"


def bit_parallel(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[n[{tree[1]}]]"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(MASK^{bit_parallel(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({bit_parallel(tree[1])}{operator}{bit_parallel(tree[2])})"


WIDTH = 1024
MASK = (1 << WIDTH) - 1


def compile_function(text, names):
    tree = parse_function(text, names)
    three = eval(f"lambda v, n: {three_valued(tree)}", {"NOT": NOT, "AND": AND, "OR": OR, "XOR": XOR})
    bits = eval(f"lambda v, n: {bit_parallel(tree)}", {"MASK": MASK})
    return three, bits


# structural netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.S | re.X)


class Instance:
    __slots__ = ("name", "cell", "pins", "line")

    def __init__(self, name, cell, pins, line):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.line = line


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = []


def literal_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "d" and digits.isdigit():
        bits = format(int(digits), "b")
    else:
        return None
    width = int(width)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise AuditError(f"{path}:{line}: cannot parse '{text[position:position + 30].splitlines()[0]}'")

    netlist = Netlist()
    vectors = {}
    index = 0

    def fail(message, at=None):
        offset = tokens[min(at if at is not None else index, len(tokens) - 1)][2] if tokens else 0
        raise AuditError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(offset=0):
        return tokens[index + offset] if index + offset < len(tokens) else ("end", "", len(text))

    def take(kind=None, value=None):
        nonlocal index
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}, found '{token[1]}'")
        index += 1
        return token[1]

    def number():
        return int(take("number"))

    def bits_of(name, low=None, high=None):
        if name not in vectors:
            if low is None:
                return [name]
            fail(f"select on undeclared vector {name}")
        msb, lsb = vectors[name]
        if low is None:
            low, high = (lsb, msb) if msb >= lsb else (msb, lsb)
            order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
        else:
            order = range(high, low - 1, -1) if high >= low else range(high, low + 1)
        return [f"{name}[{bit}]" for bit in order]

    def expression():
        kind, value, _ = peek()
        if value == "{":
            take()
            result = expression()
            while peek()[1] == ",":
                take()
                result += expression()
            take("punct", "}")
            return result
        if kind == "number":
            take()
            bits = literal_bits(value)
            if bits is None:
                fail(f"unsupported constant {value}")
            return bits
        name = take("name")
        if peek()[1] == "[":
            take()
            high = number()
            if peek()[1] == ":":
                take()
                low = number()
                take("punct", "]")
                return bits_of(name, low, high)
            take("punct", "]")
            return [f"{name}[{high}]"]
        return bits_of(name)

    def declaration(kind):
        msb = lsb = None
        if peek()[1] == "[":
            take()
            msb = number()
            take("punct", ":")
            lsb = number()
            take("punct", "]")
        names = [take("name")]
        while peek()[1] == ",":
            take()
            names.append(take("name"))
        take("punct", ";")
        for name in names:
            if msb is not None:
                vectors[name] = (msb, lsb)
            if kind == "input":
                netlist.inputs += bits_of(name)
            elif kind == "output":
                netlist.outputs += bits_of(name)

    take("name", "module")
    netlist.module = take("name")
    take("punct", "(")
    while peek()[1] != ")":
        take("name")
        if peek()[1] == ",":
            take()
    take("punct", ")")
    take("punct", ";")
    while True:
        kind, value, offset = peek()
        if kind == "end":
            fail("missing endmodule")
        if value == "endmodule":
            take()
            break
        if value in ("input", "output", "inout", "wire"):
            take()
            if value == "inout":
                fail("inout ports are not supported")
            declaration(value)
            continue
        if value == "assign":
            take()
            left = expression()
            take("punct", "=")
            right = expression()
            take("punct", ";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            netlist.instances.append(Instance(f"assign:{left[0]}", "=", {"A": right, "Y": left}, offset))
            continue
        if kind == "name" and peek(1)[0] == "name" and peek(2)[1] == "(":
            start = index
            cell = take()
            name = take()
            take("punct", "(")
            pins = {}
            while peek()[1] != ")":
                take("punct", ".")
                pin = take("name")
                take("punct", "(")
                pins[pin] = expression() if peek()[1] != ")" else []
                take("punct", ")")
                if peek()[1] == ",":
                    take()
                elif peek()[1] != ")":
                    fail(f"expected ',' or ')' in {name}")
            take("punct", ")")
            take("punct", ";")
            netlist.instances.append(Instance(name, cell, pins, tokens[start][2]))
            continue
        fail(f"cannot parse statement starting '{value}'")
    if index != len(tokens):
        fail("text after endmodule (hierarchical netlists are not read)")
    return netlist


# design model

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def unit_of(name, top):
    base = REGISTER_SUFFIX.sub("", name)
    return base.split(".", 1)[0] if "." in base else f"({top})"


def register_base(name):
    base = REGISTER_SUFFIX.sub("", name)
    match = BIT.match(base)
    return (match.group(1), int(match.group(2))) if match else (base, None)


class Design:
    def __init__(self, netlist, views, sizes, core, resets, boundary_cells):
        self.top = netlist.module
        self.net_index = {}
        self.net_names = []
        for name, value in CONSTANT_NETS.items():
            self.net(name)
        self.inputs = [self.net(name) for name in netlist.inputs]
        self.outputs = [self.net(name) for name in netlist.outputs]
        self.resets = {self.net(name): value for name, value in resets.items()}
        for name in resets:
            if name not in netlist.inputs:
                raise AuditError(f"reset {name} is not an input of {self.top}")

        self.cells = []
        self.registers = []
        self.macros = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        compiled = {}
        for instance in netlist.instances:
            if instance.cell == "=":
                for source, target in zip(instance.pins["A"], instance.pins["Y"]):
                    self.add_cell(instance.name, "=", "BUF", {"A": [self.net(source)]},
                                  {"Y": self.net(target)}, ("A",), {"Y": (lambda v, n: v[n[0]], lambda v, n: v[n[0]])}, 0.0, {"Y": "A"})
                continue
            view = views.get(instance.cell)
            if view is None:
                raise AuditError(f"cell {instance.cell} of {instance.name} has no Liberty view")
            if instance.cell not in sizes:
                raise AuditError(f"cell {instance.cell} of {instance.name} has no LEF size")
            inputs, outputs = {}, {}
            for pin, nets in instance.pins.items():
                direction = view.directions.get(pin)
                if direction is None:
                    raise AuditError(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                if direction == "input":
                    inputs[pin] = [self.net(name) for name in nets]
                elif direction == "output":
                    if len(nets) == 1:
                        outputs[pin] = self.net(nets[0])
                    else:
                        for bit, name in enumerate(nets):
                            outputs[f"{pin}[{len(nets) - 1 - bit}]"] = self.net(name)
            area = sizes[instance.cell]
            kind = self.kind_of(view, instance.cell, boundary_cells, core)
            if kind == "register":
                if view.next_state is None or view.clocked_on not in inputs:
                    raise AuditError(f"{instance.name}: register cell {instance.cell} is not understood")
                key = instance.cell
                if key not in compiled:
                    data = [pin for pin in view.inputs() if pin != view.clocked_on]
                    states = view.state
                    compiled[key] = (data, compile_function(view.next_state, data),
                                     {pin: compile_function(view.functions[pin], states) for pin in outputs})
                data, next_state, functions = compiled[key]
                self.registers.append({
                    "name": instance.name, "cell": instance.cell, "area": area,
                    "unit": unit_of(instance.name, self.top), "clock": inputs[view.clocked_on][0],
                    "data": tuple(inputs[pin][0] for pin in data), "d": inputs[data[0]][0],
                    "next": next_state, "next_text": view.next_state, "outputs": outputs, "functions": functions,
                })
                for pin, nets in inputs.items():
                    for net in nets:
                        self.loads[net].append(("register", len(self.registers) - 1))
                for net in outputs.values():
                    self.set_driver(net, ("register", len(self.registers) - 1), instance.name)
            elif kind == "combinational":
                key = instance.cell
                if key not in compiled:
                    pins = tuple(view.inputs())
                    compiled[key] = (pins, {pin: compile_function(view.functions[pin], list(pins))
                                            for pin in view.outputs()})
                pins, functions = compiled[key]
                if any(len(inputs.get(pin, [])) != 1 for pin in pins):
                    raise AuditError(f"{instance.name}: input pins of {instance.cell} are not all connected")
                self.add_cell(instance.name, instance.cell, view.name, {pin: inputs[pin] for pin in pins},
                              outputs, pins, {pin: functions[pin] for pin in outputs}, area,
                              {pin: view.functions[pin] for pin in outputs})
            else:
                self.macros.append({"name": instance.name, "cell": instance.cell, "area": area,
                                    "kind": kind, "unit": unit_of(instance.name, self.top)})
                for nets in inputs.values():
                    for net in nets:
                        self.loads[net].append(("macro", len(self.macros) - 1))
                for net in outputs.values():
                    self.set_driver(net, ("macro", len(self.macros) - 1), instance.name)
        self.order = self.topological_order()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return index

    def set_driver(self, net, driver, name):
        if net in self.driver or net in self.inputs or self.net_names[net] in CONSTANT_NETS:
            raise AuditError(f"net {self.net_names[net]} has a second driver at {name}")
        self.driver[net] = driver

    @staticmethod
    def kind_of(view, cell, boundary_cells, core):
        if cell in boundary_cells:
            return "block"
        if view.state is not None:
            return "register"
        outputs = view.outputs()
        if outputs and all(pin in view.functions for pin in outputs):
            return "combinational"
        return "standard" if cell in core else "macro"

    def add_cell(self, name, cell, function_cell, inputs, outputs, pins, functions, area, texts):
        index = len(self.cells)
        self.cells.append({
            "name": name, "cell": cell, "area": area, "inputs": tuple(inputs[pin][0] for pin in pins),
            "pins": pins, "outputs": outputs, "functions": functions, "texts": texts,
        })
        for nets in inputs.values():
            for net in nets:
                self.loads[net].append(("cell", index))
        for net in outputs.values():
            self.set_driver(net, ("cell", index), name)

    def topological_order(self):
        waiting = []
        users = collections.defaultdict(list)
        for index, cell in enumerate(self.cells):
            count = 0
            for net in cell["inputs"]:
                driver = self.driver.get(net)
                if driver and driver[0] == "cell":
                    users[driver[1]].append(index)
                    count += 1
            waiting.append(count)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.cells):
            raise AuditError(f"{self.top}: combinational loop through {len(self.cells) - len(order)} cells")
        return order

    # three-valued and bit-parallel simulation

    def evaluate(self, values, states, mode=0):
        for register, state in zip(self.registers, states):
            pair = (state, NOT[state] if mode == 0 else MASK ^ state)
            for pin, net in register["outputs"].items():
                values[net] = register["functions"][pin][mode](pair, (0, 1))
        for index in self.order:
            cell = self.cells[index]
            for pin, net in cell["outputs"].items():
                values[net] = cell["functions"][pin][mode](values, cell["inputs"])

    def next_states(self, values, mode=0):
        return [register["next"][mode](values, register["data"]) for register in self.registers]

    def start_values(self, mode=0):
        values = [X] * len(self.net_names)
        for name, value in CONSTANT_NETS.items():
            values[self.net_index[name]] = value if mode == 0 else value * MASK
        return values

    def settle(self, limit=512, cycles=256):
        values = self.start_values()
        for net, value in self.resets.items():
            values[net] = value
        states = [X] * len(self.registers)
        for cycle in range(limit):
            self.evaluate(values, states)
            following = self.next_states(values)
            if following == states:
                break
            states = following
        else:
            raise AuditError(f"{self.top}: state under reset does not settle in {limit} cycles")
        self.reset_states = states
        candidates = {index: state for index, state in enumerate(states) if state != X}

        # random run from reset, every register clocked in every cycle
        generator = random.Random(1)
        states = [state * MASK if state != X else generator.getrandbits(WIDTH) for state in states]
        values = [generator.getrandbits(WIDTH) for net in self.net_names]
        for cycle in range(cycles):
            for name, value in CONSTANT_NETS.items():
                values[self.net_index[name]] = value * MASK
            for net in self.inputs:
                values[net] = generator.getrandbits(WIDTH)
            for net, value in self.resets.items():
                values[net] = (1 - value) * MASK
            self.evaluate(values, states, 1)
            states = self.next_states(values, 1)
            for index in [index for index in candidates if states[index] != candidates[index] * MASK]:
                del candidates[index]
        simulated = dict(candidates)

        # proof in three values, reset asserted and released
        while True:
            failed = set()
            for asserted in (True, False):
                values = self.start_values()
                for net, value in self.resets.items():
                    values[net] = value if asserted else 1 - value
                states = [candidates.get(index, X) for index in range(len(self.registers))]
                self.evaluate(values, states)
                following = self.next_states(values)
                failed.update(index for index in candidates if following[index] != candidates[index])
                self.released = values
            if not failed:
                break
            for index in failed:
                del candidates[index]
        self.constant = candidates
        self.unproved = {index: state for index, state in simulated.items() if index not in candidates}
        values = self.start_values()
        self.states = [candidates.get(index, X) for index in range(len(self.registers))]
        self.evaluate(values, self.states)
        self.values = values

    # equal registers by partition refinement

    def equal_classes(self):
        constant = [state != X for state in self.states]
        signatures = {}

        def intern(key):
            return signatures.setdefault(key, len(signatures))

        def net_signatures(classes):
            result = {}
            for net, value in enumerate(self.values):
                if value != X:
                    result[net] = intern(("constant", value))
                elif net in self.driver:
                    kind, index = self.driver[net]
                    if kind == "register":
                        pin = next(p for p, n in self.registers[index]["outputs"].items() if n == net)
                        result[net] = intern(("register", classes[index], pin))
                    elif kind == "macro":
                        result[net] = intern(("opaque", net))
                else:
                    result[net] = intern(("input", net))
            for index in self.order:
                cell = self.cells[index]
                for pin, net in cell["outputs"].items():
                    if self.values[net] == X:
                        result[net] = intern(("gate", cell["texts"][pin], cell["pins"],
                                              tuple(result[n] for n in cell["inputs"])))
            return result

        first = net_signatures(list(range(len(self.registers))))
        classes = []
        for index, register in enumerate(self.registers):
            reset = self.reset_states[index]
            if constant[index]:
                key = ("constant", index)
            elif reset == X:
                key = (register["clock"], X, register["next_text"], tuple(first[n] for n in register["data"]))
            else:
                key = (register["clock"], reset)
            classes.append(intern(key))
        while True:
            nets = net_signatures(classes)
            refined = [intern((classes[index], register["next_text"],
                               tuple(nets[n] for n in register["data"])))
                       for index, register in enumerate(self.registers)]
            if len(set(refined)) == len(set(classes)):
                break
            classes = refined
        members = collections.defaultdict(list)
        for index, label in enumerate(classes):
            if not constant[index]:
                members[label].append(index)
        return [sorted(group, key=lambda i: self.registers[i]["name"])
                for group in members.values() if len(group) > 1]

    # cells that only feed the given registers

    def exclusive_cells(self, registers):
        chosen = set(registers)
        dead = set()
        for index in reversed(self.order):
            cell = self.cells[index]
            used = False
            for net in cell["outputs"].values():
                if net in self.outputs:
                    used = True
                for kind, load in self.loads.get(net, []):
                    if not ((kind == "register" and load in chosen) or (kind == "cell" and load in dead)):
                        used = True
            if not used and any(self.loads.get(net) for net in cell["outputs"].values()):
                dead.add(index)
        return dead

    # units of combinational cells

    def cell_units(self):
        sinks = collections.defaultdict(set)
        for index, register in enumerate(self.registers):
            for net in register["data"]:
                sinks[net].add(register["unit"])
        for net, entries in self.loads.items():
            for kind, index in entries:
                if kind == "macro":
                    macro = self.macros[index]
                    sinks[net].add("(boundary)" if macro["kind"] == "block" else macro["unit"])
        for net in self.outputs:
            sinks[net].add("(ports)")

        forward = {}
        for index in reversed(self.order):
            cell = self.cells[index]
            found = set()
            best = None
            for net in cell["outputs"].values():
                candidates = [(0, unit) for unit in sinks.get(net, ())]
                for kind, load in self.loads.get(net, []):
                    if kind == "cell" and load in forward:
                        distance, units = forward[load]
                        candidates += [(distance + 1, unit) for unit in units]
                for distance, unit in candidates:
                    if best is None or distance < best:
                        best, found = distance, {unit}
                    elif distance == best:
                        found.add(unit)
            if best is not None:
                forward[index] = (best, found)

        backward = {}
        for index in self.order:
            cell = self.cells[index]
            found = set()
            best = None
            for net in cell["inputs"]:
                driver = self.driver.get(net)
                if driver is None:
                    continue
                kind, source = driver
                if kind == "register":
                    candidates = [(0, self.registers[source]["unit"])]
                elif kind == "cell" and source in backward:
                    distance, units = backward[source]
                    candidates = [(distance + 1, unit) for unit in units]
                else:
                    continue
                for distance, unit in candidates:
                    if best is None or distance < best:
                        best, found = distance, {unit}
                    elif distance == best:
                        found.add(unit)
            if best is not None:
                backward[index] = (best, found)

        units = {}
        unsure = set()
        for index in range(len(self.cells)):
            after = forward.get(index, (None, {"(unloaded)"}))[1]
            before = backward.get(index, (None, set()))[1]
            common = sorted(after & before)
            if len(after) == 1:
                units[index] = next(iter(after))
            elif common:
                units[index] = common[0]
            else:
                units[index] = sorted(after)[0]
            if after != {units[index]} or (before and before != {units[index]}):
                unsure.add(index)
        return units, unsure


# reports

def bit_ranges(bits):
    bits = sorted(bit for bit in bits if bit is not None)
    runs = []
    for bit in bits:
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))


def register_name(names):
    base = names[0][0]
    bits = [bit for _, bit in names]
    if all(bit is None for bit in bits):
        return base
    return f"{base}[{bit_ranges(bits)}]"


def table(headers, rows):
    widths = [max(len(str(row[i])) for row in [headers] + rows) for i in range(len(headers))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [headers] + rows]
    return "\n".join(lines)


def audit(design, log_cells):
    design.settle()
    units, unsure = design.cell_units()
    others = [macro for macro in design.macros if macro["kind"] == "standard"]
    macros = [macro for macro in design.macros if macro["kind"] != "standard"]
    cell_count = len(design.cells) + len(design.registers) + len(others)
    area = sum(item["area"] for item in design.cells + design.registers + others)
    if log_cells is not None and log_cells != cell_count + len(macros):
        raise AuditError(f"{design.top}: {cell_count + len(macros)} instances read, "
                         f"the synthesis log counts {log_cells}")

    out = []
    out.append(f"level {design.top}: {cell_count} standard cells ({len(design.registers)} registers), "
               f"{area:.1f} um2, and {len(macros)} macros or blocks of "
               f"{sum(macro['area'] for macro in macros):.1f} um2")

    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for register in design.registers:
        entry = by_unit[register["unit"]]
        entry[0] += 1
        entry[2] += register["area"]
    for index, cell in enumerate(design.cells):
        entry = by_unit[units[index]]
        entry[1] += 1
        entry[2] += cell["area"]
        entry[3] += index in unsure
    for macro in others:
        entry = by_unit[macro["unit"]]
        entry[1] += 1
        entry[2] += macro["area"]
    rows = [[unit, registers + gates, registers, gates, f"{unit_area:.1f}",
             f"{100.0 * (registers + gates) / cell_count:.1f}", shared]
            for unit, (registers, gates, unit_area, shared) in sorted(by_unit.items(), key=lambda item: -item[1][2])]
    rows.append(["total", cell_count, len(design.registers), cell_count - len(design.registers), f"{area:.1f}",
                 "100.0", len(unsure)])
    out.append("")
    out.append("cells by unit")
    out.append(table(["unit", "cells", "registers", "gates", "area_um2", "share_pct", "gates_shared"], rows))
    if macros:
        out.append("")
        out.append(table(["macro", "cell", "area_um2"],
                         [[macro["name"], macro["cell"], f"{macro['area']:.1f}"] for macro in macros]))

    constant = [index for index, state in enumerate(design.states) if state != X]
    groups = collections.defaultdict(list)
    for index in constant:
        register = design.registers[index]
        base, bit = register_base(register["name"])
        groups[(register["unit"], base, f"constant {design.released[register['d']]}", "")].append((bit, None))
    duplicates = []
    same_net = 0
    for members in design.equal_classes():
        kept = members[0]
        nets = {design.registers[index]["d"] for index in members}
        same_net += len(members) - 1 if len(nets) == 1 else 0
        other, other_bit = register_base(design.registers[kept]["name"])
        for index in members[1:]:
            duplicates.append(index)
            register = design.registers[index]
            base, bit = register_base(register["name"])
            how = "equal, same D net" if len(nets) == 1 else "equal, equal logic"
            groups[(register["unit"], base, how, other)].append((bit, other_bit))

    constant_gates = design.exclusive_cells(constant)
    duplicate_gates = design.exclusive_cells(duplicates)
    rows = []
    for (unit, base, kind, other), bits in sorted(groups.items()):
        area_sum = sum(register["area"] for register in design.registers
                       if register_base(register["name"]) in {(base, bit) for bit, _ in bits})
        kept = register_name([(other, bit) for _, bit in bits]) if other else ""
        rows.append([unit, register_name([(base, bit) for bit, _ in bits]), kind, kept, len(bits), f"{area_sum:.2f}"])
    out.append("")
    out.append("constant and equal registers")
    out.append(table(["unit", "register", "kind", "kept_register", "cells", "area_um2"], rows) if rows else "none")

    unproved = collections.defaultdict(list)
    for index in design.unproved:
        register = design.registers[index]
        unproved[(register["unit"],) + register_base(register["name"])[:1]].append(register_base(register["name"])[1])
    out.append("")
    out.append("unchanged in the random run from reset, not proved constant")
    out.append(table(["unit", "register", "cells"],
                     [[unit, register_name([(base, bit) for bit in bits]), len(bits)]
                      for (unit, base), bits in sorted(unproved.items())]) if unproved else "none")

    summary = []
    for label, registers, gates in (("constant", constant, constant_gates), ("equal", duplicates, duplicate_gates)):
        register_area = sum(design.registers[index]["area"] for index in registers)
        gate_area = sum(design.cells[index]["area"] for index in gates)
        summary.append([label, len(registers), f"{register_area:.2f}", len(gates), f"{gate_area:.2f}",
                        f"{100.0 * (len(registers) + len(gates)) / cell_count:.2f}",
                        f"{100.0 * (register_area + gate_area) / area:.2f}"])
    out.append("")
    out.append(table(["group", "registers", "area_um2", "gates_only_for_them", "gates_area_um2",
                      "share_cells_pct", "share_area_pct"], summary))
    by_unit_groups = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for index in constant:
        by_unit_groups[design.registers[index]["unit"]][0] += 1
        by_unit_groups[design.registers[index]["unit"]][1] += design.registers[index]["area"]
    for index in duplicates:
        by_unit_groups[design.registers[index]["unit"]][2] += 1
        by_unit_groups[design.registers[index]["unit"]][3] += design.registers[index]["area"]
    out.append("")
    out.append(table(["unit", "constant", "constant_um2", "equal", "equal_um2"],
                     [[unit, constants, f"{constant_area:.2f}", equals, f"{equal_area:.2f}"]
                      for unit, (constants, constant_area, equals, equal_area) in sorted(by_unit_groups.items())]))
    constant_outputs = sum(1 for cell in design.cells
                           if all(design.values[net] != X for net in cell["outputs"].values())
                           and cell["inputs"])
    out.append("")
    out.append(f"equal registers with the same D net: {same_net} of {len(duplicates)}")
    out.append(f"gates whose outputs are constant in every reachable state: {constant_outputs}")
    out.append(f"gates between units (counted with the unit whose registers they feed): {len(unsure)}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="PORT=VALUE held during reset")
    parser.add_argument("--block", action="append", default=[], help="cell kept as a black box")
    parser.add_argument("--log", help="synthesis log whose cell count must match")
    parser.add_argument("--out", help="file for the tables")
    options = parser.parse_args()

    try:
        views = {}
        for path in options.lib:
            read_liberty(path, views)
        sizes = {}
        core = set()
        for path in options.lef:
            read_lef_sizes(path, sizes, core)
        resets = {}
        for entry in options.reset:
            port, _, value = entry.partition("=")
            if value not in ("0", "1"):
                raise AuditError(f"reset {entry} needs a value of 0 or 1")
            resets[port] = int(value)
        log_cells = None
        if options.log:
            with open_text(options.log) as handle:
                found = re.search(r"^cells (\d+)$", handle.read(), re.M)
            if not found:
                raise AuditError(f"{options.log}: no cell count")
            log_cells = int(found.group(1))
        netlist = read_netlist(options.netlist)
        design = Design(netlist, views, sizes, core, resets, set(options.block))
        report = audit(design, log_cells)
    except AuditError as error:
        print(f"FAIL register_audit: {error}")
        return 1

    print(report)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(report + "\n")
    print(f"PASS register_audit: {options.netlist} read in full")
    return 0


if __name__ == "__main__":
    sys.exit(main())
