# ==============================================================================
# path_groups.py : worst slack by path group in the functional mode
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--signoff-out", help="sign-off output folder")
source.add_argument("--flow-out", help="folder written by flow/path_groups.tcl")
parser.add_argument("--period", type=float, default=7.407, help="core period of the projection, ns")
parser.add_argument("--rtl", default="rtl", help="sources that name the stall registers")
args = parser.parse_args()


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Grouping rules
# ------------------------------------------------------------------------------

MODE         = "func"
CORE_CLOCK   = "core_clk"
FABRIC_CLOCK = "fabric_clk"
CORE_RESET   = "core_rst_n"
FABRIC_RESET = "fabric_rst_n"
STREAM_PORT  = re.compile(r"^(cur|bwd|fwd|out)_")
AHB_PORT     = re.compile(r"^h")
MACRO_ENABLE = re.compile(r"^[AB]_(MEN|WEN|REN)$")
GATE_ENABLE  = "GATE"
GATED_CLOCK  = "GCLK"

# The registered held beat: every register loaded from output_held
STALL_LOAD = re.compile(r"^\s*(\w+)\s*<=\s*output_held\s*;", re.M)

GROUPS = ("macro read", "macro inputs", "stall and enables", "stream ports", "AHB",
          "crossings and resets", "internal")

RULES = {
    "crossings and resets": "launch and capture clocks differ, or the startpoint is core_rst_n",
    "AHB":                  "launched or captured on fabric_clk, from or to an h* port, or from fabric_rst_n",
    "stream ports":         "from or to a cur_, bwd_, fwd_ or out_ port",
    "macro read":           "from a macro data output to a register",
    "stall and enables":    "to a clock-gate enable (GATE), or to a macro enable (MEN, WEN, REN) from a stall register",
    "macro inputs":         "to any other macro input (address, enables, write data, bit mask)",
    "internal":             "core_clk register to core_clk register, scan data and reset release included",
}
ORDER = ("crossings and resets", "AHB", "stream ports", "macro read", "stall and enables", "macro inputs", "internal")


def instance_of(pin):
    return pin.rpartition("/")[0]


def pin_of(pin):
    return pin.rpartition("/")[2]


def classify(row, design):
    start, end = row["startpoint"], row["endpoint"]
    launch, capture = row["launch"], row["capture"]
    start_port = start in design["ports"]
    end_port = end in design["ports"]
    if start == CORE_RESET or (launch and capture and launch != capture):
        return "crossings and resets"
    if (FABRIC_CLOCK in (launch, capture) or start == FABRIC_RESET
            or (start_port and AHB_PORT.match(start)) or (end_port and AHB_PORT.match(end))):
        return "AHB"
    if (start_port and STREAM_PORT.match(start)) or (end_port and STREAM_PORT.match(end)):
        return "stream ports"
    if launch != CORE_CLOCK or capture != CORE_CLOCK:
        return None
    start_cell, end_cell = instance_of(start), instance_of(end)
    if start_cell in design["macros"] and end_cell in design["registers"]:
        return "macro read"
    if end_cell in design["clock_gates"] and pin_of(end) == GATE_ENABLE:
        return "stall and enables"
    if end_cell in design["macros"] and MACRO_ENABLE.match(pin_of(end)) and start_cell in design["stall"]:
        return "stall and enables"
    if end_cell in design["macros"]:
        return "macro inputs"
    if start_cell in design["registers"] and end_cell in design["registers"]:
        return "internal"
    return None


# ------------------------------------------------------------------------------
# Constraints as the timer wrote them
# ------------------------------------------------------------------------------

CLOCK_QUERY = re.compile(r"get_clocks \{([^}]+)\}")
PORT_QUERY  = re.compile(r"get_ports \{([^}]+)\}")


