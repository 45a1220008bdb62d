#!/usr/bin/env python3
"""Derive the partition and top outlines from the synthesized cell area.

The partition's core holds its cells and memories at the starting
utilization, with the aspect that makes four stacked partitions beside the
top's column a die 1.2 times as tall as wide (doc/floorplan.rst, Outline).
The top takes the tallest die on the track grid whose channels between the
partitions stay within the limit, and the width that gives the aspect.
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
QUADRATIC_CHANNEL = 20.0
TOP_MARGIN = 10.0
TOP_MARGIN_GRID = 10.08
PORT_STRIP = 10.08
COLUMN_CHANNEL = 40.0
COLUMN = 300.0
MAX_CHANNEL = 40.0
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell usage report of the partition's synthesis")
    parser.add_argument("--memory-lef", required=True, help="folder of the memories' LEF files")
    args = parser.parse_args()

    cells = cell_area(args.cells)
    memories = memory_area(args.memory_lef)
    core_area = (cells + memories) / UTILIZATION

    m = PARTITION_MARGIN
    c = QUADRATIC_CHANNEL
    t = TOP_MARGIN
    w = COLUMN
    b = 8 * m + 3 * c + 2 * t - ASPECT * (2 * m + c + w + 2 * t)
    height = (-b + math.sqrt(b * b + 16 * ASPECT * core_area)) / 8
    core_height = up(height, ROW)
    core_width = up(core_area / height, SITE)
    margin_x = up(m, SITE)
    margin_y = up(m, TRACK)
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y

    tallest = 4 * die_height + 3 * MAX_CHANNEL + 2 * TOP_MARGIN
    top_width = down(tallest / ASPECT, SITE)
    top_height = down(ASPECT * top_width, TRACK)
    column = top_width - 2 * TOP_MARGIN_GRID - PORT_STRIP - die_width - COLUMN_CHANNEL
    channel = (top_height - 2 * TOP_MARGIN_GRID - 4 * die_height) / 3

    print(f"standard cells          {cells:,.0f} um2")
    print(f"memories                {memories:,.0f} um2")
    print(f"core area at {UTILIZATION:.0%}        {core_area:,.0f} um2")
    print(f"one point               {core_area / 100:,.0f} um2")
    print(f"partition core          {core_width:.2f} x {core_height:.2f} um ({round(core_height / ROW)} rows)")
    print(f"partition die           {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:,.0f} um2)")
    print(f"top die                 {top_width:.2f} x {top_height:.2f} um ({top_width * top_height:,.0f} um2)")
    print(f"top aspect              {top_height / top_width:.4f}")
    print(f"top column              {column:.2f} um")
    print(f"channel between         {channel:.2f} um")
    if channel > MAX_CHANNEL:
        sys.exit(f"the channels of {channel:.2f} um are over {MAX_CHANNEL} um")
    if column < COLUMN:
        sys.exit(f"the column of {column:.2f} um is under {COLUMN} um")


if __name__ == "__main__":
    main()
