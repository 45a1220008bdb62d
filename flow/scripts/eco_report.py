#!/usr/bin/env python3
"""Compare an ECO's layout with its start layout, both as DEF."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_report: {message}")


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    statements = [item.strip() for item in re.split(r";\s*\n", match.group(2)) if item.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path}: {name} declares {match.group(1)} and holds {len(statements)}")
    return statements


# components: name -> (master, status, x, y, orientation); nets: name ->
# (connections, routing), and the special nets' statements
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no units")
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)\s.*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            fail(f"{path}: cannot read component {statement[:60]!r}")
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    nets = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            fail(f"{path}: cannot read net {statement[:60]!r}")
        body = " ".join(match.group(2).split())
        head, plus, rest = body.partition(" + ")
        connections = frozenset(re.findall(r"\( (\S+ \S+) \)", head))
        nets[match.group(1)] = (connections, plus + rest)
    special = section(text, "SPECIALNETS", path)
    return int(units.group(1)), components, nets, special


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start layout's DEF")
    parser.add_argument("--final", required=True, help="the ECO layout's DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, start_cells, start_nets, start_special = read_def(args.start)
    final_dbu, final_cells, final_nets, final_special = read_def(args.final)
    if dbu != final_dbu:
        fail("the two layouts have different units")

    def is_fill(master):
        return master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_")

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    kept = [name for name in start_cells if name in final_cells]
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1:] != final_cells[name][1:])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    common = [name for name in start_nets if name in final_nets]
    repinned = sorted(name for name in common if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in common if start_nets[name][1] != final_nets[name][1])
    unexpected = sorted(set(rerouted) - set(repinned))

    def count(names, cells, fill):
        return sum(1 for name in names if is_fill(cells[name][0]) == fill)

    rows = [
        ("cells added", count(added, final_cells, False), count(added, final_cells, True)),
        ("cells removed", count(removed, start_cells, False), count(removed, start_cells, True)),
        ("cells resized", len(resized), 0),
        ("cells moved", count(moved, start_cells, False), count(moved, start_cells, True)),
    ]
    lines = ["%-30s %8s %8s" % ("", "logic", "fill")]
    lines += ["%-30s %8d %8d" % row for row in rows]
    lines.append("")
    lines.append("%-30s %8d" % ("nets added", len(new_nets)))
    lines.append("%-30s %8d" % ("nets removed", len(gone_nets)))
    lines.append("%-30s %8d" % ("nets with changed pins", len(repinned)))
    lines.append("%-30s %8d" % ("nets rerouted", len(rerouted) + len(new_nets)))
    lines.append("%-30s %8d" % ("  of them with unchanged pins", len(unexpected)))
    lines.append("%-30s %8s" % ("special nets' wiring", "same" if start_special == final_special else "changed"))
    lines.append("")
    lines.append("added cells (master, location in um, orientation)")
    for name in added:
        master, x, y, orient = final_cells[name]
        if not is_fill(master):
            lines.append("  %-24s %-18s %10.3f %10.3f %s" % (name, master, x / dbu, y / dbu, orient))
    lines.append("")
    lines.append("removed cells")
    for name in removed:
        master = start_cells[name][0]
        if not is_fill(master):
            lines.append("  %-24s %s" % (name, master))
    for title, names in (("resized cells", resized), ("moved cells", moved),
                         ("rerouted nets with unchanged pins", unexpected)):
        if names:
            lines.append("")
            lines.append(title)
            lines += ["  " + name for name in names]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:13]))


if __name__ == "__main__":
    main()
