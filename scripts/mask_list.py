#!/usr/bin/env python3
import argparse
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

ROUTING = re.compile(r"(M[1-9]|V[0-8])$")
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
THREADS = 4
TILE = 40.0


class Refused(Exception):
    pass


# KIT TABLE
def kit_table(lyp):
    # Entries read '30 / 2 M3 label' with the source '30/2@1'. The numbers are taken from the
    # source, and the last word of the name is the purpose when it is one of the kit's purposes.
    if not lyp.is_file():
        raise Refused(f"kit table {lyp}: missing")
    try:
        root = ElementTree.parse(lyp).getroot()
    except ElementTree.ParseError as error:
        raise Refused(f"kit table {lyp}: not parsed ({error})")
    table = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not source:
            continue
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        purpose = ""
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            purpose = words.pop().lower()
        table[(int(source.group(1)), int(source.group(2)))] = (" ".join(words), purpose)

    drawn = {name for name, purpose in table.values() if purpose == "drawing"}
    routing = [f"M{number}" for number in range(1, 10)] + [f"V{number}" for number in range(0, 9)]
    missing = [name for name in routing if name not in drawn]
    if missing:
        raise Refused(f"kit table {lyp}: no drawing entry for {', '.join(missing)}")
    return table


def layer_numbers(text):
    found = re.fullmatch(r"(\d+)/(\d+)", text.strip())
    if not found:
        raise Refused(f"--not-masks: '{text}' is not LAYER/DATATYPE")
    return int(found.group(1)), int(found.group(2))


