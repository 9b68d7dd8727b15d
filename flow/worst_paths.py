# ==============================================================================
# worst_paths.py : worst setup and hold paths of a sign-off run
# ==============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff-out", default="build/signoff/knapweed_dsr")
parser.add_argument("--config", default="signoff/knapweed_dsr.toml")
parser.add_argument("--stages", type=int, default=3, help="largest data path stages listed per path")
args = parser.parse_args()


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------

HEADER_KEYS = ("Startpoint", "Endpoint", "Path Group", "Path Type", "Mode", "Corner", "Scene")
NOTES = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "clock uncertainty", "clock reconvergence pessimism",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "max_delay", "min_delay", "data arrival time", "data required time",
}
CHECKS = {
    "max_delay": "max_delay", "min_delay": "min_delay",
    "library setup time": "setup", "library hold time": "hold",
    "library recovery time": "recovery", "library removal time": "removal",
    "output external delay": "output",
}
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
EDGE = re.compile(r"clock (\S+) \((rise|fall) edge\)$")
POINT = re.compile(r"([\^v]) (\S+) \((\S+)\)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
SUMMARY = re.compile(r"^\s*(-?\d+\.\d+)\s+data (required|arrival) time$")
RULE = re.compile(r"^-{20,}$")
# Rounding of four digits on each value
TOLERANCE = 0.0003


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


# The numbers stand right-aligned under the header words, so each field is
# cut at the header's word ends.
def column_ends(header, where):
    ends = []
    for name in COLUMNS:
        match = re.search(rf"\b{name}\b", header)
        if not match:
            raise ReportError(f"{where}: header lacks the column {name}")
        ends.append(match.end())
    if "Description" not in header:
        raise ReportError(f"{where}: header lacks the column Description")
    return ends


def parse_row(line, ends, where):
    fields = {}
    start = 0
    for name, end in zip(COLUMNS, ends):
        text = line[start:end].strip()
        fields[name] = number(text, where) if text else None
        start = end
    description = line[start:].strip()
    if not description:
        raise ReportError(f"{where}: cannot parse '{line.strip()}'")
    marked = description[2:] if description[:2] in ("^ ", "v ") else description
    match = POINT.match(description)
    if match:
        fields["kind"] = "point"
        fields["point"] = match.group(2)
        fields["cell"] = match.group(3)
    elif EDGE.match(description):
        fields["kind"] = "edge"
    elif marked in NOTES:
        fields["kind"] = marked
    else:
        raise ReportError(f"{where}: cannot parse '{line.strip()}'")
    if fields["Time"] is None and fields["kind"] != "point":
        raise ReportError(f"{where}: no time in '{line.strip()}'")
    return fields


def read_paths(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    paths = []
    current = None
    ends = None
    state = "between"
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        stripped = line.strip()
        if state == "between":
            if not stripped or stripped.startswith(("[WARNING ", "[INFO ")):
                continue
            if stripped == "No paths found.":
                continue
            if not line.startswith("Startpoint: "):
                raise ReportError(f"{where}: cannot parse '{stripped}'")
            current = {"header": {}, "launch": [], "capture": [], "where": where}
            state = "header"
        if state == "header":
            key = line.split(": ", 1)[0]
            if key in HEADER_KEYS:
                current["header"][key] = line.split(": ", 1)[1].strip()
                last_key = key
            elif stripped.startswith("(") and stripped.endswith(")"):
                current["header"][last_key + " note"] = stripped[1:-1]
            elif stripped.startswith("Fanout"):
                ends = column_ends(line, where)
            elif RULE.match(stripped) and ends:
                state = "launch"
            elif stripped:
                raise ReportError(f"{where}: cannot parse '{stripped}'")
            continue
        if state in ("launch", "capture"):
            if not stripped:
                if state == "launch" and current["launch"]:
                    state = "capture"
                continue
            if RULE.match(stripped):
                state = "summary"
                continue
            row = parse_row(line, ends, where)
            row["line"] = line_number
            current[state].append(row)
            continue
        if state == "summary":
            if RULE.match(stripped):
                continue
            match = SUMMARY.match(line)
            if match:
                current[match.group(2)] = abs(number(match.group(1), where))
                continue
            match = SLACK.match(line)
            if not match:
                raise ReportError(f"{where}: cannot parse '{stripped}'")
            current["slack"] = number(match.group(1), where)
            paths.append(finish_path(current))
            state = "between"
    if state != "between":
        raise ReportError(f"{path}: the last path ends before its slack")
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def chained(rows, where):
    previous = None
    for row in rows:
        if row["kind"] in ("edge", "max_delay", "min_delay") or previous is None:
            previous = row["Time"]
            continue
        if row["Time"] is None or row["Delay"] is None:
            continue
        if abs(previous + row["Delay"] - row["Time"]) > TOLERANCE:
            raise ReportError(f"{where}, line {row['line']}: time {row['Time']:.4f} is not "
                              f"{previous:.4f} plus the delay {row['Delay']:.4f}")
        previous = row["Time"]


def finish_path(path):
    where = path["where"]
    header = path["header"]
    for key in ("Startpoint", "Endpoint", "Path Type"):
        if key not in header:
            raise ReportError(f"{where}: the path has no {key}")
    for key in ("arrival", "required"):
        if key not in path:
            raise ReportError(f"{where}: the path has no data {key} time")
    sign = 1 if header["Path Type"] == "max" else -1
    if abs(sign * (path["required"] - path["arrival"]) - path["slack"]) > TOLERANCE:
        raise ReportError(f"{where}: slack {path['slack']:.4f} does not follow from its arrival and required times")
    chained(path["launch"], where)
    chained(path["capture"], where)

    # The data path starts after the input delay, or after the startpoint's
    # own clock pin
    launch = path["launch"]
    kinds = [row["kind"] for row in launch]
    start = header["Startpoint"]
    if "input external delay" in kinds:
        first = kinds.index("input external delay") + 1
    else:
        pins = [index for index, row in enumerate(launch)
                if row["kind"] == "point" and row["point"].rsplit("/", 1)[0] == start]
        if not pins:
            raise ReportError(f"{where}: cannot tell where the data path of {start} starts")
        first = pins[0] + 1
    data = [row for row in launch[first:] if row["kind"] == "point"]
    if not data:
        raise ReportError(f"{where}: the data path of {start} is empty")
    before = launch[first - 1]

    edges = [row for row in launch if row["kind"] == "edge"]
    launch_edge = edges[0]["Time"] if edges else 0.0
    reference = [row for row in launch[:first] if row["kind"] == "point"]
    path["launch_latency"] = (reference[-1]["Time"] - launch_edge) if reference else 0.0
    path["input_delay"] = before["Delay"] if before["kind"] == "input external delay" else None
    path["data_delay"] = path["arrival"] - before["Time"]
    path["data"] = data

    capture = path["capture"]
    edges = [row for row in capture if row["kind"] == "edge"]
    points = [row for row in capture if row["kind"] == "point"]
    path["capture_latency"] = (points[-1]["Time"] - edges[0]["Time"]) if edges and points else 0.0
    path["adjustments"] = {row["kind"]: row["Delay"] for row in capture
                           if row["kind"] not in ("edge", "point", "clock source latency", "data required time")}
    checks = [CHECKS[kind] for kind in ("max_delay", "min_delay") if kind in path["adjustments"]]
    checks += [CHECKS[kind] for kind in path["adjustments"] if kind in CHECKS]
    path["check"] = checks[0] if checks else "unknown"
    return path


# ------------------------------------------------------------------------------
# Nets of the layout netlist
# ------------------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


# {instance: {pin: net}} of every cell instance
def read_netlist(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text(errors="replace")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]*)\s*\)")
    nets = {}
    for statement in text.split(";"):
        match = instance.match(statement)
        if not match:
            continue
        pins = {name: plain(net) for name, net in pin.findall(match.group(3))}
        if pins:
            nets[plain(match.group(2))] = pins
    if not nets:
        raise ReportError(f"{path} holds no cell instance")
    return nets


