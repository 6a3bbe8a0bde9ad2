#!/usr/bin/env python3
# ====================================================================
# scan_check.py   Scan chain trace and shift simulation
# ====================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_tb.sv")
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
TILE_CHAINS = 4
TOP_CHAINS = 36
TILES = 8
BUFFER_CELL = re.compile(r"^(BUF|HB\d|INV)")
SCAN_FLOP = re.compile(r"^SDF")


class Chain:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.problem = None


# --------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------

class Tracer:
    def __init__(self, module, modules, outputs):
        self.graph = netlist.Graph(module, modules, outputs)
        self.modules = modules
        self.cells = {}
        self.outputs_of = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
        for net, (name, pin) in self.graph.drivers.items():
            self.outputs_of.setdefault(name, {})[pin] = net

    def reach(self, net):
        """Scan destinations of a net through buffers and inverters."""
        found = []
        pending = [(self.graph.find(net), 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.graph.port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for name, pin in self.graph.loads.get(net, []):
                cell = self.cells[name]
                if cell in self.modules:
                    match = re.match(r"scan_in\[(\d+)\]$", pin)
                    if match:
                        found.append(("tile", (name, int(match.group(1))), inverted))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif BUFFER_CELL.match(cell) and pin == "A":
                    for output in self.outputs_of.get(name, {}).values():
                        pending.append((output, inverted ^ cell.startswith("INV")))
        return found

    def trace(self, index, tile_chains=None):
        chain = Chain()
        net = f"scan_in[{index}]"
        last = "scan_in"
        visited = set()
        while True:
            found = self.reach(net)
            if not found:
                chain.problem = f"cut after {last}"
                return chain
            if len(found) > 1:
                chain.problem = f"fork after {last}"
                return chain
            kind, target, inverted = found[0]
            chain.inversions += inverted
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.problem = f"ends at {target}"
                return chain
            if target in visited:
                chain.problem = f"loop at {target}"
                return chain
            visited.add(target)
            if kind == "tile":
                name, tile_index = target
                inner = tile_chains[tile_index]
                if inner.problem:
                    chain.problem = f"{name}: {inner.problem}"
                    return chain
                chain.flops += [f"{name}.{flop}" for flop in inner.flops]
                chain.inversions += inner.inversions
                net = self.outputs_of[name][f"scan_out[{tile_index}]"]
                last = f"{name} scan_out[{tile_index}]"
            else:
                chain.flops.append(target)
                net = self.outputs_of.get(target, {}).get("QN")
                last = target
                if net is None:
                    chain.problem = f"QN of {target} is open"
                    return chain

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]


def read_record(path):
    record = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "chain":
                    record[int(words[1])] = [word.replace("\\", "") for word in words[2:]]
    return record


# --------------------------------------------------------------------
# Broken copies for the failing run
# --------------------------------------------------------------------

def break_netlist(source, target, flops, kind):
    with open(source) as handle:
        text = handle.read()
    first, second = flops[len(flops) // 4], flops[len(flops) // 2]
    if kind == "swap":
        first_span = netlist.pin_span(text, first, "SI")
        second_span = netlist.pin_span(text, second, "SI")
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        spans = sorted([(first_span, second_net), (second_span, first_net)], reverse=True)
        for (start, end), net in spans:
            text = text[:start] + net + text[end:]
        note = f"SI of {first} and {second} swapped"
    else:
        start, end = netlist.pin_span(text, first, "SI")
        text = text[:start] + "1'b0" + text[end:]
        note = f"SI of {first} tied low"
    with open(target, "w") as handle:
        handle.write(text)
    return note


# --------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------

def write_patterns(path, chains, lengths, seeds):
    """Two random flushes, each applied to all chains at once."""
    rows = []
    for seed, length in zip(seeds, lengths):
        generator = random.Random(seed)
        rows += [[generator.getrandbits(1) for _ in range(chains)] for _ in range(length)]
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return rows


def simulate(level, sources, out_dir, cycles):
    patterns = os.path.join(out_dir, "patterns.txt")
    trace = os.path.join(out_dir, "trace.txt")
    log = os.path.join(out_dir, "simulation.log")
    if os.path.exists(trace):
        os.remove(trace)
    environment = dict(os.environ)
    environment["SIM_DEFINES"] = "SCAN_TOP" if level == "top" else ""
    command = [SIMULATE, "scan_tb", BENCH] + sources + [f"+cycles={cycles}", f"+patterns={patterns}", f"+trace={trace}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT).returncode
    if status != 0 or not os.path.exists(trace):
        sys.exit(f"simulation failed with status {status}, log {log}")
    with open(trace) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles:
        sys.exit(f"trace holds {len(lines)} of {cycles} cycles, log {log}")
    return [line[::-1].lower() for line in lines]


def judge(index, expected, rows, trace, flush_a):
    """Delay, polarity and mismatches of one chain."""
    front = next((cycle for cycle, line in enumerate(trace) if line[index] in "01"), None)
    total = len(trace)
    equal = differ = unknown = 0
    for cycle in range(expected, min(flush_a, total)):
        bit = trace[cycle][index]
        if bit not in "01":
            unknown += 1
        elif int(bit) == rows[cycle - expected][index]:
            equal += 1
        else:
            differ += 1
    polarity = None
    if unknown == 0 and (equal == 0) != (differ == 0):
        polarity = 1 if differ else 0
    misses = None
    if polarity is not None:
        misses = sum(1 for cycle in range(flush_a, total)
                     if trace[cycle][index] != str(rows[cycle - expected][index] ^ polarity))
    return front, polarity, misses


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts two patterns through them.")
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-record", help="chain order written by the stitching step")
    parser.add_argument("--top-record")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break", dest="damage", choices=["swap", "cut"],
                        help="check a copy of the level's netlist with one chain damaged")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", default="",
                        help="name prefix of spare flops, which stay off the chains")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    cell_models = os.environ.get("SIM_CELLS", "").split()
    if not cell_models:
        sys.exit("SIM_CELLS must list the cell models")
    outputs = netlist.cell_outputs(cell_models)

    tile_record = read_record(args.tile_record)
    top_record = read_record(args.top_record)
    tile_netlist = args.tile_netlist
    top_netlist = args.top_netlist
    if args.level == "top" and not top_netlist:
        sys.exit("the top needs --top-netlist")

    # Damaged copy
    note = None
    if args.damage:
        modules = netlist.read_modules([tile_netlist])
        first_chain = Tracer(modules["trf_tile"], modules, outputs).trace(0)
        if args.level == "tile":
            damaged = os.path.join(args.out, "trf_tile_broken.v")
            note = break_netlist(tile_netlist, damaged, first_chain.flops, args.damage)
            tile_netlist = damaged
        else:
            modules = netlist.read_modules([tile_netlist, top_netlist])
            own = Tracer(modules["trf_top"], modules, outputs).trace(TILES * TILE_CHAINS)
            damaged = os.path.join(args.out, "trf_top_broken.v")
            note = break_netlist(top_netlist, damaged, own.flops, args.damage)
            top_netlist = damaged

    # Structure
    sources = [tile_netlist] + ([top_netlist] if args.level == "top" else [])
    modules = netlist.read_modules(sources)
    tile_tracer = Tracer(modules["trf_tile"], modules, outputs)
    tile_chains = [tile_tracer.trace(index) for index in range(TILE_CHAINS)]
    problems = []

    def coverage(tracer, chains, where):
        counts = {}
        for chain in chains:
            for flop in chain.flops:
                counts[flop] = counts.get(flop, 0) + 1
        flops = tracer.scan_flops()
        spares = [flop for flop in flops if args.spare_prefix and flop.startswith(args.spare_prefix)]
        on_chain = [flop for flop in spares if flop in counts]
        if on_chain:
            problems.append(f"{where}: spare flop {on_chain[0]} is on a chain")
        if spares:
            print(f"{where}: {len(spares)} spare flops left off the chains")
        flops = [flop for flop in flops if flop not in spares]
        missing = [flop for flop in flops if flop not in counts]
        doubled = [flop for flop, count in counts.items() if count > 1]
        if missing:
            problems.append(f"{where}: {len(missing)} of {len(flops)} scan flops on no chain, first {missing[0]}")
        if doubled:
            problems.append(f"{where}: {len(doubled)} scan flops on more than one chain")
        return len(flops)

    flop_count = coverage(tile_tracer, tile_chains, "trf_tile")
    if args.level == "tile":
        chains = tile_chains
        expected_order = [tile_record.get(index) for index in range(TILE_CHAINS)]
    else:
        top_tracer = Tracer(modules["trf_top"], modules, outputs)
        chains = [top_tracer.trace(index, tile_chains) for index in range(TOP_CHAINS)]
        own = [chains[index] for index in range(TILES * TILE_CHAINS, TOP_CHAINS)]
        own_count = coverage(top_tracer, own, "trf_top own logic")
        flop_count = own_count + TILES * flop_count
        expected_order = []
        for index in range(TOP_CHAINS):
            if index < TILES * TILE_CHAINS:
                inner = tile_record.get(index % TILE_CHAINS)
                prefix = f"g_tile[{index // TILE_CHAINS}].u_tile."
                expected_order.append([prefix + flop for flop in inner] if inner else None)
            else:
                expected_order.append(top_record.get(index))

    expected = []
    for chain, order in zip(chains, expected_order):
        expected.append(len(order) if order else len(chain.flops))

    # Simulation
    longest = max(expected)
    flush_a = longest + 64
    flush_b = 2 * longest + 64
    chain_count = len(chains)
    rows = write_patterns(os.path.join(args.out, "patterns.txt"), chain_count, [flush_a, flush_b],
                          [args.seed, args.seed + 1000])
    simulation_start = time.time()
    trace = simulate(args.level, sources, args.out, flush_a + flush_b)
    simulation_time = time.time() - simulation_start

    # Verdict
    print(f"level {args.level}, netlist {sources[-1]}")
    if args.level == "top":
        print(f"tiles from {sources[0]}")
    if note:
        print(f"damaged copy: {note}")
    print(f"{chain_count} chains, {flop_count} scan flops, flush A {flush_a} cycles, flush B {flush_b} cycles")
    if problems:
        for problem in problems:
            print(f"coverage: FAIL  {problem}")
    else:
        print("coverage: PASS  every scan flop is on exactly one chain")
    print()
    print(f"{'chain':>5}  {'record':>6}  {'traced':>6}  {'inverters':>9}  {'delay':>5}  {'polarity':>8}  {'flush B':>7}  result")
    passed = 0 if problems else 1
    failed = 1 if problems else 0
    for index, (chain, order, length) in enumerate(zip(chains, expected_order, expected)):
        front, polarity, misses = judge(index, length, rows, trace, flush_a)
        structural = (len(chain.flops) + chain.inversions) % 2
        reasons = []
        if chain.problem:
            reasons.append(chain.problem)
        if order is not None and chain.flops != order:
            reasons.append("traced order differs from the record")
        if front is None:
            reasons.append("no known bit at scan_out")
        elif front != length:
            reasons.append(f"first known bit after {front} cycles")
        if polarity is None:
            reasons.append("flush A not seen at the chain's length")
        elif polarity != structural:
            reasons.append("polarity differs from the structure")
        if misses:
            reasons.append(f"{misses} bits of flush B wrong")
        result = "PASS" if not reasons else "FAIL  " + "; ".join(reasons)
        passed += not reasons
        failed += bool(reasons)
        record = str(len(order)) if order is not None else "-"
        shown_polarity = {None: "-", 0: "true", 1: "inverted"}[polarity]
        shown_misses = "-" if misses is None else str(misses)
        print(f"{index:>5}  {record:>6}  {len(chain.flops):>6}  {chain.inversions:>9}  {str(front):>5}  "
              f"{shown_polarity:>8}  {shown_misses:>7}  {result}")
    print()
    print(f"simulation {simulation_time:.1f} s, total {time.time() - start:.1f} s")
    print(f"scan {args.level}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
