# ==============================================================================
# ir_picture.py : static drop map of one load, both rails
# ==============================================================================
import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"ir-picture: {message}")
    sys.exit(1)


def die_area(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / dbu for value in match.groups())
                return x1 - x0, y1 - y0
    fail(f"no die area in {path}")


# Worst drop of each rail as the report gives it, in millivolts
def reported_worst(path):
    worst = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) > 3 and fields[0] in ("VDD", "VSS") and fields[1].isdigit():
                worst[fields[0]] = float(fields[2])
    if set(worst) != {"VDD", "VSS"}:
        fail(f"no worst drop per rail in {path}")
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("--load", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--voltages", required=True, help="folder of the voltage files of the drop run")
parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

width, height = die_area(args.def_file)
reported = reported_worst(args.report)

# The voltage files give absolute values, against the supply of the report
with open(args.report) as stream:
    match = re.search(r"\(([0-9.]+) V\)", stream.read())
if not match:
    fail(f"no supply voltage in {args.report}")
supply = float(match.group(1))

# ------------------------------------------------------------------------------
# Worst drop per tile
# ------------------------------------------------------------------------------

tiles = {}
worst = {}
for net in ("VDD", "VSS"):
    path = os.path.join(args.voltages, f"ir_{args.load}_{net}.csv")
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(f"{path} holds no pins")
    nominal = supply if net == "VDD" else 0.0
    grid = {}
    for row in rows:
        voltage = float(row["Voltage"])
        key = (int(float(row["X location"]) // args.tile), int(float(row["Y location"]) // args.tile))
        drop = 1e3 * abs(voltage - nominal)
        grid[key] = max(grid.get(key, 0.0), drop)
    tiles[net] = grid
    worst[net] = max(grid.values())
    if abs(worst[net] - reported[net]) > 0.01:
        fail(f"{net} worst drop {worst[net]:.2f} mV in {path}, the report gives {reported[net]:.2f} mV")

# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

# Ten bands from no drop to the worse rail's worst, blue to red, so both
# panels share one scale.
bands = 10
scale = max(worst.values())
colors = [0x2040c0, 0x2070d0, 0x20a0d0, 0x30c0a0, 0x60d060,
          0xa0d040, 0xd0d030, 0xf0b020, 0xf07020, 0xe02020]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(f"ir_{args.load}")
outline = layout.layer(0, 0)
band_layers = [layout.layer(band + 1, 0) for band in range(bands)]
gap = 0.1 * width

for panel, net in enumerate(("VDD", "VSS")):
    x_offset = panel * (width + gap)
    top.shapes(outline).insert(db.DBox(x_offset, 0, x_offset + width, height))
    top.shapes(outline).insert(db.DText(f"{net} worst {worst[net]:.2f} mV", db.DTrans(x_offset, height + 0.02 * height)))
    for (column, row), drop in tiles[net].items():
        band = min(bands - 1, int(bands * drop / scale)) if scale > 0 else 0
        x = x_offset + column * args.tile
        y = row * args.tile
        top.shapes(band_layers[band]).insert(db.DBox(x, y, x + args.tile, y + args.tile))

# Legend under the panels
for band in range(bands):
    x = band * 0.1 * width
    top.shapes(band_layers[band]).insert(db.DBox(x, -0.08 * height, x + 0.1 * width, -0.04 * height))
    top.shapes(outline).insert(db.DText(f"{scale * band / bands:.2f}", db.DTrans(x, -0.12 * height)))
top.shapes(outline).insert(db.DText(f"mV, {args.load} load, {args.tile:.0f} um tiles", db.DTrans(0, -0.18 * height)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", str(0.03 * height))
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.clear_layers()
outline_properties = lay.LayerPropertiesNode()
outline_properties.source = "0/0"
outline_properties.frame_color = 0x000000
outline_properties.fill_color = 0xffffff
outline_properties.dither_pattern = 1
view.insert_layer(view.end_layers(), outline_properties)
for band in range(bands):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{band + 1}/0"
    properties.fill_color = colors[band]
    properties.frame_color = colors[band]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, 1400, 600)
print(f"ir-picture: {args.out}, VDD worst {worst['VDD']:.2f} mV, VSS worst {worst['VSS']:.2f} mV")
