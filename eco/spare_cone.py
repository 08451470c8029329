#!/usr/bin/env python3
"""Cuts a metal-only ECO's logic down to what the release's layout lacks, and maps it onto spares."""

import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

from find_change import SEQUENTIAL, Netlist, compare, read_lef_directions, unescape

WIDTH = 2048
MASK = (1 << WIDTH) - 1
PROOF_TRIES = 16
SUPPORT_BITS = 512
PROOF_SECONDS = 60


# Liberty functions

def parse_function(text):
    """Liberty function text to a tree of ('var', pin), ('const', bit), ('not', x), ('and'|'or'|'xor', [..])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        operands = [unary()]
        while peek() == "^":
            take()
            operands.append(unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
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

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function '{text}'")
    return tree


def read_liberty_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    try:
                        functions[cell][pin] = parse_function(match.group(1))
                    except ValueError:
                        functions[cell].pop(pin, None)
    return functions


def simulate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ simulate(tree[1], values)
    operands = [simulate(node, values) for node in tree[1]]
    result = operands[0]
    for value in operands[1:]:
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    operands = " ".join(smt(node, names) for node in tree[1])
    return f"({kind} {operands})"


def verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog(node, names) for node in tree[1]) + ")"


# The layout's netlist, as the router writes it

class LayoutNetlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.driver = {}
        self.alias = {}
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*", "", netlist.read())
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith("module"):
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout", "wire"):
                if words[0] == "input":
                    self._declare(words[1:])
                continue
            if words[0] == "assign":
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", statement)
                if not match:
                    sys.exit(f"spare_cone: cannot read '{statement[:80]}' in {path}")
                self.alias[unescape(match.group(1))] = unescape(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"spare_cone: cannot read '{statement[:80]}' in {path}")
            master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                if net.strip():
                    pins[pin] = unescape(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"spare_cone: no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)

    def _declare(self, words):
        width = None
        for word in words:
            match = re.match(r"\[(\d+):(\d+)\]", word)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                continue
            for name in word.split(","):
                if not name:
                    continue
                if width:
                    for bit in range(min(width), max(width) + 1):
                        self.inputs.add(f"{unescape(name)}[{bit}]")
                else:
                    self.inputs.add(unescape(name))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 8:
            net = self.alias[net]
            seen += 1
        return net

    def leaf_of(self, net):
        net = self.resolve(net)
        if net in self.inputs:
            return f"port:{net}"
        if net in ("1'b0", "1'b1"):
            return f"const:{net}"
        if net not in self.driver:
            return "undriven"
        name, pin = self.driver[net]
        if SEQUENTIAL.match(self.cells[name][0]):
            return f"{name}/{pin}"
        return None

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


class Simulator:
    """Random words on the leaves (register outputs, ports, macro outputs), the same in any netlist.

    Each net gets its word and a mask of the leaves that it reads (four bits
    a leaf), so that only nets over the same leaves are compared.
    """

    def __init__(self, netlist, functions, directions, seed):
        self.netlist = netlist
        self.resolve = getattr(netlist, "resolve", lambda net: net)
        self.functions = functions
        self.directions = directions
        self.seed = seed
        self.values = {}

    def leaf_value(self, leaf):
        if leaf == "undriven" or leaf.startswith("const:") and leaf.endswith("0"):
            return 0, 0
        if leaf.startswith("const:"):
            return MASK, 0
        draw = random.Random(f"{self.seed}:{leaf}")
        # Words of 64 draws, each with its own bias between 1/64 and 63/64,
        # so that decodes of wide words take both values somewhere
        value = 0
        for block in range(WIDTH // 64):
            bias = draw.randint(-5, 5)
            word = draw.getrandbits(64)
            for _ in range(abs(bias)):
                if bias > 0:
                    word &= draw.getrandbits(64)
                else:
                    word |= draw.getrandbits(64)
            value |= word << (64 * block)
        support = 0
        for _ in range(4):
            support |= 1 << draw.randrange(SUPPORT_BITS)
        return value, support

    def value(self, net):
        netlist = self.netlist
        stack = [net]
        steps = 0
        while stack:
            steps += 1
            if steps > 50 * (len(netlist.cells) + 10):
                sys.exit(f"spare_cone: a loop behind {net}")
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = netlist.leaf_of(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = netlist.driver[self.resolve(current)]
            master, pins = netlist.cells[name]
            if pin not in self.functions.get(master, {}):
                sys.exit(f"spare_cone: no function for {master}/{pin}")
            inputs = {p: n for p, n in pins.items() if self.directions[master][p] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[n][0] for p, n in inputs.items()}
            support = 0
            for input_net in inputs.values():
                support |= self.values[input_net][1]
            self.values[current] = (simulate(self.functions[master][pin], values), support)
            stack.pop()
        return self.values[net]


def cone_smt(netlist, functions, directions, net, prefix, leaves, lines):
    """Defines the net's function of its leaves in SMT-LIB; returns its term."""
    names = {}
    order = []
    stack = [net]
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        leaf = netlist.leaf_of(current)
        if leaf is not None:
            if leaf == "undriven" or leaf == "const:1'b0":
                names[current] = "false"
            elif leaf == "const:1'b1":
                names[current] = "true"
            else:
                if leaf not in leaves:
                    leaves[leaf] = f"l{len(leaves)}"
                    lines.append(f"(declare-const {leaves[leaf]} Bool)")
                names[current] = leaves[leaf]
            stack.pop()
            continue
        name, pin = netlist.driver[getattr(netlist, "resolve", lambda net: net)(current)]
        master, pins = netlist.cells[name]
        inputs = {p: n for p, n in pins.items() if directions[master][p] != "OUTPUT"}
        missing = [n for n in inputs.values() if n not in names]
        if missing:
            stack.extend(missing)
            continue
        term = f"{prefix}{len(order)}"
        order.append(term)
        pin_names = {p: names[n] for p, n in inputs.items()}
        lines.append(f"(define-fun {term} () Bool {smt(functions[master][pin], pin_names)})")
        names[current] = term
        stack.pop()
    return names[net]


