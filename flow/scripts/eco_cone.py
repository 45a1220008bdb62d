#!/usr/bin/env python3
"""Copy the fan-in cones of changed registers from a new netlist into a routed database."""

import argparse
import re
import sys

CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}
TIE_CELLS = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}


def fail(message):
    sys.exit(f"eco_cone: {message}")


# pin directions and sequential cells, from Liberty
def read_liberty(paths):
    outputs = {}
    functions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    sequential.add(cell)
                if cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    sequential.add(cell)
    return outputs, functions, sequential


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


# instances of a flat structural netlist: name -> (cell, {pin: net})
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(3)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body, re.M):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    if len(aliases) != len(re.findall(r"^\s*assign\s", body, re.M)):
        fail(f"{path}: an assign statement is more than a connection")
    instances = {}
    token = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"^\s*(%s)\s+(%s)\s*\((.*?)\)\s*;" % (token, token), re.M | re.S)
    for match in pattern.finditer(body):
        cell = match.group(1)
        if cell in ("input", "output", "wire", "inout", "module"):
            continue
        name = net_name(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]+|)\s*\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = net_name(pin.group(2))
        instances[name] = (cell, pins)
    return inputs, instances, aliases


class Netlist:
    def __init__(self, path, outputs, sequential):
        self.inputs, self.instances, self.aliases = read_netlist(path)
        if self.aliases:
            fail(f"{path}: assign statements are not handled in a whole netlist")
        self.outputs = outputs
        self.sequential = sequential
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                fail(f"{path}: {name} is a {cell}, which no Liberty file describes")
            for pin, net in pins.items():
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)

    # a leaf stops the cone: register, latch, clock gate or macro output,
    # input port or constant
    def leaf(self, net):
        if net in CONSTANTS:
            return ("const", CONSTANTS[net])
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if cell in TIE_CELLS:
            return ("const", TIE_CELLS[cell])
        if cell in self.sequential or cell.startswith("RM_"):
            return ("pin", name, pin)
        return None

    def fanin(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if pin not in self.outputs[cell]]


# Each net gets the number of its structure: the leaf it is, or the cell and
# output pin that drive it with the numbers of the cell's input nets. Equal
# numbers in both netlists mean the same logic.
class Structures:
    def __init__(self):
        self.table = {}

    def number(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                memo[current] = self.table.setdefault(leaf, len(self.table))
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell = netlist.instances[name][0]
            inputs = netlist.fanin(name)
            missing = [source for _, source in inputs if source not in memo]
            if missing:
                if len(stack) > 200000:
                    fail("combinational loop")
                stack.extend(missing)
                continue
            key = (cell, pin, tuple((input_pin, memo[source]) for input_pin, source in inputs))
            memo[current] = self.table.setdefault(key, len(self.table))
            stack.pop()
        return memo[net]


def base_cell(cell):
    return re.sub(r"_\d+$", "", cell)


def tcl_word(text):
    return "{" + text + "}"


def label(prefix, net):
    return prefix + re.sub(r"\W+", "_", net).strip("_")


def expression(function, pins):
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], text)


