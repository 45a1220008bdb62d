#!/usr/bin/env python3
"""Write a copy of a flat netlist with one two-input AND turned into an OR.

The gate is the first sg13g2_and2_1 that feeds the data pin of a register
outside the named ones straight from the outputs of two other registers, so
that the change shows at that register whatever the rest of the logic does.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^[ \t]*(sg13g2_\w+|RM_\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s+|[^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="the names that the changed gate must stay clear of")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.registers) as handle:
        named = [line.split("#", 1)[0].strip() for line in handle]
    named = [name for name in named if name]
    with open(args.netlist) as handle:
        text = handle.read()

    # instances and their pins
    instances = []
    register_output = {}
    data_sink = {}
    for header in HEADER.finditer(text):
        cell, name = header.group(1), header.group(2)
        end = text.find(";", header.end())
        pins = {pin: net.strip() for pin, net in PIN.findall(text[header.end():end])}
        instances.append((cell, name, header.start(1), pins))
        if "D" in pins and "CLK" in pins and "Q" in pins:
            register = name.lstrip("\\").split("$", 1)[0]
            register_output[pins["Q"]] = register
            data_sink[pins["D"]] = register

    for cell, name, offset, pins in instances:
        if cell != "sg13g2_and2_1":
            continue
        target = data_sink.get(pins.get("X"))
        first = register_output.get(pins.get("A"))
        second = register_output.get(pins.get("B"))
        if target is None or first is None or second is None or first == second:
            continue
        if any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), target) for pattern in named):
            continue
        with open(args.out, "w") as handle:
            handle.write(text[:offset] + "sg13g2_or2_1" + text[offset + len(cell):])
        print(f"{name.lstrip(chr(92))}: sg13g2_and2_1 turned into sg13g2_or2_1, "
              f"inputs from {first} and {second}, output to {target}")
        return 0
    print(f"{args.netlist}: no AND gate between registers was found")
    return 1


if __name__ == "__main__":
    sys.exit(main())
