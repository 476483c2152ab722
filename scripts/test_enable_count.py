#!/usr/bin/env python3
"""Where the test enable of every clock gate comes from: the pad that drives it through buffers and inverters."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ReadError, read_liberty, read_netlist  # noqa: E402
from scan_capture import CheckError, compile_function, parse_function  # noqa: E402

TEST_ENABLE_PIN = "SCE"


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist, synthesized or routed")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells in the netlist")
    parser.add_argument("--expect", required=True, help="the input port that must drive every gate's test enable")
    parser.add_argument("--gates", type=int, required=True, help="clock gates that the netlist must hold")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist, cells)
    except ReadError as error:
        fail(str(error))

    instances = netlist.instances

    def evaluate(cell_name, pin, values):
        """The output of a cell pin for known inputs, from its Liberty function."""
        node = parse_function(cells[cell_name].functions[pin], "%s/%s" % (cell_name, pin))
        names = sorted(values)
        scope = {"ALL": 1}
        exec(compile_function(node, names, "%s/%s" % (cell_name, pin)), scope)
        one, zero = scope["function"](*[(value, 1 - value) for _, value in sorted(values.items())])
        return 1 if one & 1 else 0 if zero & 1 else None

    def constant_of(net):
        """The value of a net driven by a tie cell, or None."""
        if net.startswith("1'b"):
            return int(net[-1]) if net[-1] in "01" else None
        instance, pin = netlist.drivers.get(net, (None, None))
        if instance is None:
            return None
        cell_name, _ = instances[instance]
        cell = cells[cell_name]
        if cell.inputs() or not cell.combinational() or pin not in cell.functions:
            return None
        return evaluate(cell_name, pin, {})

    def source(net):
        """The port behind a net, through buffers, inverters and input pads, and the inversions on the way."""
        inversions = 0
        path = []
        while True:
            if net.startswith("1'b"):
                return "constant " + net, inversions, path
            if net not in netlist.drivers:
                return "undriven net " + net, inversions, path
            instance, pin = netlist.drivers[net]
            if instance is None:
                return pin, inversions, path
            cell_name, pins = instances[instance]
            cell = cells[cell_name]
            inputs = cell.inputs()
            if cell.pad:
                pad_nets = pins.get("pad", [])
                if len(pad_nets) != 1:
                    return "pad %s without a pad net" % instance, inversions, path
                net = pad_nets[0]
                path.append(instance)
                continue
            if not cell.combinational() or pin not in cell.functions:
                return "%s (%s/%s)" % (instance, cell_name, pin), inversions, path

            # inputs on tie cells hold their constant, so a spare mux or gate can pass one input
            constants = {name: constant_of(pins[name][0]) for name in inputs if len(pins.get(name, [])) == 1}
            free = [name for name in inputs if constants.get(name) is None]
            if len(free) != 1:
                return "%s (%s/%s)" % (instance, cell_name, pin), inversions, path
            try:
                outputs = [evaluate(cell_name, pin, dict(constants, **{free[0]: value})) for value in (0, 1)]
            except CheckError as error:
                fail(str(error))
            if outputs == [1, 0]:
                inversions += 1
            elif outputs != [0, 1]:
                return "%s (%s/%s)" % (instance, cell_name, pin), inversions, path
            net = pins[free[0]][0]
            path.append(instance)

    gates = sorted(name for name, (cell_name, _) in instances.items() if cells[cell_name].clock_gate)
    if len(gates) != args.gates:
        fail("%d clock gates in %s, %d expected" % (len(gates), args.netlist, args.gates))

    sources = Counter()
    misses = []
    depths = Counter()
    for gate in gates:
        nets = instances[gate][1].get(TEST_ENABLE_PIN, [])
        if len(nets) != 1:
            misses.append("%s: %s is not connected" % (gate, TEST_ENABLE_PIN))
            continue
        port, inversions, path = source(nets[0])
        label = port if inversions % 2 == 0 else "inverted " + port
        sources[label] += 1
        depths[len(path)] += 1
        if label != args.expect:
            misses.append("%s: %s from %s through %d buffers and inverters" % (gate, TEST_ENABLE_PIN, label, max(len(path) - 1, 0)))

    for label, count in sorted(sources.items()):
        print("%-24s %d clock gates" % (label, count))
    print("buffers and inverters between the pad and a gate: %s"
          % ", ".join("%d for %d gates" % (max(depth - 1, 0), count) for depth, count in sorted(depths.items())))
    for miss in misses:
        print("miss  " + miss)
    if misses:
        fail("%d of %d clock gates take their test enable from elsewhere than %s"
             % (len(misses), len(gates), args.expect))
    print("pass  %d of %d clock gates take their test enable from %s" % (len(gates), len(gates), args.expect))


if __name__ == "__main__":
    main()
