# ============================================================================
# netlist.py : gate netlists with Liberty functions, simulation and miters
# ============================================================================

import gzip
import os
import random
import re
import subprocess

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


def parse_function(text):
    """Liberty function text to a tree of ('var', pin), ('const', 0/1),
    ('not', a), ('and', [..]), ('or', [..]), ('xor', [..])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # Juxtaposition is AND, as in Liberty
    def product():
        terms = [primary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(primary())
            elif token is not None and token not in ("+", "|", "^", ")"):
                terms.append(primary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = expression()
    if peek() is not None:
        raise ValueError(f"trailing text in function '{text}'")
    return tree


def tree_vars(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        tree_vars(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            tree_vars(term, found)
    return found


def tree_python(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M^{tree_python(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(" + operator.join(tree_python(term, names) for term in tree[1]) + ")"


def tree_verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{tree_verilog(tree[1], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(tree_verilog(term, names) for term in tree[1]) + ")"


def substitute(tree, bindings):
    kind = tree[0]
    if kind == "var":
        return bindings.get(tree[1], tree)
    if kind == "const":
        return tree
    if kind == "not":
        return ("not", substitute(tree[1], bindings))
    return (kind, [substitute(term, bindings) for term in tree[1]])


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function tree, or None for a free output
        self.clock_pins = set()
        self.kind = "comb"      # comb, flop, icg, macro, physical
        self.state = None       # flop: (state, inverse state)
        self.next_state = None
        self.clocked_on = None
        self.inverted = False   # flop: state holds the inverse of the data
        self.asynchronous = False  # flop: clear or preset pin


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            _read_liberty_text(handle, cells)
    for cell in cells.values():
        _classify(cell)
    return cells


def _read_liberty_text(handle, cells):
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    pin_info = {}
    depth = 0
    in_ff = False
    ff_depth = 0
    for line in handle:
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", stripped)
        if match and cell is None:
            name = match.group(1)
            cell = cells.get(name) if name in cells else Cell(name)
            cells[name] = cell
            cell.inputs = []
            cell.outputs = {}
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", stripped)
            if match and pin is None:
                pin = match.group(2)
                pin_depth = depth
                pin_info = {"group": match.group(1)}
            match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
            if match:
                cell.state = (match.group(1), match.group(2))
                in_ff = True
                ff_depth = depth
            if stripped.startswith("clock_gating_integrated_cell"):
                cell.kind = "icg"
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if match:
                key, value = match.group(1), match.group(2).strip()
                if in_ff and key == "next_state":
                    cell.next_state = parse_function(value)
                elif in_ff and key == "clocked_on":
                    cell.clocked_on = value
                elif in_ff and key in ("clear", "preset"):
                    cell.asynchronous = True
                elif pin is not None and key in ("direction", "function", "clock", "state_function"):
                    pin_info.setdefault(key, value)
        depth += line.count("{") - line.count("}")
        if in_ff and depth <= ff_depth:
            in_ff = False
        if pin is not None and depth <= pin_depth:
            direction = pin_info.get("direction")
            if direction == "input":
                cell.inputs.append(pin)
                if pin_info.get("clock") == "true":
                    cell.clock_pins.add(pin)
            elif direction == "output":
                function = pin_info.get("function")
                cell.outputs[pin] = parse_function(function) if function else None
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None


def _classify(cell):
    if cell.kind == "icg":
        return
    if cell.state is not None:
        cell.kind = "flop"
        if cell.clocked_on:
            cell.clock_pins |= tree_vars(parse_function(cell.clocked_on))
        # State polarity: the next state with D high and every other data
        # input low tells whether the state holds D or its inverse.
        probe = {pin: ("const", 1 if pin == "D" else 0) for pin in cell.inputs}
        value = evaluate_tree(substitute(cell.next_state, probe), {})
        cell.inverted = value == 0
    elif not cell.outputs and not cell.inputs:
        cell.kind = "physical"
    elif any(tree is None for tree in cell.outputs.values()):
        cell.kind = "macro"


def evaluate_tree(tree, values, mask=1):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate_tree(tree[1], values, mask)
    result = None
    for term in tree[1]:
        value = evaluate_tree(term, values, mask)
        if result is None:
            result = value
        elif kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins        # pin -> list of bit nets, MSB first


class Module:
    def __init__(self):
        self.name = None
        self.ports = {}         # bit name -> input/output
        self.instances = []
        self.aliases = []       # (net, net) from assign statements


def _constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "x" * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [{"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx") for bit in bits]


def read_verilog(path, top=None):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0
    count = len(tokens)

    # Escaped identifiers take odb's form, brackets escaped, so that
    # cfg[7] (a scalar) stays apart from bit 7 of a bus cfg
    def name_of(token):
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module()
        module.name = name_of(tokens[position + 1])
        ranges = {}
        while tokens[position] != ";":
            position += 1
        position += 1
        while position < count and tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            _read_statement(statement, module, ranges, name_of)
        modules[module.name] = module
        position += 1
    if top is None:
        return next(iter(modules.values()))
    return modules[top]


def _expression_bits(tokens, start, ranges, name_of):
    """Bits of one expression from tokens[start]; returns (bits, next index)."""
    token = tokens[start]
    if token == "{":
        bits = []
        position = start + 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = _expression_bits(tokens, position, ranges, name_of)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        return _constant_bits(token), start + 1
    name = name_of(token)
    position = start + 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            high, low = int(index), int(tokens[position + 3])
            step = -1 if high >= low else 1
            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return bits, position + 5
        return [f"{name}[{index}]"], position + 3
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def _read_statement(statement, module, ranges, name_of):
    if not statement:
        return
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        position = 1
        bus = None
        if statement[position] == "[":
            bus = (int(statement[position + 1]), int(statement[position + 3]))
            position += 5
        for token in statement[position:]:
            if token == ",":
                continue
            name = name_of(token)
            if bus:
                ranges[name] = bus
            if keyword != "wire":
                if bus:
                    high, low = bus
                    step = -1 if high >= low else 1
                    for bit in range(high, low + step, step):
                        module.ports[f"{name}[{bit}]"] = keyword
                else:
                    module.ports[name] = keyword
        return
    if keyword == "assign":
        equal = statement.index("=")
        left, _ = _expression_bits(statement, 1, ranges, name_of)
        right, _ = _expression_bits(statement, equal + 1, ranges, name_of)
        if len(left) != len(right):
            raise ValueError(f"assign of unequal widths: {' '.join(statement)}")
        module.aliases.extend(zip(left, right))
        return
    master = keyword
    position = 1
    if statement[position] == "#":
        level = 0
        while True:
            position += 1
            if statement[position] == "(":
                level += 1
            elif statement[position] == ")":
                level -= 1
                if level == 0:
                    position += 1
                    break
    instance_name = name_of(statement[position])
    position += 2
    pins = {}
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = statement[position + 1]
            if statement[position + 3] == ")":
                pins[pin] = []
                position += 4
            else:
                bits, position = _expression_bits(statement, position + 3, ranges, name_of)
                pins[pin] = bits
                position += 1
        else:
            position += 1
    module.instances.append(Instance(instance_name, master, pins))


# ----------------------------------------------------------------------------
# Circuit
# ----------------------------------------------------------------------------
CONSTANTS = {"1'b0": 0, "1'b1": 1}


class Node:
    __slots__ = ("output", "tree", "inputs", "instance", "pin", "function")

    def __init__(self, output, tree, inputs, instance, pin):
        self.output = output
        self.tree = tree        # over pins
        self.inputs = inputs    # pin -> net
        self.instance = instance
        self.pin = pin
        self.function = None


class Point:
    """A compare point: a register's next state, a macro or clock-gate
    input, or an output port."""
    __slots__ = ("key", "tree", "inputs", "instance", "pin", "net")

    def __init__(self, key, tree, inputs, instance, pin, net):
        self.key = key
        self.tree = tree
        self.inputs = inputs
        self.instance = instance
        self.pin = pin          # the data pin that an ECO rewires
        self.net = net          # the net on that pin


class Circuit:
    def __init__(self, module, cells, clock_ports, held, skipped_outputs, rename=None):
        self.module = module
        self.rename = rename or {}  # flop instance -> register it serves
        self.register_cells = {}    # register -> Cell
        self.nodes = {}         # net -> Node
        self.variables = {}     # net -> key
        self.points = {}        # key -> Point
        self.constants = {}     # net -> 0/1
        self.clock_nets = set()
        self.registers = {}     # register -> instance
        self.clock_source = {}  # register -> description of its clock
        self.loads = {}         # net -> [(instance, pin)]
        self.drivers = {}       # net -> (instance, pin)
        self.unknown = set()    # masters without a Liberty view
        self.undriven = set()
        self._build(cells, clock_ports, held, skipped_outputs)

    def _build(self, cells, clock_ports, held, skipped_outputs):
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in self.module.aliases:
            left, right = find(left), find(right)
            if left != right:
                if right in CONSTANTS:
                    alias[left] = right
                else:
                    alias[right] = left
        self.alias = find

        for bit, direction in self.module.ports.items():
            net = find(bit)
            if direction == "input":
                if net in held:
                    self.constants[net] = held[net]
                else:
                    self.variables[net] = "I:" + bit
            elif direction == "output" and not any(_match(pattern, bit) for pattern in skipped_outputs):
                self.points["O:" + bit] = Point("O:" + bit, ("var", "A"), {"A": net}, None, None, net)

        for instance in self.module.instances:
            cell = cells.get(instance.master)
            if cell is None:
                # Fill and taps have no Liberty view and no signal pin
                if any(instance.pins.values()):
                    self.unknown.add(instance.master)
                continue
            if cell.kind == "physical":
                continue
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pins[pin] = find(bits[0])
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = find(bit)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
            self._add_instance(instance, cell, pins)

        self._trace_clocks(clock_ports)

        used = set(self.loads)
        for point in self.points.values():
            used.update(point.inputs.values())
        for net in used:
            if net in CONSTANTS:
                self.constants[net] = CONSTANTS[net]
            elif net not in self.nodes and net not in self.variables and net not in self.constants \
                    and net not in self.clock_nets:
                self.undriven.add(net)
                self.variables[net] = "U:" + net

    def _add_instance(self, instance, cell, pins):
        name = instance.name
        if cell.kind == "comb":
            inputs = {pin: pins[pin] for pin in cell.inputs if pin in pins}
            for pin, tree in cell.outputs.items():
                if pin in pins and pins[pin] not in CONSTANTS:
                    self.nodes[pins[pin]] = Node(pins[pin], tree, inputs, name, pin)
        elif cell.kind == "flop":
            # Yosys appends the flop's type to its name ($_SDFFE_PP0P_),
            # which a new reset value changes, so registers pair by the rest
            register = self.rename.get(name, re.sub(r"\$_[A-Z0-9_]+$", "", name))
            self.registers[register] = name
            self.register_cells[register] = cell
            state, inverse = cell.state
            key = "V:" + register
            inputs = {pin: pins[pin] for pin in cell.inputs if pin in pins and pin not in cell.clock_pins}
            value = ("not", ("var", key)) if cell.inverted else ("var", key)
            bindings = {state: value, inverse: ("not", value)}
            for pin, tree in cell.outputs.items():
                if pin in pins:
                    node = Node(pins[pin], substitute(tree, bindings), {key: key}, name, pin)
                    self.nodes[pins[pin]] = node
            next_tree = cell.next_state if not cell.inverted else ("not", cell.next_state)
            self.points["R:" + register] = Point("R:" + register, next_tree, inputs, name, "D", pins.get("D"))
            self.variables[key] = key
            clock = [pins[pin] for pin in cell.clock_pins if pin in pins]
            self.clock_source[register] = clock[0] if clock else None
        elif cell.kind == "icg":
            for pin in cell.inputs:
                if pin in cell.clock_pins or pin == "CLK" or pin not in pins:
                    continue
                key = f"P:{name}/{pin}"
                self.points[key] = Point(key, ("var", "A"), {"A": pins[pin]}, name, pin, pins[pin])
            self.icg = getattr(self, "icg", {})
            self.icg[name] = (pins.get("CLK"), [pins[pin] for pin in cell.outputs if pin in pins])
        else:
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net not in CONSTANTS:
                        self.variables[net] = f"M:{name}/{pin}"
                elif base not in cell.clock_pins:
                    key = f"P:{name}/{pin}"
                    self.points[key] = Point(key, ("var", "A"), {"A": net}, name, pin, net)

    def _trace_clocks(self, clock_ports):
        # Buffers and inverters carry a clock, clock gates pass it to GCLK
        icg_by_clock = {}
        for name, (clock, outputs) in getattr(self, "icg", {}).items():
            icg_by_clock.setdefault(clock, []).append((name, outputs))
        source = {}
        frontier = []
        for port in clock_ports:
            net = self.alias(port)
            source[net] = (port, (), 0)
            frontier.append(net)
        while frontier:
            net = frontier.pop()
            root, gates, parity = source[net]
            for instance, pin in self.loads.get(net, []):
                for name, outputs in icg_by_clock.get(net, []):
                    if name == instance:
                        for output in outputs:
                            if output not in source:
                                source[output] = (root, gates + (name,), parity)
                                frontier.append(output)
            for output, node in self._single_input_nodes(net):
                if output in source:
                    continue
                inverting = evaluate_tree(node.tree, {pin: 1 for pin in node.inputs}) == 0
                source[output] = (root, gates, parity ^ int(inverting))
                frontier.append(output)
        self.clock_nets = set(source)
        for register, net in self.clock_source.items():
            self.clock_source[register] = source.get(net, ("none", (), 0))
        for net in self.clock_nets:
            self.nodes.pop(net, None)

    def _single_input_nodes(self, net):
        if not hasattr(self, "_fanout_nodes"):
            self._fanout_nodes = {}
            for node in self.nodes.values():
                if len(node.inputs) == 1:
                    (only,) = node.inputs.values()
                    self._fanout_nodes.setdefault(only, []).append(node)
        return [(node.output, node) for node in self._fanout_nodes.get(net, [])]

    # ------------------------------------------------------------------
    # Order and simulation
    # ------------------------------------------------------------------
    def order(self, roots=None):
        """Nodes in topological order, all of them or the cones of roots."""
        state = {}
        result = []
        for root in (list(self.nodes) if roots is None else roots):
            if root not in self.nodes or root in state:
                continue
            state[root] = 1
            stack = [(root, iter(self.nodes[root].inputs.values()))]
            while stack:
                net, children = stack[-1]
                for child in children:
                    if child not in self.nodes:
                        continue
                    mark = state.get(child, 0)
                    if mark == 1:
                        raise ValueError(f"combinational loop through {child}")
                    if mark == 0:
                        state[child] = 1
                        stack.append((child, iter(self.nodes[child].inputs.values())))
                        break
                else:
                    stack.pop()
                    state[net] = 2
                    result.append(self.nodes[net])
        return result

    def simulate(self, patterns, mask, order=None):
        values = {}
        for net in self.constants:
            values[net] = mask if self.constants[net] else 0
        for net, key in self.variables.items():
            values[net] = patterns(key)
        for node in order if order is not None else self.order():
            if node.function is None:
                names = {pin: f"v[{index}]" for index, pin in enumerate(node.inputs)}
                node.function = eval("lambda v, M: " + tree_python(node.tree, names))
            node_inputs = [values[net] if net in values else patterns("U:" + net) for net in node.inputs.values()]
            values[node.output] = node.function(node_inputs, mask)
        return values

    def support(self, net):
        """Variables in the cone of a net."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.variables:
                found.add(self.variables[current])
            elif current in self.nodes:
                stack.extend(self.nodes[current].inputs.values())
        return found

    def point_value(self, point, values, mask):
        return evaluate_tree(point.tree, {pin: values[net] for pin, net in point.inputs.items()}, mask)