def statements(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text(errors="replace").replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


# Objects of one option of an exception, up to the next option
def exception_objects(line, option, where):
    match = re.search(rf"\s{option}\s+(.*?)(?=\s-[a-z_]+\s|\s[0-9.]+$|$)", line)
    if not match:
        return None
    text = match.group(1)
    clocks = CLOCK_QUERY.findall(text)
    ports = PORT_QUERY.findall(text)
    if not clocks and not ports:
        raise ReportError(f"{where}: cannot parse the {option} objects of '{line}'")
    return {"clocks": set(clocks), "ports": set(ports)}


def read_constraints(path):
    constraints = {"clocks": {}, "port_clocks": {}, "max_delays": [], "false_holds": [], "path": path}
    for number, line in statements(path):
        where = f"{path}:{number}"
        command = line.split()[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period ([0-9.]+)", line)
            if not name or not period:
                raise ReportError(f"{where}: cannot parse '{line}'")
            constraints["clocks"][name.group(1)] = float(period.group(1))
        elif command in ("set_input_delay", "set_output_delay"):
            clocks = CLOCK_QUERY.findall(line)
            ports = PORT_QUERY.findall(line)
            if len(clocks) != 1 or not ports:
                raise ReportError(f"{where}: cannot parse '{line}'")
            for port in ports:
                constraints["port_clocks"].setdefault(port, set()).add(clocks[0])
        elif command in ("set_max_delay", "set_false_path"):
            if re.search(r"\s-(through|rise_|fall_)", line):
                raise ReportError(f"{where}: '{line}' has a form that the grouping does not read")
            exception = {"from": exception_objects(line, "-from", where),
                         "to": exception_objects(line, "-to", where), "line": line}
            if command == "set_max_delay":
                value = re.search(r"\s([0-9.]+)$", line)
                if not value or exception["from"] is None:
                    raise ReportError(f"{where}: cannot parse '{line}'")
                exception["value"] = float(value.group(1))
                constraints["max_delays"].append(exception)
            elif re.search(r"\s-hold(\s|$)", line):
                constraints["false_holds"].append(exception)
    if CORE_CLOCK not in constraints["clocks"]:
        raise ReportError(f"{path} creates no clock {CORE_CLOCK}")
    return constraints


def exception_matches(exception, row):
    for side, clock, pin in (("from", row["launch"], row["startpoint"]), ("to", row["capture"], row["endpoint"])):
        objects = exception[side]
        if objects is None:
            continue
        if clock not in objects["clocks"] and pin not in objects["ports"]:
            return False
    return True


# ------------------------------------------------------------------------------
# Sign-off output folder
# ------------------------------------------------------------------------------

# Row kinds of sign-off's timing table that the grouping does not need
SKIPPED_KINDS = {"call", "pin_latency", "no_view", "unannotated", "loaded", "derived", "nearest", "width",
                 "reference", "origin", "pad", "diode", "warning", "included", "sdc"}
FIELDS = {"slack": 7, "worst": 3, "sink": 4, "register": 8, "macro_pin": 2, "cell_arc": 6, "end": 1}
MIN_FIELDS = {"clock": 4, "port": 6, "cell": 3}
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


def corner_folder(mode_folder, role):
    found = sorted(folder for folder in mode_folder.glob(f"{role}_*") if folder.is_dir())
    if len(found) != 1:
        raise ReportError(f"{mode_folder} has {len(found)} {role} corners, expected one")
    return found[0]


# Every row of the table is read. A faulty row is listed and skipped, so
# that one run reports every fault.
def read_signoff_table(path, problems):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    table = defaultdict(list)
    ended = False
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        kind = fields[0]
        if kind in SKIPPED_KINDS:
            continue
        if kind in FIELDS and len(fields) != FIELDS[kind] or kind in MIN_FIELDS and len(fields) < MIN_FIELDS[kind]:
            problems.append(f"{where}: cannot parse '{line.strip()}' ({len(fields)} fields)")
            continue
        if kind not in FIELDS and kind not in MIN_FIELDS:
            problems.append(f"{where}: cannot parse '{line.strip()}'")
            continue
        if ended:
            problems.append(f"{where}: a row after the end row")
        if kind == "end":
            ended = True
            continue
        table[kind].append((where, fields))
    if not ended:
        problems.append(f"{path} stops before its end row")
    return table


def report_worst(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    slacks = [float(match.group(1)) for match in map(SLACK_LINE.match, path.read_text(errors="replace").splitlines())
              if match]
    if not slacks:
        raise ReportError(f"{path} holds no path")
    return min(slacks)


def read_netlist(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]*)\s*\)")
    cells = {}
    for statement in path.read_text(errors="replace").split(";"):
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net.lstrip("\\") for pin, net in connection.findall(match.group(3)) if net}
        if pins:
            cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        raise ReportError(f"{path} holds no cell instance")
    return cells


