# ==============================================================================
# mask_changes_bad.py : GDS copies with one kept layer or the top changed
# ==============================================================================

import os
import sys

import klayout.db as db

# Copy name, GDS layer and datatype. Layer 255/99 is in no layer map of the
# kit, so its copy must fail as unknown.
COPIES = (
    ("topmetal1", 126, 0),
    ("activ", 1, 0),
    ("metal5", 67, 0),
    ("unmapped", 255, 99),
)
SIDE_UM = 2.0
STEP_UM = 37.0


def free_box(layout, top, layer):
    side = int(round(SIDE_UM / layout.dbu))
    step = int(round(STEP_UM / layout.dbu))
    outline = top.bbox()
    center = outline.center()

    # Rings of candidate places around the center, so that the rectangle
    # lands inside the die but touches no shape of its layer and the merged
    # XOR cannot hide it
    for ring in range(0, max(outline.width(), outline.height()) // step + 1):
        for column in range(-ring, ring + 1):
            for row in range(-ring, ring + 1):
                if max(abs(column), abs(row)) != ring:
                    continue
                left = center.x + column * step
                bottom = center.y + row * step
                box = db.Box(left, bottom, left + side, bottom + side)
                if not outline.contains(box.p1) or not outline.contains(box.p2):
                    continue
                shapes = db.RecursiveShapeIterator(layout, top, layer, box.enlarged(1, 1), False)
                if shapes.at_end():
                    return box
    return None


source, folder = sys.argv[1:3]
os.makedirs(folder, exist_ok=True)

for name, number, datatype in COPIES:
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask-changes-bad: {source} has {len(tops)} top cells")
    top = tops[0]
    layer = layout.layer(number, datatype)

    box = free_box(layout, top, layer)
    if box is None:
        sys.exit(f"mask-changes-bad: no free place for a rectangle on {number}/{datatype} in {source}")
    top.shapes(layer).insert(box)

    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    print(f"mask-changes-bad: {path} with a {SIDE_UM:g} um square on {number}/{datatype} at {box.to_dtype(layout.dbu)}")

# A copy whose top cell alone is renamed
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
old_name = top.name
top.name = f"{old_name}_renamed"
path = os.path.join(folder, "renamed.gds")
layout.write(path)
print(f"mask-changes-bad: {path} with top cell {old_name} named {top.name}")