def prove_equal(new, layout, functions, directions, new_net, layout_net, inverted, work):
    """z3 proves the two nets equal (or complementary) as functions of their leaves."""
    lines = ["(set-logic QF_UF)"]
    leaves = {}
    left = cone_smt(new, functions, directions, new_net, "a", leaves, lines)
    right = cone_smt(layout, functions, directions, layout_net, "b", leaves, lines)
    if inverted:
        right = f"(not {right})"
    lines.append(f"(assert (not (= {left} {right})))")
    lines.append("(check-sat)")
    with open(work, "w") as query:
        query.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["z3", f"-T:{PROOF_SECONDS}", work], capture_output=True, text=True,
                                timeout=PROOF_SECONDS + 30)
    except FileNotFoundError:
        sys.exit("spare_cone: z3 is not installed, and no net can be taken over without a proof")
    except subprocess.TimeoutExpired:
        return "timeout"
    answer = result.stdout.strip().splitlines()
    return answer[0] if answer else f"error: {result.stderr.strip()[:200]}"


def cut(args):
    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = LayoutNetlist(args.layout, directions)

    old_registers = {name for name in old.cells if old.is_sequential(name)}
    new_registers = {name for name in new.cells if new.is_sequential(name)}
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    if removed:
        sys.exit(f"spare_cone: registers removed, which a metal-only ECO cannot do: {removed[:5]}")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("spare_cone: the ports differ")
    changed, _ = compare(old, new, args.scope)
    present = {master for name, (master, _) in layout.cells.items() if name.startswith(args.spare_prefix)}
    if set(args.masters) != present:
        sys.exit(f"spare_cone: the layout's spares are {' '.join(sorted(present)) or 'none'}, "
                 f"not the settings' kinds {' '.join(sorted(args.masters))}")

    # Endpoints: data pins of changed and new cells, and the clocks of new registers
    registers = []
    endpoints = []
    for endpoint, net, _, _, _ in changed:
        if endpoint.startswith("port:"):
            sys.exit(f"spare_cone: {endpoint} changes, and a metal-only ECO here changes no output port")
        name, pin = endpoint.rsplit("/", 1)
        if name in added:
            if pin not in ("CLK", "D"):
                sys.exit(f"spare_cone: new register {name} uses pin {pin}, which a spare flop lacks")
            continue
        elif pin == "CLK":
            sys.exit(f"spare_cone: the clock of {name} changes, which a metal-only ECO here cannot do")
        endpoints.append((endpoint, net))
    for name in added:
        master, pins = new.cells[name]
        if not master.startswith("DFFHQN"):
            sys.exit(f"spare_cone: new register {name} is a {master}; only DFFHQN flops map onto the spare flops")
        clock = new.leaf_of(pins["CLK"])
        if clock is None:
            sys.exit(f"spare_cone: the clock of new register {name} comes from logic")
        registers.append({"name": name, "master": master, "clock": clock, "qn": pins["QN"]})

    # Signatures of the layout's nets. Spare cells and their ties are left
    # out, so that no change hangs on another cluster's tie.
    new_simulator = Simulator(new, functions, directions, args.seed)
    layout_simulator = Simulator(layout, functions, directions, args.seed)
    by_signature = defaultdict(list)
    for net, (name, _) in sorted(layout.driver.items()):
        if name.startswith(args.spare_prefix):
            continue
        master = layout.cells[name][0]
        if not layout.is_sequential(name) and not functions.get(master):
            continue
        by_signature[layout_simulator.value(net)].append(net)
    for port in sorted(layout.inputs):
        by_signature[layout_simulator.value(port)].append(port)

    # Endpoints in the scope whose leaves did not change can still compute
    # something else: in the rehearsal on run R69, a new address in the
    # decode changed u_regs.slverr_core over the same leaves, the change
    # finder passed it by, and the sign-off's equivalence failed on it.
    # Every other endpoint of the scope therefore joins the list, and the
    # step below keeps the layout's logic only where z3 proves it equal.
    listed = {endpoint for endpoint, _ in endpoints}
    same_leaves = set()
    for endpoint, net in sorted(new.endpoints().items()):
        if endpoint in listed or endpoint.startswith("port:"):
            continue
        if not any(endpoint.startswith(prefix + ".") for prefix in args.scope):
            continue
        name, pin = endpoint.rsplit("/", 1)
        if name in added or pin == "CLK":
            continue
        if name not in layout.cells or layout.cells[name][1].get(pin) is None:
            sys.exit(f"spare_cone: {endpoint} of the new netlist has no pin in the layout")
        endpoints.append((endpoint, net))
        same_leaves.add(endpoint)

    # Cut, from each endpoint down: a net that the layout already has is
    # taken from there, once a proof shows it equal
    inputs = {}
    input_of_net = {}
    cells = []
    cell_seen = set()
    proofs = []
    new_register_nets = {register["qn"]: register["name"] for register in registers}
    work = args.verilog + ".smt2"

    # Synthesis restructures cones of unchanged RTL, so an endpoint can read
    # other registers than before and still compute the same. Such an
    # endpoint keeps the layout's logic once z3 proves the two equal.
    unchanged = []
    changed_endpoints = []
    for endpoint, net in endpoints:
        name, pin = endpoint.rsplit("/", 1)
        layout_net = layout.cells[name][1].get(pin) if name in layout.cells else None
        if layout_net is not None and new_simulator.value(net)[0] == layout_simulator.value(layout_net)[0]:
            answer = prove_equal(new, layout, functions, directions, net, layout_net, False, work)
            proofs.append((f"{endpoint} ({net})", layout_net, False, answer))
            if answer == "unsat":
                unchanged.append(endpoint)
                continue
        changed_endpoints.append((endpoint, net))
    endpoints = changed_endpoints
    same_leaves = [endpoint for endpoint, _ in endpoints if endpoint in same_leaves]
    print(f"spare_cone: {len(same_leaves)} endpoints in {', '.join(args.scope)} compute anew over the same "
          f"leaves: {' '.join(same_leaves)}")

    def take_over(net):
        if net in input_of_net:
            return input_of_net[net]
        if net in new_register_nets:
            port = f"i{len(inputs)}"
            inputs[port] = {"register": new_register_nets[net]}
            input_of_net[net] = (port, False)
            return input_of_net[net]
        leaf = new.leaf_of(net)
        if leaf is not None and leaf.startswith("const:"):
            input_of_net[net] = (leaf[len("const:"):], False)
            return input_of_net[net]
        signature, support = new_simulator.value(net)
        for inverted, key in (((False, (signature, support)), (True, (MASK ^ signature, support)))):
            candidates = by_signature.get(key, [])
            proven = []
            for candidate in candidates[:PROOF_TRIES]:
                answer = prove_equal(new, layout, functions, directions, net, candidate, inverted, work)
                proofs.append((net, candidate, inverted, answer))
                if answer == "unsat":
                    proven.append(candidate)
            if proven:
                key_nets = tuple(proven)
                for port, description in inputs.items():
                    if description.get("nets") == list(key_nets):
                        input_of_net[net] = (port, inverted)
                        return input_of_net[net]
                port = f"i{len(inputs)}"
                inputs[port] = {"nets": list(key_nets)}
                input_of_net[net] = (port, inverted)
                return input_of_net[net]
        if leaf is not None:
            sys.exit(f"spare_cone: {leaf} has no net in the layout that it can be taken from")
        return None

    def expand(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if take_over(current) is not None:
                continue
            name, _ = new.driver[current]
            if name in cell_seen:
                continue
            cell_seen.add(name)
            cells.append(name)
            master, pins = new.cells[name]
            for pin, input_net in pins.items():
                if directions[master][pin] != "OUTPUT":
                    stack.append(input_net)

    outputs = {}
    for endpoint, net in endpoints:
        expand(net)
        outputs[f"o{len(outputs)}"] = {"endpoint": endpoint, "net": net}
    for register in registers:
        d_net = new.cells[register["name"]][1]["D"]
        expand(d_net)
        port = f"o{len(outputs)}"
        outputs[port] = {"endpoint": register["name"] + "/D", "net": d_net}
        register["d"] = port

    # The module
    wires = {}

    def term(net):
        if net in input_of_net and net not in wires:
            port, inverted = input_of_net[net]
            return f"~{port}" if inverted else port
        return wires[net]

    body = []
    for name in reversed(cells):
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                wires.setdefault(net, f"w{len(wires)}")
    for name in reversed(cells):
        master, pins = new.cells[name]
        names = {pin: term(net) for pin, net in pins.items() if directions[master][pin] != "OUTPUT"}
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT" and net in wires:
                body.append(f"  assign {wires[net]} = {verilog(functions[master][pin], names)};  // {name} {master}")
    for port, output in outputs.items():
        body.append(f"  assign {port} = {term(output['net'])};")

    ports = list(inputs) + list(outputs)
    with open(args.verilog, "w") as module:
        module.write(f"// Generated by eco/spare_cone.py from {args.new} and {args.layout}\n")
        module.write(f"module {args.top} ({', '.join(ports)});\n")
        for port in inputs:
            module.write(f"  input {port};\n")
        for port in outputs:
            module.write(f"  output {port};\n")
        for wire in wires.values():
            module.write(f"  wire {wire};\n")
        module.write("\n".join(body) + "\nendmodule\n")

    with open(args.ports, "w") as description:
        json.dump({"inputs": inputs, "outputs": outputs, "registers": registers}, description, indent=1)

    with open(args.report, "w") as report:
        report.write(f"Metal-only change from {args.new} onto {args.layout}\n\n")
        report.write(f"endpoints ({len(endpoints)}), new registers ({len(registers)}):\n")
        for endpoint, _ in endpoints:
            report.write(f"  {endpoint}\n")
        for register in registers:
            report.write(f"  {register['name']} (clock {register['clock']})\n")
        report.write(f"endpoints over unchanged leaves that z3 does not prove equal, among the above "
                     f"({len(same_leaves)}):\n")
        for endpoint in same_leaves:
            report.write(f"  {endpoint}\n")
        report.write(f"endpoints whose new logic is proved equal to the layout's, left as they are ({len(unchanged)}):\n")
        for endpoint in unchanged:
            report.write(f"  {endpoint}\n")
        report.write(f"cells of the changed cones kept above the layout's nets: {len(cells)}\n")
        for name in cells:
            report.write(f"  {name} {new.cells[name][0]}\n")
        report.write(f"nets taken from the layout ({len(inputs)} inputs):\n")
        for port, description in inputs.items():
            report.write(f"  {port}: {' '.join(description.get('nets', [])) or 'register ' + description['register']}\n")
        report.write(f"proofs ({len(proofs)}):\n")
        for net, candidate, inverted, answer in proofs:
            relation = "~" if inverted else "="
            verdict = "proved" if answer == "unsat" else f"not proved ({answer})"
            report.write(f"  {net} {relation} {candidate}: {verdict}\n")
    print(open(args.report).read(), end="")


def tcl_word(text):
    return "{" + text + "}"


# Cells that synthesis may use beside the spare kinds, and the spares that
# stand in for each: (spare kind, pins as spare pin = proxy pin or tie,
# inverted). Synthesis needs a two-input NAND or NOR to map at all, and
# the spare kinds have none.
PROXIES = {
    "AND2x2": ("AND4x1", {"A": "A", "B": "B", "C": "1", "D": "1"}, False),
    "AND3x1": ("AND4x1", {"A": "A", "B": "B", "C": "C", "D": "1"}, False),
    "OR2x2": ("OR4x1", {"A": "A", "B": "B", "C": "0", "D": "0"}, False),
    "OR3x1": ("OR4x1", {"A": "A", "B": "B", "C": "C", "D": "0"}, False),
    "NAND2x1": ("AND4x1", {"A": "A", "B": "B", "C": "1", "D": "1"}, True),
    "NOR2x1": ("OR4x1", {"A": "A", "B": "B", "C": "0", "D": "0"}, True),
    "AO21x1": ("AO22x1", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "1"}, False),
}


