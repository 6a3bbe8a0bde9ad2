#!/usr/bin/env python3
# ====================================================================
# cut_reset.py   Netlist copy with one flop's reset cut
# ====================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import netlist  # noqa: E402

BUFFER_CELL = re.compile(r"^(BUF|HB\d|INV)")


def main():
    parser = argparse.ArgumentParser(description="Ties the reset input of the gate ahead of one flop to its idle value.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--flop", required=True, help="instance name, as in the netlist, without escapes")
    parser.add_argument("--reset-flop", default="reset_n_q$_DFF_P_")
    args = parser.parse_args()

    cell_models = os.environ.get("SIM_CELLS", "").split()
    if not cell_models:
        sys.exit("SIM_CELLS must list the cell models")
    modules = netlist.read_modules([args.netlist])
    module = modules[args.module]
    graph = netlist.Graph(module, modules, netlist.cell_outputs(cell_models))
    cells = {name: (cell, pins) for cell, name, pins in module.instances}

    def net_of(instance, pin):
        return graph.find(cells[instance][1][pin][0])

    # Reset tree
    # The reset register holds reset_n_q on QN inverted, so its idle value
    # there is 0, and each inverter on the way flips it.
    idle = {}
    pending = [(net_of(args.reset_flop, "QN"), 0)]
    while pending:
        net, value = pending.pop()
        if net in idle:
            continue
        idle[net] = value
        for name, pin in graph.loads.get(net, []):
            cell = cells[name][0]
            if BUFFER_CELL.match(cell) and pin == "A":
                pending.append((net_of(name, "Y"), value ^ cell.startswith("INV")))

    # Gate ahead of the flop that takes the reset
    frontier = [net_of(args.flop, "D")]
    for _ in range(4):
        following = []
        for net in frontier:
            driver = graph.drivers.get(net)
            if driver is None:
                continue
            name = driver[0]
            cell, pins = cells[name]
            for pin, bits in pins.items():
                if pin == driver[1] or not bits or bits[0] is None:
                    continue
                source = graph.find(bits[0])
                if source in idle:
                    with open(args.netlist) as handle:
                        text = handle.read()
                    start, end = netlist.pin_span(text, name, pin)
                    text = text[:start] + f"1'b{idle[source]}" + text[end:]
                    with open(args.output, "w") as handle:
                        handle.write(text)
                    print(f"reset of {args.flop} cut: {cell} {name} pin {pin} tied to {idle[source]}")
                    return 0
                following.append(source)
        frontier = following
    sys.exit(f"no reset found ahead of {args.flop}")


if __name__ == "__main__":
    sys.exit(main())