def _match(pattern, text):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), text) is not None


class Patterns:
    """Random values for every variable, the same for a key in any circuit,
    plus the counterexamples that proofs return."""

    def __init__(self, width, seed=1):
        self.width = width
        self.seed = seed
        self.extra = []         # list of {key: 0/1}
        self.cache = {}
        self.lookup = None

    @property
    def mask(self):
        return (1 << (self.width + len(self.extra))) - 1

    def __call__(self, key):
        if key not in self.cache:
            if self.lookup is None:
                self.lookup = {}
                for index, pattern in enumerate(self.extra):
                    for name, bit in pattern.items():
                        if bit:
                            self.lookup[name] = self.lookup.get(name, 0) | 1 << (self.width + index)
            value = random.Random(f"{self.seed}:{key}").getrandbits(self.width)
            self.cache[key] = value | self.lookup.get(key, 0)
        return self.cache[key]

    def add(self, pattern, neighbours=63, flips=()):
        # A counterexample and copies of it with a few inputs flipped
        # separate most of the false pairs near it in one round. Copies with
        # one named input flipped each show which inputs a function needs.
        self.extra.append(pattern)
        keys = sorted(pattern)
        generator = random.Random(f"{self.seed}:{len(self.extra)}")
        for _ in range(neighbours if keys else 0):
            copy = dict(pattern)
            for key in generator.sample(keys, min(len(keys), generator.randint(1, 3))):
                copy[key] ^= 1
            self.extra.append(copy)
        for key in flips:
            copy = dict(pattern)
            copy[key] = copy.get(key, 0) ^ 1
            self.extra.append(copy)
        self.cache = {}
        self.lookup = None


