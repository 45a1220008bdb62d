#!/usr/bin/env python3
"""Tie the data input of named registers in a flat netlist to 0.

A register is named by a pattern that matches its instance name, or the
instance name up to its first '$' (u_pipe0.u_peak_search.win_detect for
u_pipe0.u_peak_search.win_detect$_DFF_P_). '*' matches any run of
characters and every other character stands for itself. Every other pin of
the register is kept, so its clock, reset and scan inputs are still compared.
With --stores the flip-flops, clock gates and memories are listed by instance
name, so that two netlists can be held to the same set.
"""

import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
HEADER = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
DATA_PIN = re.compile(r"\.D\(\s*(\\\S+\s+|[^()\s]*)\s*\)")
CLOCK_PIN = re.compile(r"\.CLK\(")
STORE_PIN = re.compile(r"\.(CLK|A_CLK|B_CLK)\(")


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                patterns.append(text)
    return patterns


def pattern_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--registers", required=True, help="file of patterns, one a line, '#' starts a comment")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="where the matched instances are written, one a line")
    parser.add_argument("--stores", help="where the names of all clocked instances are written, one a line")
    args = parser.parse_args()

    patterns = read_patterns(args.registers)
    if not patterns:
        print(f"{args.registers}: no register is named")
        return 1
    regexes = [pattern_regex(pattern) for pattern in patterns]
    with open(args.netlist) as handle:
        text = handle.read()

    # registers, as instances with a data and a clock pin
    edits = []
    hits = [0] * len(patterns)
    matched = []
    stores = []
    for header in HEADER.finditer(text):
        cell, name = header.group(1), header.group(2)
        if cell in KEYWORDS:
            continue
        end = text.find(";", header.end())
        body = text[header.end():end]
        bare = name[1:] if name.startswith("\\") else name
        if STORE_PIN.search(body):
            stores.append(bare)
        register = bare.split("$", 1)[0]
        found = [index for index, regex in enumerate(regexes) if regex.fullmatch(bare) or regex.fullmatch(register)]
        if not found:
            continue
        data = DATA_PIN.search(body)
        if data is None or CLOCK_PIN.search(body) is None:
            print(f"{args.netlist}: {bare} ({cell}) is not a flip-flop with a data pin")
            return 1
        for index in found:
            hits[index] += 1
        start = header.end() + data.start()
        edits.append((start, header.end() + data.end()))
        matched.append((bare, cell, data.group(1).strip()))

    missing = [pattern for pattern, count in zip(patterns, hits) if count == 0]
    for pattern in missing:
        print(f"{args.netlist}: no register matches {pattern}")
    if missing:
        return 1

    pieces = []
    last = 0
    for start, end in edits:
        pieces.append(text[last:start])
        pieces.append(".D(1'b0)")
        last = end
    pieces.append(text[last:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    with open(args.list, "w") as handle:
        for bare, cell, net in sorted(matched):
            handle.write(f"{bare} {cell} {net}\n")
    if args.stores:
        with open(args.stores, "w") as handle:
            handle.write("".join(name + "\n" for name in sorted(stores)))
    print(f"{args.netlist}: data input tied to 0 in {len(matched)} of {len(stores)} clocked instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