# Clocks of the macros and clock gates, which the table lists with no sink:
# the registers on the same clock net, or below it through buffers and gates,
# else on the net one repeater up.
REPEATER_LEVELS = 16


def traced_clocks(netlist, arcs, register_clocks, targets):
    outputs = defaultdict(set)
    for (master, start), ends in arcs.items():
        outputs[master].update(ends)
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def below(net):
        found, seen, waiting = set(), set(), [net]
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                if f"{name}/{pin}" in register_clocks:
                    found.add(register_clocks[f"{name}/{pin}"])
                    continue
                master, pins = netlist[name]
                waiting.extend(pins[end] for end in arcs.get((master, pin), ()) if end in pins)
        return found

    clocks = {}
    for name, pin in targets:
        if name not in netlist or pin not in netlist[name][1]:
            raise ReportError(f"{name}/{pin} is not in the layout netlist")
        net = netlist[name][1][pin]
        found = set()
        for step in range(REPEATER_LEVELS):
            found = below(net)
            if found or net not in drivers:
                break
            driver, output = drivers[net]
            master, pins = netlist[driver]
            inputs = [start for (cell, start), ends in arcs.items() if cell == master and output in ends]
            if len(inputs) != 1:
                break
            net = pins[inputs[0]]
        if len(found) != 1:
            raise ReportError(f"{name}/{pin} reaches registers of {len(found)} clocks in the layout netlist")
        clocks[(name, pin)] = found.pop()
    return clocks


def read_signoff(folder, problems):
    mode_folder = folder / "timing" / MODE
    if not mode_folder.is_dir():
        raise ReportError(f"mode {MODE} has no timing folder {mode_folder}")
    sides = {}
    for side, role in (("setup", "slow"), ("hold", "fast")):
        try:
            corner = corner_folder(mode_folder, role)
            sides[side] = {"corner": corner, "table": read_signoff_table(corner / "sta.tsv", problems),
                           "constraints": read_constraints(corner / "effective.sdc")}
        except ReportError as error:
            problems.append(str(error))
            continue
        try:
            sides[side]["report"] = report_worst(corner / f"{side}.rpt")
        except ReportError as error:
            problems.append(str(error))
    if "setup" not in sides:
        raise ReportError("no setup side to group")

    # Design facts from the setup side's table
    table = sides["setup"]["table"]
    register_clocks = {fields[2]: fields[1] for where, fields in table["sink"]}
    registers = {instance_of(pin) for pin in register_clocks}
    macros = {instance_of(fields[1]) for where, fields in table["macro_pin"]}
    arcs = defaultdict(set)
    for where, fields in table["cell_arc"]:
        if fields[2] == "combinational":
            arcs[(fields[1], fields[3])].add(fields[4])
    gate_masters = {master for (master, start), ends in arcs.items() if GATED_CLOCK in ends}
    clock_gates = {name for where, fields in table["cell"] if fields[1] in gate_masters for name in fields[3:]}
    ports = {fields[1]: fields[2] for where, fields in table["port"]}
    if not register_clocks or not macros or not clock_gates or not ports:
        raise ReportError(f"{sides['setup']['corner']}/sta.tsv lists no registers, macros, clock gates or ports")

    netlist = read_netlist(folder / "layout" / "final.v")
    clock_pins = {fields[1] for where, fields in table["register"] if fields[2] == "1"}
    targets = [(instance_of(pin), pin_of(pin)) for pin in sorted(clock_pins)]
    targets += [(name, GATED_CLOCK) for name in sorted(clock_gates)]
    traced = traced_clocks(netlist, arcs, register_clocks, targets)
    cell_clocks = {instance_of(pin): clock for pin, clock in register_clocks.items()}
    for (name, pin), clock in traced.items():
        if cell_clocks.setdefault(name, clock) != clock:
            raise ReportError(f"the clock pins of macro {name} reach different clocks")

    design = {"registers": registers, "macros": macros, "clock_gates": clock_gates, "ports": ports,
              "constraints": sides["setup"]["constraints"], "rows": [], "checks": [],
              "source": f"sign-off folder {folder}",
              "clock_note": "clocks of registers from the sinks of sta.tsv, of macros and clock gates from the "
                            "registers on their clock nets in layout/final.v, of ports from their input and "
                            "output delays"}

    # Worst path of each endpoint, on the setup side at slow and the hold side
    # at fast
    for side, delay in (("setup", "max"), ("hold", "min")):
        if side not in sides:
            continue
        corner = sides[side]["corner"]
        port_clocks = sides[side]["constraints"]["port_clocks"]
        count = 0
        for where, fields in sides[side]["table"]["slack"]:
            if fields[1] != delay:
                continue
            endpoint, startpoint = fields[5], fields[6]
            row = {"source": "worst", "side": side, "role": fields[2], "slack": number(fields[4], where),
                   "endpoint": endpoint, "startpoint": startpoint, "where": where}
            for key, pin in (("launch", startpoint), ("capture", endpoint)):
                if pin in ports:
                    clocks = port_clocks.get(pin, set())
                    if len(clocks) > 1:
                        problems.append(f"{where}: port {pin} has the clocks {sorted(clocks)}")
                    row[key] = next(iter(clocks)) if len(clocks) == 1 else None
                else:
                    row[key] = cell_clocks.get(instance_of(pin))
            design["rows"].append(row)
            count += 1
        worst = [number(fields[2], where) for where, fields in sides[side]["table"]["worst"] if fields[1] == delay]
        timed = [row["slack"] for row in design["rows"] if row["side"] == side]
        label = f"{corner.relative_to(folder)}/sta.tsv"
        if len(worst) != 1 or not timed or abs(min(timed) - worst[0]) > 1e-6:
            problems.append(f"{label}: its worst {delay} row does not equal the least slack of its {count} endpoints")
        if "report" in sides[side] and timed and abs(sides[side]["report"] - min(timed)) > 6e-5:
            problems.append(f"{corner.relative_to(folder)}/{side}.rpt: worst {sides[side]['report']:+.4f} ns, "
                            f"the table {min(timed):+.4f} ns")
        if timed:
            design["checks"].append(f"{side:<6} {label}: {count} endpoints, worst {min(timed):+.4f} ns")

    # The table's clock periods against the constraints
    for where, fields in table["clock"]:
        written = sides["setup"]["constraints"]["clocks"].get(fields[1])
        if written is None or abs(number(fields[2], where) - written) > 1e-5:
            problems.append(f"{where}: clock {fields[1]} {fields[2]} ns against {written} ns in effective.sdc")
    return design


