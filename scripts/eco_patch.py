#!/usr/bin/env python3
"""Functional patch of a routed netlist towards a resynthesized one.

Compares the next state of every register, the enables of clock gates and the inputs of macros and
ports in both netlists by simulation signatures, and writes the edits that bring the old netlist to
the new function: cells copied from the new netlist, pins moved to other nets and the cells left
without a load removed. Nets of the old netlist whose function the new one needs are reused, so
only the logic that changed is copied.

usage: eco_patch.py OLD.v OLD.def NEW.v EDITS.txt REPORT.txt LIBERTY... [PROOF.json...]
Reports of earlier proofs add their counterexamples to the simulation.
The environment's PATCHED_NETLIST, if set, names a file for the patched netlist, and
RENAMED_NETLIST one for the new netlist with its new clock gates named as in the patch.
"""

import functools
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WITNESS_COPIES = 8
WITNESSES = []
GROUP_BITS = 128
BIASES = [(1, 1), (1, 1), (1, 3), (7, 3), (1, 5), (31, 5), (1, 2), (3, 2), (1, 1), (1, 4), (15, 4), (1, 1)]
# Words drawn whole, so that decoders and compares against small constants see their cases: small
# values, values below all ones, single bits and a mixture.
WORD_GROUPS = ["small16", "small4", "high4", "onehot", "small64", "mixed", "small16", "small4"]
WIDTH = GROUP_BITS * (len(BIASES) + len(WORD_GROUPS))
MASK = (1 << WIDTH) - 1

FLOP = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_S?L$")
GATE = re.compile(r"^ICGx\d+_ASAP7_75t_S?L$")
MACRO = re.compile(r"^fake(ram|regfile)_")
PATCHED_NETLIST = os.environ.get("PATCHED_NETLIST")
RENAMED_NETLIST = os.environ.get("RENAMED_NETLIST")
TIE = {"TIEHI": 1, "TIELO": 0}


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced liberty group")


def compile_function(expression, inputs):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", code):
        if token not in inputs:
            raise ValueError(f"function {expression} reads {token}")
    arguments = sorted(inputs)
    return arguments, eval(f"lambda {','.join(arguments)}: ({code}) & MASK", {"MASK": MASK})


# netlists

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\[\d+:\d+\]|[().,;{}]", text)
    ports = {}
    instances = {}
    index = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output"):
            direction = token
            index += 1
            low, high = 0, None
            if tokens[index].startswith("["):
                high, low = map(int, tokens[index][1:-1].split(":"))
                index += 1
            while tokens[index] != ";":
                if tokens[index] != ",":
                    base = name(tokens[index])
                    if high is None:
                        ports[base] = direction
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{base}[{bit}]"] = direction
                index += 1
        elif token in ("wire", "module", "endmodule", "assign"):
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            while index < len(tokens) and tokens[index] != ";" and token != "endmodule":
                index += 1
        elif index + 2 < len(tokens) and tokens[index + 2] == "(" and tokens[index + 1] not in "(),;":
            master = token
            instance = name(tokens[index + 1])
            index += 3
            connections = {}
            while tokens[index] != ")" or tokens[index + 1] != ";":
                if tokens[index] == "." or tokens[index].startswith("."):
                    index += 1
                if tokens[index] in (",",):
                    index += 1
                    continue
                pin = tokens[index]
                if tokens[index + 1] != "(":
                    raise ValueError(f"{path}: cannot read the pins of {instance}")
                if tokens[index + 2] == ")":
                    index += 3
                    continue
                if tokens[index + 2] == "{":
                    end = tokens.index("}", index + 2)
                    bits = [name(token) for token in tokens[index + 3:end] if token != ","]
                    for position, net in enumerate(bits):
                        if "'" in net:
                            raise ValueError(f"{path}: constant on pin {pin} of {instance}")
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = net
                    index = end + 1
                else:
                    connections[pin] = name(tokens[index + 2])
                    index += 3
                if tokens[index] != ")":
                    raise ValueError(f"{path}: cannot read pin {pin} of {instance}")
                index += 1
            instances[instance] = (master, connections)
            index += 1
        index += 1
    return ports, instances


class Design:
    def __init__(self, label, ports, instances, library):
        self.label = label
        self.ports = ports
        self.instances = instances
        self.library = library
        self.rebuild()

    def kind(self, master):
        if FLOP.match(master):
            return "flop"
        if GATE.match(master):
            return "gate"
        if MACRO.match(master):
            return "macro"
        if master.split("x")[0] in TIE:
            return "tie"
        return "logic"

    def output_pins(self, master):
        if MACRO.match(master):
            return None
        return [pin for pin, (direction, _) in self.library[master].items() if direction == "output"]

    def is_output(self, master, pin):
        if MACRO.match(master):
            return pin.startswith(("rd_out", "rdata_out"))
        return self.library[master][pin][0] == "output"

    def rebuild(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))


# signatures

WORD_CACHE = {}