# The cone of the changed registers' inputs in the new netlist, stopped at
# leaves and, with the old netlists given, at logic that the database holds.
# It is written as a module of plain logic with the leaves as inputs and the
# registers' inputs as outputs, for synthesis against a delay budget.
def extract(args):
    outputs, functions, sequential = read_liberty(args.liberty)
    new = Netlist(args.netlist, outputs, sequential)

    structures = None
    if args.old_netlist and args.routed_netlist:
        old = Netlist(args.old_netlist, outputs, sequential)
        routed = Netlist(args.routed_netlist, outputs, sequential)
        routed_loads = {}
        for cell, pins in routed.instances.values():
            for pin, net in pins.items():
                if pin not in outputs[cell]:
                    routed_loads[net] = routed_loads.get(net, 0) + 1
        structures = Structures()
        old_memo = {}
        by_number = {}
        for net in old.driver:
            number = structures.number(old, net, old_memo)
            if old.leaf(net) is None:
                by_number.setdefault(number, net)
        new_memo = {}

    def reusable(net):
        if structures is None:
            return None
        number = structures.number(new, net, new_memo)
        old_net = by_number.get(number)
        if old_net is None or old_net not in routed.driver:
            return None
        old_name, old_pin = old.driver[old_net]
        if routed.driver[old_net] != (old_name, old_pin):
            return None
        if base_cell(routed.instances[old_name][0]) != base_cell(old.instances[old_name][0]):
            return None
        # a net at the fanout limit takes no further load, so its logic is
        # copied instead
        if routed_loads.get(old_net, 0) >= args.max_fanout:
            return None
        return old_net

    cells = []
    seen_cells = set()
    leaves = {}
    targets = []
    queue = []
    with open(args.registers) as handle:
        patterns = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    registers = sorted(name for name, (cell, _) in new.instances.items() if cell in sequential)
    for pattern in patterns:
        match = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")
        found = [name for name in registers if match.match(name.split("$")[0])]
        if not found:
            fail(f"no register of {args.netlist} matches {pattern}")
        for register in found:
            pins = new.instances[register][1]
            if args.pin not in pins:
                fail(f"register {register} has no pin {args.pin}")
            targets.append((register, pins[args.pin]))
            queue.append(pins[args.pin])
    seen_nets = set()
    reused = 0
    while queue:
        net = queue.pop(0)
        if net in seen_nets:
            continue
        seen_nets.add(net)
        leaf = new.leaf(net)
        if leaf is None:
            old_net = reusable(net)
            if old_net is not None:
                leaf = ("net", old_net) + routed.driver[old_net]
                reused += 1
        if leaf is not None:
            leaves[net] = leaf
            continue
        name, _ = new.driver[net]
        if name not in seen_cells:
            seen_cells.add(name)
            cells.append(name)
            queue.extend(source for _, source in new.fanin(name))
    if not cells:
        fail("the registers' inputs need no new logic")
    cells.sort()

    def reference(net):
        if net in leaves and leaves[net][0] == "const":
            return "1'b" + leaves[net][1]
        return label("leaf_" if net in leaves else "cone_", net)

    # ports are the leaves and the registers' inputs, constants aside
    signals = sorted(net for net in leaves if leaves[net][0] != "const")
    inputs = [reference(net) for net in signals]
    results = sorted({reference(net) for _, net in targets})
    lines = ["module %s (%s);" % (args.module, ", ".join(inputs + results))]
    lines += ["  input %s;" % name for name in inputs]
    lines += ["  output %s;" % name for name in results]
    for name in cells:
        cell, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[cell] and reference(net) not in results:
                lines.append("  wire %s;" % reference(net))
    for name in cells:
        cell, pins = new.instances[name]
        names = {pin: reference(net) for pin, net in pins.items()}
        for pin in sorted(outputs[cell]):
            if pin in pins:
                if (cell, pin) not in functions:
                    fail(f"{cell}/{pin} has no function")
                lines.append("  assign %s = %s;" % (names[pin], expression(functions[(cell, pin)], names)))
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # A virtual clock whose period is the budget for the cone's logic, from
    # the leaves to the registers' inputs.
    with open(args.sdc, "w") as handle:
        handle.write("create_clock -name cone -period %s\n" % args.budget)
        handle.write("set_input_delay 0 -clock cone [all_inputs]\n")
        handle.write("set_output_delay 0 -clock cone [all_outputs]\n")

    with open(args.leaves, "w") as handle:
        for net in signals:
            kind = leaves[net]
            words = [reference(net)] + list(kind)
            handle.write(" ".join(words) + "\n")
        for register, net in targets:
            handle.write(" ".join([reference(net), "register", register, args.pin]) + "\n")

    counts = {}
    for name in cells:
        counts[new.instances[name][0]] = counts.get(new.instances[name][0], 0) + 1
    kinds = {}
    for kind in leaves.values():
        kinds[kind[0]] = kinds.get(kind[0], 0) + 1
    summary = ["cone cells %d" % len(cells), "registers %d" % len(targets),
               "leaves " + " ".join("%s %d" % item for item in sorted(kinds.items())),
               "reused nets %d" % reused]
    summary += ["  %s %d" % item for item in sorted(counts.items())]
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary[:4]))


