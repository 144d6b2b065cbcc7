#!/usr/bin/env python3
"""Changed register cones between a base and a patched netlist"""

import argparse
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys

# Cells that bound a cone: registers, clock gates, latches and macros keep
# their names from the RTL, so a cone is traced back to them and no further.
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")

# Random simulation: rounds of WIDTH patterns each, uniform, sparse and dense
WIDTH = 2048
ROUNDS = ("uniform", "uniform", "sparse", "dense")
MASK = (1 << WIDTH) - 1


def log(message):
    print(f"cone_diff: {message}", flush=True)


def fail(message):
    print(f"cone_diff: FAIL, {message}", flush=True)
    sys.exit(1)


def read_functions(paths):
    """Output pin functions of every cell in the Liberty files"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"could not read {path}: {error}")
        cells = list(re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', body[pin.end():pin_end])
                if found:
                    functions.setdefault(match.group(1), {})[pin.group(1)] = found.group(1)
    if not functions:
        fail("no cell functions found in the Liberty files")
    return functions


def compile_function(expression):
    """A Liberty function as a Python function of a dict of pin values"""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"\)\s*(?=[v(~])", ") & ", text)
    text = re.sub(r"(v\['\w+'\])\s+(?=[v(~])", r"\1 & ", text)
    text = re.sub(r"\b1\b", "MASK", text)
    try:
        code = compile(f"lambda v: ({text}) & MASK", expression, "eval")
    except SyntaxError as error:
        fail(f"unparsed Liberty function '{expression}': {error}")
    return eval(code, {"MASK": MASK})


def parse_function(expression):
    """A Liberty function as an SMT-LIB term over its pin names"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = either()
            if take() != ")":
                fail(f"unbalanced Liberty function '{expression}'")
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return "{" + token + "}"

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def either():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = either()
    if position != len(tokens):
        fail(f"unparsed Liberty function '{expression}'")
    return term


def pattern(key, round_index):
    """Random patterns of one input, the same in both netlists"""
    seed = int.from_bytes(hashlib.sha256(f"{key}/{round_index}".encode()).digest()[:8], "little")
    generator = random.Random(seed)
    kind = ROUNDS[round_index]
    value = generator.getrandbits(WIDTH)
    if kind == "sparse":
        value &= generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
    elif kind == "dense":
        value |= generator.getrandbits(WIDTH) | generator.getrandbits(WIDTH)
    return value


