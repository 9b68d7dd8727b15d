# ==============================================================================
# eqcheck_points.py : changed endpoints from an eqcheck report
# ==============================================================================

import argparse
import json
import sys

# eqcheck names a point as a port, or as INSTANCE:ROLE for a register's data
# or clear, or a cell's inputs. The copies it compared carry the suffix $reg
# on every register.
ROLES = {"data": "data", "clear": "clear", "input": "input"}


def register_name(name):
    return name[:-len("$reg")] if name.endswith("$reg") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.report) as stream:
        report = json.load(stream)
    if report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"eqcheck_points: verdict {report.get('verdict')}, exit {report.get('exit_code')}, so no change list")
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    if diagnosis.get("undecided") or diagnosis.get("open"):
        sys.exit("eqcheck_points: some points are undecided, so the list would be incomplete")
    if not failing or diagnosis.get("failing_found") != len(failing):
        sys.exit(f"eqcheck_points: {len(failing)} points listed of {diagnosis.get('failing_found')} found")

    rows = []
    for point in failing:
        golden, candidate = point["golden"], point["candidate"]
        if ":" not in golden:
            if golden != candidate:
                sys.exit(f"eqcheck_points: port {golden} paired with {candidate}")
            rows.append(("output", golden))
            continue
        golden_cell, role = golden.rsplit(":", 1)
        candidate_cell, candidate_role = candidate.rsplit(":", 1)
        if role not in ROLES or candidate_role != role:
            sys.exit(f"eqcheck_points: point {golden} against {candidate} has no known role")
        golden_cell, candidate_cell = register_name(golden_cell), register_name(candidate_cell)
        if golden_cell == candidate_cell:
            rows.append((ROLES[role], golden_cell))
        else:
            rows.append(("removed", golden_cell))
            rows.append(("added", candidate_cell))
    for register in diagnosis.get("unmatched") or []:
        kind = "removed" if register["design"] == "golden" else "added"
        rows.append((kind, register_name(register["register"])))

    rows = sorted(set(rows))
    with open(options.out, "w") as stream:
        stream.write("kind\tname\n")
        for kind, name in rows:
            stream.write(f"{kind}\t{name}\n")
    counts = {}
    for kind, name in rows:
        counts[kind] = counts.get(kind, 0) + 1
    print("changed endpoints: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