# The synthesized cone as database edits: its cells under new names, its
# inputs on the leaves' nets, its outputs on the registers' inputs.
def write_tcl(args):
    outputs, _, sequential = read_liberty(args.liberty)
    inputs, instances, aliases = read_netlist(args.netlist)
    for name, (cell, pins) in instances.items():
        if cell not in outputs or cell in sequential:
            fail(f"{name} is a {cell}, which is no combinational cell")
    ports = {}
    registers = []
    with open(args.leaves) as handle:
        for line in handle:
            words = line.split()
            if words[1] == "register":
                registers.append(words)
            else:
                ports[words[0]] = words[1:]
    results = {words[0] for words in registers}
    missing = (set(ports) | results) - inputs - results.intersection(set(aliases) | {
        net for _, pins in instances.values() for net in pins.values()})
    if missing:
        fail("the synthesized cone lacks ports " + " ".join(sorted(missing)[:5]))

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def reference(net):
        net = resolve(net)
        if net in CONSTANTS:
            return "const_" + CONSTANTS[net]
        if net in ports:
            return net
        if net in results:
            return args.prefix + net
        return label(args.prefix + "n", net)

    lines = ["# leaves"]
    constants = set()
    for name in sorted(ports):
        kind = ports[name]
        if kind[0] == "pin":
            lines.append(f"eco_leaf_pin {name} {tcl_word(kind[1])} {kind[2]}")
        elif kind[0] == "port":
            lines.append(f"eco_leaf_port {name} {tcl_word(kind[1])}")
        else:
            lines.append(f"eco_leaf_net {name} {tcl_word(kind[1])} {tcl_word(kind[2])} {kind[3]}")
    for _, pins in instances.values():
        for net in pins.values():
            if resolve(net) in CONSTANTS:
                constants.add(CONSTANTS[resolve(net)])
    for value in sorted(constants):
        lines.append(f"eco_leaf_constant const_{value} {value}")
    lines.append("")
    lines.append("# cells")
    for name in sorted(instances):
        cell, pins = instances[name]
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"eco_cell {label(args.prefix, name)} {cell} {{{connections}}}")
    lines.append("")
    lines.append("# registers")
    for result, _, register, pin in registers:
        lines.append(f"eco_register {tcl_word(register)} {pin} {reference(result)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("cone after synthesis: %d cells" % len(instances))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("extract")
    first.add_argument("--netlist", required=True, help="the new synthesized netlist")
    first.add_argument("--liberty", required=True, nargs="+")
    first.add_argument("--registers", required=True,
                       help="a file of the changed registers' instance names up to the first '$', '*' for any run")
    first.add_argument("--pin", default="D", help="the registers' functional input")
    first.add_argument("--old-netlist", help="the synthesized netlist of the routed database")
    first.add_argument("--routed-netlist", help="the routed database written as Verilog")
    first.add_argument("--module", default="eco_cone")
    first.add_argument("--max-fanout", type=int, default=8, help="loads that a reused net may have in all")
    first.add_argument("--budget", default="4.0", help="delay budget of the cone's logic in ns")
    first.add_argument("--out", required=True, help="the cone as a Verilog module")
    first.add_argument("--sdc", required=True)
    first.add_argument("--leaves", required=True)
    first.add_argument("--report", required=True)
    second = steps.add_parser("tcl")
    second.add_argument("--netlist", required=True, help="the synthesized cone")
    second.add_argument("--liberty", required=True, nargs="+")
    second.add_argument("--leaves", required=True)
    second.add_argument("--prefix", default="eco_")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "extract":
        extract(args)
    else:
        write_tcl(args)


if __name__ == "__main__":
    main()
