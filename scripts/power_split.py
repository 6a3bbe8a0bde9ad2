#!/usr/bin/env python3
# ====================================================================
# power_split.py   Tile sign-off power split by register and cone
# ====================================================================
"""Split a tile's sign-off power into its input data registers, their
fan-out cone, the bank storage flops, the input clock gates, the clock
network and the rest, from the final netlist and power/instances.tsv."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque

# Files and limits
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SUM_TOLERANCE = 1e-6
# Each row's total is rounded apart from its three parts, by about 1e-12 W
ROW_TOLERANCE = 1e-9

# Cells and pins

SEQUENTIAL = re.compile(r"(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"(BUF|INV|HB\d|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "C3", "D", "E", "CI",
              "CLK", "ENA", "SE", "SI", "RESETN", "SETN"}
SCAN_PINS = {"SI"}

# Instance names

DATA_REGISTER = re.compile(r"u_input\.(ld|wb)_data_q\b")
INPUT_REGISTER = re.compile(r"u_input\.")
BANK_FLOP = re.compile(r"u_\w+_bank\.g_row\[\d+\]\.g_element\[\d+\]\.element_q\b")

PARTS = (
    ("data", "Load and writeback data registers"),
    ("cone", "Fan-out cone of the data registers"),
    ("bank", "Bank storage flops"),
    ("input_gates", "Clock gates of the input registers"),
    ("clock", "Clock network and bank clock gates"),
    ("other", "Everything else"),
)


class SplitError(Exception):
    pass


# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\];,.:=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SplitError(f"{path}:{line}: cannot read '{text[position:position + 20].split()[0]}'")
        kind = match.lastgroup
        value = match.group()
        # The power file names instances without the escape
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, start, path):
        self.tokens = tokens
        self.index = start
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, self.tokens[-1][2])
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            wanted = value or kind or "more"
            raise SplitError(f"{self.path}:{token[2]}: expected {wanted}, found '{token[1] or 'end of file'}'")
        self.index += 1
        return token

    def net(self):
        name = self.take("name")[1]
        if self.peek()[1] == "[":
            self.take()
            bit = self.take("number")[1]
            self.take("symbol", "]")
            name = f"{name}[{bit}]"
        return name


def parse_netlist(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise SplitError(f"{path}: {error}")
    tokens = tokenize(text, path)
    if not tokens:
        raise SplitError(f"{path}: empty netlist")

    cells = {}
    ports = {}
    aliases = []
    modules = 0
    reader = Reader(tokens, 0, path)
    while reader.peek()[0] is not None:
        kind, word, line = reader.take()
        if word == "module":
            modules += 1
            if modules > 1:
                raise SplitError(f"{path}:{line}: second module, the netlist must be flat")
            reader.take("name")
            while reader.peek()[1] != ";":
                reader.take()
            reader.take()
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            bits = None
            if reader.peek()[1] == "[":
                reader.take()
                high = int(reader.take("number")[1])
                reader.take("symbol", ":")
                low = int(reader.take("number")[1])
                reader.take("symbol", "]")
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = reader.take("name")[1]
                if word != "wire":
                    for bit in bits if bits is not None else [None]:
                        ports[name if bit is None else f"{name}[{bit}]"] = word
                if reader.peek()[1] == ",":
                    reader.take()
                    continue
                reader.take("symbol", ";")
                break
        elif word == "assign":
            target = reader.net()
            reader.take("symbol", "=")
            if reader.peek()[0] == "number":
                reader.take()
            else:
                aliases.append((target, reader.net()))
            reader.take("symbol", ";")
        elif kind == "name":
            instance = reader.take("name")[1]
            if instance in cells:
                raise SplitError(f"{path}:{line}: instance {instance} appears twice")
            pins = {}
            reader.take("symbol", "(")
            while reader.peek()[1] != ")":
                reader.take("symbol", ".")
                pin = reader.take("name")[1]
                reader.take("symbol", "(")
                if reader.peek()[1] != ")":
                    if reader.peek()[0] == "number":
                        reader.take()
                    else:
                        pins[pin] = reader.net()
                reader.take("symbol", ")")
                if reader.peek()[1] == ",":
                    reader.take()
            reader.take("symbol", ")")
            reader.take("symbol", ";")
            if "_ASAP7_" not in word:
                raise SplitError(f"{path}:{line}: {instance} is a {word}, not a standard cell")
            cells[instance] = (word, pins, line)
        else:
            raise SplitError(f"{path}:{line}: cannot read '{word}'")
    if modules != 1:
        raise SplitError(f"{path}: no module")
    return cells, ports, aliases


class Graph:
    def __init__(self, cells, ports, aliases, path):
        self.cells = cells
        self.ports = ports

        # Assigns join two nets into one
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in aliases:
            parent[root(target)] = root(source)
        self.root = root

        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (cell, pins, line) in cells.items():
            if PHYSICAL.match(cell):
                continue
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS | INPUT_PINS:
                    raise SplitError(f"{path}:{line}: pin {pin} of {instance} ({cell}) is unknown")
                net = root(net)
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise SplitError(f"{path}:{line}: net {net} has two drivers, "
                                         f"{self.driver[net][0]} and {instance}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def outputs(self, instance):
        return [self.root(net) for pin, net in self.cells[instance][1].items() if pin in OUTPUT_PINS]

    def sequential(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))

    def clock_tree(self, net):
        """Buffers and inverters on a clock net, and the sequential pins it reaches."""
        buffers, reached = set(), set()
        queue = deque([self.root(net)])
        seen = set(queue)
        while queue:
            for instance, pin in self.loads[queue.popleft()]:
                if self.sequential(instance):
                    if pin == "CLK":
                        reached.add(instance)
                elif BUFFER.match(self.cells[instance][0]) and instance not in buffers:
                    buffers.add(instance)
                    for output in self.outputs(instance):
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
        return buffers, reached

    def cone(self, starts, excluded):
        """Combinational cells forward of the start flops, up to the next sequential input."""
        found = set()
        queue = deque(net for instance in starts for net in self.outputs(instance))
        seen = set(queue)
        while queue:
            for instance, pin in self.loads[queue.popleft()]:
                # The scan chain runs from QN to the next flop's SI, so SI ends a path
                if pin in SCAN_PINS or instance in found or instance in excluded or self.sequential(instance):
                    continue
                found.add(instance)
                for output in self.outputs(instance):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found


# --------------------------------------------------------------------
# Power file
# --------------------------------------------------------------------

def parse_power(path):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SplitError(f"{path}: {error}")
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise SplitError(f"{path}:1: header is not {' '.join(COLUMNS)}")

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SplitError(f"{path}:{number}: {len(fields)} columns, expected {len(COLUMNS)}")
        instance, cell = fields[0], fields[1]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise SplitError(f"{path}:{number}: power of {instance} is not a number")
        if not all(math.isfinite(value) for value in values):
            raise SplitError(f"{path}:{number}: power of {instance} is not finite")
        if abs(sum(values[:3]) - values[3]) > ROW_TOLERANCE:
            raise SplitError(f"{path}:{number}: total of {instance} is not the sum of its parts")
        if instance in rows:
            raise SplitError(f"{path}:{number}: instance {instance} appears twice")
        rows[instance] = (cell, values)
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def match(cells, rows, netlist, power):
    for instance, (cell, values) in rows.items():
        if instance not in cells:
            if PHYSICAL.match(cell):
                continue
            raise SplitError(f"{power}: {instance} ({cell}) is not in {netlist}")
        if cells[instance][0] != cell:
            raise SplitError(f"{power}: {instance} is {cell} here and {cells[instance][0]} in {netlist}")
    for instance, (cell, pins, line) in cells.items():
        if instance not in rows and not PHYSICAL.match(cell):
            raise SplitError(f"{netlist}:{line}: {instance} ({cell}) has no line in {power}")


# --------------------------------------------------------------------
# Split
# --------------------------------------------------------------------

def split(graph, rows, clock_port):
    cells = graph.cells
    flops = [name for name in cells if graph.sequential(name) and not CLOCK_GATE.match(cells[name][0])]
    gates = [name for name in cells if CLOCK_GATE.match(cells[name][0])]
    data = {name for name in flops if DATA_REGISTER.match(name)}
    inputs = {name for name in flops if INPUT_REGISTER.match(name)}
    bank = {name for name in flops if BANK_FLOP.match(name)}
    if not data:
        raise SplitError("no input register found (u_input ld_data_q or wb_data_q flops)")
    if not bank:
        raise SplitError("no bank storage flop found")
    if clock_port not in graph.ports:
        raise SplitError(f"no clock port {clock_port}")

    # Clock network
    # A gate counts as an input gate when it clocks any u_input register,
    # the row and layout flops included.
    clock, _ = graph.clock_tree(clock_port)
    input_gates = set()
    for gate in gates:
        for output in graph.outputs(gate):
            buffers, reached = graph.clock_tree(output)
            clock |= buffers
            if reached & inputs:
                input_gates.add(gate)
    clock |= set(gates) - input_gates

    cone = graph.cone(data, clock)

    # Parts in order of precedence
    part_of = {}
    for part, members in (("data", data), ("bank", bank), ("input_gates", input_gates),
                          ("clock", clock), ("cone", cone)):
        for name in members:
            part_of.setdefault(name, part)

    sums = {part: [0, [], [], [], []] for part, _ in PARTS}
    for instance, (cell, values) in rows.items():
        entry = sums[part_of.get(instance, "other")]
        entry[0] += 1
        for position, value in enumerate(values):
            entry[position + 1].append(value)
    result = {part: [entry[0]] + [math.fsum(column) for column in entry[1:]] for part, entry in sums.items()}

    # Sums against the file
    total = math.fsum(values[3] for cell, values in rows.values())
    parts_total = math.fsum(entry[4] for entry in result.values())
    if abs(parts_total - total) > SUM_TOLERANCE:
        raise SplitError(f"parts add up to {parts_total * 1e3:.6f} mW, the file to {total * 1e3:.6f} mW")
    if sum(entry[0] for entry in result.values()) != len(rows):
        raise SplitError("parts do not hold every instance of the power file")
    return result, total


# --------------------------------------------------------------------
# Table
# --------------------------------------------------------------------

def table(label, result, total):
    rule = "===  ==================================  ======  ========  =========  =======  =======  ======"
    lines = [
        f"Sign-off power of {label} by part, {total * 1e3:.3f} mW in all.",
        "",
        rule,
        "No   Part                                Cells   Internal  Switching  Leakage  Total    Share",
        "                                                 (mW)      (mW)       (mW)     (mW)     (%)",
        rule,
    ]

    def row(number, name, entry):
        count, internal, switching, leakage, power = entry
        share = 100.0 * power / total if total else 0.0
        return (f"{number:<3}  {name:<34}  {count:>6,}  {internal * 1e3:>8.3f}  {switching * 1e3:>9.3f}  "
                f"{leakage * 1e3:>7.4f}  {power * 1e3:>7.3f}  {share:>6.1f}")

    for number, (part, name) in enumerate(PARTS, 1):
        lines.append(row(str(number), name, result[part]))
    lines.append("")
    first = [sum(result[part][position] for part, _ in PARTS[:3]) for position in range(5)]
    lines.append(row("1-3", "Parts 1 to 3", first))
    everything = [sum(result[part][position] for part, _ in PARTS) for position in range(5)]
    lines.append(row("All", "Tile", everything))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the tile's final netlist")
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--label", required=True, help="run name for the table")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--json", help="figures to write as JSON")
    parser.add_argument("--clock", default="clk", help="clock port")
    args = parser.parse_args()

    try:
        cells, ports, aliases = parse_netlist(args.netlist)
        rows = parse_power(args.power)
        match(cells, rows, args.netlist, args.power)
        graph = Graph(cells, ports, aliases, args.netlist)
        result, total = split(graph, rows, args.clock)
    except SplitError as error:
        print(f"FAIL  power split of {args.label}: {error}")
        return 1

    lines = table(args.label, result, total)
    print("\n".join(lines))
    try:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        if args.json:
            figures = {
                "label": args.label,
                "netlist": args.netlist,
                "power": args.power,
                "total_mw": total * 1e3,
                "parts": [
                    dict(part=part, name=name, cells=result[part][0],
                         internal_mw=result[part][1] * 1e3, switching_mw=result[part][2] * 1e3,
                         leakage_mw=result[part][3] * 1e3, total_mw=result[part][4] * 1e3)
                    for part, name in PARTS
                ],
            }
            with open(args.json, "w") as stream:
                json.dump(figures, stream, indent=2)
                stream.write("\n")
    except OSError as error:
        print(f"FAIL  power split of {args.label}: {error}")
        return 1
    print(f"PASS  power split of {args.label}: {len(cells):,} netlist cells and {len(rows):,} power lines read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