# ------------------------------------------------------------------------------
# Table of the flow's timing
# ------------------------------------------------------------------------------

FLOW_FIELDS = {"database": 2, "scene": 4, "register": 2, "macro": 2, "clock_gate": 2, "port": 3, "path": 10, "end": 1}


def read_flow(folder, problems):
    path = folder / "path_table.tsv"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    design = {"registers": set(), "macros": set(), "clock_gates": set(), "ports": {}, "rows": [], "checks": [],
              "scenes": {}, "traced": [], "clock_note": "clocks of each path from the router's timer"}
    ended = False
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FLOW_FIELDS or len(fields) != FLOW_FIELDS[kind]:
            problems.append(f"{where}: cannot parse '{line.strip()}'")
            continue
        if kind == "end":
            ended = True
        elif kind == "database":
            design["source"] = f"flow timing of {fields[1]}"
        elif kind == "scene":
            design["scenes"][fields[1]] = (number(fields[2], where), number(fields[3], where))
        elif kind in ("register", "macro", "clock_gate"):
            design[{"register": "registers", "macro": "macros", "clock_gate": "clock_gates"}[kind]].add(fields[1])
        elif kind == "port":
            design["ports"][fields[1]] = fields[2]
        else:
            source, scene, delay, role, slack, endpoint, startpoint, launch, capture = fields[1:]
            if source not in ("worst", "stall") or delay not in ("max", "min"):
                problems.append(f"{where}: cannot parse '{line.strip()}'")
                continue
            design["rows"].append({"source": source, "side": "setup" if delay == "max" else "hold", "role": role,
                                   "slack": number(slack, where), "endpoint": endpoint, "startpoint": startpoint,
                                   "launch": None if launch == "-" else launch,
                                   "capture": None if capture == "-" else capture,
                                   "scene": scene, "where": where})
    if not ended:
        problems.append(f"{path} stops before its end row")
    if "source" not in design:
        raise ReportError(f"{path} names no database")
    design["constraints"] = read_constraints(folder / f"{MODE}.sdc")

    # Each side's worst row against the timer's worst slack of its scene
    for side, index in (("setup", 0), ("hold", 1)):
        rows = [row for row in design["rows"] if row["side"] == side and row["source"] == "worst"]
        scenes = {row["scene"] for row in rows}
        if len(scenes) != 1:
            problems.append(f"{path}: the {side} rows come from {len(scenes)} scenes")
            continue
        scene = scenes.pop()
        worst = min(row["slack"] for row in rows)
        if scene not in design["scenes"] or abs(design["scenes"][scene][index] - worst) > 6e-4:
            problems.append(f"{path}: worst {side} row {worst:+.4f} ns, not the scene {scene}'s worst")
        design["checks"].append(f"{side:<6} {scene}: {len(rows)} endpoints, worst {worst:+.4f} ns")
    return design


