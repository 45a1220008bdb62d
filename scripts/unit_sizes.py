#!/usr/bin/env python3
"""Cells, area and registers of each unit, from a synthesis that keeps the
hierarchy (make sizes). Each instance counts its own cells and those of the
instances below it; memories and partitions are left out of the counts."""

import argparse
import pathlib
import re
import sys


def read_usage(path):
    usage = {}
    module = None
    for line in pathlib.Path(path).read_text().splitlines():
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            module = header.group(1)
            if module == "design hierarchy":
                break
            usage[module] = {"cells": 0, "area": 0.0, "registers": 0}
            continue
        cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+)$", line)
        if module and cell:
            count, area, name = int(cell.group(1)), float(cell.group(2)), cell.group(3)
            usage[module]["cells"] += count
            usage[module]["area"] += area
            if "_df" in name:
                usage[module]["registers"] += count
    if not usage:
        sys.exit(f"no modules found in {path}")
    return usage


def read_instances(path, modules):
    children = {}
    module = None
    for line in pathlib.Path(path).read_text().splitlines():
        start = re.match(r"^module (\S+?)\s*\(", line)
        if start:
            module = start.group(1)
            children[module] = []
            continue
        instance = re.match(r"^  (\S+) (\\\S+ |\S+) \($", line)
        if module and instance and instance.group(1) in modules:
            children[module].append((instance.group(2).strip().lstrip("\\"), instance.group(1)))
    return children


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("usage")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args()

    usage = read_usage(args.usage)
    children = read_instances(args.netlist, usage)
    if args.top not in children:
        sys.exit(f"module {args.top} not found in {args.netlist}")

    def total(module):
        own = dict(usage[module])
        for _, child in children.get(module, []):
            below = total(child)
            for key in own:
                own[key] += below[key]
        return own

    def show(module, path, depth):
        figures = total(module)
        print(f"{path:<48} {figures['cells']:>8,} {figures['area']:>11,.0f} {figures['registers']:>7,}")
        if depth < args.depth:
            for name, child in sorted(children.get(module, []), key=lambda item: -total(item[1])["cells"]):
                show(child, f"{path}/{name}" if path != args.top else name, depth + 1)

    print(f"{'unit':<48} {'cells':>8} {'area um2':>11} {'regs':>7}")
    show(args.top, args.top, 0)


if __name__ == "__main__":
    main()
