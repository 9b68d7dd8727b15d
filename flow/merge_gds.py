# ==============================================================================
# merge_gds.py : final GDS from the DEF and the kit's layouts
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def def_masters(path):
    masters = set()
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def def_pins(path):
    pins = set()
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    pins.add(match.group(1).replace("\\", ""))
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file, args.tech] + args.lef + args.gds:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

# Every placed master must have a drawn layout. The reader would fall back on
# the LEF abstract for a missing one and still write a GDS.
drawn = set()
for path in args.gds:
    drawn |= cell_names(path)
missing = sorted(def_masters(args.def_file) - drawn)
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(missing[:10])}")

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

# Layer map and LEF files by absolute path, because the technology file
# names them relative to the DEF's folder, where the vias would be lost.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
config.paths_relative_to_cwd = True
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gives {len(tops)} top cells")
top = tops[0]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The decks find each port by its label on the text layer of its metal.
labels = set()
for layer_index in layout.layer_indexes():
    for shape in top.shapes(layer_index).each(db.Shapes.STexts):
        labels.add(shape.text.string)
unlabelled = sorted(def_pins(args.def_file) - labels)
if unlabelled:
    fail(f"{len(unlabelled)} pins have no label: {' '.join(unlabelled[:10])}")

# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"merge_gds: {args.out}, top cell {top.name}, {top.child_instances()} instances, {len(labels)} labels")