# An AND4 used as a two- or three-input AND may also be bound to an AND-OR
# spare with its second term tied low, as the specification's mapping rule
# allows: (spare kind, its pins as AND input number or tie), by the number
# of inputs that the AND uses.
AND_STAND_INS = {
    2: ("AO22x1", {"A1": 0, "A2": 1, "B1": "0", "B2": "0"}),
    3: ("AO32x1", {"A1": 0, "A2": 1, "A3": 2, "B1": "0", "B2": "0"}),
}


def stand_ins(master, pins, allowed, functions, directions):
    """The AND-OR spares that do what an AND4 gate with tied-high inputs does, each checked on
    every input word against the kit's Liberty functions."""
    base, suffix = split_master(master)
    if base != "AND4x1":
        return []
    used = [pins[pin] for pin in ("A", "B", "C", "D") if pins[pin] != "1'b1"]
    if len(used) not in AND_STAND_INS or "1'b0" in used or len(set(used)) != len(used):
        return []
    kind, pin_map = AND_STAND_INS[len(used)]
    kind += suffix
    if kind not in allowed:
        return []
    new_pins = {pin: "1'b0" if source == "0" else used[source] for pin, source in pin_map.items()}
    new_pins["Y"] = pins["Y"]
    for word in range(1 << len(used)):
        values = {net: MASK if word >> bit & 1 else 0 for bit, net in enumerate(used)}
        values.update({"1'b0": 0, "1'b1": MASK})
        gate = simulate(functions[master]["Y"], {pin: values[net] for pin, net in pins.items() if pin != "Y"})
        stand_in = simulate(functions[kind]["Y"], {pin: values[net] for pin, net in new_pins.items() if pin != "Y"})
        if gate != stand_in:
            sys.exit(f"spare_cone: {kind} with {new_pins} does not do what {master} with {pins} does")
    return [(kind, new_pins)]


