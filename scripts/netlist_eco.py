#!/usr/bin/env python3
# Functional netlist ECO of the routed design
import argparse
import gzip
import json
import copy
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, help="synthesised netlist of the patched RTL")
parser.add_argument("--routed", required=True, help="netlist of the released routed database")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released routed database")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--changes", required=True, help="edits for the layout stage, one Tcl list a line")
parser.add_argument("--report", required=True, help="patch figures as JSON")
parser.add_argument("--selected", help="list of the endpoints chosen for proof, with the reason of each")
parser.add_argument("--patterns", type=int, default=16384, help="random patterns a signature, a multiple of 4096")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--draws", type=int, default=8, help="draws of patterns that compare the endpoints' signatures")
parser.add_argument("--check-draws", type=int, default=4, help="fresh draws of patterns that check the edited netlist")
parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--prefix", default="eco")
parser.add_argument("--prover", default="z3", help="SMT solver that reads SMT-LIB on its standard input")
parser.add_argument("--prover-limit", type=int, default=25000000, help="solver resource limit of a query")
parser.add_argument("--match-limit", type=int, default=2500000, help="solver resource limit of a query that reuses a net")
parser.add_argument("--sweep-limit", type=int, default=600000, help="solver resource limit of a query that merges two nets")
parser.add_argument("--candidates", type=int, default=3, help="nearest nets of equal signature tried by proof for each net")
parser.add_argument("--reuse-depth", type=int, default=1,
                    help="logic levels by which a reused released net may lie deeper than the net it stands for")
arguments = parser.parse_args()
started = time.time()


def progress(text):
    print(f"netlist eco: {text} ({time.time() - started:.0f} s)", flush=True)


# Read the Liberty cells: pins, directions, output functions and whether the cell holds state
LIBERTY_TOKEN = re.compile(
    r'\bcell\s*\(\s*"?([^)"\s]+)"?\s*\)|\b(pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)'
    r'|\bfunction\s*:\s*"([^"]*)"|\b(ff|latch|statetable)\s*\(')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.evaluators = {}


cells = {}
for path in arguments.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            pin = None
        elif match.group(2) and cell is not None:
            pin = match.group(3)
        elif match.group(4) and cell is not None and pin is not None:
            cell.directions.setdefault(pin, match.group(4))
        elif match.group(5) is not None and cell is not None and pin is not None:
            cell.functions[pin] = match.group(5)
        elif match.group(6) and cell is not None:
            cell.sequential = True
progress(f"{len(cells)} cells read from {len(arguments.liberty)} Liberty files")


# Turn a Liberty function into an expression: Python on bit-parallel integers, or SMT-LIB for the prover
PYTHON_FORM = {"or": lambda terms: "(" + " | ".join(terms) + ")", "xor": lambda terms: "(" + " ^ ".join(terms) + ")",
               "and": lambda terms: "(" + " & ".join(terms) + ")", "not": lambda term: f"(mask ^ {term})",
               "0": "0", "1": "mask", "input": lambda index: f"values[{index}]"}
SMT_FORM = {"or": lambda terms: "(or " + " ".join(terms) + ")", "xor": lambda terms: "(xor " + " ".join(terms) + ")",
            "and": lambda terms: "(and " + " ".join(terms) + ")", "not": lambda term: f"(not {term})",
            "0": "false", "1": "true", "input": lambda index: "{" + str(index) + "}"}


def translate_function(text, inputs, form):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return form["or"](terms) if len(terms) > 1 else terms[0]

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return form["xor"](terms) if len(terms) > 1 else terms[0]

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return form["and"](terms) if len(terms) > 1 else terms[0]

    def parse_unary():
        if peek() == "!":
            take()
            return form["not"](parse_unary())
        token = take()
        if token == "(":
            result = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = form[token]
        elif token in inputs:
            result = form["input"](inputs.index(token))
        else:
            raise ValueError(f"unknown name {token!r} in function {text!r}")
        while peek() == "'":
            take()
            result = form["not"](result)
        return result

    code = parse_or()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text!r}")
    return code


def compile_function(text, inputs):
    return eval(f"lambda values, mask: {translate_function(text, inputs, PYTHON_FORM)}")


# Read a flat gate-level netlist: ports, and each instance's master and pin connections, named as the
# database names them (brackets inside escaped names carry a backslash)
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.;:])|(\S)")


def database_name(escaped, plain):
    if escaped is not None:
        return escaped.replace("[", "\\[").replace("]", "\\]")
    return plain


PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.masters = {}
        self.read(path)
        self.index()

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            escaped, plain, constant, number, punctuation, other = match.groups()
            if escaped is not None or plain is not None:
                tokens.append(("name", database_name(escaped, plain)))
            elif constant is not None:
                tokens.append(("constant", constant))
            elif number is not None:
                tokens.append(("number", int(number)))
            elif punctuation is not None:
                tokens.append(("punctuation", punctuation))
            else:
                raise ValueError(f"{path}: unexpected character {other!r}")
        self.tokens = tokens
        position = 0
        count = len(tokens)

        def statement_end(start):
            end = start
            while tokens[end] != ("punctuation", ";"):
                end += 1
            return end

        while position < count:
            kind, value = tokens[position]
            if kind == "name" and value == "module":
                position = statement_end(position) + 1
            elif kind == "name" and value == "endmodule":
                position += 1
            elif kind == "name" and value in ("input", "output", "inout", "wire"):
                end = statement_end(position)
                bits = self.declared_bits(tokens[position + 1:end])
                if value == "input":
                    self.inputs.extend(bits)
                elif value == "output":
                    self.outputs.extend(bits)
                elif value == "inout":
                    raise ValueError(f"{path}: inout port {bits[0]}")
                position = end + 1
            elif kind == "name" and value == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            elif kind == "name":
                end = statement_end(position)
                self.read_instance(tokens[position:end])
                position = end + 1
            else:
                raise ValueError(f"{path}: unexpected {value!r}")

    def declared_bits(self, tokens):
        high = low = None
        if tokens and tokens[0] == ("punctuation", "["):
            high, low = tokens[1][1], tokens[3][1]
            tokens = tokens[5:]
        names = [value for kind, value in tokens if kind == "name"]
        bits = []
        for name in names:
            if high is None:
                bits.append(name)
            else:
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        return bits

    def read_instance(self, tokens):
        master, name = tokens[0][1], tokens[1][1]
        if master.startswith(PHYSICAL_CELLS):
            return
        position = 3
        pins = {}
        while position < len(tokens):
            if tokens[position] == ("punctuation", "."):
                pin = tokens[position + 1][1]
                depth = 0
                position += 2
                expression = []
                while True:
                    token = tokens[position]
                    if token == ("punctuation", "("):
                        depth += 1
                        if depth > 1:
                            expression.append(token)
                    elif token == ("punctuation", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                        expression.append(token)
                    else:
                        expression.append(token)
                    position += 1
                nets = self.expression_bits(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            position += 1
        self.instances[name] = pins
        self.masters[name] = master

    def expression_bits(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "name":
                if position + 3 < len(tokens) + 1 and position + 1 < len(tokens) and tokens[position + 1] == ("punctuation", "["):
                    bits.append(f"{value}[{tokens[position + 2][1]}]")
                    position += 4
                    continue
                bits.append(value)
            elif kind == "constant":
                digits = value.split("'")[1][1:].replace("_", "")
                if set(digits) - {"0", "1"}:
                    raise ValueError(f"{self.path}: constant {value} is not binary")
                bits.extend("1'b" + digit for digit in digits)
            position += 1
        return bits

    def index(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, pins in self.instances.items():
            cell = cells.get(self.masters[name])
            if cell is None:
                raise ValueError(f"{self.path}: no Liberty cell {self.masters[name]} for {name}")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = cell.directions.get(pin, cell.directions.get(base))
                if direction is None:
                    raise ValueError(f"{self.path}: {self.masters[name]} has no pin {pin}")
                if direction == "output":
                    if net in self.drivers:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for port in self.outputs:
            self.loads[port].append(("port", port))


synth = Netlist(arguments.synth)
progress(f"{len(synth.instances)} cells in the patched synthesis {arguments.synth}")
routed = Netlist(arguments.routed)
progress(f"{len(routed.instances)} cells in the routed netlist {arguments.routed}")
if sorted(synth.inputs) != sorted(routed.inputs) or sorted(synth.outputs) != sorted(routed.outputs):
    sys.exit("netlist eco: FAIL, the top's ports differ between the two netlists")


# Read the cell places and port places of the routed layout in microns
places = {}
with open(arguments.def_file) as handle:
    section = None
    units = 1000.0
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match and not match.group(2).startswith(("FILLER", "DECAP", "TAPCELL")):
                places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
        elif section == "pins":
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                port = match.group(1)
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[("port", port)] = (int(match.group(1)) / units, int(match.group(2)) / units)
progress(f"{len(places)} places read from {arguments.def_file}")


# Name the registers alike in both netlists: the part before synthesis's cell-type suffix
def register_key(name):
    return name.split("$_")[0]


def kind(netlist, name):
    master = netlist.masters[name]
    cell = cells[master]
    if master.startswith("ICG"):
        return "gate"
    if cell.sequential and master.startswith(("DFF", "SDF")):
        return "flop"
    if cell.sequential:
        return "latch"
    if all(cell.functions.get(pin) is None for pin, direction in cell.directions.items() if direction == "output"):
        return "macro" if any(d == "output" for d in cell.directions.values()) else "physical"
    return "logic"


for netlist in (synth, routed):
    netlist.kinds = {name: kind(netlist, name) for name in netlist.instances}
    netlist.flops = {register_key(name): name for name, what in netlist.kinds.items() if what == "flop"}
    netlist.gates = {name for name, what in netlist.kinds.items() if what == "gate"}


# Draw the random values of every source: ports, register states, macro outputs and clock-gate outputs. Blocks
# of patterns lean to ones or zeros, so that wide ANDs and ORs also show both values.
mask = (1 << arguments.patterns) - 1


def random_source(generator):
    block = arguments.patterns // 8
    value = 0
    for share in (0, 0, 0, 0, 1, 2, 3, 4):
        bits = generator.getrandbits(block)
        for _ in range(share if share < 3 else share - 2):
            if share < 3:
                bits &= generator.getrandbits(block)
            else:
                bits |= generator.getrandbits(block)
        value = (value << block) | bits
    return value


class Sources:
    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.values = {}

    def get(self, key):
        if key not in self.values:
            self.values[key] = random_source(self.generator)
        return self.values[key]


def source_key(netlist, name, pin):
    what = netlist.kinds[name]
    if what == "flop":
        return ("register", register_key(name))
    return ("pin", name, pin)


# Evaluate every net of a netlist on the sources, with the scan enable low. Clock and scan nets are marked, so
# that no new logic is joined to them.
def simulate(netlist, sources):
    values = {}
    marked = {}
    for port in netlist.inputs:
        if port == arguments.scan_enable:
            values[port] = 0
            marked[port] = "scan"
        else:
            values[port] = sources.get(("port", port))
            marked[port] = "clock" if port in ("clk", "cfg_clk") else None
        if port.startswith("scan_in"):
            marked[port] = "scan"
    order = []
    state = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                values[current] = 0 if current != "1'b1" else mask
                marked[current] = None
                stack.pop()
                continue
            name, pin = driver
            what = netlist.kinds[name]
            cell = cells[netlist.masters[name]]
            if what != "logic":
                key = source_key(netlist, name, pin)
                value = sources.get(key)
                if what == "flop" and pin == "QN":
                    value = mask ^ value
                values[current] = value
                marked[current] = {"gate": "clock", "latch": "scan"}.get(what)
                stack.pop()
                continue
            pins = netlist.instances[name]
            inputs = [p for p, d in cell.directions.items() if d == "input" and p in pins]
            waiting = [pins[p] for p in inputs if pins[p] not in values]
            if waiting:
                if state.get(current) == "open":
                    raise ValueError(f"{netlist.path}: combinational loop through {current}")
                state[current] = "open"
                stack.extend(waiting)
                continue
            state[current] = "done"
            arguments_list = [values[pins[p]] for p in inputs]
            names = tuple(inputs)
            for output, function in cell.functions.items():
                if output not in pins:
                    continue
                evaluator = cell.evaluators.get((output, names))
                if evaluator is None:
                    evaluator = compile_function(function, list(names))
                    cell.evaluators[(output, names)] = evaluator
                values[pins[output]] = evaluator(arguments_list, mask) & mask
                marks = {marked[pins[p]] for p in inputs} - {None}
                marked[pins[output]] = "scan" if "scan" in marks else ("clock" if "clock" in marks else None)
            stack.pop()

    for net in list(netlist.drivers) + list(netlist.loads):
        visit(net)
    return values, marked


# The points whose function must agree: register data and asynchronous pins, clock-gate enables, macro inputs
# and output ports other than the scan outputs
def endpoints(netlist):
    points = {}
    for name, pins in netlist.instances.items():
        what = netlist.kinds[name]
        cell = cells[netlist.masters[name]]
        if what == "flop":
            for pin in ("D", "RESETN", "SETN"):
                if pin in pins:
                    points[("register", register_key(name), pin)] = (name, pin)
        elif what == "gate":
            for pin in ("ENA", "SE"):
                if pin in pins:
                    points[("gate", name, pin)] = (name, pin)
        elif what == "macro":
            for pin in pins:
                if cell.directions.get(pin.split("[")[0]) == "input" and pin != "clk":
                    points[("macro", name, pin)] = (name, pin)
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = ("port", port)
    return points


def weak(value):
    ones = bin(value).count("1")
    return min(ones, arguments.patterns - ones) < 24


def point_net(netlist, point):
    name, pin = point
    return pin if name == "port" else netlist.instances[name].get(pin)


# Prove two nets equal, or complementary, over every value of their sources. Equal signatures only point to the
# candidates, since nets that the patterns toggle rarely, such as wide comparisons, can differ unseen.
class Prover:
    def __init__(self):
        self.process = subprocess.Popen([arguments.prover, "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)
        self.send(f"(set-option :rlimit {arguments.prover_limit})")
        self.sources = {}
        self.terms = {}
        self.queries = 0
        self.undecided = 0
        self.swept = 0
        self.sweep_index = {}

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = f"s{len(self.sources)}"
            self.send(f"(declare-const {self.sources[key]} Bool)")
        return self.sources[key]

    def term(self, netlist, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.terms:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            inputs = []
            if driver is None:
                expression = "true" if current == "1'b1" else "false"
            elif driver[0] == "port":
                expression = "false" if current == arguments.scan_enable else self.source(("port", current))
            elif netlist.kinds[driver[0]] != "logic":
                name, pin = driver
                expression = self.source(source_key(netlist, name, pin))
                if netlist.kinds[name] == "flop" and pin == "QN":
                    expression = f"(not {expression})"
            else:
                name, pin = driver
                cell = cells[netlist.masters[name]]
                pins = netlist.instances[name]
                inputs = [pins[p] for p in cell.directions if cell.directions[p] == "input" and p in pins]
                waiting = [input_net for input_net in inputs if (tag, input_net) not in self.terms]
                if waiting:
                    stack.extend(waiting)
                    continue
                template = translate_function(cell.functions[pin],
                                              [p for p in cell.directions if cell.directions[p] == "input" and p in pins],
                                              SMT_FORM)
                expression = template.format(*[self.terms[(tag, input_net)] for input_net in inputs])
            if tag == "c" and self.unchanged(netlist, current, driver, inputs):
                self.terms[(tag, current)] = self.term(original, "b", current)
                stack.pop()
                continue
            name = f"{tag}{len(self.terms)}"
            self.send(f"(define-fun {name} () Bool {expression})")
            if tag == "a" and driver is not None and driver[0] != "port" and netlist.kinds[driver[0]] == "logic":
                name = self.sweep(current, name)
            self.terms[(tag, current)] = name
            stack.pop()
        return self.terms[(tag, net)]

    # A cell of the edited netlist that the edits left as it was, on inputs that are unchanged too, gives the
    # term of the released netlist, so that proofs after the edits see shared logic as one term
    def unchanged(self, netlist, net, driver, inputs):
        if original.drivers.get(net) != driver:
            return False
        if driver is None or driver[0] == "port":
            return True
        name = driver[0]
        if original.masters.get(name) != netlist.masters[name] or original.instances.get(name) != netlist.instances[name]:
            return False
        return all(self.terms[("c", input_net)] == self.term(original, "b", input_net) for input_net in inputs)

    # Sweep: a net of the patched synthesis that is proved equal, or complementary, to a released net of the same
    # signature takes that net's term. Proofs of unchanged logic then stay small, where whole cones of two
    # different syntheses can take the prover minutes.
    def sweep(self, net, name):
        value = synth_values.get(net, 0)
        for candidates, complement in ((self.sweep_index.get(value, ()), False),
                                       (self.sweep_index.get(mask ^ value, ()), True)):
            for candidate in candidates[:2]:
                other = self.term(original, "b", candidate)
                if self.equal_terms(name, other, complement, arguments.sweep_limit):
                    self.swept += 1
                    if complement:
                        self.send(f"(define-fun {name}n () Bool (not {other}))")
                        return f"{name}n"
                    return other
        return name

    def equal_terms(self, first, second, complement, limit):
        relation = "=" if complement else "xor"
        self.send(f"(set-option :rlimit {limit})\n(push 1)\n(assert ({relation} {first} {second}))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise RuntimeError(f"prover answered {answer!r}")
        return answer == "unsat"

    def same(self, first, second, complement=False, limit=None):
        self.queries += 1
        first_term = self.term(*first)
        second_term = self.term(*second)
        relation = "=" if complement else "xor"
        self.send(f"(set-option :rlimit {limit or arguments.prover_limit})")
        self.send(f"(push 1)\n(assert ({relation} {first_term} {second_term}))\n(check-sat)\n(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise RuntimeError(f"prover answered {answer!r}")
        if answer == "unknown":
            self.undecided += 1
        self.answer = answer
        return answer == "unsat"


sources = Sources(arguments.seed)
synth_values, synth_marks = simulate(synth, sources)
routed_values, routed_marks = simulate(routed, sources)
progress(f"signatures of {arguments.patterns} patterns for {len(synth_values)} and {len(routed_values)} nets")

synth_points = endpoints(synth)
routed_points = endpoints(routed)
original = copy.copy(routed)
original.instances = {name: dict(pins) for name, pins in routed.instances.items()}
original.drivers = dict(routed.drivers)
prover = Prover()
for routed_net, value in routed_values.items():
    routed_driver = routed.drivers.get(routed_net)
    if routed_marks.get(routed_net) is not None or routed_driver is None or routed_net.startswith("1'b"):
        continue
    if routed_driver[0] != "port" and routed.kinds[routed_driver[0]] not in ("logic", "flop", "macro"):
        continue
    prover.sweep_index.setdefault(value, []).append(routed_net)
changed = []
proved = 0
alike = []
for key, point in sorted(synth_points.items(), key=str):
    net = point_net(synth, point)
    if key not in routed_points:
        changed.append((key, "new"))
        continue
    routed_net = point_net(routed, routed_points[key])
    value = synth_values.get(net, 0)
    if value != routed_values.get(routed_net, 0):
        changed.append((key, "changed"))
    else:
        alike.append((key, net, routed_net))

# One draw of patterns can miss a change that only a rare condition shows, and in one patched store a draw saw 69
# changed endpoints where others saw up to 414: compare the rest on further draws too
for seed in range(arguments.seed + 1, arguments.seed + arguments.draws):
    draw_sources = Sources(seed)
    draw_synth, _ = simulate(synth, draw_sources)
    draw_routed, _ = simulate(routed, draw_sources)
    still = []
    for key, net, routed_net in alike:
        if draw_synth.get(net, 0) != draw_routed.get(routed_net, 0):
            changed.append((key, "changed"))
        else:
            still.append((key, net, routed_net))
    progress(f"draw {seed}: {len(alike) - len(still)} more endpoints differ in signature")
    alike = still


# Collect the sources that each net reads, as a bit set over source keys shared by both netlists. The scan
# enable reads as constant low, as in the signatures and proofs.
source_bits = {}


def cone_sources(netlist):
    cones = {}
    for start in list(netlist.drivers) + list(netlist.loads):
        stack = [start]
        while stack:
            current = stack[-1]
            if current in cones:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None or current == arguments.scan_enable:
                cones[current] = 0
            elif driver[0] == "port":
                cones[current] = 1 << source_bits.setdefault(("port", current), len(source_bits))
            elif netlist.kinds[driver[0]] != "logic":
                key = source_key(netlist, *driver)
                cones[current] = 1 << source_bits.setdefault(key, len(source_bits))
            else:
                name = driver[0]
                cell = cells[netlist.masters[name]]
                pins = netlist.instances[name]
                inputs = [pins[p] for p, d in cell.directions.items() if d == "input" and p in pins]
                waiting = [input_net for input_net in inputs if input_net not in cones]
                if waiting:
                    stack.extend(waiting)
                    continue
                bits = 0
                for input_net in inputs:
                    bits |= cones[input_net]
                cones[current] = bits
            stack.pop()
    return cones


# Equal signatures miss a change that only a rare condition shows, such as a wide AND of state bits. Prove every
# endpoint that reads another set of sources than its released counterpart, or reads a new register or one whose
# next state changed, besides the endpoints with few toggles and every endpoint of a unit in which some changed.
def unit_of(key):
    return key[1].rsplit(".", 1)[0] if key[0] == "register" and "." in key[1] else None


synth_cones = cone_sources(synth)
routed_cones = cone_sources(routed)
changed_sources = 0
for key, status in changed:
    if key[0] == "register":
        changed_sources |= 1 << source_bits.setdefault(("register", key[1]), len(source_bits))
progress(f"sources of every net collected, {len(source_bits)} sources, {bin(changed_sources).count('1')} "
         f"of them new or changed registers")
changed_units = {unit_of(key) for key, status in changed} - {None}
doubtful = []
reasons = defaultdict(int)
for key, net, routed_net in alike:
    synth_cone = synth_cones.get(net, 0)
    if synth_cone != routed_cones.get(routed_net, 0):
        reason = "other sources"
    elif synth_cone & changed_sources:
        reason = "changed sources"
    elif weak(synth_values.get(net, 0)):
        reason = "few toggles"
    elif unit_of(key) in changed_units:
        reason = "changed unit"
    else:
        continue
    reasons[reason] += 1
    doubtful.append((key, net, routed_net, reason))
del synth_cones, routed_cones
progress(f"{len(changed)} endpoints differ in signature, {len(doubtful)} of the rest to prove: "
         + ", ".join(f"{count} by {reason}" for reason, count in sorted(reasons.items())))
if arguments.selected:
    with open(arguments.selected, "w") as listing:
        for key, net, routed_net, reason in doubtful:
            listing.write(f"{' '.join(key[:2])} {key[2] if len(key) > 2 else ''} : {reason}\n")
for key, net, routed_net, reason in doubtful:
    proved += 1
    if not prover.same((synth, "a", net), (original, "b", routed_net)):
        changed.append((key, "changed"))
    if proved % 1000 == 0:
        progress(f"{proved} of {len(doubtful)} proved, {prover.undecided} undecided, {prover.swept} nets merged")
progress(f"{proved} endpoints compared by proof, "
         f"{prover.undecided} undecided, {prover.swept} nets merged with released ones")
removed_points = [key for key in routed_points if key not in synth_points]
new_flops = sorted(key for key in synth.flops if key not in routed.flops)
removed_flops = sorted(key for key in routed.flops if key not in synth.flops)
new_gates = sorted(synth.gates - routed.gates)
removed_gates = sorted(routed.gates - synth.gates)
progress(f"{len(changed)} endpoints changed or new, {len(new_flops)} new and {len(removed_flops)} removed registers, "
         f"{len(new_gates)} new and {len(removed_gates)} removed clock gates")
for key in removed_points:
    if key[0] not in ("register", "gate"):
        sys.exit(f"netlist eco: FAIL, endpoint {key} of the routed netlist has no counterpart")


# Index the routed nets that new logic may join, by signature, with a place for each
def net_place(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is not None and (driver in places or driver[0] in places):
        return places.get(driver[0], places.get(driver))
    points = [places[name] for name, pin in netlist.loads.get(net, []) if name in places]
    if points:
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    return None


# Count each net's logic levels from the registers, ports and macros, buffers and inverters left out. A released
# net that stands for a patched one must not lie much deeper, so that a copied cone keeps the depth that synthesis
# gave it.
def logic_depths(netlist):
    depths = {}
    for start in list(netlist.drivers):
        stack = [start]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None or driver[0] == "port" or netlist.kinds[driver[0]] != "logic":
                depths[current] = 0
                stack.pop()
                continue
            name, pin = driver
            cell = cells[netlist.masters[name]]
            inputs = [n for p, n in netlist.instances[name].items() if cell.directions.get(p) == "input"]
            waiting = [n for n in inputs if n not in depths]
            if waiting:
                stack.extend(waiting)
                continue
            step = 0 if netlist.masters[name].startswith(("BUF", "INV")) else 1
            depths[current] = max((depths[n] for n in inputs), default=0) + step
            stack.pop()
    return depths


synth_depths = logic_depths(synth)
routed_depths = logic_depths(routed)
progress(f"logic levels counted: {max(synth_depths.values())} at most in the patched synthesis, "
         f"{max(routed_depths.values())} in the routed netlist")

by_signature = defaultdict(list)
for net, value in routed_values.items():
    if routed_marks.get(net) is not None or net not in routed.drivers or net.startswith("1'b"):
        continue
    driver = routed.drivers[net]
    if driver[0] != "port" and routed.kinds[driver[0]] not in ("logic", "flop", "macro"):
        continue
    place = net_place(routed, net)
    if place is not None:
        by_signature[value].append((net, place))
progress(f"{sum(len(v) for v in by_signature.values())} routed nets indexed by {len(by_signature)} signatures")


# Trace each routed clock net to its root, a port or a clock gate, and keep the nets that reach register clocks
def clock_root(netlist, net):
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return ("port", pin)
        if netlist.kinds[name] == "gate":
            return ("gate", name)
        pins = netlist.instances[name]
        if "A" not in pins:
            return None
        net = pins["A"]
    return None


clock_leaves = defaultdict(list)
for name, pins in routed.instances.items():
    if routed.kinds[name] in ("flop", "gate") and "CLK" in pins and name in places:
        clock_leaves[clock_root(routed, pins["CLK"])].append((pins["CLK"], places[name]))
scan_enables = [(pins["SE"], places[name]) for name, pins in routed.instances.items()
                if routed.kinds[name] == "flop" and "SE" in pins and name in places]


def nearest(candidates, place):
    if place is None:
        return candidates[0][0]
    return min(candidates, key=lambda item: abs(item[1][0] - place[0]) + abs(item[1][1] - place[1]))[0]


# Edits to the routed netlist, in the order the layout stage applies them
edits = []
added_cells = {}
added_nets = []
counter = 0
mapped = {}
mapped_how = {}
copied = {}
inverted = 0
reused = 0


def new_name(reference, what):
    global counter
    counter += 1
    unit = reference.rsplit(".", 1)[0] + "." if "." in reference else ""
    return f"{unit}{arguments.prefix}_{what}{counter}"


def add_net(reference):
    name = new_name(reference, "net")
    added_nets.append(name)
    routed.drivers.pop(name, None)
    return name


def add_cell(name, master, pins, place):
    added_cells[name] = [master, dict(pins), place]
    routed.instances[name] = dict(pins)
    routed.masters[name] = master
    routed.kinds[name] = kind(routed, name)


def matching(net, value, near, complement):
    limit = synth_depths.get(net, 0) + arguments.reuse_depth
    candidates = [item for item in by_signature.get(value, ()) if routed_depths.get(item[0], 0) <= limit]
    if not candidates:
        return None
    if near is not None:
        candidates = sorted(candidates, key=lambda item: abs(item[1][0] - near[0]) + abs(item[1][1] - near[1]))
    for candidate, place in candidates[:arguments.candidates]:
        if prover.same((synth, "a", net), (original, "b", candidate), complement, arguments.match_limit):
            return candidate
    return None


# Find or build the routed net that carries a net of the patched synthesis
def resolve(net, near):
    global inverted, reused
    if net in mapped:
        return mapped[net]
    value = synth_values[net]
    driver = synth.drivers.get(net)
    if synth_marks.get(net) is None:
        match = matching(net, value, near, False)
        if match is not None:
            mapped[net] = match
            mapped_how[net] = "reused"
            reused += 1
            return match
        source = matching(net, mask ^ value, near, True)
        if source is not None:
            output = add_net(source)
            add_cell(new_name(source, "inv"), arguments.inverter, {"A": source, "Y": output}, near)
            mapped[net] = output
            mapped_how[net] = "inverted"
            inverted += 1
            return output
    if driver is None:
        raise ValueError(f"net {net} of the patched synthesis has no driver")
    name, pin = driver
    if name == "port":
        raise ValueError(f"port {pin} has no net in the routed netlist")
    what = synth.kinds[name]
    if what == "flop" and register_key(name) in routed.flops:
        mapped[net] = routed.instances[routed.flops[register_key(name)]][pin]
        mapped_how[net] = "register"
        return mapped[net]
    if what == "flop" or what == "gate":
        return copy_cell(name, near)[pin]
    if what != "logic":
        raise ValueError(f"net {net} is driven by {synth.masters[name]} {name}, which the ECO can't copy")
    return copy_cell(name, near)[pin]


def copy_cell(name, near):
    if name in copied:
        return copied[name]
    master = synth.masters[name]
    pins = synth.instances[name]
    what = synth.kinds[name]
    cell = cells[master]
    outputs = {}
    for pin, net in pins.items():
        if cell.directions.get(pin) == "output":
            outputs[pin] = mapped.get(net) or add_net(name)
            mapped[net] = outputs[pin]
            mapped_how.setdefault(net, "copied")
    if what == "flop":
        routed_name = name
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            raise ValueError(f"new register {name} is a {master}, which has no scan twin")
        master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    else:
        routed_name = new_name(name, "gate" if what == "gate" else "cell")
    copied[name] = outputs
    connections = dict(outputs)
    add_cell(routed_name, master, connections, near)
    if near is None:
        near = register_place(name)
        added_cells[routed_name][2] = near
    for pin, net in pins.items():
        if cell.directions.get(pin) == "output":
            continue
        if pin == "CLK":
            clocked.append((routed_name, net))
        else:
            connections[pin] = resolve(net, near)
    added_cells[routed_name][1] = connections
    routed.instances[routed_name] = connections
    return outputs


clocked = []


def clock_for(net, near, owner):
    root = clock_root(synth, net)
    if root is None:
        raise ValueError(f"the clock of {owner} has no root in the patched synthesis")
    if root[0] == "gate" and root[1] not in routed.gates:
        return copy_cell(root[1], near)["GCLK"]
    if not clock_leaves.get(root):
        raise ValueError(f"no clock net of the routed layout comes from {root}")
    return nearest(clock_leaves[root], near)


# Start a new register or clock gate amid the routed registers of its unit
def register_place(name):
    unit = name.split("$_")[0]
    while "." in unit:
        unit = unit.rsplit(".", 1)[0]
        points = [places[other] for key, other in routed.flops.items() if key.startswith(unit + ".") and other in places]
        if points:
            return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    return None


# Find the pin to reconnect for an endpoint: ahead of the buffers that repair put in front of it
def reconnect_pin(point):
    name, pin = point
    if name == "port":
        net = pin
    else:
        net = routed.instances[name][pin]
    while True:
        driver = routed.drivers.get(net)
        if driver is None or driver[0] == "port":
            break
        master = routed.masters[driver[0]]
        if not master.startswith("BUF") or len(routed.loads.get(net, [])) != 1:
            break
        buffer_input = routed.instances[driver[0]]["A"]
        if routed_marks.get(buffer_input) is not None:
            break
        name, pin = driver[0], "A"
        net = buffer_input
    return name, pin


def point_place(point):
    name, pin = point
    return places.get(name) if name != "port" else places.get(("port", pin))


# The buffers between a reconnected pin and its endpoint carry the new function once the pin is reconnected, so
# their output nets can't stand for a net of the old function: take them out of the candidates first
def chain_nets(point):
    name, pin = reconnect_pin(point)
    nets = []
    while name != "port" and routed.masters[name].startswith("BUF") and (name, pin) != point:
        net = routed.instances[name]["Y"]
        nets.append(net)
        load = routed.loads[net][0]
        name, pin = load
    return nets


rewired = set()
for key, status in changed:
    if key[0] == "register" and key[1] not in routed.flops:
        continue
    rewired.update(chain_nets(routed_points[key]))
for value in list(by_signature):
    by_signature[value] = [item for item in by_signature[value] if item[0] not in rewired]
progress(f"{len(rewired)} buffered nets ahead of reconnected endpoints kept out of reuse")

# Copy the cone of every changed endpoint, then reconnect the endpoint
connections_made = []
for key, status in changed:
    point = synth_points[key]
    net = point_net(synth, point)
    if key[0] == "register" and key[1] not in routed.flops:
        continue
    target = routed_points[key]
    near = point_place(target)
    new_net = resolve(net, near)
    name, pin = reconnect_pin(target)
    if name == "port":
        sys.exit(f"netlist eco: FAIL, output port {pin} changed and is driven without a buffer to reconnect")
    else:
        routed.instances[name][pin] = new_net
        connections_made.append((name, pin, new_net))

# Build the new registers and clock gates with their cones
for key in new_flops:
    copy_cell(synth.flops[key], None)
for name in new_gates:
    copy_cell(name, None)

# Move registers and clock gates whose clock root changed
for key, name in synth.flops.items():
    if key not in routed.flops:
        continue
    routed_name = routed.flops[key]
    if clock_root(synth, synth.instances[name]["CLK"]) != clock_root(routed, routed.instances[routed_name]["CLK"]):
        clocked.append((routed_name, synth.instances[name]["CLK"]))
progress(f"{len(added_cells)} cells to add ({inverted} inverters), {reused} nets reused, "
         f"{len(connections_made)} endpoints reconnected")


# Place each new cell between the cells it connects, fixed cells held where they stand
def rebuild_index():
    routed.index()


rebuild_index()
for _ in range(30):
    for name, (master, pins, place) in added_cells.items():
        points = []
        for pin, net in pins.items():
            if routed_marks.get(net) == "clock" or net == arguments.scan_enable:
                continue
            for other, other_pin in routed.loads.get(net, []) + [routed.drivers.get(net, (None, None))]:
                if other is None or other == name:
                    continue
                if other in added_cells:
                    if added_cells[other][2] is not None:
                        points.append(added_cells[other][2])
                elif other in places:
                    points.append(places[other])
        if points:
            added_cells[name][2] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
unplaced = [name for name, cell in added_cells.items() if cell[2] is None]
if unplaced:
    sys.exit(f"netlist eco: FAIL, no place found for {unplaced[:5]}")

# Clock the new and moved registers from the nearest leaf of their clock's tree, and give new registers the
# nearest scan enable
for name, net in clocked:
    place = added_cells[name][2] if name in added_cells else places.get(name)
    clock = clock_for(net, place, name)
    routed.instances[name]["CLK"] = clock
    if name in added_cells:
        added_cells[name][1]["CLK"] = clock
        if routed.kinds[name] == "flop":
            added_cells[name][1]["SE"] = nearest(scan_enables, place)
            routed.instances[name]["SE"] = added_cells[name][1]["SE"]
    else:
        connections_made.append((name, "CLK", clock))


# Remove the registers and clock gates that the patch drops, then every cell that drives nothing
removed = set()
for key in removed_flops:
    removed.add(routed.flops[key])
for name in removed_gates:
    removed.add(name)
scan_splices = []
for name in sorted(removed):
    pins = routed.instances[name]
    if "SI" in pins and "QN" in pins:
        scan_splices.append((name, pins["SI"], pins["QN"]))
rebuild_index()
alive = set(routed.instances) - removed
while True:
    loads = defaultdict(int)
    for name in alive:
        for pin, net in routed.instances[name].items():
            if cells[routed.masters[name]].directions.get(pin.split("[")[0]) != "output":
                loads[net] += 1
    for port in routed.outputs:
        loads[port] += 1
    dead = []
    for name in alive:
        if routed.kinds[name] != "logic" or name in added_cells:
            continue
        outputs = [net for pin, net in routed.instances[name].items()
                   if cells[routed.masters[name]].directions.get(pin) == "output"]
        if all(loads[net] == 0 for net in outputs):
            dead.append(name)
    if not dead:
        break
    for name in dead:
        alive.discard(name)
        removed.add(name)

# Join the scan path around each removed register: its successors take its scan input
for name, scan_input, scan_output in scan_splices:
    for other, pin in routed.loads.get(scan_output, []):
        if other in alive:
            routed.instances[other][pin] = scan_input
            connections_made.append((other, pin, scan_input))
for name in removed:
    del routed.instances[name]
rebuild_index()
progress(f"{len(removed)} cells to remove")


# Check the edited netlist against the patched synthesis on fresh patterns, every endpoint
routed.kinds = {name: kind(routed, name) for name in routed.instances}
routed.flops = {register_key(name): name for name, what in routed.kinds.items() if what == "flop"}
edited_points = endpoints(routed)
mismatches = []
for seed in range(arguments.seed + 1000, arguments.seed + 1000 + arguments.check_draws):
    check_sources = Sources(seed)
    check_synth, _ = simulate(synth, check_sources)
    check_routed, _ = simulate(routed, check_sources)
    for key, point in synth_points.items():
        if key not in edited_points:
            mismatches.append((key, "missing"))
        elif check_synth.get(point_net(synth, point), 0) != check_routed.get(point_net(routed, edited_points[key]), 0):
            mismatches.append((key, f"differs on draw {seed}"))
    if mismatches:
        break
extra = [key for key in edited_points if key not in synth_points]
if mismatches or extra:
    for key, reason in mismatches[:20]:
        print(f"netlist eco: endpoint {key} {reason}")
    # Name the first nets that went wrong: nets of the patched synthesis whose routed counterpart disagrees while
    # every input of their driver agrees (or has no counterpart)
    wrong = {net for net, other in mapped.items()
             if net in check_synth and check_synth.get(net, 0) != check_routed.get(other, 0)}
    first = []
    for net in sorted(wrong):
        driver = synth.drivers.get(net)
        if driver is None or driver[0] == "port":
            first.append(net)
            continue
        name, pin = driver
        cell = cells[synth.masters[name]]
        inputs = [n for p, n in synth.instances[name].items() if cell.directions.get(p.split("[")[0]) != "output"]
        if not any(n in wrong for n in inputs):
            first.append(net)
    print(f"netlist eco: {len(wrong)} mapped nets disagree, {len(first)} of them on agreeing inputs")
    for net in first[:30]:
        driver = synth.drivers.get(net)
        print(f"netlist eco: first wrong net {net} ({mapped_how.get(net)}) -> {mapped[net]}, "
              f"driven by {driver} {synth.masters.get(driver[0]) if driver else None}, "
              f"routed driver {routed.drivers.get(mapped[net])}")
    sys.exit(f"netlist eco: FAIL, {len(mismatches)} endpoints disagree and {len(extra)} are left over after the edits")
progress(f"all {len(synth_points)} endpoints agree with the patched synthesis on {arguments.check_draws} fresh draws of patterns")
unproved = [key for key, status in changed
            if not prover.same((synth, "a", point_net(synth, synth_points[key])), (routed, "c", point_net(routed, edited_points[key])))]
if unproved:
    sys.exit(f"netlist eco: FAIL, {len(unproved)} changed endpoints not proved equal after the edits, such as {unproved[0]}")
progress(f"{len(changed)} changed endpoints proved equal to the patched synthesis after the edits, "
         f"{prover.queries} proofs in all, {prover.undecided} undecided")


# Write the edits for the layout stage
def word(text):
    if re.search(r"[{}\s]", text) or text.endswith("\\"):
        raise ValueError(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


new_flop_names = [name for name in added_cells if added_cells[name][0].startswith("SDF")]
with open(arguments.changes, "w") as handle:
    for name in added_nets:
        handle.write(f"net {word(name)}\n")
    for name, (master, pins, place) in added_cells.items():
        handle.write(f"cell {word(name)} {master} {place[0]:.3f} {place[1]:.3f}\n")
    for name in sorted(removed):
        handle.write(f"remove {word(name)}\n")
    for name, (master, pins, place) in added_cells.items():
        for pin, net in sorted(pins.items()):
            handle.write(f"connect {word(name)} {word(pin)} {word(net)}\n")
    for name, pin, net in connections_made:
        if name not in removed:
            handle.write(f"connect {word(name)} {word(pin)} {word(net)}\n")
    for name in new_flop_names:
        root = clock_root(routed, routed.instances[name]["CLK"])
        handle.write(f"scan {word(name)} {word(root[1])}\n")

report = {
    "endpoints_changed": sum(1 for key, status in changed if status == "changed"),
    "endpoints_new": sum(1 for key, status in changed if status == "new"),
    "registers_added": len(new_flops),
    "registers_removed": len(removed_flops),
    "clock_gates_added": len(new_gates),
    "clock_gates_removed": len(removed_gates),
    "cells_added": len(added_cells),
    "inverters_added": inverted,
    "cells_removed": len(removed),
    "nets_added": len(added_nets),
    "nets_reused": reused,
    "pins_reconnected": len(connections_made),
    "synth_cells": len(synth.instances),
    "routed_cells": len(routed.instances) + len(removed) - len(added_cells),
    "patterns": arguments.patterns,
    "draws": arguments.draws,
    "reuse_depth": arguments.reuse_depth,
    "check_draws": arguments.check_draws,
    "proofs": prover.queries,
    "proofs_undecided": prover.undecided,
}
with open(arguments.report, "w") as handle:
    json.dump(report, handle, indent=2)
    handle.write("\n")
for figure, value in report.items():
    print(f"netlist eco: {figure} {value}")
progress("done")
