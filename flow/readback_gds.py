# ==============================================================================
# readback_gds.py : hand-off GDS read back into KLayout
# ==============================================================================
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"fault       gds: {message}")
    sys.exit(1)


def def_figures(path):
    masters = {}
    die = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) / dbu for value in match.groups())
                die = (x1 - x0, y1 - y0)
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if die is None or not masters:
        fail(f"no die area or components in {path}")
    return die, masters


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--fill", required=True, help="prefix of the fill cells")
args = parser.parse_args()

die, masters = def_figures(args.def_file)
layout = db.Layout()
layout.read(args.gds)

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells")
top = tops[0]
if top.name != args.top:
    fail(f"top cell {top.name}, not {args.top}")

# Instances of each cell anywhere below the top, against the DEF
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()

faults = []
for master, count in sorted(masters.items()):
    if placed.get(master, 0) != count:
        faults.append(f"{master} placed {placed.get(master, 0)} times, the DEF has {count}")
    cell = layout.cell(master)
    if cell is None or cell.bbox().empty():
        faults.append(f"{master} has no drawn layout")

macro = layout.cell(args.macro)
macro_layers = 0
if macro is not None:
    macro_layers = sum(1 for index in layout.layer_indexes() if not macro.bbox_per_layer(index).empty())
fill_count = sum(count for name, count in placed.items() if name.startswith(args.fill))

box = top.dbbox()
for fault in faults[:10]:
    print(f"fault       gds: {fault}")
print(f"gds         {args.gds.split('/')[-1]}, top cell {top.name}, {layout.cells()} cells, "
      f"bounding box {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um (die {die[0]:.2f} x {die[1]:.2f})")
print(f"gds         {placed.get(args.macro, 0)} instances of {args.macro} drawn on {macro_layers} layers, "
      f"{fill_count} fill cells, {sum(placed.get(master, 0) for master in masters)} cell instances as in the DEF")
sys.exit(1 if faults else 0)
