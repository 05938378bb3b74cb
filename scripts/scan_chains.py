#!/usr/bin/env python3
"""Traces the scan chains of a gate netlist and holds them to the chain targets."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.=:#])
""", re.VERBOSE)

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")
PARTITION_CHAINS = 6


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*`.*$", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def constant_bits(text):
    if "'" not in text:
        return [("const", str(int(text) & 1))]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == 10 or not re.search(r"[xXzZ?]", digits):
        number = int(digits, base)
        return [("const", str((number >> bit) & 1)) for bit in reversed(range(width))]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xXzZ?":
            bits += ["x"] * per_digit
        else:
            bits += list(format(int(digit, base), "0%db" % per_digit))
    bits = (["0"] * width + bits)[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.sequential = False

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class Parser:
    def __init__(self, text, models=False):
        self.items = list(tokens(text))
        self.position = 0
        self.models = models

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError("expected %r, found %r" % (expected, value))
        self.position += 1
        return value

    def skip_to(self, value):
        while self.peek() is not None and self.peek() != value:
            self.position += 1
        if self.peek() is not None:
            self.position += 1

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        inside = []
        while self.peek() != "]":
            inside.append(self.take())
        self.take("]")
        if len(inside) == 3 and inside[1] == ":" and inside[0].isdigit() and inside[2].isdigit():
            return int(inside[0]), int(inside[2])
        return None

    def modules(self):
        found = {}
        while self.peek() is not None:
            value = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                self.skip_to("endprimitive")
        return found

    def module(self):
        module = Module(self.take())
        self.current = module
        if self.peek() == "#":
            self.skip_parenthesis_after("#")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value not in (",", "input", "output", "inout", "wire", "logic"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()
            if value is None:
                raise NetlistError("module %s has no end" % module.name)
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout") or (
                    not self.models and value in ("wire", "reg", "tri", "supply0", "supply1", "logic")):
                self.declaration(module)
            elif value.startswith("ihp_dff") or value.startswith("ihp_latch"):
                module.sequential = True
                self.skip_to(";")
            elif value in ("specify", "table", "function", "task", "generate"):
                self.skip_to("end" + value)
            elif self.models:
                self.skip_to(";")
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif self.is_instance():
                self.instance(module)
            else:
                self.skip_to(";")

    def skip_parenthesis_after(self, value):
        self.take(value)
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        width = self.range()
        while True:
            name = self.take()
            while self.peek() == "[":
                self.range()
            if width is not None:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == "=":
                self.skip_to(";")
                return
            if self.take() == ";":
                return

    def is_instance(self):
        kind, value = self.items[self.position]
        if kind != "name" or self.position + 2 >= len(self.items):
            return False
        following = self.items[self.position + 1][1]
        after = self.items[self.position + 2][1]
        return (following == "#") or (self.items[self.position + 1][0] == "name" and after in ("(", "["))

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.skip_parenthesis_after("#")
        if self.peek() == "(":
            self.skip_to(";")
            return
        name = self.take()
        if self.peek() == "[":
            self.range()
        self.take("(")
        connections = {}
        ordered = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression()
                self.take(")")
            else:
                ordered.append(self.expression())
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, ordered))

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            if self.items[self.position][0] == "number" and self.items[self.position + 1][1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [("net", value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [("net", value, msb)]
        return [("net", name, index) for name, index in self.current.bits(value)]


class Design:
    """The netlist flattened to bits, with each bit's driver and loads."""

    def __init__(self, netlists, models, top):
        self.modules = {}
        for path in netlists:
            with open(path) as handle:
                self.modules.update(Parser(handle.read()).modules())
        self.cells = {}
        for path in models:
            with open(path) as handle:
                self.cells.update(Parser(handle.read(), models=True).modules())
        if top not in self.modules:
            raise NetlistError("module %s is in none of %s" % (top, " ".join(netlists)))
        self.top = self.modules[top]
        self.parent = {}
        self.instances = {}
        self.flatten(self.top, "", {})
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for instance, (cell, connections) in self.instances.items():
            model = self.cells[cell]
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    root = self.find(bit)
                    entry = (instance, pin, index)
                    if model.direction.get(pin) == "output":
                        self.drivers[root].append(entry)
                    else:
                        self.loads[root].append(entry)
        for name in self.top.ports:
            for bit in self.top.bits(name):
                key = ("", bit[0], bit[1])
                root = self.find(key)
                if self.top.direction[name] == "input":
                    self.drivers[root].append(("port", name, bit[1]))
                else:
                    self.loads[root].append(("port", name, bit[1]))

    def find(self, key):
        path = []
        while self.parent.get(key, key) != key:
            path.append(key)
            key = self.parent[key]
        for item in path:
            self.parent[item] = key
        return key

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second[0] == "const":
                first, second = second, first
            self.parent[second] = first

    def key(self, prefix, bit):
        if bit[0] == "const":
            return bit
        return (prefix, bit[1], bit[2])

    def flatten(self, module, prefix, bindings):
        for name in module.ports:
            for bit in module.bits(name):
                if (name, bit[1]) in bindings:
                    self.join(bindings[(name, bit[1])], (prefix, name, bit[1]))
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError("assign of %d bits from %d in %s" % (len(left), len(right), module.name))
            for target, source in zip(left, right):
                self.join(self.key(prefix, source), self.key(prefix, target))
        for cell, name, connections, ordered in module.instances:
            if ordered:
                raise NetlistError("%s%s connects its pins by position" % (prefix, name))
            if cell in self.modules:
                child = self.modules[cell]
                child_bindings = {}
                for pin, bits in connections.items():
                    port_bits = child.bits(pin)
                    if bits and len(bits) != len(port_bits):
                        raise NetlistError("%s%s.%s has %d bits, port has %d" % (prefix, name, pin, len(bits), len(port_bits)))
                    for port_bit, bit in zip(port_bits, bits):
                        child_bindings[port_bit] = self.key(prefix, bit)
                self.flatten(child, prefix + name + "/", child_bindings)
            elif cell in self.cells:
                flat = {}
                for pin, bits in connections.items():
                    flat[pin] = [self.key(prefix, bit) for bit in bits]
                self.instances[prefix + name] = (cell, flat)
            else:
                raise NetlistError("no model for cell %s of %s%s" % (cell, prefix, name))

    def cell(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        return self.find(bits[0]) if bits else None

    def is_flop(self, instance):
        model = self.cells[self.cell(instance)]
        return model.sequential and "CLK" in model.direction and "Q" in model.direction

    def is_scan_flop(self, instance):
        return self.is_flop(instance) and "SCD" in self.cells[self.cell(instance)].direction

    def through_buffers(self, net):
        """Loads of a net and of the buffer trees behind it, each with its inversion."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads[net]:
                if load[0] == "port":
                    found.append((load, inverted))
                    continue
                instance, pin, index = load
                cell = self.cell(instance)
                if BUFFER.match(cell) and pin == "A":
                    pending.append((self.pin_net(instance, "X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pin_net(instance, "Y"), not inverted))
                else:
                    found.append((load, inverted))
        return found

    def source(self, net):
        """The driver of a net ahead of any buffers, with the inversion on the way."""
        inverted = False
        for _ in range(1000):
            drivers = self.drivers[net]
            if len(drivers) != 1:
                return None, inverted
            driver = drivers[0]
            if driver[0] == "port":
                return driver, inverted
            instance = driver[0]
            cell = self.cell(instance)
            if BUFFER.match(cell):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(cell):
                net = self.pin_net(instance, "A")
                inverted = not inverted
            else:
                return driver, inverted
        return None, inverted

    def clock_root(self, instance, shift):
        """The port and the clock gates that clock a flop; a mux follows its shift-mode input."""
        net = self.pin_net(instance, "CLK")
        gates = []
        while net is not None:
            driver, inverted = self.source(net)
            if driver is None:
                return None, gates
            if driver[0] == "port":
                return driver[1], gates
            cell = self.cell(driver[0])
            if CLOCK_GATE.match(cell):
                gates.append(driver[0])
                net = self.pin_net(driver[0], "CLK")
            elif MUX.match(cell):
                select, select_inverted = self.source(self.pin_net(driver[0], "S"))
                if select is None or select[0] != "port" or select[1] not in shift:
                    return None, gates
                high = shift[select[1]] != select_inverted
                net = self.pin_net(driver[0], "A1" if high else "A0")
            else:
                return None, gates
        return None, gates


def port_bits(module, name):
    return [bit[1] for bit in module.bits(name)] if name in module.direction else []


def trace(design, index):
    """Follows one chain from scan_in[index]; returns its flops, inversion and an error."""
    net = design.find(("", "scan_in", index))
    flops = []
    inverted = False
    visited = set()
    while True:
        loads = design.through_buffers(net)
        nexts = [(load, inv) for load, inv in loads
                 if load[0] != "port" and load[1] == "SCD" and design.is_scan_flop(load[0])]
        outputs = [(load, inv) for load, inv in loads if load[0] == "port" and load[1] == "scan_out"]
        if len(nexts) == 1 and not outputs:
            (instance, pin, bit), step = nexts[0]
            if instance in visited:
                return flops, inverted, None, "loops back to %s" % instance
            visited.add(instance)
            flops.append(instance)
            inverted ^= step
            net = design.pin_net(instance, "Q")
            if net is None:
                return flops, inverted, None, "%s has no Q net" % instance
            continue
        if len(outputs) == 1 and not nexts:
            (port, name, bit), step = outputs[0]
            return flops, inverted ^ step, bit, None
        where = flops[-1] if flops else "scan_in[%d]" % index
        if not nexts and not outputs:
            return flops, inverted, None, "cut after %s: reaches no scan flop and no scan_out" % where
        return flops, inverted, None, "forks after %s into %d scan flops and %d scan_out pins" % (
            where, len(nexts), len(outputs))


def first_stages(design):
    """Flops whose data input comes straight from the asynchronous rst_n pin."""
    stages = []
    for instance in design.instances:
        if not design.is_flop(instance):
            continue
        net = design.pin_net(instance, "D")
        if net is None:
            continue
        driver, inverted = design.source(net)
        if driver is not None and driver[0] == "port" and driver[1] == "rst_n":
            stages.append(instance)
    return sorted(stages)


def owner(instance, top):
    match = re.match(r"(u_port\d+)/", instance)
    return match.group(1) if match else top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--own-chains", type=int, required=True, help="chains of the top module's own flops")
    parser.add_argument("--max-length", type=int, default=450)
    parser.add_argument("--lengths", help="chain lengths and inversions for the shift testbench")
    parser.add_argument("--report", help="chain order, one flop a line")
    parser.add_argument("--rst", help="chain tables for the test description")
    parser.add_argument("--source", default="", help="databases named in the chain tables")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.models, arguments.top)
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print("FAIL  netlist not read: %s" % error)
        return 1

    failures = []

    def check(ok, message):
        print(("pass  " if ok else "FAIL  ") + message)
        if not ok:
            failures.append(message)

    # chains
    inputs = port_bits(design.top, "scan_in")
    outputs = port_bits(design.top, "scan_out")
    check(len(inputs) == arguments.chains and len(outputs) == arguments.chains,
          "%d scan_in and %d scan_out pins, %d chains expected" % (len(inputs), len(outputs), arguments.chains))
    shift = {"test_mode": True, "scan_en": True}
    chains = []
    for index in sorted(inputs):
        flops, inverted, out, error = trace(design, index)
        clocks = set()
        gated = 0
        for instance in flops:
            root, gates = design.clock_root(instance, shift)
            clocks.add(root or "none")
            gated += bool(gates)
        chains.append({"index": index, "flops": flops, "inverted": inverted, "out": out,
                       "error": error, "clocks": sorted(clocks), "gated": gated})

    # chain targets
    for chain in chains:
        name = "chain scan_in[%d]" % chain["index"]
        if chain["error"]:
            check(False, "%s traced: %s" % (name, chain["error"]))
            continue
        length = len(chain["flops"])
        check(chain["out"] == chain["index"], "%s ends on scan_out[%s]" % (name, chain["out"]))
        check(0 < length <= arguments.max_length, "%s has %d flops, at most %d" % (name, length, arguments.max_length))
        check("none" not in chain["clocks"] and len(chain["clocks"]) == 1,
              "%s shifts on one clock pin: %s" % (name, ", ".join(chain["clocks"])))
        owners = sorted({owner(instance, arguments.top) for instance in chain["flops"]})
        check(len(owners) == 1, "%s stays in one level: %s" % (name, ", ".join(owners)))
        chain["owner"] = owners[0] if owners else arguments.top

    # chains of each level
    counts = defaultdict(int)
    for chain in chains:
        counts[chain.get("owner", "untraced")] += 1
    expected = {arguments.top: arguments.own_chains}
    for name in counts:
        if name.startswith("u_port"):
            expected[name] = PARTITION_CHAINS
    check(dict(counts) == expected, "chains by level: %s, expected %s" % (
        " ".join("%s %d" % item for item in sorted(counts.items())),
        " ".join("%s %d" % item for item in sorted(expected.items()))))

    # every flop on a chain
    flops = [instance for instance in design.instances if design.is_flop(instance)]
    plain = [instance for instance in flops if not design.is_scan_flop(instance)]
    chained = {instance for chain in chains for instance in chain["flops"]}
    check(not plain, "every flop is a scan flop%s" % (": not %s" % " ".join(plain[:5]) if plain else ""))
    check(len(chained) == len(flops), "%d of %d flops on the chains" % (len(chained), len(flops)))

    # synchronizer first stages
    stages = first_stages(design)
    if arguments.top == "creamery_fra":
        check(bool(stages), "reset synchronizer first stage found: %s" % (" ".join(stages) or "none"))
    ending = ["scan_in[%d] on %s" % (chain["index"], chain["flops"][-1])
              for chain in chains if chain["flops"] and chain["flops"][-1] in stages]
    check(not ending, "no chain ends on a synchronizer first stage (%s): %s" % (
        " ".join(stages) or "none in this level", ", ".join(ending) or "none does"))

    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            for chain in chains:
                length = 0 if chain["error"] else len(chain["flops"])
                handle.write("%05x\n" % ((int(chain["inverted"]) << 16) | length))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            for chain in chains:
                handle.write("chain scan_in[%d] scan_out[%s] %d flops clock %s\n" % (
                    chain["index"], chain["out"], len(chain["flops"]), " ".join(chain["clocks"])))
                for instance in chain["flops"]:
                    handle.write("  %s\n" % instance)

    lengths = [len(chain["flops"]) for chain in chains if not chain["error"]]
    if lengths:
        print("scan_chains: %d chains, %d to %d flops, %d flops in all" % (
            len(chains), min(lengths), max(lengths), sum(lengths)))
    if failures:
        print("scan_chains: %d checks failed" % len(failures))
        return 1
    if arguments.rst:
        write_rst(arguments.rst, chains, stages, arguments.source)
    print("scan_chains: all checks passed")
    return 0


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def write_rst(path, chains, stages, source):
    lines = [".. Generated by scripts/scan_chains.py from %s. Do not edit." % source, ""]
    lines += ["The chain tables were generated from %s." % source, ""]

    rows = []
    for chain in chains:
        level = "top" if chain["owner"] == "creamery_fra" else "%s chain %d" % (chain["owner"], chain["index"] % 6)
        rows.append(["``scan_in[%d]``" % chain["index"], "``scan_out[%d]``" % chain["out"], level,
                     len(chain["flops"]), "``%s``" % " ".join(chain["clocks"]), chain["gated"]])
    lines += simple_table(["scan-in pin", "scan-out pin", "level", "flops", "clock in shift",
                           "flops behind clock gates"], rows)

    longest = max(len(chain["flops"]) for chain in chains)
    lines += ["A full load takes %d shift edges, %.1f us at 25 MHz." % (longest, longest * 0.04), ""]
    inverting = [chain for chain in chains if chain["inverted"]]
    if inverting:
        lines += ["The chains of %s invert the data they shift." % ", ".join(
            "``scan_in[%d]``" % chain["index"] for chain in inverting), ""]
    else:
        lines += ["No chain inverts the data it shifts.", ""]
    for stage in stages:
        for chain in chains:
            if stage in chain["flops"]:
                lines += ["The first stage of the reset synchronizer, ``%s``, is flop %d of %d on"
                          " ``scan_in[%d]``." % (stage, chain["flops"].index(stage) + 1, len(chain["flops"]),
                                                 chain["index"]), ""]

    lines += ["Partition chains", "~~~~~~~~~~~~~~~~", "",
              "Every partition has the same six chains. The names below are those inside",
              "``fra_port``, and ``u_port2`` puts ``u_port2/`` in front of them. Chain k runs",
              "from the partition's ``scan_in[k]`` to its ``scan_out[k]``, which are the top's",
              "``scan_in[6p+k]`` and ``scan_out[6p+k]`` in partition p. Flop 1 is loaded",
              "from the scan-in pin, and the last flop drives the scan-out pin.", ""]
    for chain in chains:
        if chain["owner"] == "u_port0":
            lines += order_block(chain, "Chain %d, %d flops" % (chain["index"], len(chain["flops"])), "u_port0/")
    lines += ["Top-level chains", "~~~~~~~~~~~~~~~~", ""]
    for chain in chains:
        if chain["owner"] == "creamery_fra":
            lines += order_block(chain, "``scan_in[%d]`` to ``scan_out[%d]``, %d flops" % (
                chain["index"], chain["out"], len(chain["flops"])), "")
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def order_block(chain, title, prefix):
    lines = [title, "^" * len(title), "", "::", ""]
    for position, instance in enumerate(chain["flops"], 1):
        lines.append("   %4d  %s" % (position, instance[len(prefix):]))
    lines.append("")
    return lines


if __name__ == "__main__":
    sys.exit(main())