# ------------------------------------------------------------------------------
# Stall registers
# ------------------------------------------------------------------------------

def stall_registers(rtl, registers):
    names = set()
    for path in sorted(Path(rtl).glob("*.sv")):
        names.update(STALL_LOAD.findall(path.read_text(errors="replace")))
    if not names:
        raise ReportError(f"no register in {rtl}/*.sv is loaded from output_held")
    found = {name for name in registers if name.split("$")[0].rpartition(".")[2] in names}
    missing = names - {name.split("$")[0].rpartition(".")[2] for name in found}
    if missing:
        raise ReportError(f"the stall registers {sorted(missing)} of {rtl} are not in the netlist")
    return names, found


# ------------------------------------------------------------------------------
# Groups and projection
# ------------------------------------------------------------------------------

def projected(row, constraints, shift, problems):
    core_period = constraints["clocks"][CORE_CLOCK]
    bounds = {exception["value"] for exception in constraints["max_delays"] if exception_matches(exception, row)}
    if len(bounds) > 1:
        problems.append(f"{row['where']}: max delays {sorted(bounds)} all apply")
        return None
    if bounds:
        follows = abs(bounds.pop() - core_period) < 1e-6
    elif row["capture"] is None:
        problems.append(f"{row['where']}: {row['endpoint']} has no capture clock and no max delay")
        return None
    else:
        follows = row["capture"] == CORE_CLOCK
    return row["slack"] - shift if follows else row["slack"]


def format_slack(value):
    return "-" if value is None else f"{value:+.3f}"


problems = []
try:
    if args.signoff_out:
        design = read_signoff(Path(args.signoff_out), problems)
    else:
        design = read_flow(Path(args.flow_out), problems)
    rtl_names, design["stall"] = stall_registers(args.rtl, design["registers"])
except ReportError as error:
    print(f"path-groups: FAIL {error}")
    sys.exit(1)

constraints = design["constraints"]
core_period = constraints["clocks"][CORE_CLOCK]
shift = core_period - args.period
for row in design["rows"]:
    if row["source"] == "stall" and instance_of(row["startpoint"]) not in design["stall"]:
        problems.append(f"{row['where']}: traced from {row['startpoint']}, which is no stall register")

# Every path takes the first group whose rule fits
members = {group: {"setup": [], "hold": []} for group in GROUPS}
for row in design["rows"]:
    group = classify(row, design)
    if group is None:
        problems.append(f"{row['where']}: no group fits {row['startpoint']} ({row['launch']}) to "
                        f"{row['endpoint']} ({row['capture']})")
        continue
    row["group"] = group
    if row["side"] == "setup":
        row["projected"] = projected(row, constraints, shift, problems)
    members[group][row["side"]].append(row)

lines = [f"path groups of mode {MODE}, {design['source']}"]
lines += [f"  {check}" for check in design["checks"]]
if design.get("scenes"):
    lines.append("  every scene, setup and hold worst: " + ", ".join(
        f"{scene} {setup:+.3f} {hold:+.3f}" for scene, (setup, hold) in design["scenes"].items()))