# ----------------------------------------------------------------------------
# Miters and proofs
# ----------------------------------------------------------------------------
class Blif:
    def __init__(self):
        self.lines = []
        self.inputs = {}        # key -> BLIF name
        self.count = 0
        self.emitted = {}       # (prefix, net) -> BLIF name

    def fresh(self):
        self.count += 1
        return f"t{self.count}"

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def tree(self, tree, names):
        kind = tree[0]
        if kind == "var":
            return names[tree[1]]
        output = self.fresh()
        if kind == "const":
            self.lines.append(f".names {output}" + ("\n1" if tree[1] else ""))
            return output
        if kind == "not":
            source = self.tree(tree[1], names)
            self.lines.append(f".names {source} {output}\n0 1")
            return output
        sources = [self.tree(term, names) for term in tree[1]]
        if kind == "xor":
            result = sources[0]
            for source in sources[1:]:
                step = self.fresh()
                self.lines.append(f".names {result} {source} {step}\n10 1\n01 1")
                result = step
            self.lines.append(f".names {result} {output}\n1 1")
            return output
        header = f".names {' '.join(sources)} {output}"
        if kind == "and":
            self.lines.append(header + "\n" + "1" * len(sources) + " 1")
        else:
            rows = ["-" * index + "1" + "-" * (len(sources) - index - 1) + " 1" for index in range(len(sources))]
            self.lines.append(header + "\n" + "\n".join(rows))
        return output

    def net(self, circuit, prefix, net):
        """BLIF name of a circuit's net, emitting its cone."""
        stack = [net]
        while stack:
            current = stack[-1]
            if (prefix, current) in self.emitted:
                stack.pop()
                continue
            if current in circuit.constants:
                name = self.tree(("const", circuit.constants[current]), {})
            elif current in circuit.variables:
                name = self.input(circuit.variables[current])
            elif current in circuit.nodes:
                node = circuit.nodes[current]
                pending = [each for each in node.inputs.values() if (prefix, each) not in self.emitted]
                if pending:
                    stack.extend(pending)
                    continue
                names = {pin: self.emitted[(prefix, each)] for pin, each in node.inputs.items()}
                name = self.tree(node.tree, names)
            else:
                name = self.input("U:" + current)
            self.emitted[(prefix, current)] = name
            stack.pop()
        return self.emitted[(prefix, net)]

    def point(self, circuit, prefix, point):
        names = {pin: self.net(circuit, prefix, net) for pin, net in point.inputs.items()}
        return self.tree(point.tree, names)

    def write(self, path, outputs):
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            handle.write(".outputs " + " ".join(f"o{index}" for index in range(len(outputs))) + "\n")
            handle.write("\n".join(self.lines) + "\n")
            for index, (left, right, inverted) in enumerate(outputs):
                rows = "11 1\n00 1" if inverted else "10 1\n01 1"
                handle.write(f".names {left} {right} o{index}\n{rows}\n")
            handle.write(".end\n")