def word_of(key):
    """The word and bit of a source: a register's, a port's or a macro pin's name."""
    text = re.sub(r"\$_[A-Z0-9_]+$", "", key)
    match = re.match(r"^(.*)\[(\d+)\]$", text)
    if match:
        return match.group(1), int(match.group(2))
    return text, 0


def word_values(word, group, kind):
    cached = WORD_CACHE.get((word, group))
    if cached is None:
        generator = random.Random(f"word {group} {word}")
        if kind == "small16":
            cached = [generator.randrange(16) for _ in range(GROUP_BITS)]
        elif kind == "small4":
            cached = [generator.randrange(4) for _ in range(GROUP_BITS)]
        elif kind == "small64":
            cached = [generator.randrange(64) for _ in range(GROUP_BITS)]
        elif kind == "high4":
            cached = [~generator.randrange(4) for _ in range(GROUP_BITS)]
        elif kind == "onehot":
            cached = [(1 << generator.randrange(24)) if generator.randrange(8) else 0 for _ in range(GROUP_BITS)]
        else:
            cached = [generator.choice([0, 1, ~0, generator.randrange(8), ~generator.randrange(8), generator.getrandbits(32)])
                      for _ in range(GROUP_BITS)]
        WORD_CACHE[(word, group)] = cached
    return cached


@functools.lru_cache(maxsize=None)
def source_value(key):
    generator = random.Random(key)
    value = 0
    word, bit = word_of(key.split(" ", 1)[1] if key.startswith(("flop ", "port ")) else key)
    for group, kind in enumerate(WORD_GROUPS):
        column = 0
        for pattern, number in enumerate(word_values(word, group, kind)):
            column |= ((number >> bit) & 1) << pattern
        value |= column << ((len(BIASES) + group) * GROUP_BITS)
    name = key.split(" ", 1)[1] if key.startswith(("flop ", "port ")) else key
    base = (len(BIASES) + len(WORD_GROUPS)) * GROUP_BITS
    for index, witness in enumerate(WITNESSES):
        for copy in range(WITNESS_COPIES):
            if name in witness:
                bit = witness[name]
            else:
                bit = generator.getrandbits(1)
            value |= bit << (base + index * WITNESS_COPIES + copy)
    for group, (numerator, depth) in enumerate(BIASES):
        if (numerator, depth) == (1, 1):
            bits = generator.getrandbits(GROUP_BITS)
        else:
            draws = [generator.getrandbits(GROUP_BITS) for _ in range(depth)]
            bits = draws[0]
            low = numerator < (1 << depth) // 2
            for draw in draws[1:]:
                bits = bits & draw if low else bits | draw
        value |= bits << (group * GROUP_BITS)
    return value


def simulate(design, functions, state, held=None):
    values = {}
    held = held or {}
    for net, (instance, pin) in design.driver.items():
        if instance == "PORT":
            values[net] = 0 if pin == "scan_en" else source_value("port " + pin)
            continue
        master = design.instances[instance][0]
        kind = design.kind(master)
        if kind == "flop":
            values[net] = ~state(instance) & MASK
        elif kind == "macro":
            values[net] = source_value(f"macro {instance} {pin}")
        elif kind == "tie":
            values[net] = MASK if TIE[master.split("x")[0]] else 0
    order = []
    visiting = set()
    done = set(values)

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in done:
                continue
            if expanded:
                done.add(current)
                order.append(current)
                continue
            if current in visiting:
                raise ValueError(f"{design.label}: combinational loop at {current}")
            visiting.add(current)
            stack.append((current, True))
            if current not in design.driver:
                continue
            instance, _ = design.driver[current]
            master, connections = design.instances[instance]
            if design.kind(master) not in ("logic", "gate"):
                continue
            for pin, input_net in connections.items():
                if not design.is_output(master, pin) and input_net not in done:
                    stack.append((input_net, False))

    for net in list(design.driver):
        visit(net)
    for net in order:
        if net in values:
            continue
        if net not in design.driver:
            values[net] = 0
            continue
        instance, pin = design.driver[net]
        master, connections = design.instances[instance]
        if design.kind(master) == "gate":
            values[net] = 0
            continue
        arguments, function = functions[(master, pin)]
        values[net] = function(*[values.get(connections.get(argument), 0) for argument in arguments])
    for net, value in held.items():
        values[net] = value
    return values


def make_functions(library, designs):
    functions = {}
    for design in designs:
        for master, _ in design.instances.values():
            if design.kind(master) != "logic":
                continue
            for pin, (direction, expression) in library[master].items():
                if direction == "output" and (master, pin) not in functions:
                    inputs = [name for name, (kind, _) in library[master].items() if kind == "input"]
                    functions[(master, pin)] = compile_function(expression, inputs)
    return functions


def signature(value):
    return value & MASK


# proofs

def liberty_tree(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        result = terms[0]
        for term in terms[1:]:
            result = ("xor", [result, term])
        return result

    def conjunction():
        terms = [negation()]
        while peek() == "*":
            take()
            terms.append(negation())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def negation():
        if peek() == "!":
            take()
            return ("not", [negation()])
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"liberty function {expression}: unbalanced")
            return inner
        if token in ("0", "1"):
            return ("const", token == "1")
        return ("pin", token)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"liberty function {expression}: cannot read it")
    return tree