lines.append(f"  {CORE_CLOCK} period {core_period:.3f} ns from {constraints['path'].name}. At {args.period:.3f} ns "
             f"setup slack moves by {-shift:+.3f} ns where {CORE_CLOCK} captures or a max delay of one core "
             f"period bounds the path, and hold is left as it is")
lines.append(f"  {design['clock_note']}")
stall_list = ", ".join(sorted(name.split("$")[0] for name in design["stall"]))
lines.append(f"  stall registers, loaded from output_held as {', '.join(sorted(rtl_names))} in {args.rtl}: "
             f"{len(design['stall'])} in the netlist, {stall_list}")

# Group table
lines.append("")
lines.append(f"{'group':<22} {'setup_ends':>10} {'setup_ns':>9} {f'at_{args.period:.3f}_ns':>12} "
             f"{'hold_ends':>9} {'hold_ns':>9}")
worst_rows = {}
for group in GROUPS:
    figures = []
    for side in ("setup", "hold"):
        rows = members[group][side]
        ends = len({row["endpoint"] for row in rows})
        worst = min(rows, key=lambda row: row["slack"]) if rows else None
        worst_rows[(group, side)] = worst
        figures.append((ends, worst))
    (setup_ends, setup_worst), (hold_ends, hold_worst) = figures
    projections = [row["projected"] for row in members[group]["setup"] if row.get("projected") is not None]
    lines.append(f"{group:<22} {setup_ends:>10} {format_slack(setup_worst and setup_worst['slack']):>9} "
                 f"{format_slack(min(projections) if projections else None):>12} "
                 f"{hold_ends:>9} {format_slack(hold_worst and hold_worst['slack']):>9}")

    if setup_ends == 0:
        problems.append(f"group {group} has no setup endpoint")
    if hold_ends == 0:
        exempt = members[group]["setup"] and all(
            any(exception_matches(exception, row) for exception in constraints["false_holds"])
            for row in members[group]["setup"])
        if not exempt:
            problems.append(f"group {group} has no hold endpoint")

# Worst paths
lines.append("")
lines.append("worst path of each group")
for group in GROUPS:
    for side in ("setup", "hold"):
        row = worst_rows[(group, side)]
        if row is None:
            text = "none, every path of the group has a false hold path" if side == "hold" and \
                members[group]["setup"] else "none"
        else:
            text = f"{row['slack']:+.4f}  {row['startpoint']} -> {row['endpoint']} ({row['role']})"
        lines.append(f"  {group:<22} {side:<6} {text}")

# Traced stall paths
lines.append("")
lines.append("stall registers to enables")
for side in ("setup", "hold"):
    rows = [row for row in design["rows"] if row.get("group") == "stall and enables" and row["side"] == side
            and instance_of(row["startpoint"]) in design["stall"]]
    if rows:
        worst = min(rows, key=lambda row: row["slack"])
        text = (f"{len({row['endpoint'] for row in rows})} enables, worst {worst['slack']:+.4f} ns, "
                f"{worst['startpoint']} -> {worst['endpoint']}")
    else:
        text = "no enable has a path from a stall register among the paths read"
    lines.append(f"  {side:<6} {text}")
if args.signoff_out:
    lines.append("  sign-off gives the worst path of each endpoint only: where an enable's worst path starts "
                 "elsewhere, its stall path has at least that slack and is not seen")
else:
    lines.append(f"  the table also holds the stall registers' own paths to every endpoint that they reach "
                 f"({len([row for row in design['rows'] if row['source'] == 'stall'])} rows), so each enable's "
                 f"stall path is seen even where another path is worse")

# Rules
lines.append("")
lines.append(f"decided by, in the order {', '.join(ORDER)}; the first rule that fits takes the path")
for group in ORDER:
    lines.append(f"  {group:<22} {RULES[group]}")
lines.append("  an endpoint counts in the group of each of its paths read; a path hidden behind a worse one "
             "at the same endpoint counts where that one does")

print("\n".join(lines))
if problems:
    for problem in problems[:40]:
        print(f"path-groups: FAIL {problem}")
    if len(problems) > 40:
        print(f"path-groups: FAIL {len(problems) - 40} more faults")
    sys.exit(1)
print(f"path-groups: PASS, {len(GROUPS)} groups found in {design['source']}")
