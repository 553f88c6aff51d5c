#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer, list the masks that change, and fail
on a change outside the allowed layers or in the placed cells."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

DEFAULT_ALLOWED = "V1,M2,V2,M3,V3,M4,V4,M5"
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
ROUTING_MASK = re.compile(r"^[MV]\d$")
VIA_CELL = re.compile(r"^VIA_")
LISTED_INSTANCES = 20                       # differing instances printed by name


class InputError(Exception):
    pass


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "")
    kit_folder = os.path.join(flow_home, "platforms", "asap7", "KLayout") if flow_home else ""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the revision")
    parser.add_argument("--top", help="top cell of both files (default: the only top cell)")
    parser.add_argument("--allowed", default=DEFAULT_ALLOWED, help="masks that may change (default: %(default)s)")
    parser.add_argument("--out", help="mask list as a reStructuredText file")
    parser.add_argument("--before-name", help="name of the released layout in the list (default: its path)")
    parser.add_argument("--after-name", help="name of the revision in the list (default: its path)")
    parser.add_argument("--lyp", default=os.path.join(kit_folder, "asap7.lyp") if kit_folder else None,
                        help="the kit's layer properties (default: under $FLOW_HOME)")
    parser.add_argument("--lyt", default=os.path.join(kit_folder, "asap7.lyt") if kit_folder else None,
                        help="the kit's technology file, whose LEF/DEF layer map names the rest")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flat", action="store_true", help="compare flat regions instead of deep ones (slower)")
    return parser.parse_args()


# LAYER NAMES
def split_name(text):
    words = re.sub(r"^\s*\d+\s*/\s*\d+", "", text).split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), ""


def read_layer_names(lyp, lyt):
    if not lyp or not lyt:
        raise InputError("no layer map: set FLOW_HOME or give --lyp and --lyt")
    names = {}
    try:
        properties = ElementTree.parse(lyp).getroot()
        technology = ElementTree.parse(lyt).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError("cannot read the layer map: %s" % error)

    for entry in properties.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source and split_name(name)[0]:
            names.setdefault((int(source.group(1)), int(source.group(2))), split_name(name))

    # The layer properties leave a few numbers unnamed (235/0), which the LEF/DEF map names
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            mask, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), (mask, purpose.lower() or "drawing"))
    if not names:
        raise InputError("the layer map %s names no layer" % lyp)
    return names


