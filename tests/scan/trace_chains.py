#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]:;,.={}\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class TraceError(Exception):
    pass


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise TraceError(f"{path}:{line}: cannot parse '{value}'")
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")


class Reader:
    def __init__(self, text, path):
        self.items = list(tokens(text, path))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return ("end", "", self.items[-1][2] if self.items else 0)

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind == "end":
            raise TraceError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise TraceError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value, line

    def fail(self, message):
        raise TraceError(f"{self.path}:{self.peek()[2]}: {message}")


# Cell models: pin directions and widths
def read_models(paths):
    models = {}
    module = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
    word = re.compile(r"\w+|\[\s*\d+\s*:\s*\d+\s*\]|;|\(\*.*?\*\)|\S")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        for match in module.finditer(text):
            pins = {}
            direction = None
            width = 1
            for item in word.findall(match.group(2)):
                if item in ("input", "output", "inout"):
                    direction, width = item, 1
                elif item == ";":
                    direction = None
                elif item.startswith("[") and direction:
                    msb, lsb = re.findall(r"\d+", item)
                    width = abs(int(msb) - int(lsb)) + 1
                elif direction and re.fullmatch(r"[A-Za-z_]\w*", item) and item not in ("wire", "reg", "logic"):
                    pins[item] = (direction, width)
            models.setdefault(match.group(1), pins)
    return models


# Net references: a name, a bit of a bus, a constant or a concatenation
def read_reference(reader, buses):
    kind, value, line = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_reference(reader, buses))
            if reader.peek()[1] == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if kind == "constant":
        reader.take()
        digits = value.split("'")[1].lstrip("sS")[1:].replace("_", "")
        width = int(value.split("'")[0] or 32)
        if digits.lower() not in ("0", "1") or width != 1:
            reader.fail(f"constant '{value}' is not a single bit")
        return ["1'b" + digits]
    if kind not in ("word", "escaped"):
        reader.fail(f"cannot parse net reference '{value}'")
    reader.take()
    if reader.peek()[1] == "[":
        reader.take("[")
        index = reader.take()[1]
        if not index.isdigit():
            reader.fail(f"cannot parse bit select of '{value}'")
        reader.take("]")
        return [f"{value}[{index}]"]
    if value in buses:
        msb, lsb = buses[value]
        step = -1 if msb >= lsb else 1
        return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [value]


def read_netlist(path, models):
    reader = Reader(Path(path).read_text(), path)
    ports = {}
    buses = {}
    instances = {}
    aliases = []

    reader.take("module")
    top = reader.take()[1]
    reader.take("(")
    while reader.peek()[1] != ")":
        reader.take()
    reader.take(")")
    reader.take(";")

    while True:
        kind, value, line = reader.peek()
        if value == "endmodule":
            reader.take()
            break
        if value in ("input", "output", "inout", "wire"):
            reader.take()
            span = None
            if reader.peek()[1] == "[":
                reader.take("[")
                msb = int(reader.take()[1])
                reader.take(":")
                lsb = int(reader.take()[1])
                reader.take("]")
                span = (msb, lsb)
            while True:
                name = reader.take()[1]
                if span:
                    buses[name] = span
                if value != "wire":
                    if span:
                        step = -1 if span[0] >= span[1] else 1
                        for bit in range(span[0], span[1] + step, step):
                            ports[f"{name}[{bit}]"] = value
                    else:
                        ports[name] = value
                if reader.peek()[1] == ",":
                    reader.take(",")
                    continue
                reader.take(";")
                break
            continue
        if value == "assign":
            reader.take()
            left = read_reference(reader, buses)
            reader.take("=")
            right = read_reference(reader, buses)
            reader.take(";")
            if len(left) != len(right):
                reader.fail("assign with unequal widths")
            aliases.extend(zip(left, right))
            continue
        if kind not in ("word", "escaped"):
            reader.fail(f"cannot parse statement starting '{value}'")

        # Instance of a cell with named pins
        cell = reader.take()[1]
        if reader.peek()[1] == "#":
            reader.fail(f"parameters on instance of {cell} are not expected")
        name = reader.take()[1]
        model = models.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell))
        if model is None:
            reader.fail(f"no model for cell {cell} ({name})")
        pins = {}
        reader.take("(")
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = reader.take()[1]
            if pin not in model:
                reader.fail(f"cell {cell} has no pin {pin}")
            reader.take("(")
            bits = [] if reader.peek()[1] == ")" else read_reference(reader, buses)
            reader.take(")")
            width = model[pin][1]
            if bits and len(bits) != width:
                reader.fail(f"pin {name}.{pin} takes {width} bits, {len(bits)} connected")
            pins[pin] = bits
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        if name in instances:
            reader.fail(f"instance {name} defined twice")
        instances[name] = (cell, pins)

    if reader.peek()[0] != "end":
        reader.fail("text after endmodule")
    return top, ports, instances, aliases


