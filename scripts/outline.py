#!/usr/bin/env python3
"""Derive the partition and top outlines from the row count and the measured areas.

The partition's height is a whole number of rows. Its core holds the
synthesized cells, the spare cells and the memories at the starting
utilization, which gives its width. Four partitions stacked with channels
of at most 40 um set the top's die height, the aspect of 1.2 its width, and
the top's column takes what remains beside the partitions
(doc/floorplan.rst, Outline).
"""

import argparse
import math
import pathlib
import re
import sys

SITE = 0.48
ROW = 3.78
TRACK = 0.42
UTILIZATION = 0.62
ASPECT = 1.2
PARTITION_MARGIN = 3.78
TOP_MARGIN = 10.0
TOP_MARGIN_GRID = 10.08
PORT_STRIP = 10.08
COLUMN_CHANNEL = 40.0
MAX_CHANNEL = 40.0
MIN_COLUMN = 300.0
TOP_AREA_GOAL = 11_000_000.0
PARTITION_AREA_GOAL = 2_300_000.0
TIE_FANOUT = 8
MEMORIES = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 2, "RM_IHPSG13_2P_256x32_c2_bm_bist": 5}


def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def cell_area(report):
    area = 0.0
    for line in pathlib.Path(report).read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+)$", line)
        if match:
            area += float(match.group(2))
    if area == 0.0:
        sys.exit(f"no standard cells found in {report}")
    return area


def memory_area(lef_dir):
    total = 0.0
    for name, count in MEMORIES.items():
        text = (pathlib.Path(lef_dir) / f"{name}.lef").read_text()
        width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
        total += count * width * height
    return total


# size and signal inputs of every standard cell
def cell_masters(lef):
    masters = {}
    text = pathlib.Path(lef).read_text()
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        inputs = 0
        for pin in re.finditer(r"^\s+PIN \S+\n(.*?)^\s+END \S+", body, re.M | re.S):
            if "DIRECTION INPUT" in pin.group(1) and "USE SIGNAL" in pin.group(1):
                inputs += 1
        masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), inputs)
    return masters


# one cluster's cells, with the tie cells for its inputs
def cluster_area(cluster, tie, lef):
    masters = cell_masters(lef)
    area = 0.0
    inputs = 0
    for item in cluster.split():
        name, count = item.split(":")
        if name not in masters:
            sys.exit(f"spare cell {name} is not in {lef}")
        area += int(count) * masters[name][0]
        inputs += int(count) * masters[name][1]
    ties = math.ceil(inputs / TIE_FANOUT)
    return area + ties * masters[tie][0], inputs, ties


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell usage report of the partition's synthesis")
    parser.add_argument("--memory-lef", required=True, help="folder of the memories' LEF files")
    parser.add_argument("--cell-lef", required=True, help="the standard cells' LEF file")
    parser.add_argument("--rows", type=int, required=True, help="core rows of the partition")
    parser.add_argument("--spare-cluster", required=True, help="a spare cluster's cells, as MASTER:COUNT ...")
    parser.add_argument("--spare-tie", required=True, help="tie cell of the spare inputs")
    parser.add_argument("--spare-clusters", type=int, required=True, help="spare clusters in the partition")
    args = parser.parse_args()

    cells = cell_area(args.cells)
    memories = memory_area(args.memory_lef)
    cluster, inputs, ties = cluster_area(args.spare_cluster, args.spare_tie, args.cell_lef)
    spares = args.spare_clusters * cluster
    core_area = (cells + spares + memories) / UTILIZATION

    core_height = args.rows * ROW
    core_width = up(core_area / core_height, SITE)
    margin_x = up(PARTITION_MARGIN, SITE)
    margin_y = up(PARTITION_MARGIN, TRACK)
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y

    tallest = 4 * die_height + 3 * MAX_CHANNEL + 2 * TOP_MARGIN
    top_width = down(tallest / ASPECT, SITE)
    top_height = down(ASPECT * top_width, TRACK)
    column = top_width - 2 * TOP_MARGIN_GRID - PORT_STRIP - die_width - COLUMN_CHANNEL
    channel = (top_height - 2 * TOP_MARGIN_GRID - 4 * die_height) / 3

    print(f"standard cells          {cells:,.0f} um2")
    print(f"spare cluster           {cluster:,.1f} um2 ({inputs} inputs on {ties} tie cells)")
    print(f"spare cells             {spares:,.0f} um2 ({args.spare_clusters} clusters)")
    print(f"memories                {memories:,.0f} um2")
    print(f"core area at {UTILIZATION:.0%}        {core_area:,.0f} um2")
    print(f"partition core          {core_width:.2f} x {core_height:.2f} um ({args.rows} rows)")
    print(f"partition die           {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:,.0f} um2)")
    print(f"top die                 {top_width:.2f} x {top_height:.2f} um ({top_width * top_height:,.0f} um2)")
    print(f"top aspect              {top_height / top_width:.4f}")
    print(f"top column              {column:.2f} um")
    print(f"channel between         {channel:.2f} um")
    faults = []
    if top_width * top_height > TOP_AREA_GOAL:
        faults.append(f"the top's die of {top_width * top_height:,.0f} um2 is over {TOP_AREA_GOAL:,.0f} um2")
    if die_width * die_height > PARTITION_AREA_GOAL:
        faults.append(f"the partition's die of {die_width * die_height:,.0f} um2 is over {PARTITION_AREA_GOAL:,.0f} um2")
    if channel > MAX_CHANNEL:
        faults.append(f"the channels of {channel:.2f} um are over {MAX_CHANNEL} um")
    if column < MIN_COLUMN:
        faults.append(f"the column of {column:.2f} um is under {MIN_COLUMN} um")
    if faults:
        sys.exit("outline: " + "; ".join(faults))


if __name__ == "__main__":
    main()