# LAYOUTS
def read_layout(role, path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Refused(f"{role} {path}: not read ({str(error).splitlines()[0]})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Refused(f"{role} {path}: no cell {top_name}")
        return layout, top, labels(layout, top)
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise Refused(f"{role} {path}: {len(tops)} top cells ({names}), give --top")
    return layout, tops[0], labels(layout, tops[0])


def labels(layout, top):
    found = {}
    iterator = db.RecursiveShapeIterator(layout, top, layout.layer_indexes())
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        info = layout.get_info(iterator.layer())
        text = iterator.shape().text.transformed(iterator.trans())
        found.setdefault((info.layer, info.datatype), Counter())[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def shapes(top, index):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# COMPARISON
# The XOR runs flat in tiles of 40 um on four threads. Deep mode across the two layouts was slower
# on the 1.2 block (281 s against 228 s), and it splits large polygons, so its counts are no shape counts.
def exclusive(base, eco, dbu):
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.dbu = dbu
    processor.input("base", base)
    processor.input("eco", eco)
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ eco)")
    processor.execute("mask_list")
    return difference


def compare(base, eco, key):
    (base_layout, base_top, base_texts), (eco_layout, eco_top, eco_texts) = base, eco
    base_index = base_layout.find_layer(*key)
    eco_index = eco_layout.find_layer(*key)
    base_region = shapes(base_top, base_index)
    eco_region = shapes(eco_top, eco_index)
    difference = exclusive(base_region, eco_region, base_layout.dbu)
    base_labels = base_texts.get(key, Counter())
    eco_labels = eco_texts.get(key, Counter())

    label_changes = (base_labels - eco_labels) + (eco_labels - base_labels)
    dbu = base_layout.dbu
    result = {
        "base": base_region.count() + sum(base_labels.values()),
        "eco": eco_region.count() + sum(eco_labels.values()),
        "area": difference.area() * dbu * dbu,
        "labels": sum(label_changes.values()),
        "where": "",
    }
    if not difference.is_empty():
        box = difference.bbox().to_dtype(dbu)
        result["where"] = f"within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
    elif label_changes:
        string, x, y = sorted(label_changes)[0]
        result["where"] = f"label '{string}' at ({x * dbu:.3f}, {y * dbu:.3f}) um"
    result["differs"] = bool(result["where"])
    return result


def layer_class(key, table, held, not_masks):
    if key in not_masks:
        return "not a mask"
    if key not in table:
        return "unknown"
    name = table[key][0]
    if name in held:
        return "held"
    return "metal/via" if ROUTING.match(name) else "base"


def main():
    parser = argparse.ArgumentParser(
        description="Compares two GDS files layer by layer and lists the metal and via masks that differ."
    )
    parser.add_argument("--kit", required=True, help="ASAP7 platform folder with KLayout/asap7.lyp")
    parser.add_argument("--base", required=True, help="GDS of the silicon the ECO is made on")
    parser.add_argument("--eco", required=True, help="GDS of the ECO")
    parser.add_argument("--held", default="", help="layer names the ECO must not change, such as M6,M7,V5,V6")
    parser.add_argument("--not-masks", default="",
                        help="LAYER/DATATYPE pairs outside the kit table that are known not to be masks")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    start = time.time()
    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(status):
        elapsed = time.time() - start
        peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
        say(f"Run time {elapsed:.0f} s, peak memory {peak:.2f} GB, {THREADS} threads")
        say(status)
        if args.out:
            Path(args.out).write_text("\n".join(lines) + "\n")
        return 0 if status.startswith("PASS") else 1

    try:
        table = kit_table(Path(args.kit) / "KLayout/asap7.lyp")
        names = {name for name, purpose in table.values() if purpose == "drawing"}
        held = [name.strip() for name in args.held.split(",") if name.strip()]
        for name in held:
            if name not in names:
                raise Refused(f"held layer {name}: not a drawn layer of the kit table")
        not_masks = {layer_numbers(text) for text in args.not_masks.split(",") if text.strip()}
        clashes = [f"{key[0]}/{key[1]} ({' '.join(table[key])})" for key in sorted(not_masks & set(table))]
        if clashes:
            raise Refused(f"--not-masks: in the kit table: {', '.join(clashes)}")

        say(f"Base {args.base}")
        say(f"ECO  {args.eco}")
        inputs = (("base", args.base), ("ECO", args.eco))
        missing = [f"{role} {path}" for role, path in inputs if not Path(path).is_file()]
        if missing:
            raise Refused(f"missing {' and '.join(missing)}")
        base = read_layout("base", args.base, args.top)
        eco = read_layout("ECO", args.eco, args.top)
        if base[1].name != eco[1].name:
            raise Refused(f"top cells differ: {base[1].name} in the base, {eco[1].name} in the ECO, give --top")
        if abs(base[0].dbu - eco[0].dbu) > 1e-12:
            raise Refused(f"database units differ: {base[0].dbu} um in the base, {eco[0].dbu} um in the ECO")
    except Refused as error:
        say(f"FAIL inputs: {error}")
        return finish("FAIL: no comparison made")

    # LAYERS
    keys = set()
    for layout, _, _ in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    rows = []
    for key in sorted(keys):
        name, purpose = table.get(key, ("", ""))
        try:
            result = compare(base, eco, key)
        except RuntimeError as error:
            say(f"FAIL layer {name or '-'} ({key[0]}/{key[1]}): not compared ({str(error).splitlines()[0]})")
            return finish("FAIL: comparison stopped")
        result.update(key=key, name=name or "-", purpose=purpose or "-",
                      kind=layer_class(key, table, held, not_masks))
        rows.append(result)

    # REPORT
    say()
    say(f"Top cell {base[1].name}, held layers: {', '.join(held) or 'none'}")
    say()
    say(f"{'Layer':<10} {'Purpose':<9} {'GDS':>7}  {'Class':<10} {'Base':>10} {'ECO':>10} {'XOR um2':>12}  Result")
    faults = []
    masks = []
    notes = []
    for row in rows:
        layer = f"{row['key'][0]}/{row['key'][1]}"
        title = f"{row['kind']} layer {row['name']} ({layer})" if row["name"] != "-" else f"{row['kind']} layer {layer}"
        drawn = row["purpose"] == "drawing"
        changes = row["where"] + (f", {row['labels']} labels added or removed" if row["labels"] else "")
        if row["kind"] == "unknown" and (row["base"] or row["eco"]):
            result = "FAIL"
            faults.append(f"FAIL unknown layer {layer}: not in the kit table, "
                          f"{row['base']} shapes in the base, {row['eco']} in the ECO")
        elif row["base"] == 0 and row["eco"] == 0:
            result = "empty"
        elif not row["differs"]:
            result = "same"
        elif row["kind"] == "metal/via" and drawn:
            result = "differs, mask"
            masks.append(row["name"])
        elif row["kind"] == "metal/via":
            result = "differs, no mask"
            notes.append(f"{title}: differs {changes}, not drawn, so no mask")
        elif row["kind"] == "not a mask":
            result = "differs, no mask"
            notes.append(f"{title}: differs {changes}")
        else:
            result = "FAIL"
            faults.append(f"FAIL {title}: differs {changes}")
        say(f"{row['name']:<10} {row['purpose']:<9} {layer:>7}  {row['kind']:<10} {row['base']:>10} {row['eco']:>10} "
            f"{row['area']:>12.4f}  {result}")

    say()
    purposes = sorted({purpose for name, purpose in table.values() if ROUTING.match(name) and purpose != "drawing"})
    say(f"NOTE only datatypes whose purpose in the kit table is 'drawing' are masks. The {', '.join(purposes)} "
        f"datatypes of M1 to M9 and V0 to V8 (pin shapes and their labels among them) are compared "
        f"and reported, but order no mask. On base and held layers every datatype must stay the same.")
    for note in notes:
        say(f"NOTE {note}")
    for fault in faults:
        say(fault)
    masks = sorted(set(masks), key=lambda name: (int(name[1:]), name[0]))
    say(f"Masks to order: {', '.join(masks) or 'none'}")
    if faults:
        return finish(f"FAIL: {len(faults)} of {len(rows)} layers refused, masks changed: {', '.join(masks) or 'none'}")
    return finish(f"PASS: {len(rows)} layers compared, masks changed: {', '.join(masks) or 'none'}")


if __name__ == "__main__":
    sys.exit(main())