def mask_order(names):
    order = {}
    for key, (mask, _) in names.items():
        order.setdefault(mask, len(order))
    return order


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError("%s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("%s: cannot read: %s" % (path, error))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError("%s: no cell %s" % (path, top_name))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError("%s: %d top cells (%s), name one with --top"
                             % (path, len(tops), ", ".join(cell.name for cell in tops)))
        top = tops[0]
    if top.is_empty() or top.bbox().empty():
        raise InputError("%s: top cell %s is empty" % (path, top.name))
    return layout, top


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def multiplicity(layout, top):
    """How often each cell below the top appears in the flattened top."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.size()
    return counts


def flat_counts(layout, counts, index):
    shapes = texts = 0
    for cell_index, count in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        if cell_shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        shapes += count * (cell_shapes.size() - cell_texts)
        texts += count * cell_texts
    return shapes, texts


def flat_texts(top, index):
    found = Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def via_cells(layout, names):
    """Cells that the router places as vias: named as such and drawn on metal and cuts alone."""
    found = set()
    keys = layer_keys(layout)
    for cell in layout.each_cell():
        if not VIA_CELL.match(cell.name) or cell.child_instances():
            continue
        drawn = [key for key, index in keys.items() if not cell.shapes(index).is_empty()]
        if all(ROUTING_MASK.match(names.get(key, ("", ""))[0]) for key in drawn):
            found.add(cell.cell_index())
    return found


def placed_instances(layout, top, vias, path):
    named = {}
    unnamed = Counter()
    for instance in top.each_inst():
        if instance.cell_index in vias:
            continue
        placement = (instance.cell.name, str(instance.dcplx_trans))
        if instance.is_regular_array():
            array = instance.cell_inst
            placement += (str(array.a), str(array.b), array.na, array.nb)
        name = instance.property(1)
        if name is None:
            unnamed[placement] += 1
        elif str(name) in named:
            raise InputError("%s: two instances named %s" % (path, name))
        else:
            named[str(name)] = placement
    return named, unnamed


def layers_drawn(layout, cell_name):
    cell = layout.cell(cell_name)
    if cell is None:
        return set()
    return {key for key, index in layer_keys(layout).items() if not cell.bbox(index).empty()}


# COMPARISON
def compare_instances(before, after):
    differ = []
    for name in sorted(set(before[0]) | set(after[0])):
        was = before[0].get(name)
        now = after[0].get(name)
        if was != now:
            differ.append((name, was, now))
    for placement in sorted(set(before[1]) | set(after[1])):
        if before[1][placement] != after[1][placement]:
            differ.append(("(unnamed x%d/x%d)" % (before[1][placement], after[1][placement]),
                           placement, placement))
    return differ


def region(layout, top, index, store):
    if index is None:
        return db.Region()
    if store is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.begin_shapes_rec(index), store)


def compare_layer(key, sides, store):
    (layout_a, top_a, counts_a), (layout_b, top_b, counts_b) = sides
    index_a = layer_keys(layout_a).get(key)
    index_b = layer_keys(layout_b).get(key)
    shapes_a, texts_a = flat_counts(layout_a, counts_a, index_a) if index_a is not None else (0, 0)
    shapes_b, texts_b = flat_counts(layout_b, counts_b, index_b) if index_b is not None else (0, 0)

    # A deep result keeps its pieces apart at cell boundaries, so it is flattened and merged
    # to count the same polygons as a flat comparison
    difference = region(layout_a, top_a, index_a, store) ^ region(layout_b, top_b, index_b, store)
    difference = difference.flatten().merged()
    dbu = layout_a.dbu
    result = {
        "shapes": (shapes_a + texts_a, shapes_b + texts_b),
        "xor_polygons": difference.count(),
        "xor_area": difference.area() * dbu * dbu,
        "xor_box": difference.bbox().to_dtype(dbu) if not difference.is_empty() else None,
        "labels": 0,
    }
    if texts_a or texts_b:
        found_a = flat_texts(top_a, index_a) if texts_a else Counter()
        found_b = flat_texts(top_b, index_b) if texts_b else Counter()
        result["labels"] = sum(((found_a - found_b) + (found_b - found_a)).values())
    return result


# REPORT
def layer_label(key, names):
    mask, purpose = names.get(key, ("", ""))
    if not mask:
        return "unnamed"
    return ("%s %s" % (mask, purpose)).strip()


def format_rows(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def write_rst(path, arguments, top_name, rows, masks, differ, verdict, reasons):
    before_name = arguments.before_name or arguments.before
    after_name = arguments.after_name or arguments.after
    headings = ["Layer", "GDS", "Shapes before", "Shapes after", "XOR polygons", "XOR area (um2)",
                "Labels", "Cells", "Result"]
    table = [headings] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join((cell if cell else "\\-").ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [
        ".. Generated by scripts/mask_list.py from %s and %s; do not edit." % (arguments.before, arguments.after),
        "",
        "Mask list",
        "=========",
        "",
        "We compare %s with %s in the flattened top cell ``%s``, one GDS layer at a time, by an exclusive or "
        "of the merged shapes and by its labels; a layer whose merged shapes are equal keeps its mask, "
        "whatever its number of shapes. A layer is also counted as changed "
        "where a placed cell that draws on it differs in master or place. The masks that may change are %s."
        % (after_name, before_name, top_name, ", ".join(arguments.allowed_list)),
        "",
        "Masks to make again: %s." % (", ".join(masks) if masks else "none"),
        "",
        rule,
        line(headings),
        rule,
    ]
    text += [line(row) for row in table[1:]]
    text += [rule, ""]
    if differ:
        text += ["Placed cells that differ (%d):" % len(differ), ""]
        for name, was, now in differ[:LISTED_INSTANCES]:
            text.append("- ``%s``: %s, then %s" % (name, "``%s``" % " ".join(map(str, was)) if was else "absent",
                                                  "``%s``" % " ".join(map(str, now)) if now else "absent"))
        if len(differ) > LISTED_INSTANCES:
            text.append("- and %d more" % (len(differ) - LISTED_INSTANCES))
        text.append("")
    text.append("Result: %s%s" % (verdict, " (%s)" % "; ".join(reasons) if reasons else ""))
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    started = time.time()
    arguments = parse_arguments()
    names = read_layer_names(arguments.lyp, arguments.lyt)
    known_masks = {mask for mask, _ in names.values()}
    arguments.allowed_list = [mask.strip() for mask in arguments.allowed.split(",") if mask.strip()]
    unknown = [mask for mask in arguments.allowed_list if mask not in known_masks]
    if unknown:
        raise InputError("--allowed names masks that the layer map lacks: %s" % ", ".join(unknown))
    allowed = set(arguments.allowed_list)

    layout_a, top_a = read_layout(arguments.before, arguments.top)
    layout_b, top_b = read_layout(arguments.after, arguments.top)
    if layout_a.dbu != layout_b.dbu:
        raise InputError("database units differ: %g um and %g um" % (layout_a.dbu, layout_b.dbu))
    print("mask_list: read %s and %s in %.0f s" % (arguments.before, arguments.after, time.time() - started))

    # PLACED CELLS
    before = placed_instances(layout_a, top_a, via_cells(layout_a, names), arguments.before)
    after = placed_instances(layout_b, top_b, via_cells(layout_b, names), arguments.after)
    if not before[0] and not before[1]:
        raise InputError("%s: the top cell places no cell" % arguments.before)
    differ = compare_instances(before, after)
    moved_layers = Counter()
    for name, was, now in differ:
        drawn = set()
        if was:
            drawn |= layers_drawn(layout_a, was[0])
        if now:
            drawn |= layers_drawn(layout_b, now[0])
        for key in drawn:
            moved_layers[key] += 1

    # LAYERS
    store = None
    if not arguments.flat:
        store = db.DeepShapeStore()
        store.threads = arguments.threads
    sides = ((layout_a, top_a, multiplicity(layout_a, top_a)), (layout_b, top_b, multiplicity(layout_b, top_b)))
    order = mask_order(names)
    keys = sorted(set(layer_keys(layout_a)) | set(layer_keys(layout_b)),
                  key=lambda key: (order.get(names.get(key, ("",))[0], len(order)), key))
    headings = ["layer", "gds", "before", "after", "xor_polygons", "xor_area_um2", "labels", "cells", "result",
                "xor_bbox_um"]
    rows = []
    changed_masks = []
    failures = []
    for key in keys:
        result = compare_layer(key, sides, store)
        mask = names.get(key, ("", ""))[0]
        # A mask is the union of a layer's shapes, so shapes that only overlap what was drawn
        # already (a new via's M1 pad on a cell's M1 pin) leave it as it was; the counts are
        # still printed.
        changed = result["xor_polygons"] > 0 or result["labels"] > 0 or moved_layers[key] > 0
        verdict = "same"
        if not changed and result["shapes"][0] != result["shapes"][1]:
            verdict = "same drawing, %+d shapes" % (result["shapes"][1] - result["shapes"][0])
        if changed:
            verdict = "changed" if mask in allowed else "changed, not allowed"
            mask_name = mask or "%d/%d" % key
            if mask_name not in changed_masks:
                changed_masks.append(mask_name)
            if mask not in allowed:
                failures.append("%s (%d/%d)" % (layer_label(key, names), key[0], key[1]))
        rows.append([layer_label(key, names), "%d/%d" % key, result["shapes"][0], result["shapes"][1],
                     result["xor_polygons"], "%.4f" % result["xor_area"], result["labels"], moved_layers[key],
                     verdict])
        if result["xor_box"] is not None:
            rows[-1].append(str(result["xor_box"]))
    for line in format_rows([headings] + [row + [""] * (len(headings) - len(row)) for row in rows]):
        print(line)

    print("placed cells: %d named, %d unnamed in %s; %d named, %d unnamed in %s"
          % (len(before[0]), sum(before[1].values()), arguments.before,
             len(after[0]), sum(after[1].values()), arguments.after))
    for name, was, now in differ[:LISTED_INSTANCES]:
        print("  differs: %s: %s -> %s" % (name, " ".join(map(str, was)) if was else "absent",
                                           " ".join(map(str, now)) if now else "absent"))
    if len(differ) > LISTED_INSTANCES:
        print("  and %d more" % (len(differ) - LISTED_INSTANCES))

    # VERDICT
    reasons = []
    if top_a.name != top_b.name:
        reasons.append("top cells %s and %s" % (top_a.name, top_b.name))
    if failures:
        reasons.append("layers outside %s changed: %s" % (arguments.allowed, ", ".join(failures)))
    if differ:
        reasons.append("%d placed cells differ in master or place" % len(differ))
    verdict = "FAIL" if reasons else "PASS"
    if arguments.out:
        write_rst(arguments.out, arguments, top_a.name, [row[:9] for row in rows], changed_masks, differ,
                  verdict, reasons)
        print("mask list written to %s" % arguments.out)
    print("masks changed: %s" % (", ".join(changed_masks) if changed_masks else "none"))
    print("mask_list: %s%s in %.0f s" % (verdict, ": " + "; ".join(reasons) if reasons else "",
                                           time.time() - started))
    return 1 if reasons else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print("mask_list: FAIL, cannot compare: %s" % error)
        sys.exit(2)
    except Exception as error:                  # a crash must never read as a pass
        print("mask_list: FAIL, cannot compare: %s: %s" % (type(error).__name__, error))
        sys.exit(2)
