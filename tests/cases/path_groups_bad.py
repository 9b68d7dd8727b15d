# ==============================================================================
# path_groups_bad.py : sign-off timing copy with four faults
# ==============================================================================

import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])

# Functional mode at the slow and fast corners, and the layout netlist
for role in ("slow", "fast"):
    for corner in sorted((source / "timing" / "func").glob(f"{role}_*")):
        folder = target / "timing" / "func" / corner.name
        folder.mkdir(parents=True)
        for name in ("sta.tsv", "effective.sdc", "setup.rpt", "hold.rpt"):
            shutil.copy(corner / name, folder / name)
(target / "layout").mkdir(parents=True)
shutil.copy(source / "layout" / "final.v", target / "layout" / "final.v")
slow = next((target / "timing" / "func").glob("slow_*"))
fast = next((target / "timing" / "func").glob("fast_*"))

# The hold report of the fast corner is missing
(fast / "hold.rpt").unlink()

# The fast table stops before its end row
table = fast / "sta.tsv"
lines = table.read_text().splitlines()
if lines[-1] != "end":
    sys.exit(f"{table} does not end in its end row")
table.write_text("\n".join(lines[:-1]) + "\n")

# In the slow table the first setup row loses its startpoint, and no path
# starts at a macro data output
table = slow / "sta.tsv"
lines = table.read_text().splitlines()
kept = []
cut = False
removed = 0
for line in lines:
    fields = line.split("\t")
    if fields[0] == "slack" and fields[1] == "max" and "_DOUT[" in fields[6]:
        removed += 1
        continue
    if fields[0] == "slack" and fields[1] == "max" and not cut:
        line = "\t".join(fields[:-1])
        cut = True
    kept.append(line)
if not cut or removed == 0:
    sys.exit(f"{table} has no setup row to cut or no macro read row")
table.write_text("\n".join(kept) + "\n")