def split_master(master):
    match = re.match(r"^(.*?)(_ASAP7_.*)$", master)
    return (match.group(1), match.group(2)) if match else (master, "")


def proxies(args):
    """Proxy masters whose stand-ins (and an inverter, where needed) are among the spare masters."""
    masters = set(args.masters)
    found = []
    for master in args.masters:
        base, suffix = split_master(master)
        for proxy, (kind, _, inverted) in PROXIES.items():
            if kind == base and (not inverted or f"INVx1{suffix}" in masters):
                found.append(proxy + suffix)
    print(" ".join(sorted(set(found) - masters)))


class GateNetlist:
    """A list of gates, as cone_smt reads a netlist."""

    def __init__(self, gates, inputs, directions):
        self.cells = {name: (master, pins) for name, master, pins in gates}
        self.inputs = set(inputs)
        self.driver = {}
        for name, master, pins in gates:
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT":
                    self.driver[net] = (name, pin)

    def leaf_of(self, net):
        if net in self.inputs:
            return f"port:{net}"
        if net in ("1'b0", "1'b1"):
            return f"const:{net}"
        if net not in self.driver:
            return "undriven"
        return None


def to_tcl(args):
    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    with open(args.ports) as description:
        ports = json.load(description)
    mapped = Netlist(args.mapped, directions)
    allowed = set(args.masters)

    # Nets of the mapped module: its inputs are layout nets or new registers'
    # outputs, and its outputs reach the endpoints
    alias = {}
    with open(args.mapped) as netlist:
        for line in netlist:
            match = re.match(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", line)
            if match:
                alias[unescape(match.group(1))] = unescape(match.group(2))
    constants = {}
    gates = []
    for name, (master, pins) in sorted(mapped.cells.items()):
        if master.startswith("TIEHI") or master.startswith("TIELO"):
            for net in pins.values():
                constants[net] = "1'b1" if master.startswith("TIEHI") else "1'b0"
            continue
        gates.append((name, master, dict(pins)))

    def resolve(net):
        seen = 0
        while seen < 8 and (net in alias or net in constants):
            net = constants.get(net, alias.get(net, net))
            seen += 1
        return {"1'h0": "1'b0", "1'h1": "1'b1"}.get(net, net)

    gates = [(name, master, {pin: resolve(net) for pin, net in pins.items()}) for name, master, pins in gates]

    # Proxies give way to their spare kinds, with an inverter after the
    # gate where the proxy inverts
    spare_gates = []
    for name, master, pins in gates:
        if master in allowed:
            spare_gates.append((name, master, pins))
            continue
        base, suffix = split_master(master)
        if base not in PROXIES or PROXIES[base][0] + suffix not in allowed:
            sys.exit(f"spare_cone: {name} is a {master}, which is neither a spare kind nor stands for one")
        kind, pin_map, inverted = PROXIES[base]
        output = next(net for pin, net in pins.items() if directions[master][pin] == "OUTPUT")
        gate_output = f"{name}_n" if inverted else output
        new_pins = {pin: {"1": "1'b1", "0": "1'b0"}.get(source, pins.get(source)) for pin, source in pin_map.items()}
        new_pins["Y"] = gate_output
        spare_gates.append((name, kind + suffix, new_pins))
        if inverted:
            spare_gates.append((f"{name}_inv", f"INVx1{suffix}", {"A": gate_output, "Y": output}))

    # Inverter pairs, such as a proxy's inverter before one of synthesis'
    # own, are taken out
    outputs = set(ports["outputs"])
    while True:
        driver = {pins["Y"]: (name, master, pins) for name, master, pins in spare_gates if "Y" in pins}
        loads = defaultdict(list)
        for name, master, pins in spare_gates:
            for pin, net in pins.items():
                if pin != "Y":
                    loads[net].append(name)
        pair = None
        for name, master, pins in spare_gates:
            if not master.startswith("INVx"):
                continue
            first = driver.get(pins["A"])
            if first and first[1].startswith("INVx") and len(loads[pins["A"]]) == 1 and pins["A"] not in outputs:
                pair = (first, (name, master, pins))
                break
        if pair is None:
            break
        (first_name, _, first_pins), (second_name, _, second_pins) = pair
        source, target = first_pins["A"], second_pins["Y"]
        spare_gates = [gate for gate in spare_gates if gate[0] not in (first_name, second_name)]
        spare_gates = [(name, master, {pin: source if net == target else net for pin, net in pins.items()})
                       for name, master, pins in spare_gates]
        if target in outputs:
            alias[target] = source
    for name, master, _ in spare_gates:
        if master not in allowed:
            sys.exit(f"spare_cone: {name} is a {master}, which is not a spare kind")

    # Proof that the spare gates do what the mapped module does
    expanded = GateNetlist(spare_gates, ports["inputs"], directions)
    work = args.tcl + ".smt2"
    for port in outputs:
        final_net = resolve(port)
        mapped_net = port
        lines = ["(set-logic QF_UF)"]
        leaves = {}
        left = cone_smt(mapped, functions, directions, mapped_net, "a", leaves, lines)
        right = cone_smt(expanded, functions, directions, final_net, "b", leaves, lines)
        lines += [f"(assert (not (= {left} {right})))", "(check-sat)"]
        with open(work, "w") as query:
            query.write("\n".join(lines) + "\n")
        try:
            answer = subprocess.run(["z3", f"-T:{PROOF_SECONDS}", work], capture_output=True, text=True,
                                    timeout=PROOF_SECONDS + 30).stdout.strip()
        except (FileNotFoundError, subprocess.TimeoutExpired) as error:
            sys.exit(f"spare_cone: the proof of output {port} could not run ({error})")
        if answer != "unsat":
            sys.exit(f"spare_cone: output {port} of the spare gates is not proved equal to the mapped module ({answer})")

    alternatives = {name: stand_ins(master, pins, allowed, functions, directions) for name, master, pins in spare_gates}

    def describe(net):
        net = resolve(net)
        if net == "1'b0":
            return ["tie", "lo"]
        if net == "1'b1":
            return ["tie", "hi"]
        if net in ports["inputs"]:
            source = ports["inputs"][net]
            if "register" in source:
                return ["register", source["register"]]
            return ["layout", " ".join(tcl_word(n) for n in source["nets"])]
        return ["new", net]

    def entries(master, pins):
        words = []
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                words.append(f"{pin} new {tcl_word(net)}")
            else:
                kind, target = describe(net)
                words.append(f"{pin} {kind} {tcl_word(target)}")
        return " ".join(words)

    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Generated by eco/spare_cone.py from {args.mapped} and {args.ports}\n")
        tcl.write("# gates of the change on spare kinds: name master {pin kind target ...} {{stand-in {pin kind target ...}} ...}\n")
        tcl.write("set metal_gates {\n")
        for name, master, pins in spare_gates:
            forms = " ".join(f"{{{kind} {{{entries(kind, kind_pins)}}}}}" for kind, kind_pins in alternatives[name])
            tcl.write(f"    {{{tcl_word(name)} {master} {{{entries(master, pins)}}} {{{forms}}}}}\n")
        tcl.write("}\n")
        tcl.write("# endpoints: pin {kind target}\n")
        tcl.write("set metal_endpoints {\n")
        for port, output in ports["outputs"].items():
            kind, target = describe(port)
            if kind == "new" and target not in expanded.driver:
                sys.exit(f"spare_cone: nothing drives output {port} of the mapped change")
            tcl.write(f"    {{{tcl_word(output['endpoint'])} {kind} {tcl_word(target)}}}\n")
        tcl.write("}\n")
        tcl.write("# new registers: name clock\n")
        tcl.write("set metal_registers {\n")
        for register in ports["registers"]:
            tcl.write(f"    {{{tcl_word(register['name'])} {tcl_word(register['clock'])}}}\n")
        tcl.write("}\n")
    flexible = sum(1 for forms in alternatives.values() if forms)
    print(f"spare_cone: {len(spare_gates)} gates ({flexible} ANDs may take an AND-OR spare), "
          f"{len(ports['outputs'])} endpoints, {len(ports['registers'])} registers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("old")
    cut_parser.add_argument("new")
    cut_parser.add_argument("layout")
    cut_parser.add_argument("--lef", nargs="+", required=True)
    cut_parser.add_argument("--liberty", nargs="+", required=True)
    cut_parser.add_argument("--scope", nargs="+", required=True)
    cut_parser.add_argument("--spare-prefix", default="spare_")
    cut_parser.add_argument("--masters", nargs="+", required=True)
    cut_parser.add_argument("--top", required=True)
    cut_parser.add_argument("--seed", default="1")
    cut_parser.add_argument("--verilog", required=True)
    cut_parser.add_argument("--ports", required=True)
    cut_parser.add_argument("--report", required=True)
    tcl_parser = commands.add_parser("tcl")
    tcl_parser.add_argument("mapped")
    tcl_parser.add_argument("--ports", required=True)
    tcl_parser.add_argument("--lef", nargs="+", required=True)
    tcl_parser.add_argument("--masters", nargs="+", required=True)
    tcl_parser.add_argument("--liberty", nargs="+", required=True)
    tcl_parser.add_argument("--tcl", required=True)
    proxy_parser = commands.add_parser("proxies")
    proxy_parser.add_argument("--masters", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "cut":
        cut(args)
    elif args.command == "proxies":
        proxies(args)
    else:
        to_tcl(args)


if __name__ == "__main__":
    main()
