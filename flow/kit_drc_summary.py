# ==============================================================================
# kit_drc_summary.py : marker counts of a kit DRC run
# ==============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--run-dir", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--status", type=int, required=True, help="exit status of the deck's runner")
parser.add_argument("--seconds", type=int, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="def_file", help="layout DEF, to place the kit's macros")
parser.add_argument("--lef", help="abstract of the kit's macro, for its size")
parser.add_argument("--macro", help="master name of the kit's macro")
parser.add_argument("--macro-rules", default="", help="comma-separated rules held to the macro layouts apart")
args = parser.parse_args()

run_dir = Path(args.run_dir)
problems = []

# ------------------------------------------------------------------------------
# Kit macro areas
# ------------------------------------------------------------------------------

# A rule of --macro-rules whose markers all lie inside the placed kit macros
# reports on the kit's own layouts, which the project does not draw. Those
# markers are listed apart and do not fail the run; any such marker outside
# a macro does.
macro_rules = {rule for rule in args.macro_rules.split(",") if rule}
macro_boxes = []
if macro_rules:
    if not (args.def_file and args.lef and args.macro):
        problems.append("--macro-rules needs --def, --lef and --macro")
    else:
        size = re.search(r"MACRO\s+" + re.escape(args.macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                         Path(args.lef).read_text(errors="replace"), re.S)
        def_text = Path(args.def_file).read_text(errors="replace")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
        if size is None or units is None:
            problems.append(f"no size of {args.macro} in {args.lef} or no units in {args.def_file}")
        else:
            width, height = float(size.group(1)), float(size.group(2))
            for match in re.finditer(r"-\s+\S+\s+" + re.escape(args.macro) +
                                     r"\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", def_text):
                x, y = int(match.group(1)) / int(units.group(1)), int(match.group(2)) / int(units.group(1))
                turned = match.group(3) in ("E", "W", "FE", "FW")
                dx, dy = (height, width) if turned else (width, height)
                macro_boxes.append((x, y, x + dx, y + dy))
            if not macro_boxes:
                problems.append(f"no placed {args.macro} in {args.def_file}")


def inside_macro(text):
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)]
    if not points:
        return False
    for x0, y0, x1, y1 in macro_boxes:
        if all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points):
            return True
    return False

# ------------------------------------------------------------------------------
# Tables started and finished
# ------------------------------------------------------------------------------

# The runner only logs a table that raised in its worker pool and merges the
# others, and its workers log nothing, so each table's own log must close.
run_logs = sorted(run_dir.glob("drc_run_*.log")) + [run_dir / "kit_drc.log"]
if len(run_logs) != 2:
    problems.append(f"{len(run_logs) - 1} runner logs in {run_dir}, expected one")
for path in run_logs:
    if not path.is_file():
        problems.append(f"{path} is missing")
        continue
    runner_text = path.read_text(errors="replace")
    if "generated an exception" in runner_text or "Traceback" in runner_text:
        problems.append(f"a table crashed, see {path}")

table_logs = [path for path in sorted(run_dir.glob("*.log")) if path not in run_logs]
if not table_logs:
    problems.append("the runner started no table")
for path in table_logs:
    if "completed in" not in path.read_text(errors="replace"):
        problems.append(f"{path.name} did not finish")

# ------------------------------------------------------------------------------
# Report database
# ------------------------------------------------------------------------------

counts = Counter()
macro_counts = Counter()
databases = sorted(run_dir.glob("*.lyrdb"))
if len(databases) != 1:
    problems.append(f"{len(databases)} report databases in {run_dir}, expected one")
else:
    try:
        root = ElementTree.parse(databases[0]).getroot()
    except ElementTree.ParseError as error:
        root = None
        problems.append(f"{databases[0]} is unreadable: {error}")
    if root is not None:
        items = root.find("items")
        if root.tag != "report-database" or root.find("categories") is None or items is None:
            problems.append(f"{databases[0]} has no categories or items")
        else:
            for item in items.findall("item"):
                rule = (item.findtext("category") or "").strip("'")
                cell = item.findtext("cell") or ""
                if not rule:
                    problems.append(f"{databases[0]} has an item without a rule")
                    break
                values = " ".join(value.text or "" for value in item.iter("value"))
                if rule in macro_rules and inside_macro(values):
                    macro_counts[rule] += 1
                else:
                    counts[(rule, cell)] += 1

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

total = sum(counts.values())
if args.status == 124:
    problems.append("the deck ran out of time")
elif args.status != 0 and total == 0 and not macro_counts:
    # The runner exits 1 on markers, those listed apart included, so only
    # an exit with no marker at all is an error of the run
    problems.append(f"the deck exited with {args.status} and left no marker")

lines = [
    f"gds      {args.gds}",
    f"database {databases[0] if len(databases) == 1 else 'none'}",
    f"tables   {len(table_logs)}",
    f"seconds  {args.seconds}",
    "",
    f"{'rule':<16} {'cell':<40} {'markers':>8}",
]
for (rule, cell), count in sorted(counts.items()):
    lines.append(f"{rule:<16} {cell:<40} {count:>8}")
by_rule = Counter()
for (rule, _), count in counts.items():
    by_rule[rule] += count
lines.append("")
for rule, count in sorted(by_rule.items()):
    lines.append(f"total {rule:<10} {'':<40} {count:>8}")
lines.append(f"total {'':<10} {'':<40} {total:>8}")
for rule, count in sorted(macro_counts.items()):
    lines.append(f"kit-drc: {count} markers of {rule} lie inside the {len(macro_boxes)} placed {args.macro} "
                 "layouts of the kit and are listed apart")
lines.append("")
lines += [f"kit-drc: {problem}" for problem in problems]
verdict = "PASS" if total == 0 and not problems else "FAIL"
lines.append(f"kit-drc: {verdict} {total} markers in {len(by_rule)} rules")

text = "\n".join(lines) + "\n"
Path(args.report).write_text(text)
print(text, end="")
sys.exit(0 if verdict == "PASS" else 1)