# The net into a stage is the one that the point before it drives
def net_before(row, previous, nets, where):
    if previous is None:
        return "-"
    if previous["cell"] in ("in", "out"):
        return previous["point"]
    instance, _, pin = previous["point"].rpartition("/")
    if instance not in nets or pin not in nets[instance]:
        raise ReportError(f"{where}, line {row['line']}: {previous['point']} is not in the layout netlist")
    return nets[instance][pin]


# ------------------------------------------------------------------------------
# Modes and reports
# ------------------------------------------------------------------------------

def corner_folder(mode_folder, role):
    found = sorted(folder for folder in mode_folder.glob(f"{role}_*") if folder.is_dir())
    if len(found) != 1:
        raise ReportError(f"{mode_folder} has {len(found)} {role} corners, expected one")
    return found[0]


def describe(mode, side, report, path, nets):
    where = str(report)
    header = path["header"]
    lines = [f"{mode:<8} {side:<6} {report.parent.name}  ({report})"]
    lines.append(f"  {'slack':<14} {path['slack']:+.4f} ns, {path['check']} check, group {header.get('Path Group', '-')}")
    start_note = header.get("Startpoint note")
    end_note = header.get("Endpoint note")
    lines.append(f"  {'startpoint':<14} {header['Startpoint']}" + (f" ({start_note})" if start_note else ""))
    lines.append(f"  {'endpoint':<14} {header['Endpoint']}" + (f" ({end_note})" if end_note else ""))
    launch = f"clock {path['launch_latency']:.4f} ns"
    if path["input_delay"] is not None:
        launch += f", input delay {path['input_delay']:.4f} ns"
    lines.append(f"  {'launch':<14} {launch}")
    lines.append(f"  {'data path':<14} {path['data_delay']:.4f} ns in {len(path['data'])} points")
    capture = [f"clock {path['capture_latency']:.4f} ns"]
    capture += [f"{kind} {delay:+.4f} ns" for kind, delay in path["adjustments"].items() if delay is not None]
    lines.append(f"  {'capture':<14} {', '.join(capture)}")

    stages = []
    for index, row in enumerate(path["data"]):
        if row["Delay"] is None:
            continue
        previous = path["data"][index - 1] if index > 0 else None
        stages.append((row["Delay"], row, net_before(row, previous, nets, where)))
    stages.sort(key=lambda stage: -stage[0])
    for delay, row, net in stages[:args.stages]:
        lines.append(f"  {'stage':<14} {delay:.4f} ns  {row['point']} ({row['cell']}), net in {net}")
    return lines


