#!/usr/bin/env python3
"""Registers that take their own output back to D, and registers behind clock gates, by unit."""

import argparse
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import ReadError, read_liberty, read_netlist, read_power, unit_of  # noqa: E402

DEPTH = 2


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized flat netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells in the netlist")
    parser.add_argument("--power", help="per-instance power table of a sign-off run")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist, cells)
        power = read_power(args.power) if args.power else None
    except ReadError as error:
        fail(str(error))

    instances = netlist.instances

    def driver(net, reader):
        if net.startswith("1'b"):
            return None
        if net not in netlist.drivers:
            fail("net %s at %s has no driver" % (net, reader))
        return netlist.drivers[net][0]

    def inputs(instance):
        cell_name, pins = instances[instance]
        return [net for pin in cells[cell_name].inputs() for net in pins.get(pin, [])]

    def combinational(instance):
        return instance is not None and cells[instances[instance][0]].combinational()

    # hold paths, walked back from D
    flops = {}
    holding = {}
    for name, (cell_name, pins) in instances.items():
        cell = cells[cell_name]
        if not cell.flip_flop:
            continue
        outputs = {net for pin in cell.outputs() for net in pins.get(pin, [])}
        data = pins.get("D", [])
        clock = [net for pin in cell.clock_pins for net in pins.get(pin, [])]
        if len(data) != 1 or not outputs or len(clock) != 1:
            fail("register %s (%s) has no single D, clock and output net" % (name, cell_name))
        flops[name] = clock[0]
        if data[0] in outputs:
            holding[name] = 0
            continue
        first = driver(data[0], "D of %s" % name)
        if not combinational(first):
            continue
        first_inputs = inputs(first)
        if outputs.intersection(first_inputs):
            holding[name] = 1
            continue
        for net in first_inputs:
            second = driver(net, "an input of %s, which drives D of %s" % (first, name))
            if combinational(second) and outputs.intersection(inputs(second)):
                holding[name] = DEPTH
                break
    if not flops:
        fail("no flip-flop in %s" % args.netlist)

    # clock gates, and the registers that a gate's GCLK reaches through buffers
    gates = [name for name, (cell_name, _) in instances.items() if cells[cell_name].clock_gate]
    gated = {}
    for name, clock in flops.items():
        seen = set()
        while clock not in seen:
            seen.add(clock)
            source = netlist.drivers.get(clock, (None, None))[0]
            if source is None:
                break
            cell = cells[instances[source][0]]
            if cell.clock_gate:
                gated[name] = source
                break
            if not cell.buffer():
                break
            clock = instances[source][1][cell.inputs()[0]][0]

    # power of the holding registers
    holding_power = defaultdict(float)
    if power is not None:
        missing = [name for name in flops if name not in power]
        if missing:
            fail("registers missing from the power table %s: %d, the first %s" % (args.power, len(missing), missing[0]))
        for name in holding:
            holding_power[unit_of(name) or "top"] += power[name][4] * 1000.0

    registers = Counter(unit_of(name) or "top" for name in flops)
    holds = Counter(unit_of(name) or "top" for name in holding)
    gated_count = Counter(unit_of(name) or "top" for name in gated)
    gate_count = Counter(unit_of(name) or "top" for name in gates)
    depths = Counter(holding.values())

    print("registers of %s that read their own output within %d cells of D" % (args.netlist, DEPTH))
    if power is not None:
        print("power of %s" % args.power)
    print()
    heading = "%-30s %10s %8s %6s %6s" % ("unit", "registers", "holding", "gated", "gates")
    if power is not None:
        heading += " %11s" % "holding mW"
    print(heading)
    units = sorted(set(registers) | set(gate_count), key=lambda unit: (-holds[unit], unit))
    for unit in units:
        line = "%-30s %10d %8d %6d %6d" % (unit, registers[unit], holds[unit], gated_count[unit], gate_count[unit])
        if power is not None:
            line += " %11.3f" % holding_power[unit]
        print(line)
    line = "%-30s %10d %8d %6d %6d" % ("total", len(flops), len(holding), len(gated), len(gates))
    if power is not None:
        line += " %11.3f" % sum(holding_power.values())
    print(line)
    print()
    print("holding registers by cells from Q to D: %s" % ", ".join("%d: %d" % (depth, depths[depth]) for depth in range(DEPTH + 1)))
    for gate in sorted(gates):
        print("gate %s (%s): %d registers" % (gate, instances[gate][0], sum(1 for source in gated.values() if source == gate)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
