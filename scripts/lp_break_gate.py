#!/usr/bin/env python3

import argparse
import re
import sys

GATE_CELLS = re.compile(r"sg13g2_s?lgcp_\d+$")
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK"}
# the input that carries one term of the cell's function, and the value that takes the term out
TERMS = [
    (re.compile(r"sg13g2_n?and\d_"), "A", "1'b1"),
    (re.compile(r"sg13g2_n?or\d_"), "A", "1'b0"),
    # the forms with one input inverted (B_N), whose A is a plain term
    (re.compile(r"sg13g2_nor\d+b_"), "A", "1'b0"),
    (re.compile(r"sg13g2_a2\d+oi?_"), "B1", "1'b0"),
    (re.compile(r"sg13g2_o21ai_"), "A1", "1'b0"),
]
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv)_")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2), pins


def main():
    parser = argparse.ArgumentParser(description="take one term out of a clock gate's enable in a netlist copy")
    parser.add_argument("netlist")
    parser.add_argument("--gate", default="", help="instance name of the clock gate, else the first one")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = list(instances(text))
    drivers = {}
    for match, cell, name, pins in cells:
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (match, cell, name, pins)

    gates = [(name, pins) for _, cell, name, pins in cells if GATE_CELLS.match(cell)]
    if args.gate:
        gates = [(name, pins) for name, pins in gates if name.lstrip("\\") == args.gate.lstrip("\\")]
    if not gates:
        print("no clock gate %s in %s" % (args.gate, args.netlist))
        return 1
    gate, pins = gates[0]
    net = pins.get("GATE", "")

    # follow buffers and inverters back to the cell that forms the enable
    for _ in range(8):
        if net not in drivers:
            print("enable net %s of %s has no driving cell" % (net, gate))
            return 1
        match, cell, name, driver_pins = drivers[net]
        if not PASS_THROUGH.match(cell):
            break
        net = driver_pins["A"]
    for pattern, pin, value in TERMS:
        if pattern.match(cell) and pin in driver_pins:
            break
    else:
        print("enable of %s comes from %s %s, which has no term to take out" % (gate, cell, name))
        return 1

    body = match.group(0)
    edited = re.sub(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, value), body, count=1)
    text = text[:match.start()] + edited + text[match.end():]
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print("enable of %s: %s %s pin %s from %s to %s" % (gate, cell, name, pin, driver_pins[pin], value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
