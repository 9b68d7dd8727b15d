# ==============================================================================
# mask_changes.py : per-layer XOR of two GDS files and masks to re-spin
# ==============================================================================

import argparse
import array
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import numpy

# Metal and via layers from the bottom up. The top metals and their vias carry
# the chip's grid and taps, and Metal5 shares the grid with the macro read
# bits, so a metal-only change may reach Metal5 and Via4 only where it says so.
STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
NEVER = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
ON_REQUEST = {"Via4", "Metal5"}
ROUTING = set(STACK) - NEVER - ON_REQUEST


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The KLayout layer properties name each source as LAYER.PURPOSE
def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer map {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (properties.findtext("source") or "").strip())
        name = (properties.findtext("name") or "").strip()
        if not match or "." not in name:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if key in names and names[key] != tuple(name.split(".", 1)):
            raise CompareError(f"layer map {path}: {key[0]}/{key[1]} is both {'.'.join(names[key])} and {name}")
        names[key] = tuple(name.split(".", 1))
    if not names:
        raise CompareError(f"layer map {path}: no LAYER.PURPOSE entries")
    return names


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CompareError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path}: {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_index(layout, key):
    found = layout.find_layer(key[0], key[1])
    return layout.layer(key[0], key[1]) if found is None else found


# ------------------------------------------------------------------------------
# Comparison of one (layer, datatype)
# ------------------------------------------------------------------------------

def has_texts(layout, layer):
    for cell in layout.each_cell():
        for _ in cell.shapes(layer).each(db.Shapes.STexts):
            return True
    return False


def text_rows(layout, top, layer, strings):
    rows = array.array("q")
    if not has_texts(layout, layer):
        return numpy.zeros((0, 3), dtype=numpy.int64)
    for text in db.Texts(layout.begin_shapes(top, layer)).each():
        rows.extend((strings.setdefault(text.string, len(strings)), text.x, text.y))
    return numpy.frombuffer(rows, dtype=numpy.int64).reshape(-1, 3)


# Texts found in one file and not at the same place with the same string in
# the other, counted as a multiset
def unmatched_texts(before, after):
    if len(before) == 0 and len(after) == 0:
        return 0
    unique, inverse = numpy.unique(numpy.concatenate((before, after)), axis=0, return_inverse=True)
    inverse = inverse.reshape(-1)
    count_before = numpy.bincount(inverse[:len(before)], minlength=len(unique))
    count_after = numpy.bincount(inverse[len(before):], minlength=len(unique))
    return int(numpy.abs(count_before - count_after).sum())


def compare_layer(before, after, key, threads):
    layout_before, top_before = before
    layout_after, top_after = after
    layer_before = layer_index(layout_before, key)
    layer_after = layer_index(layout_after, key)

    store = db.DeepShapeStore()
    store.threads = threads
    region_before = db.Region(layout_before.begin_shapes(top_before, layer_before), store)
    region_after = db.Region(layout_after.begin_shapes(top_after, layer_after), store)
    difference = region_before ^ region_after

    strings = {}
    texts_before = text_rows(layout_before, top_before, layer_before, strings)
    texts_after = text_rows(layout_after, top_after, layer_after, strings)

    return {
        "before": region_before.count() + len(texts_before),
        "after": region_after.count() + len(texts_after),
        "xor_area": difference.area(),
        "xor_empty": difference.is_empty(),
        "texts": unmatched_texts(texts_before, texts_after),
    }


def verdict(name, changed, allowed):
    if not changed:
        return "unchanged"
    if name in ROUTING or (name in ON_REQUEST and name in allowed):
        return "changed"
    return "FORBIDDEN"


def stack_order(name):
    return STACK.index(name) if name in STACK else len(STACK)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def write_report(path, args, header, rows, masks, faults):
    lines = [f"mask-changes: {args.before} against {args.after}"]
    lines += header
    lines.append(f"allowed:  {' '.join(sorted(args.allow, key=stack_order)) or 'none'} beyond Metal1 to Metal4 and Via1 to Via3")
    lines.append("")
    lines.append("Every datatype of a layer (drawing 0, pin 2, text 25 and the rest) counts to that")
    lines.append("layer's mask. Shapes are compared as the XOR of their merged regions, flattened from")
    lines.append("the top cell, and texts by string and place. A shape count that differs with an empty")
    lines.append("XOR means redundant shapes only, so the mask is unchanged.")
    lines.append("")
    if rows:
        lines.append(f"{'layer':<9} {'name':<12} {'purpose':<10} {'before':>10} {'after':>10} {'xor_um2':>16} {'texts':>7}  verdict")
        for row in rows:
            lines.append(f"{row['key'][0]:>3}/{row['key'][1]:<5} {row['name']:<12} {row['purpose']:<10} {row['before']:>10} "
                         f"{row['after']:>10} {row['xor_um2']:>16.6f} {row['texts']:>7}  {row['verdict']}")
        lines.append("")
    if masks is not None:
        lines.append(f"masks: {' '.join(masks) if masks else 'none'}")
    for fault in faults:
        lines.append(f"fault: {fault}")
    lines.append(f"mask-changes: {'FAIL' if faults else 'PASS'}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the released layout")
parser.add_argument("--after", required=True, help="GDS of the changed layout")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--allow", default="", help="comma-separated list of Metal5 and Via4 that may change")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True, help="report file")
args = parser.parse_args()

args.allow = {name for name in args.allow.replace(",", " ").split()}
if args.allow - ON_REQUEST:
    parser.error(f"--allow takes only {' and '.join(sorted(ON_REQUEST))}, not {' '.join(sorted(args.allow - ON_REQUEST))}")

start = time.time()
faults = []
header = []
rows = []
masks = None

try:
    layer_names = read_layer_map(args.layers)
    before = read_gds(args.before)
    after = read_gds(args.after)
    header.append(f"top:      {before[1].name} and {after[1].name}")
    if before[1].name != after[1].name:
        faults.append(f"top cell {before[1].name} of the release is named {after[1].name} in the change")
    header.append(f"layers:   {args.layers}")
    if abs(before[0].dbu - after[0].dbu) > 1e-12:
        raise CompareError(f"database units differ ({before[0].dbu} and {after[0].dbu} um)")
    dbu = before[0].dbu

    # Every (layer, datatype) of either file
    keys = set()
    for layout, _ in (before, after):
        for info in layout.layer_infos():
            keys.add((info.layer, info.datatype))
    unnamed = sorted(key for key in keys if key not in layer_names)
    for key in unnamed:
        faults.append(f"{key[0]}/{key[1]} is not in the layer map, so its mask is unknown")

    changed = set()
    for key in sorted(keys, key=lambda key: (stack_order(layer_names.get(key, ("",))[0]), key)):
        name, purpose = layer_names.get(key, ("unknown", "unknown"))
        figures = compare_layer(before, after, key, args.threads)
        is_changed = not figures["xor_empty"] or figures["texts"] > 0
        row = {
            "key": key,
            "name": name,
            "purpose": purpose,
            "before": figures["before"],
            "after": figures["after"],
            "xor_um2": figures["xor_area"] * dbu * dbu,
            "texts": figures["texts"],
            "verdict": verdict(name, is_changed, args.allow) if key not in unnamed else ("FORBIDDEN" if is_changed else "unmapped"),
        }
        rows.append(row)
        print(f"mask-changes: {key[0]}/{key[1]} {name}.{purpose} {row['verdict']} after {time.time() - start:.0f} s", flush=True)
        if is_changed:
            changed.add(name if key not in unnamed else f"{key[0]}/{key[1]}")
        if row["verdict"] == "FORBIDDEN" and key not in unnamed:
            reason = "never changes" if name in NEVER else "is not in --allow" if name in ON_REQUEST else "is not a metal or via layer"
            faults.append(f"{key[0]}/{key[1]} {name}.{purpose} changed, and {name} {reason}")

    masks = sorted(changed, key=lambda name: (stack_order(name), name))
except CompareError as error:
    faults.append(str(error))

peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
try:
    lines = write_report(args.out, args, header, rows, masks, faults)
except OSError as error:
    print(f"mask-changes: report {args.out}: {error}")
    sys.exit(1)

for line in lines:
    if line.startswith(("masks:", "fault:", "mask-changes: PASS", "mask-changes: FAIL")):
        print(line)
print(f"mask-changes: {len(rows)} layers in {time.time() - start:.0f} s, peak {peak:.0f} MB, report in {args.out}")
sys.exit(1 if faults else 0)
