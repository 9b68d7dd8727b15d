# ==============================================================================
# spares_picture.py : map of the spare islands over the floorplan
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"spares-picture: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--lef", required=True, action="append")
parser.add_argument("--out", required=True)
parser.add_argument("--label-macros", action="store_true", help="name each macro by its cascade and stage")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Floorplan from the DEF
# ------------------------------------------------------------------------------

with open(args.def_file) as stream:
    text = stream.read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    fail(f"no units or die area in {args.def_file}")
scale = float(units.group(1))
die_box = [int(value) / scale for value in die.groups()]

sizes = {}
for path in args.lef:
    with open(path) as stream:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;",
                                              stream.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
if args.macro not in sizes:
    fail(f"no size of {args.macro} in the LEF files")

macros = []
pattern = re.compile(r"^\s*- (\S+) " + re.escape(args.macro) + r" .*?\( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
for name, x, y, orient in pattern.findall(text):
    width, height = sizes[args.macro]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((name, int(x) / scale, int(y) / scale, width, height))
if not macros:
    fail(f"no {args.macro} in {args.def_file}")

blockages = []
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
if section:
    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        blockages.append([int(value) / scale for value in box])

# Fences, such as the stream ingress of the column floorplan
regions = []
section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
if section:
    for name, boxes_text in re.findall(r"^\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section.group(1), re.M):
        for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", boxes_text):
            regions.append((name, [int(value) / scale for value in box]))

# ------------------------------------------------------------------------------
# Islands from the spare list, boxed by their cells
# ------------------------------------------------------------------------------

boxes = {}
with open(args.spares) as stream:
    for line in stream:
        fields = line.split()
        if not fields or fields[0] != "cell":
            continue
        island, master, x, y = fields[1], fields[3], float(fields[4]), float(fields[5])
        if master not in sizes:
            fail(f"no size of {master} in the LEF files")
        width, height = sizes[master]
        box = boxes.get(island, (x, y, x + width, y + height))
        boxes[island] = (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
if not boxes:
    fail(f"{args.spares} lists no cells")

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
outline_layer = layout.layer(0, 0)
macro_layer = layout.layer(1, 0)
channel_layer = layout.layer(2, 0)
island_layer = layout.layer(3, 0)
region_layer = layout.layer(4, 0)
label_layer = layout.layer(5, 0)

top.shapes(outline_layer).insert(db.DBox(*die_box))
for name, x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
    if args.label_macros:
        match = re.search(r"u_(backward|forward|current)_(\d+)", name)
        label = f"{match.group(1)} {match.group(2)}" if match else name
        top.shapes(label_layer).insert(db.DText(label, db.DTrans(x + 10, y + height / 2 - 15)))
for box in blockages:
    top.shapes(channel_layer).insert(db.DBox(*box))
for name, box in regions:
    top.shapes(region_layer).insert(db.DBox(*box))
    top.shapes(outline_layer).insert(db.DText(f"{name} fence", db.DTrans(box[0] + 10, box[3] - 50)))
for island, (x0, y0, x1, y1) in boxes.items():
    # Drawn at least 20 um across so that each shows at this size
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    half_x, half_y = max(10.0, (x1 - x0) / 2), max(10.0, (y1 - y0) / 2)
    top.shapes(island_layer).insert(db.DBox(middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y))
top.shapes(outline_layer).insert(db.DText(f"{len(boxes)} spare islands", db.DTrans(die_box[0], die_box[3] + 20)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "40")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
for source, fill, frame, dither in (("0/0", 0xffffff, 0x000000, 1), ("1/0", 0xc0c0c0, 0x808080, 0),
                                     ("2/0", 0xf0e0a0, 0xc0a040, 0), ("3/0", 0xe02020, 0xa00000, 0),
                                     ("4/0", 0x4060c0, 0x4060c0, 5), ("5/0", 0x000000, 0x000000, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 1200, 800)
print(f"spares-picture: {args.out}, {len(boxes)} islands, {len(macros)} macros, {len(blockages)} channel blockages, "
      f"{len(regions)} fences")
