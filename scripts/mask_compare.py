#!/usr/bin/env python3
# ============================================================================
# mask_compare.py
# Layer by layer comparison of two GDS layouts
# ============================================================================

import argparse
import fnmatch
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"mask_compare: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
def read_layer_names(paths):
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read layer map {path}: {error}")
        found = 0

        # layer properties: "19 / 0 M1 drawing" from source 19/0
        for entry in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
            if source and label:
                names.setdefault((int(source.group(1)), int(source.group(2))), label)
                found += 1

        # technology layer map: 'M1 : 19/0'
        for entry in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", entry.text or ""):
                names.setdefault((int(layer), int(datatype)), name.strip())
                found += 1

        if not found:
            fail(f"no layers named in {path}")
    return names


# ----------------------------------------------------------------------------
# Layout reading
# ----------------------------------------------------------------------------
def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def used_layers(layout, top):
    layers = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def top_texts(top, index):
    if index is None:
        return set()
    return {(shape.text.string, shape.text.x, shape.text.y) for shape in top.shapes(index).each(db.Shapes.STexts)}


def flat_counts(layout, top, index):
    if index is None:
        return 0, 0
    return db.Region(top.begin_shapes_rec(index)).count(), db.Texts(top.begin_shapes_rec(index)).count()


# ----------------------------------------------------------------------------
# Flat comparison of one layer
# ----------------------------------------------------------------------------
def flat_xor(base, revised, index_base, index_revised, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = base[0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    empty = db.RecursiveShapeIterator(base[0], base[1], [])
    processor.input("a", base[0].begin_shapes(base[1], index_base) if index_base is not None else empty)
    processor.input("b", revised[0].begin_shapes(revised[1], index_revised) if index_revised is not None else empty)
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute("mask XOR")

    # Tiles clip the result, so merging joins the pieces again.
    difference.merge()
    return difference


# ----------------------------------------------------------------------------
# Subcell comparison
# ----------------------------------------------------------------------------
def cell_content(layout, cell):
    content = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = layout.get_info(index)
        texts = sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
        content[(info.layer, info.datatype)] = (db.Region(shapes), texts)
    placements = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        placements.append(f"{instance.cell.name} {array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}")
    return content, sorted(placements)


def compare_cells(base, revised):
    def names(layout, top):
        return {layout.cell(index).name for index in top.called_cells()}

    base_names = names(*base)
    revised_names = names(*revised)
    differences = []
    for name in sorted(base_names - revised_names):
        differences.append(f"{name} only in the base")
    for name in sorted(revised_names - base_names):
        differences.append(f"{name} only in the revision")
    for name in sorted(base_names & revised_names):
        base_shapes, base_placements = cell_content(base[0], base[0].cell(name))
        revised_shapes, revised_placements = cell_content(revised[0], revised[0].cell(name))
        changed = []
        for key in sorted(set(base_shapes) | set(revised_shapes)):
            region_base, texts_base = base_shapes.get(key, (db.Region(), []))
            region_revised, texts_revised = revised_shapes.get(key, (db.Region(), []))
            if not (region_base ^ region_revised).is_empty() or texts_base != texts_revised:
                changed.append(f"{key[0]}/{key[1]}")
        if base_placements != revised_placements:
            changed.append("instances")
        if changed:
            differences.append(f"{name} differs on {' '.join(changed)}")
    return len(base_names | revised_names), differences


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", action="append", required=True, help=".lyp or .lyt file")
    parser.add_argument("--allow", nargs="+", default=None, help="name patterns of the layers that may change")
    parser.add_argument("--same-cells", action="store_true", help="fail where a subcell differs")
    parser.add_argument("--tile", type=float, default=100.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    names = read_layer_names(args.layer_map)
    base = read_layout(args.base, args.top)
    revised = read_layout(args.revised, args.top)
    if abs(base[0].dbu - revised[0].dbu) > 1e-12:
        fail(f"database units differ: {base[0].dbu} and {revised[0].dbu}")
    dbu = base[0].dbu

    base_layers = used_layers(*base)
    revised_layers = used_layers(*revised)
    rows = []
    changed = []
    unchanged = []
    window = db.Box()
    for key in sorted(set(base_layers) | set(revised_layers)):
        index_base = base_layers.get(key)
        index_revised = revised_layers.get(key)
        difference = flat_xor(base, revised, index_base, index_revised, args.tile, args.threads)

        # Labels below the top are compared cell by cell further down.
        label_changes = len(top_texts(base[1], index_base) ^ top_texts(revised[1], index_revised))
        counts_base = flat_counts(*base, index_base)
        counts_revised = flat_counts(*revised, index_revised)
        name = names.get(key, "unknown")
        layer = f"{key[0]}/{key[1]}"
        window += difference.bbox()
        rows.append((layer, name, counts_base[0], counts_revised[0], counts_base[1], counts_revised[1],
                     difference.count(), difference.area() * dbu * dbu, label_changes))
        if difference.is_empty() and not label_changes and counts_base[1] == counts_revised[1]:
            unchanged.append(f"{name} ({layer})")
        else:
            changed.append((name, layer))

    cell_total, cell_differences = compare_cells(base, revised)
    elapsed = time.time() - start

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    faults = []
    if args.allow is not None:
        for name, layer in changed:
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow):
                faults.append(f"{name} ({layer}) is not an allowed layer")
    if args.same_cells and cell_differences:
        faults.append(f"{len(cell_differences)} subcells differ")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    lines = [
        f"Mask comparison of {args.top}, generated by scripts/mask_compare.py",
        "",
        f"base        {args.base}",
        f"revised     {args.revised}",
        f"layer map   {' '.join(args.layer_map)}",
        f"method      flat XOR of the whole top cell, {args.tile:g} um tiles, {args.threads} threads, {elapsed:.0f} s",
        f"allowed     {' '.join(args.allow) if args.allow is not None else 'any layer'}",
        "",
        f"{'layer':<8} {'name':<16} {'base shapes':>12} {'revised shapes':>15} {'base labels':>12} "
        f"{'revised labels':>15} {'XOR polygons':>13} {'XOR area um2':>13} {'top labels changed':>19}",
    ]
    for layer, name, count_base, count_revised, labels_base, labels_revised, polygons, area, labels in rows:
        lines.append(f"{layer:<8} {name:<16} {count_base:>12} {count_revised:>15} {labels_base:>12} "
                     f"{labels_revised:>15} {polygons:>13} {area:>13.6f} {labels:>19}")
    lines.append("")
    if not window.empty():
        lines.append("geometry changes lie within {:.3f} {:.3f} {:.3f} {:.3f} um".format(*(
            value * dbu for value in (window.left, window.bottom, window.right, window.top))))
    lines.append(f"subcells: {cell_total} compared by name, "
                 + (f"{len(cell_differences)} differ" if cell_differences else "all identical"))
    lines.extend(f"  {difference}" for difference in cell_differences)
    summary = [
        "changed masks: " + (" ".join(f"{name} ({layer})" for name, layer in changed) or "none"),
        "unchanged layers: " + (" ".join(unchanged) or "none"),
        "subcells: " + (f"{len(cell_differences)} of {cell_total} differ" if cell_differences
                        else f"{cell_total} identical"),
        "result: " + ("FAIL, " + "; ".join(faults) if faults else "PASS"),
    ]
    lines.extend(summary)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