class Netlist:
    def __init__(self, path, models):
        self.top, self.ports, self.instances, aliases = read_netlist(path, models)
        self.models = models

        # Join assigned names into one net
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

        # Map each net to its driver
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drive(port, ("port", port, None))
        for name, (cell, pins) in self.instances.items():
            model = self.models[VT_SUFFIX.sub("_ASAP7_75t_R", cell)]
            for pin, bits in pins.items():
                if model[pin][0] == "output":
                    for index, bit in enumerate(bits):
                        self.drive(bit, ("cell", name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def drive(self, net, driver):
        net = self.find(net)
        if net.startswith("1'b"):
            return
        if net in self.drivers:
            raise TraceError(f"net {net} has two drivers: {self.drivers[net][1]} and {driver[1]}")
        self.drivers[net] = driver

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            raise TraceError(f"pin {instance}.{pin} is not connected")
        return self.find(bits[0])

    def kind(self, instance):
        cell = VT_SUFFIX.sub("", self.instances[instance][0])
        for prefix, kind in (("SDFH", "flop"), ("SDFL", "negative flop"), ("DLL", "latch"), ("BUF", "buffer"),
                             ("HB", "buffer"), ("INV", "inverter"), ("CKINVDC", "inverter"), ("ICG", "clock gate")):
            if cell.startswith(prefix):
                return kind
        return cell

    # Follow a net back through buffers and inverters to a port
    def source_port(self, net, through_gates=False):
        inverted = False
        seen = set()
        while True:
            net = self.find(net)
            if net in seen:
                raise TraceError(f"loop through net {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            if driver[0] == "port":
                return driver[1], inverted
            kind = self.kind(driver[1])
            if kind == "inverter":
                inverted = not inverted
                net = self.pin_net(driver[1], "A")
            elif kind == "buffer":
                net = self.pin_net(driver[1], "A")
            elif kind == "clock gate" and through_gates:
                net = self.pin_net(driver[1], "CLK")
            else:
                return f"{driver[1]} ({self.instances[driver[1]][0]})", inverted


# Walk one chain from its scan output back to its scan input
def trace_chain(netlist, chain, limit):
    output = f"scan_out[{chain}]"
    target = f"scan_in[{chain}]"
    if netlist.ports.get(output) != "output" or netlist.ports.get(target) != "input":
        raise TraceError(f"chain {chain}: ports {target} and {output} are not both present")

    elements = []
    inverted = False
    seen = set()
    net = netlist.find(output)
    while True:
        if net in seen:
            raise TraceError(f"chain {chain}: loop at net {net} after {len(elements)} elements")
        seen.add(net)
        if len(seen) > limit:
            raise TraceError(f"chain {chain}: more than {limit} nets without reaching {target}")
        if net.startswith("1'b"):
            raise TraceError(f"chain {chain}: tied to constant {net} after {len(elements)} elements from {output}")
        driver = netlist.drivers.get(net)
        if driver is None:
            raise TraceError(f"chain {chain}: net {net} has no driver, {len(elements)} elements from {output}")
        if driver[0] == "port":
            if driver[1] != target:
                raise TraceError(f"chain {chain}: reaches port {driver[1]} instead of {target}")
            break
        instance = driver[1]
        kind = netlist.kind(instance)
        if kind == "flop" and driver[2] == "QN":
            elements.append(("flop", instance))
            inverted = not inverted
            net = netlist.pin_net(instance, "SI")
        elif kind == "latch" and driver[2] == "Q":
            elements.append(("latch", instance))
            net = netlist.pin_net(instance, "D")
        elif kind == "buffer":
            elements.append(("buffer", instance))
            net = netlist.pin_net(instance, "A")
        elif kind == "inverter":
            elements.append(("inverter", instance))
            inverted = not inverted
            net = netlist.pin_net(instance, "A")
        else:
            raise TraceError(f"chain {chain}: net {net} is driven by {instance} ({netlist.instances[instance][0]})"
                             f" pin {driver[2]}, which cannot be part of a scan path")
    elements.reverse()
    return elements, inverted


def check_flop(netlist, chain, instance):
    enable, enable_inverted = netlist.source_port(netlist.pin_net(instance, "SE"))
    if enable != "scan_en" or enable_inverted:
        raise TraceError(f"chain {chain}: {instance} takes SE from {enable}, not scan_en")
    clock, clock_inverted = netlist.source_port(netlist.pin_net(instance, "CLK"), through_gates=True)
    if clock not in ("clk", "cfg_clk") or clock_inverted:
        raise TraceError(f"chain {chain}: {instance} is clocked from {clock}"
                         f"{' inverted' if clock_inverted else ''}, not a rising edge of clk or cfg_clk")
    return clock


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog cell and macro models")
    parser.add_argument("--report", required=True, help="chain table to write")
    parser.add_argument("--hex", required=True, help="chain lengths and polarities for the testbench")
    parser.add_argument("--order", required=True, help="flops and latches of each chain from its scan input")
    arguments = parser.parse_args()

    for path in [arguments.netlist] + arguments.models:
        if not Path(path).is_file():
            print(f"trace: missing file {path}", file=sys.stderr)
            return 1

    try:
        # Read models and netlist
        models = read_models(arguments.models)
        print(f"trace: {len(models)} models read from {len(arguments.models)} files")
        netlist = Netlist(arguments.netlist, models)
        print(f"trace: {netlist.top}, {len(netlist.instances)} instances, {len(netlist.drivers)} driven nets")
        flops = {name for name in netlist.instances if netlist.kind(name) == "flop"}
        odd = sorted(name for name in netlist.instances if netlist.kind(name) == "negative flop")
        if odd:
            raise TraceError(f"{len(odd)} falling-edge scan flops, first {odd[0]}")

        # Trace every chain
        rows = []
        chained = {}
        orders = []
        for chain in range(CHAIN_COUNT):
            elements, inverted = trace_chain(netlist, chain, 4 * len(netlist.drivers))
            members = [name for kind, name in elements if kind == "flop"]
            for name in members:
                if name in chained:
                    raise TraceError(f"chain {chain}: {name} is also in chain {chained[name]}")
                chained[name] = chain

            # Check enables, clocks and the lockup latch at each clock change
            domains = []
            previous = None
            latch_pending = False
            for kind, name in elements:
                if kind == "latch":
                    latch_pending = True
                    continue
                if kind != "flop":
                    continue
                clock = check_flop(netlist, chain, name)
                if previous and clock != previous and not latch_pending:
                    raise TraceError(f"chain {chain}: {name} on {clock} follows a {previous} flop without a lockup latch")
                if not domains or domains[-1][0] != clock:
                    domains.append([clock, 0])
                domains[-1][1] += 1
                previous = clock
                latch_pending = False

            counts = {kind: sum(1 for element in elements if element[0] == kind)
                      for kind in ("flop", "latch", "buffer", "inverter")}
            row = (chain, counts["flop"], "inverting" if inverted else "non-inverting", counts["latch"],
                   counts["buffer"], counts["inverter"], " + ".join(f"{count} {clock}" for clock, count in domains))
            rows.append(row)
            orders.append([(kind, name) for kind, name in elements if kind in ("flop", "latch")])
            print("trace: chain %2d, %4d flops, %s, %d latches, %d buffers, %d inverters, %s" % row)

        unchained = sorted(flops - set(chained))
        if unchained:
            raise TraceError(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    except TraceError as error:
        print(f"trace: FAIL: {error}", file=sys.stderr)
        return 1

    # Write the table and the testbench's hex file
    lengths = [row[1] for row in rows]
    with open(arguments.report, "w") as report:
        report.write(f"netlist {arguments.netlist}\n")
        report.write("chain  flops  polarity       latches  buffers  inverters  clocks\n")
        for row in rows:
            report.write("%5d  %5d  %-13s  %7d  %7d  %9d  %s\n" % row)
        report.write(f"total {sum(lengths)} flops of {len(flops)}, {min(lengths)} to {max(lengths)} a chain\n")
    with open(arguments.hex, "w") as hex_file:
        for chain, length, polarity, *_ in rows:
            hex_file.write("%05x\n" % ((polarity == "inverting") << 16 | length))
    with open(arguments.order, "w") as order:
        for chain, elements in enumerate(orders):
            order.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}]\n")
            for kind, name in elements:
                order.write(f"  {kind} {name}\n")
    print(f"trace: {len(rows)} chains, {sum(lengths)} of {len(flops)} scan flops, {min(lengths)} to {max(lengths)} a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