class Netlist:
    def __init__(self, path, top, functions, label):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"could not read {path}: {error}")
        if top not in data.get("modules", {}):
            fail(f"{path} has no module {top}")
        module = data["modules"][top]
        self.label = label
        self.cells = module["cells"]
        self.driver = {}
        self.port_bits = {}
        self.bit_name = {}
        self.alias = {}
        self.evaluators = {}

        # Name each bit after its shortest net name
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label_name = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in self.bit_name or len(label_name) < len(self.bit_name[bit]):
                    self.bit_name[bit] = label_name

        # Find the driver of each bit
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label_name = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label_name)
                else:
                    self.port_bits[label_name] = bit
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"cell {name} of type {cell['type']} has no direction for pin {pin}")
                if len(bits) != 1 and not self.is_boundary(name):
                    fail(f"pin {name}/{pin} is {len(bits)} bits wide")
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        if bit in self.driver:
                            fail(f"bit {bit} has two drivers")
                        self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")
            if not self.is_boundary(name):
                for pin, bits in cell["connections"].items():
                    if directions[pin] == "output":
                        if cell["type"] not in functions or pin not in functions[cell["type"]]:
                            fail(f"no function for {cell['type']}/{pin}")
                        self.evaluators[(cell["type"], pin)] = None
        for key in self.evaluators:
            self.evaluators[key] = compile_function(functions[key[0]][key[1]])
        self.values = {}

    def is_boundary(self, name):
        return BOUNDARY.match(self.cells[name]["type"]) is not None

    def inputs(self, name):
        cell = self.cells[name]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] == "input":
                bits = cell["connections"][pin]
                for index, bit in enumerate(bits):
                    yield (pin if len(bits) == 1 else f"{pin}[{index}]"), bit

    def registers(self):
        return {n for n in self.cells if self.is_boundary(n)}

    def source(self, bit):
        """The cone input that a bit stands for, or None inside a cone"""
        if isinstance(bit, str):
            return ("const", bit)
        if bit not in self.driver:
            return ("undriven", str(bit))
        driver = self.driver[bit]
        if driver[0] == "port":
            return driver
        if self.is_boundary(driver[1]):
            return ("reg", self.alias.get(driver[1], f"{self.label}:{driver[1]}"), driver[2])
        return None

    def simulate(self, alias):
        """Patterns on every bit, with registers named as alias says"""
        self.alias = alias
        self.values = {}
        for bit in self.driver:
            self.value(bit)

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            boundary = self.source(current)
            if boundary is not None:
                if boundary[0] == "const":
                    word = MASK if boundary[1] == "1" else 0
                    self.values[current] = (word,) * len(ROUNDS)
                else:
                    key = "/".join(boundary)
                    self.values[current] = tuple(pattern(key, r) for r in range(len(ROUNDS)))
                stack.pop()
                continue
            _, name, pin = self.driver[current]
            pending = [b for _, b in self.inputs(name) if b not in self.values]
            if pending:
                stack.extend(pending)
                continue
            evaluator = self.evaluators[(self.cells[name]["type"], pin)]
            inputs = dict((p, self.values[b]) for p, b in self.inputs(name))
            self.values[current] = tuple(
                evaluator({p: v[r] for p, v in inputs.items()}) for r in range(len(ROUNDS)))
            stack.pop()
        return self.values[bit]

    def support(self, bit):
        """The cone inputs behind a bit"""
        seen = set()
        found = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            boundary = self.source(current)
            if boundary is not None:
                if boundary[0] != "const":
                    found.add(boundary)
                continue
            stack.extend(b for _, b in self.inputs(self.driver[current][1]))
        return frozenset(found)

    def smt(self, bit, terms, lines, functions):
        """Define the logic behind a bit in SMT-LIB and give its symbol"""
        stack = [bit]
        while stack:
            current = stack[-1]
            if (self.label, current) in terms:
                stack.pop()
                continue
            boundary = self.source(current)
            if boundary is not None:
                if boundary[0] == "const":
                    terms[(self.label, current)] = "true" if boundary[1] == "1" else "false"
                else:
                    name = "|" + "/".join(boundary) + "|"
                    if name not in terms:
                        terms[name] = name
                        lines.append(f"(declare-const {name} Bool)")
                    terms[(self.label, current)] = name
                stack.pop()
                continue
            _, cell, pin = self.driver[current]
            pending = [b for _, b in self.inputs(cell) if (self.label, b) not in terms]
            if pending:
                stack.extend(pending)
                continue
            expression = parse_function(functions[self.cells[cell]["type"]][pin])
            for input_pin, input_bit in self.inputs(cell):
                expression = expression.replace("{" + input_pin + "}", terms[(self.label, input_bit)])
            symbol = f"{self.label}_{current}"
            lines.append(f"(define-fun {symbol} () Bool {expression})")
            terms[(self.label, current)] = symbol
            stack.pop()
        return terms[(self.label, bit)]

    def cone(self, bit, cells, stop):
        """Add the gates behind a bit to cells, stopping where stop says"""
        stack = [bit]
        while stack:
            current = stack.pop()
            if self.source(current) is not None or current in stop:
                continue
            name = self.driver[current][1]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(b for _, b in self.inputs(name))