def prove(blif, outputs, folder, name, abc="yosys-abc", seconds=1800):
    """Proves that every output pair is equal (or inverse). Returns
    ('proved', None), ('failed', {key: 0/1}) or ('undecided', text)."""
    os.makedirs(folder, exist_ok=True)
    miter = os.path.join(folder, f"{name}.blif")
    cex = os.path.join(folder, f"{name}.cex")
    log = os.path.join(folder, f"{name}.log")
    if not outputs:
        return "proved", None
    blif.write(miter, outputs)
    if os.path.exists(cex):
        os.remove(cex)
    script = f"read_blif {miter}; strash; iprove -v; write_cex -n {cex}"
    try:
        result = subprocess.run([abc, "-c", script], capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        return "undecided", f"abc did not finish in {seconds} s"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    text = result.stdout
    if result.returncode != 0:
        return "undecided", f"abc exited with {result.returncode}"
    if "UNSATISFIABLE" in text:
        return "proved", None
    if "SATISFIABLE" in text and os.path.exists(cex):
        names = {value: key for key, value in blif.inputs.items()}
        pattern = {}
        blif.falsified = []
        with open(cex) as handle:
            for line in handle:
                if line.startswith("# FALSIFYING OUTPUTS:"):
                    blif.falsified = [int(name[1:]) for name in line.split(":", 1)[1].split()]
                match = re.match(r"(\S+)@0=([01])", line.strip())
                if match and match.group(1) in names:
                    pattern[names[match.group(1)]] = int(match.group(2))
        return "failed", pattern
    return "undecided", "abc gave no verdict (" + log + ")"
