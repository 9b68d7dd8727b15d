# ==============================================================================
# def_nets.py : splice and comparison of DEF net wiring
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|GROUPS|REGIONS|NONDEFAULTRULES)\s+(\d+)\s*;")
ENTRY = re.compile(r"^\s*-\s+(\S+)")


def read_def(path):
    """Lines outside the sections, and each section as a header and entries."""
    lines = Path(path).read_text().splitlines(keepends=True)
    parts = []
    index = 0
    while index < len(lines):
        match = SECTION.match(lines[index])
        if not match:
            parts.append(("line", lines[index]))
            index += 1
            continue
        name = match.group(1)
        entries = []
        index += 1
        current = None
        while index < len(lines) and not lines[index].startswith(f"END {name}"):
            line = lines[index]
            start = ENTRY.match(line)
            if start and current is None:
                current = [start.group(1), [line]]
            elif current is not None:
                current[1].append(line)
            else:
                sys.exit(f"def_nets: {path}: line {index + 1} stands outside an entry of {name}")
            if current is not None and line.rstrip().endswith(";"):
                entries.append((current[0], "".join(current[1])))
                current = None
            index += 1
        if index == len(lines) or current is not None:
            sys.exit(f"def_nets: {path}: section {name} does not end")
        if len(entries) != int(match.group(2)):
            sys.exit(f"def_nets: {path}: {name} declares {match.group(2)} entries and holds {len(entries)}")
        parts.append(("section", name, entries))
        index += 1
    return parts


def section(parts, name):
    for part in parts:
        if part[0] == "section" and part[1] == name:
            return part[2]
    sys.exit(f"def_nets: no {name} section")


def write_def(parts, path):
    with open(path, "w") as output:
        for part in parts:
            if part[0] == "line":
                output.write(part[1])
                continue
            name, entries = part[1], part[2]
            output.write(f"{name} {len(entries)} ;\n")
            for _, text in entries:
                output.write(text)
            output.write(f"END {name}\n")


def read_touched(path):
    touched = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "touched":
            touched[fields[1]] = fields[2]
    if not touched:
        sys.exit(f"def_nets: {path} names no touched net")
    return touched


def splice(arguments):
    start = read_def(arguments.start)
    scratch = section(read_def(arguments.scratch), "NETS")
    touched = read_touched(arguments.nets)
    routed = {name: text for name, text in scratch if name in touched}
    missing = sorted(set(touched) - set(routed))
    if missing:
        sys.exit(f"def_nets: the scratch DEF lacks {', '.join(missing)}")

    nets = section(start, "NETS")
    names = {name for name, _ in nets}
    for name, kind in touched.items():
        if (kind == "new") == (name in names):
            sys.exit(f"def_nets: net {name} is {kind}, but the start {'lacks' if kind == 'old' else 'holds'} it")
    spliced = [(name, routed.get(name, text)) for name, text in nets]
    spliced += [(name, routed[name]) for name in sorted(touched) if touched[name] == "new"]
    nets[:] = spliced
    write_def(start, arguments.out)
    print(f"def_nets: {len(touched)} nets spliced into {arguments.out} "
          f"({sum(kind == 'new' for kind in touched.values())} new)")


def compare(arguments):
    before = read_def(arguments.before)
    after = read_def(arguments.after)
    touched = read_touched(arguments.nets)
    faults = []

    # Everything outside the nets stands as it was, line for line
    outside_before = [part for part in before if not (part[0] == "section" and part[1] == "NETS")]
    outside_after = [part for part in after if not (part[0] == "section" and part[1] == "NETS")]
    kinds = lambda parts: [part[0] if part[0] == "line" else part[1] for part in parts]
    if kinds(outside_before) != kinds(outside_after):
        faults.append("the sections differ in order or kind")
    else:
        for first, second in zip(outside_before, outside_after):
            if first[0] == "line":
                if first[1] != second[1] and not first[1].startswith("#"):
                    faults.append(f"line '{first[1].strip()}' became '{second[1].strip()}'")
                continue
            entries_before, entries_after = dict(first[2]), dict(second[2])
            for name in sorted(set(entries_before) | set(entries_after)):
                if entries_before.get(name) != entries_after.get(name):
                    faults.append(f"{first[1]} entry {name} differs")

    nets_before = dict(section(before, "NETS"))
    nets_after = dict(section(after, "NETS"))
    changed = []
    for name in sorted(set(nets_before) | set(nets_after)):
        if nets_before.get(name) == nets_after.get(name):
            continue
        if name in touched:
            changed.append(name)
        elif name not in nets_after:
            faults.append(f"net {name} is missing")
        elif name not in nets_before:
            faults.append(f"net {name} is new and not in the change")
        else:
            faults.append(f"net {name} has other wires or pins")

    with open(arguments.out, "w") as report:
        report.write(f"{'before':<24} {arguments.before}\n{'after':<24} {arguments.after}\n\n")
        report.write(f"{'nets_before':<24} {len(nets_before)}\n{'nets_after':<24} {len(nets_after)}\n")
        report.write(f"{'nets_touched':<24} {len(touched)}\n{'touched_changed':<24} {len(changed)}\n")
        report.write(f"{'other_differences':<24} {len(faults)}\n\n")
        for name in changed:
            report.write(f"changed  {name}\n")
        for fault in faults:
            report.write(f"FAIL     {fault}\n")
    for fault in faults[:50]:
        print(f"def-compare: {fault}")
    if faults:
        print(f"def-compare: FAIL, {len(faults)} differences outside the change, report {arguments.out}")
        sys.exit(1)
    print(f"def-compare: PASS, {len(changed)} touched nets changed and nothing else, report {arguments.out}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("splice")
command.add_argument("--start", required=True)
command.add_argument("--scratch", required=True)
command.add_argument("--nets", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=splice)
command = commands.add_parser("compare")
command.add_argument("--before", required=True)
command.add_argument("--after", required=True)
command.add_argument("--nets", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=compare)
arguments = parser.parse_args()
arguments.run(arguments)
