# ==============================================================================
# worst_paths_bad.py : sign-off timing copy with three faults
# ==============================================================================

import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])

# Modes func and shift only, so that mode capture is missing
for mode in ("func", "shift"):
    for corner in sorted((source / "timing" / mode).glob("*_*")):
        if not corner.name.startswith(("slow_", "fast_")):
            continue
        folder = target / "timing" / mode / corner.name
        folder.mkdir(parents=True)
        for report in ("setup.rpt", "hold.rpt"):
            shutil.copy(corner / report, folder / report)
(target / "layout").mkdir(parents=True)
shutil.copy(source / "layout" / "final.v", target / "layout" / "final.v")

# The hold report of shift at the fast corner is missing
for corner in (target / "timing" / "shift").glob("fast_*"):
    (corner / "hold.rpt").unlink()

# The first pin row of func's setup report is cut after its slew
for corner in (target / "timing" / "func").glob("slow_*"):
    report = corner / "setup.rpt"
    lines = report.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.rstrip().endswith(")") and " ^ " in line and "(in)" in line:
            lines[index] = line[:line.index(" ^ ")].rsplit(None, 2)[0]
            break
    else:
        sys.exit(f"no pin row in {report}")
    report.write_text("\n".join(lines) + "\n")