def match_registers(base, patched):
    """Pair the registers of the two netlists, by name and then by logic

    Synthesis names a register after a wire that holds its output. Where a
    multi-dimensional array is held by wires of different shapes, the two
    netlists can name its bits differently, so a name that both netlists
    use can even stand for different bits. Every register of an array that
    is not named alike in both, and every register without a name of its
    own, is therefore paired by logic: where the patterns at its pins, in
    terms of registers already paired, are equal and occur once in each
    netlist. What is left is paired by name, or else in name order within
    each cell type, and confirmed.
    """
    base_regs = base.registers()
    patched_regs = patched.registers()

    def array(name):
        return re.sub(r"(\[\d+\])+(\$.*)?$", "", name)

    odd = base_regs ^ patched_regs
    odd_arrays = {array(n) for n in odd}
    mapping = {n: n for n in base_regs & patched_regs
               if base.cells[n]["type"] == patched.cells[n]["type"] and array(n) not in odd_arrays}
    log(f"{len(mapping)} registers paired by name, {len(patched_regs) - len(mapping)} left "
        f"in {len(odd_arrays)} arrays named differently")

    def pin_patterns(netlist, names):
        found = {}
        for name in names:
            key = (netlist.cells[name]["type"],) + tuple(
                (pin, netlist.values[bit]) for pin, bit in netlist.inputs(name))
            found.setdefault(key, []).append(name)
        return found

    while True:
        base.simulate({n: n for n in mapping.values()})
        patched.simulate(mapping)
        left_base = base_regs - set(mapping.values())
        left_patched = patched_regs - set(mapping)
        if not left_patched and not left_base:
            return mapping
        base_keys = pin_patterns(base, left_base)
        paired = 0
        for key, names in pin_patterns(patched, left_patched).items():
            if len(names) == 1 and len(base_keys.get(key, [])) == 1:
                mapping[names[0]] = base_keys[key][0]
                paired += 1
        if paired:
            log(f"{paired} more registers paired by logic")
            continue

        # Pair the rest by name or in name order, then confirm every pin
        # The registers whose logic the patch changed are among these.
        def order(name):
            return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]
        guess = dict(mapping)
        for name in sorted(left_patched & left_base):
            if base.cells[name]["type"] == patched.cells[name]["type"]:
                guess[name] = name
        by_type = {}
        for name in left_patched - set(guess):
            by_type.setdefault(patched.cells[name]["type"], [[], []])[0].append(name)
        for name in left_base - set(guess.values()):
            by_type.setdefault(base.cells[name]["type"], [[], []])[1].append(name)
        for cell_type, (patched_names, base_names) in by_type.items():
            if len(patched_names) != len(base_names):
                fail(f"{len(patched_names)} unpaired {cell_type} in the patched netlist against "
                     f"{len(base_names)} in the base; the ECO adds no flip-flop")
            for name, base_name in zip(sorted(patched_names, key=order), sorted(base_names, key=order)):
                guess[name] = base_name
        base.simulate({n: n for n in guess.values()})
        patched.simulate(guess)
        log(f"{len(left_patched)} registers paired by name or name order")
        return guess


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="base netlist as Yosys JSON")
    parser.add_argument("patched", help="patched netlist as Yosys JSON")
    parser.add_argument("--liberty", required=True, help="file listing the Liberty files")
    parser.add_argument("--start-nets", required=True,
                        help="nets of the start database with their drivers")
    parser.add_argument("--expect", help="file naming the register pins that the patch changes")
    parser.add_argument("--top", default="brx")
    parser.add_argument("--tcl", required=True, help="cone description for the ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the cell functions and both netlists
    try:
        with open(args.liberty) as handle:
            liberty = handle.read().split()
    except OSError as error:
        fail(f"could not read {args.liberty}: {error}")
    functions = read_functions(liberty)
    log(f"functions of {len(functions)} cells from {len(liberty)} Liberty files")
    base = Netlist(args.base, args.top, functions, "base")
    patched = Netlist(args.patched, args.top, functions, "patched")
    log(f"{len(base.cells)} cells in the base netlist, {len(patched.cells)} in the patched one")
    if set(base.port_bits) != set(patched.port_bits):
        fail("the output ports differ")

    # Pair the registers and simulate both netlists with shared patterns
    mapping = match_registers(base, patched)
    for name, base_name in mapping.items():
        if patched.cells[name]["type"] != base.cells[base_name]["type"]:
            fail(f"{base_name} is {base.cells[base_name]['type']} in the base and "
                 f"{patched.cells[name]['type']} in the patched netlist")
    log(f"{len(mapping)} registers, clock gates and macros paired")

    # Find the register pins and output ports whose logic changed
    # Patterns that differ show a change. Equal patterns over different
    # cone inputs may hide a change that only a rare input shows (an
    # address decode), so those pins are proved with z3.
    changed = []
    suspects = []
    sinks = []
    for name in sorted(mapping):
        for (pin, bit), (_, base_bit) in zip(patched.inputs(name), base.inputs(mapping[name])):
            sinks.append((("pin", mapping[name], pin), bit, base_bit))
    for label in sorted(patched.port_bits):
        sinks.append((("port", label), patched.port_bits[label], base.port_bits[label]))
    for sink, bit, base_bit in sinks:
        if patched.values[bit] != base.values[base_bit]:
            changed.append((sink, bit))
        elif patched.support(bit) != base.support(base_bit):
            suspects.append((sink, bit, base_bit))
    log(f"{len(changed)} pins differ in simulation, {len(suspects)} more to prove")
    if suspects:
        terms = {}
        lines = []
        checks = []
        for sink, bit, base_bit in suspects:
            left = patched.smt(bit, terms, lines, functions)
            right = base.smt(base_bit, terms, lines, functions)
            checks.append(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)")
        script = "\n".join(lines + checks) + "\n"
        with open(args.report + ".smt2", "w") as handle:
            handle.write(script)
        try:
            result = subprocess.run(["z3", "-smt2", "-in"], input=script, capture_output=True,
                                    text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"z3 did not finish: {error}")
        answers = result.stdout.split()
        if len(answers) != len(suspects) or any(a not in ("sat", "unsat") for a in answers):
            fail(f"z3 gave {len(answers)} answers for {len(suspects)} checks: {result.stdout[:200]} {result.stderr[:200]}")
        for (sink, bit, _), answer in zip(suspects, answers):
            if answer == "sat":
                changed.append((sink, bit))
        log(f"z3 proved {answers.count('unsat')} pins unchanged and found {answers.count('sat')} changed")
    if not changed:
        fail("no register input or output port differs between the two netlists")
    if args.expect:
        try:
            with open(args.expect) as handle:
                expected = {" ".join(line.split()) for line in handle
                            if line.strip() and not line.startswith("#")}
        except OSError as error:
            fail(f"could not read {args.expect}: {error}")
        found = {" ".join(sink[1:]) for sink, _ in changed}
        if found != expected:
            fail(f"the changed pins are not the expected ones: unexpected {sorted(found - expected)[:5]}, "
                 f"missing {sorted(expected - found)[:5]}")
        log(f"the changed pins are the {len(expected)} that {args.expect} names")

    # Take over the nets of the start database that carry the same logic
    # A net of the new cones is taken over where the base netlist has a net
    # with the same patterns whose name and driver the start database still
    # holds, so that only the logic that changed is copied.
    start_nets = {}
    try:
        with open(args.start_nets) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 3:
                    fail(f"unparsed line in {args.start_nets}: {line.strip()}")
                start_nets[fields[0]] = (fields[1], fields[2])
    except OSError as error:
        fail(f"could not read {args.start_nets}: {error}")
    if not start_nets:
        fail(f"{args.start_nets} lists no nets")
    base_by_value = {}
    for bit, driver in base.driver.items():
        if driver[0] != "cell" or base.is_boundary(driver[1]):
            continue
        name = base.bit_name.get(bit, "").lstrip("\\")
        if start_nets.get(name) == (driver[1], driver[2]):
            base_by_value.setdefault(base.values[bit], []).append((bit, name))

    # Prove each net taken over with z3, from the sinks down, until every
    # net that the new cones read is either copied or proved equal
    reuse = {}
    refused = set()
    while True:
        wanted = set()
        for _, bit in changed:
            patched.cone(bit, wanted, reuse)
        candidates = {}
        for name in wanted:
            cell = patched.cells[name]
            for pin, bits in cell["connections"].items():
                bit = bits[0]
                if cell["port_directions"][pin] != "output" or bit in reuse or bit in refused:
                    continue
                for base_bit, net_name in base_by_value.get(patched.values[bit], []):
                    if base.support(base_bit) == patched.support(bit):
                        candidates[bit] = (base_bit, net_name)
                        break
        if not candidates:
            break
        terms = {}
        lines = []
        checks = []
        order = sorted(candidates)
        for bit in order:
            left = patched.smt(bit, terms, lines, functions)
            right = base.smt(candidates[bit][0], terms, lines, functions)
            checks.append(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)")
        script = "\n".join(lines + checks) + "\n"
        try:
            result = subprocess.run(["z3", "-smt2", "-in"], input=script, capture_output=True,
                                    text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"z3 did not finish: {error}")
        answers = result.stdout.split()
        if len(answers) != len(order) or any(a not in ("sat", "unsat") for a in answers):
            fail(f"z3 gave {len(answers)} answers for {len(order)} checks: {result.stdout[:200]} {result.stderr[:200]}")
        for bit, answer in zip(order, answers):
            if answer == "unsat":
                reuse[bit] = candidates[bit][1]
            else:
                refused.add(bit)
        log(f"z3 proved {answers.count('unsat')} nets equal to start nets, refused {answers.count('sat')}")

    # Collect the new cones, shared gates once
    cells = set()
    for _, bit in changed:
        patched.cone(bit, cells, reuse)
    internal = {}
    for name in sorted(cells):
        for pin, bits in patched.cells[name]["connections"].items():
            if patched.cells[name]["port_directions"][pin] == "output":
                internal[bits[0]] = f"eco_{len(internal)}"
    used_reuse = set()

    def reference(bit):
        boundary = patched.source(bit)
        if boundary is None and bit in reuse:
            used_reuse.add(reuse[bit])
            return "reuse {%s}" % reuse[bit]
        if boundary is None:
            return f"net {internal[bit]}"
        if boundary[0] == "const":
            fail(f"a cone input is the constant {boundary[1]}; synthesis ties constants with cells")
        if boundary[0] == "undriven":
            fail(f"a cone input (bit {boundary[1]}) has no driver")
        if boundary[0] == "port":
            return "port {%s}" % boundary[1]
        return "pin {%s} %s" % (boundary[1], boundary[2])

    # Write the cone description
    lines = []
    for name in sorted(cells):
        lines.append("eco_cell {%s} %s" % (name, patched.cells[name]["type"]))
    for name in sorted(cells):
        cell = patched.cells[name]
        for pin in sorted(cell["connections"]):
            bit = cell["connections"][pin][0]
            if cell["port_directions"][pin] == "output":
                lines.append("eco_pin {%s} %s {net %s}" % (name, pin, internal[bit]))
            else:
                lines.append("eco_pin {%s} %s {%s}" % (name, pin, reference(bit)))
    for sink, bit in changed:
        target = "pin {%s} %s" % (sink[1], sink[2]) if sink[0] == "pin" else "port {%s}" % sink[1]
        lines.append("eco_sink {%s} {%s}" % (target, reference(bit)))
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/cone_diff.py from the base and patched netlists\n")
        handle.write("\n".join(lines) + "\n")

    # Report the change
    types = {}
    for name in cells:
        types[patched.cells[name]["type"]] = types.get(patched.cells[name]["type"], 0) + 1
    with open(args.report, "w") as handle:
        handle.write(f"changed sinks: {len(changed)}\n")
        for sink, _ in changed:
            handle.write("  " + " ".join(sink[1:]) + "\n")
        handle.write(f"cone cells to add: {len(cells)}\n")
        for cell_type in sorted(types):
            handle.write(f"  {cell_type} {types[cell_type]}\n")
        handle.write(f"nets taken over from the start database: {len(used_reuse)}\n")
        for name in sorted(used_reuse):
            handle.write(f"  {name}\n")
    for sink, _ in changed:
        log("changed " + " ".join(sink[1:]))
    log(f"{len(changed)} changed sinks, {len(cells)} cone cells to add, "
        f"{len(used_reuse)} nets taken over")
    log("PASS")


if __name__ == "__main__":
    main()