def render(tree, pins):
    kind, body = tree
    if kind == "pin":
        return pins[body]
    if kind == "const":
        return "true" if body else "false"
    return "(" + kind + " " + " ".join(render(part, pins) for part in body) + ")"


class Prover:
    """Equality of two nets over the register values and inputs, by an SMT solver."""

    def __init__(self, command, library, timeout_ms=4000):
        self.process = subprocess.Popen(command.split() + ["-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.library = library
        self.trees = {}
        self.symbols = {}
        self.count = 0
        self.proved = 0
        self.refuted = 0
        self.undecided = 0
        self.send(f"(set-option :timeout {timeout_ms})")

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def fresh(self):
        self.count += 1
        return f"v{self.count}"

    def source(self, key):
        if key not in self.symbols:
            symbol = self.fresh()
            self.send(f"(declare-const {symbol} Bool)")
            self.symbols[key] = symbol
        return self.symbols[key]

    def tree(self, master, pin):
        if (master, pin) not in self.trees:
            self.trees[(master, pin)] = liberty_tree(self.library[master][pin][1])
        return self.trees[(master, pin)]

    def term(self, design, tag, net, zero=frozenset()):
        """The symbol of a net of a design; zero names registers taken as holding 0."""
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current)
            if key in self.symbols:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                self.symbols[key] = "false"
                stack.pop()
                continue
            instance, pin = driver
            if instance == "PORT":
                self.symbols[key] = "false" if pin == "scan_en" else self.source("port " + pin)
                stack.pop()
                continue
            master, connections = design.instances[instance]
            kind = design.kind(master)
            if kind == "flop":
                self.symbols[key] = "true" if instance in zero else f"(not {self.source('flop ' + instance)})"
            elif kind == "macro":
                self.symbols[key] = self.source(f"macro {instance} {pin}")
            elif kind == "tie":
                self.symbols[key] = "true" if TIE[master.split("x")[0]] else "false"
            elif kind == "gate":
                self.symbols[key] = "false"
            else:
                inputs = {p: n for p, n in connections.items() if not design.is_output(master, p)}
                pending = [n for n in inputs.values() if (tag, n) not in self.symbols]
                if pending:
                    stack.extend(pending)
                    continue
                symbol = self.fresh()
                pins = {p: self.symbols[(tag, n)] for p, n in inputs.items()}
                for name in self.library[master]:
                    pins.setdefault(name, "false")
                self.send(f"(define-fun {symbol} () Bool {render(self.tree(master, pin), pins)})")
                self.symbols[key] = symbol
            stack.pop()
        return self.symbols[(tag, net)]

    def equal(self, left, right):
        self.send(f"(push 1)(assert (xor {left} {right}))(check-sat)(pop 1)")
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.proved += 1
            return True
        if answer == "sat":
            self.refuted += 1
            return False
        if answer not in ("unknown", "timeout"):
            raise SystemExit(f"eco_patch: the solver answered {answer!r}")
        self.undecided += 1
        return None


def next_term(prover, design, tag, instance, values):
    """The next state of a register as a term, its data through its clock gates' enables."""
    connections = design.instances[instance][1]
    data = prover.term(design, tag, connections.get("D"))
    _, gates = clock_enable(design, values, instance)
    enables = [f"(or {prover.term(design, tag, design.instances[gate][1].get('ENA'))}"
               f" {prover.term(design, tag, design.instances[gate][1].get('SE'))})" for gate in gates]
    if not enables:
        return data
    return f"(ite (and true {' '.join(enables)}) {data} {prover.source('flop ' + instance)})"


# compare points

def clock_enable(design, values, instance):
    """The enable of the clock gates in front of a register, and the gates themselves."""
    net = design.instances[instance][1].get("CLK")
    enable = MASK
    gates = []
    for _ in range(64):
        if net is None or net not in design.driver:
            break
        driver, pin = design.driver[net]
        if driver == "PORT":
            break
        master, connections = design.instances[driver]
        if design.kind(master) == "gate":
            enable &= values.get(connections.get("ENA"), 0) | values.get(connections.get("SE"), 0)
            gates.append(driver)
            net = connections.get("CLK")
            continue
        inputs = [p for p in connections if not design.is_output(master, p)]
        if len(inputs) != 1:
            raise ValueError(f"{design.label}: clock of {instance} passes {driver}")
        net = connections[inputs[0]]
    return enable, gates


def flop_state(name):
    return source_value("flop " + name)


def next_state(design, values, instance):
    connections = design.instances[instance][1]
    data = values.get(connections.get("D"), 0)
    enable, gates = clock_enable(design, values, instance)
    return (enable & data) | (~enable & flop_state(instance) & MASK), enable, gates


def read_witnesses(paths):
    """Inputs and register values under which a proof found the two netlists apart."""
    witnesses = []
    for path in paths:
        with open(path) as handle:
            report = json.load(handle)
        for difference in report.get("comparison", {}).get("differences", []):
            witness = {}
            for signal, value in difference.get("witness", {}).items():
                if value not in (0, 1):
                    continue
                if signal.endswith(":q"):
                    witness[signal[:-2]] = value
                elif ":" not in signal:
                    witness[signal] = value
            witnesses.append(witness)
    return witnesses


def main():
    global WIDTH, MASK
    old_path, def_path, new_path, edits_path, report_path = sys.argv[1:6]
    libraries = [path for path in sys.argv[6:] if not path.endswith(".json")]
    WITNESSES.extend(read_witnesses([path for path in sys.argv[6:] if path.endswith(".json")]))
    WIDTH += len(WITNESSES) * WITNESS_COPIES
    MASK = (1 << WIDTH) - 1
    library = read_liberty(libraries)
    old = Design("old", *read_netlist(old_path), library)
    new = Design("new", *read_netlist(new_path), library)
    functions = make_functions(library, [old, new])
    locations = read_locations(def_path)
    report = []

    def say(line):
        report.append(line)
        print(line, flush=True)

    old_flops = {name for name, (master, _) in old.instances.items() if old.kind(master) == "flop"}
    new_flops = {name for name, (master, _) in new.instances.items() if new.kind(master) == "flop"}
    added_flops = sorted(new_flops - old_flops)
    removed_flops = sorted(old_flops - new_flops)
    say(f"registers: {len(old_flops)} before, {len(new_flops)} after, {len(added_flops)} new, {len(removed_flops)} gone")
    if removed_flops:
        raise SystemExit(f"eco_patch: registers that the new netlist lacks: {removed_flops[:5]}")

    def state(name):
        return flop_state(name)

    new_values = simulate(new, functions, state)
    # the new registers at 0, under which the new netlist does what the old one did
    added = set(added_flops)
    old_like_values = simulate(new, functions, lambda name: 0 if name in added else flop_state(name))

    edits = Edits(old, new, locations)
    prover = Prover(os.environ.get("SMT_SOLVER", "z3"), library)
    edits.prover = prover

    # cut points: kept nets of the new netlist whose old function an old net carries
    old_values = simulate(old, functions, state)
    by_value = defaultdict(list)
    for net, value in old_values.items():
        by_value[value].append(net)
    kept = [net for net in new.driver if re.fullmatch(r"corner_ready\[\d\]", net)]
    if len(kept) != 2:
        raise SystemExit(f"eco_patch: the kept grant nets are missing from the new netlist ({kept})")
    for net in sorted(kept):
        # the grant lies between the queue and the detectors
        def near_grant(candidate):
            driver = old.driver.get(candidate)
            return candidate in old.loads and driver and driver[0] != "PORT" \
                and unit_of(driver[0]) in ("u_kp_queue", "u_fast_lane0", "u_fast_lane1", "top")
        old_like = prover.term(new, "old-like", net, zero=added)
        candidates = [candidate for candidate in by_value.get(old_like_values[net], []) if near_grant(candidate)
                      and prover.equal(prover.term(old, "old", candidate), old_like)]
        complements = [candidate for candidate in by_value.get(old_like_values[net] ^ MASK, []) if near_grant(candidate)
                       and prover.equal(prover.term(old, "old", candidate), f"(not {old_like})")]
        either = set(candidates) | set(complements)
        roots = [candidate for candidate in candidates if not is_buffered_from(old, candidate, either)]
        inverted = [candidate for candidate in complements if not is_buffered_from(old, candidate, either)]
        say(f"cut {net}: old function on {len(candidates)} nets and its complement on {len(complements)},"
            f" {len(roots)} and {len(inverted)} of them not behind a buffer or inverter: {' '.join(roots + inverted)}")
        if not roots and not inverted:
            raise SystemExit(f"eco_patch: no old net carries the old function of {net}")
        for root in roots:
            edits.cuts.append((net, root, False))
        for root in inverted:
            edits.cuts.append((net, root, True))

    # new registers first, so that the cones can read them
    for name in added_flops:
        edits.add_flop(name)

    # kept nets: their loads in the old netlist move to the copy of the new function
    values = old_values
    for net, root, invert in edits.cuts:
        mapped = edits.map_net(net, values, new_values, anchor_of_net(old, locations, root))
        if invert:
            mapped = edits.inverter(mapped)
        edits.move_loads(root, mapped)
        edits.cut_targets.append((root, mapped))
    current = edits.current()
    values = simulate(current, functions, state)
    edits.check_design = current
    edits.check_tag = "current"

    # Registers of the changed units and those behind the moved grant loads are also compared by
    # the solver, since a rare case can escape every pattern drawn.
    affected = {name for name in old_flops & new_flops if unit_of(name) in ("u_kp_queue", "u_ahb_regs", "top")}
    frontier = [target for _, target in edits.cut_targets]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, pin in current.loads.get(net, []):
            if instance == "PORT":
                continue
            master = current.instances[instance][0]
            kind = current.kind(master)
            if kind == "flop":
                affected.add(instance)
            elif kind == "gate":
                for flop in old_flops:
                    if instance in clock_enable(current, values, flop)[1]:
                        affected.add(flop)
            elif kind == "logic":
                for p, output in current.instances[instance][1].items():
                    if current.is_output(master, p) and output not in seen:
                        seen.add(output)
                        frontier.append(output)
    affected &= old_flops & new_flops
    say(f"registers compared by the solver as well: {len(affected)}")

    # registers, clock gates, macro pins and output ports whose function changed
    changed_data = 0
    changed_gates = {}
    for name in sorted(old_flops & new_flops):
        old_next, old_enable, old_gates = next_state(current, values, name)
        new_next, new_enable, new_gates = next_state(new, new_values, name)
        if old_next == new_next:
            if name not in affected:
                continue
            if prover.equal(next_term(prover, current, "current", name, values), next_term(prover, new, "new", name, new_values)):
                continue
        new_data = new.instances[name][1]["D"]
        if len(old_gates) != len(new_gates):
            raise SystemExit(f"eco_patch: {name} changes its clock gating ({old_gates} to {new_gates})")
        enable_changed = False
        for old_gate, new_gate in zip(old_gates, new_gates):
            old_enable_net = current.instances[old_gate][1]["ENA"]
            new_enable_net = new.instances[new_gate][1]["ENA"]
            if values.get(old_enable_net) != new_values.get(new_enable_net) or (
                    name in affected and not prover.equal(prover.term(current, "current", old_enable_net),
                                                          prover.term(new, "new", new_enable_net))):
                changed_gates.setdefault(old_gate, set()).add(new_gate)
                enable_changed = True
        old_data = current.instances[name][1]["D"]
        if enable_changed or values.get(old_data) != new_values[new_data] or not prover.equal(
                prover.term(current, "current", old_data), prover.term(new, "new", new_data)):
            edits.repin(name, "D", edits.map_net(new_data, values, new_values, locations.get(name)))
            changed_data += 1
    old_members = defaultdict(set)
    new_members = defaultdict(set)
    if changed_gates:
        for flop in old_flops:
            for gate in clock_enable(current, values, flop)[1]:
                old_members[gate].add(flop)
        for flop in new_flops:
            for gate in clock_enable(new, new_values, flop)[1]:
                new_members[gate].add(flop)
    for gate, new_gates in sorted(changed_gates.items()):
        if len(new_gates) != 1:
            raise SystemExit(f"eco_patch: clock gate {gate} splits into {sorted(new_gates)}")
        new_gate = next(iter(new_gates))
        members_old = old_members[gate]
        members_new = new_members[new_gate]
        if members_old - members_new:
            raise SystemExit(f"eco_patch: clock gate {gate} also clocks registers that {new_gate} does not")
        enable_net = new.instances[new_gate][1]["ENA"]
        edits.repin(gate, "ENA", edits.map_net(enable_net, values, new_values, locations.get(gate)))
    # Registers behind a changed gate load under its new enable, so their data must equal the new
    # data wherever that enable is set, also where the old enable masked a difference.
    repinned = {instance for instance, pin, _, _ in edits.moved if pin == "D"}
    for name in sorted(old_flops & new_flops):
        if name in repinned:
            continue
        _, _, old_gates = next_state(current, values, name)
        if not set(old_gates) & set(changed_gates):
            continue
        _, new_enable, _ = next_state(new, new_values, name)
        new_data = new.instances[name][1]["D"]
        old_data = current.instances[name][1]["D"]
        if new_enable & values.get(old_data, 0) != new_enable & new_values[new_data] or not prover.equal(
                prover.term(current, "current", old_data), prover.term(new, "new", new_data)):
            edits.repin(name, "D", edits.map_net(new_data, values, new_values, locations.get(name)))
            changed_data += 1
    say(f"registers changed: {changed_data} with new data or enable; clock gates changed: {len(changed_gates)}")

    for instance, (master, connections) in sorted(current.instances.items()):
        if current.kind(master) != "macro":
            continue
        for pin, net in sorted(connections.items()):
            if old.is_output(master, pin):
                continue
            new_net = new.instances[instance][1].get(pin)
            if new_net is not None and values.get(net) != new_values.get(new_net):
                edits.repin(instance, pin, edits.map_net(new_net, values, new_values, locations.get(instance)))
    for port, direction in sorted(old.ports.items()):
        if direction == "output" and old.driver.get(port) and values.get(port) != new_values.get(port):
            raise SystemExit(f"eco_patch: output {port} changes its function, which this patch does not drive")

    # data and gate enables of the new registers
    for name in added_flops:
        master, connections = new.instances[name]
        edits.map_net(connections["D"], values, new_values, None)
        driver = new.driver.get(connections["CLK"])
        if driver and driver[0] != "PORT":
            edits.map_net(new.instances[driver[0]][1]["ENA"], values, new_values, None)

    # cells without a load
    edits.sweep()

    # the patched netlist must now equal the new one at every compare point
    patched = edits.patched()
    patched_values = simulate(patched, functions, state)
    mismatches = []
    for name in sorted(new_flops):
        if next_state(patched, patched_values, name)[0] != next_state(new, new_values, name)[0]:
            mismatches.append(name)
    for instance, (master, connections) in patched.instances.items():
        if patched.kind(master) == "macro":
            for pin, net in connections.items():
                if not patched.is_output(master, pin) and patched_values.get(net) != new_values.get(new.instances[instance][1].get(pin)):
                    mismatches.append(f"{instance}/{pin}")
    say(f"compare points left different: {len(mismatches)}")
    if mismatches:
        for name in mismatches[:20]:
            say(f"  differs: {name}")
            if name in patched.instances:
                patched_next, patched_enable, patched_gates = next_state(patched, patched_values, name)
                new_next, new_enable, new_gates = next_state(new, new_values, name)
                patched_data = patched.instances[name][1].get("D")
                say(f"    data {patched_data} equal {patched_values.get(patched_data) == new_values.get(new.instances[name][1]['D'])},"
                    f" enable equal {patched_enable == new_enable}, gates {patched_gates} against {new_gates}")
        raise SystemExit("eco_patch: the patched netlist does not reach the new function")

    edits.write(edits_path)
    if PATCHED_NETLIST:
        write_netlist(patched, old_path, PATCHED_NETLIST)
    if RENAMED_NETLIST:
        # The new netlist with each clock gate under the name of the old gate in front of the same
        # registers, and each new gate under the patch's name, so that a proof pairs them.
        votes = defaultdict(lambda: defaultdict(int))
        for name in sorted(old_flops & new_flops):
            _, _, old_gates = next_state(patched, patched_values, name)
            _, _, new_gates = next_state(new, new_values, name)
            if len(old_gates) == len(new_gates):
                for old_gate, new_gate in zip(old_gates, new_gates):
                    votes[new_gate][old_gate] += 1
        names = dict(edits.gate_names)
        split = 0
        for new_gate, counts in votes.items():
            if new_gate not in names:
                names[new_gate] = max(counts, key=counts.get)
                split += len(counts) > 1
        taken = defaultdict(list)
        for new_gate, old_gate in names.items():
            taken[old_gate].append(new_gate)
        for old_gate, new_gates in taken.items():
            for extra in sorted(new_gates)[1:]:
                names[extra] = extra + "_unpaired"
        say(f"clock gates renamed for the proof: {len(names)}, {split} of them over registers of several old gates,"
            f" {sum(len(gates) - 1 for gates in taken.values())} without an old gate of their own")
        renamed = {names.get(name, name): cell for name, cell in new.instances.items()}
        if len(renamed) != len(new.instances):
            raise SystemExit("eco_patch: two clock gates of the new netlist take one name")
        write_netlist(Design("renamed", new.ports, renamed, library), new_path, RENAMED_NETLIST)
    for line in edits.summary():
        say(line)
    say(f"solver: {prover.proved} proved equal, {prover.refuted} found different, {prover.undecided} undecided;"
        f" {edits.reused} nets reused, {edits.rejected} candidates refused")
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")


def verilog_name(name, ports):
    if name in ports or re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def write_netlist(design, header_source, path):
    """The patched netlist, for the proof against the new RTL, with the old one's ports."""
    with open(header_source) as handle:
        text = handle.read()
    header = re.search(r"module\s.*?;\s*((?:\s*(?:input|output)[^;]*;)+)", text, re.S)
    lines = [header.group(0)]
    nets = set()
    for _, connections in design.instances.values():
        nets.update(connections.values())
    for net in sorted(nets - set(design.ports)):
        lines.append(f"  wire {verilog_name(net, design.ports)};")
    spare = 0
    for instance, (master, connections) in sorted(design.instances.items()):
        pins = {}
        buses = defaultdict(dict)
        for pin, net in connections.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                pins[pin] = verilog_name(net, design.ports)
        for bus, bits in buses.items():
            parts = []
            for bit in range(max(bits), -1, -1):
                if bit in bits:
                    parts.append(verilog_name(bits[bit], design.ports))
                else:
                    spare += 1
                    lines.append(f"  wire c0_eco_open{spare};")
                    parts.append(f"c0_eco_open{spare}")
            pins[bus] = "{" + ", ".join(parts) + "}"
        body = ",\n    ".join(f".{pin}({net})" for pin, net in sorted(pins.items()))
        lines.append(f"  {master} {verilog_name(instance, {})} (\n    {body});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def unit_of(instance):
    match = re.match(r"^([^.]+)\.", instance)
    return match.group(1) if match else "top"


def is_buffered_from(design, net, candidates):
    driver = design.driver.get(net)
    if not driver or driver[0] == "PORT":
        return False
    master, connections = design.instances[driver[0]]
    inputs = [p for p in connections if not design.is_output(master, p)]
    return len(inputs) == 1 and master.startswith(("BUF", "HB", "INV")) and connections[inputs[0]] in candidates


def read_locations(path):
    locations = {}
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def anchor_of_net(design, locations, net):
    points = [locations[instance] for instance, _ in design.loads.get(net, []) if instance in locations]
    if not points:
        return None
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


class Edits:
    def __init__(self, old, new, locations):
        self.old = old
        self.new = new
        self.locations = locations
        self.instances = {name: (master, dict(connections)) for name, (master, connections) in old.instances.items()}
        self.created = {}
        self.created_nets = []
        self.mapped = {}
        self.moved = []
        self.cuts = []
        self.flops = []
        self.gates = []
        self.removed = []
        self.count = 0
        self.by_value = None
        self.net_units = {}
        self.origin = {}
        self.cut_targets = []
        self.prover = None
        self.check_design = old
        self.check_tag = "old"
        self.reused = 0
        self.rejected = 0

    def fresh_net(self):
        self.count += 1
        name = f"c0_eco_net{self.count}"
        self.created_nets.append(name)
        return name

    def add_flop(self, name):
        master, connections = self.new.instances[name]
        output = connections.get("QN")
        net = self.fresh_net()
        self.mapped[output] = net
        self.net_units[net] = unit_of(name)
        self.created[name] = (master, {"QN": net})
        self.flops.append(name)

    def candidates(self, values):
        if self.by_value is None or self.by_value[0] is not values:
            table = defaultdict(list)
            for net, value in values.items():
                table[value].append(net)
            self.by_value = (values, table)
        return self.by_value[1]

    def map_net(self, net, values, new_values, anchor):
        """An old or created net that carries the function of a net of the new netlist."""
        if net in self.mapped:
            return self.mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            value = new_values.get(current, 0)
            driver = self.new.driver.get(current)
            # Only nets of the same unit are reused: a rare function can match a net elsewhere on
            # every pattern drawn.
            unit = unit_of(driver[0]) if driver and driver[0] != "PORT" else None
            reuse = [candidate for candidate in self.candidates(values).get(value, [])
                     if not self.is_clock(candidate) and self.unit_of_net(candidate) in (unit, "PORT")]
            if driver and driver[0] != "PORT" and self.new.kind(self.new.instances[driver[0]][0]) == "flop" \
                    and driver[0] in self.old.instances:
                self.mapped[current] = self.old.instances[driver[0]][1]["QN"]
                stack.pop()
                continue
            if driver and driver[0] == "PORT":
                self.mapped[current] = current
                stack.pop()
                continue
            chosen = self.proved_reuse(reuse, anchor, current)
            if chosen is not None:
                self.mapped[current] = chosen
                stack.pop()
                continue
            if not driver:
                raise SystemExit(f"eco_patch: {current} has no driver in the new netlist")
            instance, pin = driver
            master, connections = self.new.instances[instance]
            kind = self.new.kind(master)
            if kind not in ("logic", "tie"):
                raise SystemExit(f"eco_patch: {current} is driven by {kind} {instance}, which has no old twin")
            pending = [input_net for p, input_net in connections.items()
                       if not self.new.is_output(master, p) and input_net not in self.mapped]
            if pending:
                stack.extend(pending)
                continue
            name = self.new_name()
            pins = {}
            for p, input_net in connections.items():
                if self.new.is_output(master, p):
                    output = self.fresh_net()
                    pins[p] = output
                    self.mapped[input_net] = output
                    self.origin[output] = input_net
                    self.net_units[output] = unit_of(instance)
                else:
                    pins[p] = self.mapped[input_net]
            self.created[name] = (master, pins)
            stack.pop()
        return self.mapped[net]

    def inverter(self, net):
        if ("inverted", net) not in self.mapped:
            output = self.fresh_net()
            self.created[self.new_name()] = ("INVx2_ASAP7_75t_SL", {"A": net, "Y": output})
            self.net_units[output] = self.unit_of_net(net)
            self.mapped[("inverted", net)] = output
        return self.mapped[("inverted", net)]

    def proved_reuse(self, nets, anchor, new_net):
        """The nearest net that the solver proves equal to a net of the new netlist."""
        if not nets:
            return None
        ranked = sorted(nets, key=lambda net: self.distance(net, anchor))
        target = self.prover.term(self.new, "new", new_net)
        for net in ranked[:4]:
            if net in self.origin:
                term = self.prover.term(self.new, "new", self.origin[net])
            elif net in self.check_design.driver:
                term = self.prover.term(self.check_design, self.check_tag, net)
            else:
                continue
            if self.prover.equal(term, target):
                self.reused += 1
                return net
            self.rejected += 1
        return None

    def distance(self, net, anchor):
        driver = self.old.driver.get(net)
        if anchor is None or not driver or driver[0] not in self.locations:
            return (1, 0, net)
        x, y = self.locations[driver[0]]
        return (0, abs(x - anchor[0]) + abs(y - anchor[1]), net)

    def unit_of_net(self, net):
        driver = self.old.driver.get(net)
        if driver:
            return "PORT" if driver[0] == "PORT" else unit_of(driver[0])
        return self.net_units.get(net)

    def new_name(self):
        self.count += 1
        return f"c0_eco_cell{self.count}"

    def is_clock(self, net):
        return any(pin in ("CLK", "GCLK") for _, pin in self.old.loads.get(net, []))

    def nearest(self, nets, anchor):
        def distance(net):
            driver = self.old.driver.get(net)
            if anchor is None or not driver or driver[0] not in self.locations:
                return (1, 0, net)
            x, y = self.locations[driver[0]]
            return (0, abs(x - anchor[0]) + abs(y - anchor[1]), net)
        return min(nets, key=distance)

    def repin(self, instance, pin, net):
        master, connections = self.instances[instance]
        if connections.get(pin) != net:
            self.moved.append((instance, pin, connections.get(pin), net))
            connections[pin] = net

    def move_loads(self, net, target):
        for instance, pin in list(self.old.loads.get(net, [])):
            if instance != "PORT":
                self.repin(instance, pin, target)

    def finish_flops(self):
        """Data, clock and gate of each new register, from the new netlist."""
        for name in self.flops:
            master, connections = self.new.instances[name]
            pins = self.created[name][1]
            pins["D"] = self.mapped_or_fail(connections["D"])
            clock = connections["CLK"]
            driver = self.new.driver.get(clock)
            if driver and driver[0] != "PORT":
                gate = driver[0]
                if self.new.kind(self.new.instances[gate][0]) != "gate":
                    raise SystemExit(f"eco_patch: {name} is clocked through {gate}")
                if gate not in self.gates:
                    self.gates.append(gate)
                pins["CLK"] = f"gate:{gate}"
            else:
                pins["CLK"] = f"clock:{clock}"

    def mapped_or_fail(self, net):
        if net not in self.mapped:
            raise SystemExit(f"eco_patch: {net} was never mapped")
        return self.mapped[net]

    def sweep(self):
        loads = defaultdict(int)
        drivers = {}
        every = dict(self.instances)
        every.update(self.created)
        for instance, (master, connections) in every.items():
            for pin, net in connections.items():
                if isinstance(net, str) and net.startswith(("gate:", "clock:")):
                    continue
                if self.output(master, pin):
                    drivers.setdefault(net, []).append(instance)
                else:
                    loads[net] += 1
        for port, direction in self.old.ports.items():
            if direction == "output":
                loads[port] += 1
        dead = set()
        queue = [old_net for _, _, old_net, _ in self.moved if old_net is not None]
        while queue:
            net = queue.pop()
            if loads[net] > 0:
                continue
            for instance in drivers.get(net, []):
                if instance in dead or instance not in self.instances:
                    continue
                master, connections = self.instances[instance]
                if self.old.kind(master) != "logic":
                    continue
                outputs = [n for p, n in connections.items() if self.output(master, p)]
                if any(loads[n] > 0 for n in outputs):
                    continue
                dead.add(instance)
                for p, n in connections.items():
                    if not self.output(master, p):
                        loads[n] -= 1
                        queue.append(n)
        self.removed = sorted(dead)
        for instance in dead:
            del self.instances[instance]

    def output(self, master, pin):
        if MACRO.match(master):
            return self.old.is_output(master, pin)
        return self.old.library[master][pin][0] == "output"

    def current(self):
        instances = dict(self.instances)
        for name, (master, pins) in self.created.items():
            instances[name] = (master, {p: n for p, n in pins.items() if not n.startswith(("clock:", "gate:"))})
        return Design("current", self.old.ports, instances, self.old.library)

    def patched(self):
        self.finish_flops()
        for gate in self.gates:
            master, connections = self.new.instances[gate]
            name = gate + "_c0"
            pins = {"CLK": f"clock:{connections['CLK']}", "ENA": self.mapped_or_fail(connections["ENA"]),
                    "SE": "scan_en", "GCLK": self.fresh_net()}
            self.created[name] = (master, pins)
            for flop in self.flops:
                if self.created[flop][1]["CLK"] == f"gate:{gate}":
                    self.created[flop][1]["CLK"] = pins["GCLK"]
            self.gate_names = getattr(self, "gate_names", {})
            self.gate_names[gate] = name
        instances = dict(self.instances)
        for name, (master, pins) in self.created.items():
            instances[name] = (master, {p: n.split(":", 1)[1] if n.startswith("clock:") else n for p, n in pins.items()})
        design = Design("patched", self.old.ports, instances, self.old.library)
        return design

    def write(self, path):
        """One edit a line, in the order of application: nets, cells, moved pins, removed cells."""
        lines = [f"net {name}" for name in self.created_nets]
        for name, (master, pins) in self.created.items():
            lines.append(f"cell {name} {master} " + " ".join(f"{pin}={net}" for pin, net in sorted(pins.items())))
        lines.extend(f"move {instance} {pin} {before} {after}" for instance, pin, before, after in self.moved)
        lines.extend(f"remove {name}" for name in self.removed)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def summary(self):
        logic = sum(1 for name in self.created if name not in self.flops and name not in getattr(self, "gate_names", {}).values())
        moved_instances = {instance for instance, _, _, _ in self.moved}
        return [
            f"cells added: {len(self.created)} ({len(self.flops)} registers, {len(self.gates)} clock gates, {logic} logic)",
            f"cells removed: {len(self.removed)}",
            f"pins moved: {len(self.moved)} on {len(moved_instances - set(self.removed))} kept cells",
        ]


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
