#!/usr/bin/env python3
"""Move the pins of both pin files onto new outlines.

Each pin keeps its layer, edge and order. The partition's east pins move onto
its east edge, and the top's west pins onto the lines of their partition
pins in the new stack of partitions. The top's north pins keep their
distance from the east edge, so that they stay above the column, and its
east pins keep their distance from the middle of the edge, where clk_core
enters. Pins on the partition's west edge and the heights of its east pins
stay, since the south memory row and the peak memory keep their places and
the north row moves up with the north edge.
"""

import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import pin_files  # noqa: E402

ROW = 3.78
TRACK = 0.42
SITE = 0.48
SCRIPT = "flow/scripts/pin_outline.py"


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def fail(message):
    sys.exit(f"pin_outline: {message}")


def edge_of(pins, edge):
    return [pin for pin in pins if pin["edge"] == edge]


def floats(pin):
    return {key: float(pin[key]) for key in ("x", "y", "width", "height")}


# The top's floorplan snaps its core to whole rows from the die's origin and
# stacks the partitions on rows with equal gaps (flow/huambo_ulc/floorplan.tcl).
def partition_origins(top_height, part_height, margin):
    margin_y = math.ceil(margin / TRACK - 1e-9) * TRACK
    requested_rows = math.floor((top_height - 2 * margin_y) / ROW + 1e-9)
    requested_top = margin_y + requested_rows * ROW
    core_low = math.ceil(margin_y / ROW - 1e-9) * ROW
    rows = math.floor((requested_top - core_low) / ROW + 1e-9)
    core_high = core_low + rows * ROW
    gap = (core_high - core_low - 4 * part_height) / 5
    origins = []
    y = core_high - gap
    for _ in range(4):
        y -= part_height
        placed = round(y / TRACK) * TRACK
        origins.append(core_low + math.floor((placed - core_low) / ROW + 1e-9) * ROW)
        y -= gap
    return origins, gap


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--top-die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--top-margin", type=float, default=10.0)
    parser.add_argument("--source", required=True, help="what the present pin files are, for the first line")
    parser.add_argument("--flow", default="flow")
    args = parser.parse_args()
    part_width, part_height = args.partition_die
    top_width, top_height = args.top_die

    part_file = pathlib.Path(args.flow) / "ulc_remote" / "pins.csv"
    top_file = pathlib.Path(args.flow) / "huambo_ulc" / "pins.csv"
    _, part_pins = pin_files.read_pin_file(part_file)
    _, top_pins = pin_files.read_pin_file(top_file)

    # partition
    moved = 0
    for pin in part_pins:
        box = floats(pin)
        if pin["edge"] == "east":
            pin["x"] = f"{part_width - box['width'] / 2:.3f}"
            moved += 1
        elif pin["edge"] != "west":
            fail(f"{part_file}: {pin['name']} on the {pin['edge']} edge, only west and east are moved")
        if not 0 < float(pin["y"]) < part_height:
            fail(f"{pin['name']} at y {pin['y']} is off the partition's new edge")
    part_lines = {pin["name"]: float(pin["y"]) for pin in edge_of(part_pins, "west")}

    # top
    old_width = max(float(pin["x"]) + float(pin["width"]) / 2 for pin in edge_of(top_pins, "east"))
    old_height = max(float(pin["y"]) + float(pin["height"]) / 2 for pin in edge_of(top_pins, "north"))
    east_shift = snap((top_height - old_height) / 2, TRACK)
    north_shift = snap(top_width - old_width, SITE)
    origins, gap = partition_origins(top_height, part_height, args.top_margin)
    for pin in top_pins:
        box = floats(pin)
        if pin["edge"] == "north":
            pin["x"] = f"{box['x'] + north_shift:.3f}"
            pin["y"] = f"{top_height - box['height'] / 2:.3f}"
        elif pin["edge"] == "east":
            pin["x"] = f"{top_width - box['width'] / 2:.3f}"
            pin["y"] = f"{box['y'] + east_shift:.3f}"
        elif pin["edge"] == "west":
            name = pin["name"]
            if not name.startswith("west") or name[5] != "_" or name[4] not in "0123":
                fail(f"{top_file}: west pin {name} belongs to no partition")
            line = part_lines.get("west_" + name[6:])
            if line is None:
                fail(f"{top_file}: {name} has no partition pin west_{name[6:]}")
            pin["y"] = f"{origins[int(name[4])] + line:.3f}"
        else:
            fail(f"{top_file}: {pin['name']} on the {pin['edge']} edge, which the top does not use")
        if not (0 < float(pin["x"]) < top_width and 0 < float(pin["y"]) < top_height):
            fail(f"{pin['name']} at ({pin['x']}, {pin['y']}) is off the top's new die")

    # order along each edge must stay
    for path, pins in ((part_file, part_pins), (top_file, top_pins)):
        for edge in pin_files.EDGES:
            along = "y" if edge in ("west", "east") else "x"
            on_edge = sorted(edge_of(pins, edge), key=lambda pin: int(pin["order"]))
            places = [float(pin[along]) for pin in on_edge]
            if any(second <= first for first, second in zip(places, places[1:])):
                fail(f"{path}: the {edge} pins would change their order")

    for path, pins, level in ((part_file, part_pins, "ulc_remote"), (top_file, top_pins, "huambo_ulc")):
        with open(path, "w", newline="") as out:
            out.write(f"# generated by {SCRIPT} from the pin files of {args.source}; "
                      "do not edit, regenerate with make pin-outline\n")
            out.write(",".join(pin_files.FIELDS) + "\n")
            for pin in pins:
                out.write(",".join(pin[field] for field in pin_files.FIELDS) + "\n")
    print(f"partition: {moved} east pins onto x = {part_width:.2f} um")
    print(f"top: north pins moved {north_shift:+.2f} um, east pins {east_shift:+.2f} um, "
          f"west pins on partitions at y = {', '.join(f'{y:.2f}' for y in origins)} um (gaps {gap:.2f} um)")


if __name__ == "__main__":
    main()
