#!/usr/bin/env python3
"""Compare two GDS files of che layer by layer and list the layers that change."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change may touch the masks of Metal1 to Metal5 and Via1 to Via4.
# Besides the drawing, the datatypes that belong to a mask or only annotate it
# may change too: pin, label and text, and the metal filler, which is drawn on
# the same mask. Any other datatype on these layers (nofill, slit, boundary,
# OPC and the like) and every other layer must stay as it was.
METAL_MASKS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")
METAL_PURPOSES = ("drawing", "pin", "label", "text", "filler")


def read_layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise RuntimeError("cannot read %s: no such file" % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def flat_counts(layout, top):
    """Shapes and texts per layer as if the top cell were flat, from the instance counts of each cell."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    texts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        for index, count in placements.items():
            shapes = layout.cell(index).shapes(layer_index)
            if shapes.is_empty():
                continue
            counts[key] = counts.get(key, 0) + count * shapes.size()
            labels = sum(1 for _ in shapes.each(db.Shapes.STexts))
            if labels:
                texts[key] = texts.get(key, 0) + count * labels
    return counts, texts


def text_spots(layout, top, layer_index):
    """Every text of the flattened layer as a box of 2 x 2 database units at its origin."""
    if layer_index is None:
        return db.Region()
    return db.Texts(layout.begin_shapes(top, layer_index)).polygons(1)


def top_labels(top, layer_index):
    if layer_index is None:
        return {}
    return {(shape.text.x, shape.text.y): shape.text.string for shape in top.shapes(layer_index).each(db.Shapes.STexts)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the base revision")
    parser.add_argument("after", help="GDS of the changed revision")
    parser.add_argument("--layers", required=True, help="layer properties of the kit (.lyp)")
    parser.add_argument("--report", help="write the table here as well")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    args = parser.parse_args()
    started = time.time()

    names = read_layer_names(args.layers)
    allowed = {key for key, name in names.items()
               if name.split(".")[0] in METAL_MASKS and name.split(".")[-1] in METAL_PURPOSES}
    if len(allowed) < len(METAL_MASKS):
        raise RuntimeError("%s names only %d of the metal and via layers" % (args.layers, len(allowed)))

    before, before_top = read_gds(args.before)
    after, after_top = read_gds(args.after)
    if abs(before.dbu - after.dbu) > 1e-9:
        raise RuntimeError("database units differ: %g and %g um" % (before.dbu, after.dbu))
    before_counts, before_text_counts = flat_counts(before, before_top)
    after_counts, after_text_counts = flat_counts(after, after_top)
    keys = sorted(set(before_counts) | set(after_counts))
    read_seconds = time.time() - started

    # XOR of the flattened top cells, tile by tile
    def layer_of(layout, key):
        index = layout.find_layer(db.LayerInfo(*key))
        return index if index is not None and index >= 0 else None

    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    differences = {}
    empty = db.Layout()
    empty_top = empty.create_cell("empty")
    empty_layer = empty.layer(db.LayerInfo(0, 0))
    for number, key in enumerate(keys):
        for side, layout, top in (("a", before, before_top), ("b", after, after_top)):
            index = layer_of(layout, key)
            if index is None:
                processor.input("%s%d" % (side, number), empty.begin_shapes(empty_top, empty_layer))
            else:
                processor.input("%s%d" % (side, number), layout.begin_shapes(top, index))
        differences[key] = db.Region()
        processor.output("x%d" % number, differences[key])
        processor.queue("_output(x{0}, _tile & (a{0} ^ b{0}))".format(number))
    processor.execute("mask comparison")
    xor_seconds = time.time() - started - read_seconds

    rows = []
    failed = []
    for key in keys:
        region = differences[key].merged()
        changed = region.count()
        area = region.area() * before.dbu * before.dbu
        before_index = layer_of(before, key)
        after_index = layer_of(after, key)
        # Texts of the cells and SRAMs move only with their instances, so they
        # are compared by place. The top cell's own labels, the ports', are
        # compared by string too. A flat walk visits every shape of the layer,
        # so only layers that hold texts are walked.
        changed_texts = 0
        if key in before_text_counts or key in after_text_counts:
            spots = text_spots(before, before_top, before_index) ^ text_spots(after, after_top, after_index)
            before_labels = top_labels(before_top, before_index)
            after_labels = top_labels(after_top, after_index)
            renamed = sum(1 for spot, string in before_labels.items() if after_labels.get(spot, string) != string)
            changed_texts = spots.count() + renamed
        if not changed and not changed_texts:
            continue
        verdict = "allowed" if key in allowed else "FAIL"
        if key not in allowed:
            failed.append(names.get(key, "%d/%d" % key))
        rows.append((names.get(key, "unnamed"), "%d/%d" % key, before_counts.get(key, 0), after_counts.get(key, 0),
                     changed, area, changed_texts, verdict))

    lines = ["Masks of %s against %s" % (args.after, args.before), ""]
    header = ("layer", "gds", "shapes before", "shapes after", "xor polygons", "xor area um2", "texts differ", "")
    widths = (20, 7, 14, 14, 13, 13, 12, 7)
    lines.append("  ".join(word.ljust(width) if column < 2 else word.rjust(width)
                           for column, (word, width) in enumerate(zip(header, widths))).rstrip())
    for name, gds, count_before, count_after, changed, area, changed_texts, verdict in rows:
        lines.append("%-20s  %-7s  %14d  %14d  %13d  %13.3f  %12d  %s"
                     % (name, gds, count_before, count_after, changed, area, changed_texts, verdict))
    if not rows:
        lines.append("no layer differs")
    lines.append("")
    lines.append("%d layers compared, %d differ, %d outside Metal1 to Metal5 and Via1 to Via4"
                 % (len(keys), len(rows), len(failed)))
    lines.append("run time %.0f s (reading and counting %.0f s, XOR in %.0f um tiles on %d threads %.0f s)"
                 % (time.time() - started, read_seconds, args.tile, args.threads, xor_seconds))
    if failed:
        lines.append("MASKS FAIL: %s change" % ", ".join(failed))
    else:
        lines.append("MASKS PASS: metal and via masks only")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("MASKS FAIL: the comparison could not run: %s: %s" % (type(error).__name__, error), flush=True)
        sys.exit(2)