signoff_out = Path(args.signoff_out)
problems = []
output = [f"worst paths of {signoff_out}"]

try:
    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
except (OSError, tomllib.TOMLDecodeError) as error:
    print(f"worst-paths: FAIL cannot read {args.config}: {error}")
    sys.exit(1)
modes = [mode.get("name") for mode in config.get("mode", [])]
if not modes or None in modes:
    print(f"worst-paths: FAIL {args.config} names no mode")
    sys.exit(1)

try:
    nets = read_netlist(signoff_out / "layout" / "final.v")
except ReportError as error:
    print(f"worst-paths: FAIL {error}")
    sys.exit(1)

for mode in modes:
    mode_folder = signoff_out / "timing" / mode
    if not mode_folder.is_dir():
        problems.append(f"mode {mode} has no timing folder {mode_folder}")
        continue
    for side, role, report_name in (("setup", "slow", "setup.rpt"), ("hold", "fast", "hold.rpt")):
        try:
            report = corner_folder(mode_folder, role) / report_name
            paths = read_paths(report)
            worst = min(paths, key=lambda path: path["slack"])
            output.extend(describe(mode, side, report, worst, nets))
        except ReportError as error:
            problems.append(str(error))

print("\n".join(output))
if problems:
    for problem in problems:
        print(f"worst-paths: FAIL {problem}")
    sys.exit(1)
