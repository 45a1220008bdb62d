"""Picture of a level's memories or partitions with chosen cells marked.

Run in KLayout: klayout -zz -r marked_picture.py -rd lefs="A.lef B.lef"
-rd base=FINAL.def -rd layers="PATTERN:DEF:COLOR ..." -rd out=PICTURE.png
[-rd pixels=WIDTH] [-rd grow=MICRONS] [-rd detail=0]
"""

import re

import pya


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_cells(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"picture: {path} has no components")
    cells = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", re.S)
    for match in pattern.finditer(section.group(1)):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


sizes = lef_sizes(lefs.split())
die, base_cells = def_cells(base)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
outline = layout.layer(1, 0)
top.shapes(outline).insert(pya.DBox(die[0], die[1], die[2], die[3]))

# memories or partitions from the final layout
memories = layout.layer(2, 0)
for name, master, x, y, orient in base_cells:
    if not master.startswith("sg13g2_"):
        width, height = sizes[master]
        top.shapes(memories).insert(box(x, y, width, height, orient))

# each release's added cells, drawn from its own final layout and widened so
# that single cells show at the whole partition's scale
grow = float(globals().get("grow", "4"))
styles = [(0, 0x000000, 0xffffff, 2), (0, 0xc8c8c8, 0xc8c8c8, 1)]
for index, entry in enumerate(layers.split()):
    cell_pattern, path, color = entry.split(":")
    matcher = re.compile(cell_pattern.replace("*", ".*") + r"\Z")
    number = layout.layer(10 + index, 0)
    found = 0
    marked = pya.DBox()
    for name, master, x, y, orient in def_cells(path)[1]:
        if matcher.match(name):
            width, height = sizes[master]
            top.shapes(number).insert(box(x, y, width, height, orient).enlarged(grow, grow))
            marked += pya.DPoint(x, y)
            found += 1
    if found == 0:
        raise SystemExit(f"picture: no cell of {path} matches {cell_pattern}")
    print(f"picture: {found} cells of {cell_pattern} from {path} in #{color}")
    styles.append((0, int(color, 16), int(color, 16), 1))
    area = marked if index == 0 else area + marked

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer_index, info in enumerate([(1, 0), (2, 0)] + [(10 + n, 0) for n in range(len(layers.split()))]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info[0]}/{info[1]}@1"
    dither, frame, fill, width = styles[layer_index]
    properties.dither_pattern = dither
    properties.frame_color = frame
    properties.fill_color = fill
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die[0], die[1], die[2], die[3]).enlarged(20, 20))
pixels_x = int(globals().get("pixels", "1600"))
pixels_y = int(pixels_x * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
view.save_image(out, pixels_x, pixels_y)
print(f"picture: wrote {out}")

# the region of the marked cells, with a margin
if globals().get("detail", "1") == "0":
    raise SystemExit(0)
detail = area.enlarged(30, 30)
view.zoom_box(detail)
detail_out = re.sub(r"\.png$", "", out) + "_detail.png"
view.save_image(detail_out, 1200, int(1200 * detail.height() / detail.width()))
print(f"picture: wrote {detail_out}, {detail.left:.0f} {detail.bottom:.0f} {detail.right:.0f} {detail.top:.0f} um")
