#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

CELL_LEFS = [
    "tech.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_256x32.lef",
]
CELL_GDS = [
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
    "asap7sc7p5t_28_R_220121a.gds",
]
# The kit ships no layout of its fakeram. It stays an empty cell, which sign-off takes as a black
# box of the kit, with its pins and obstructions judged from the LEF.
BLACK_BOXES = {"fakeram7_256x32"}


def lef_macros(path):
    sizes = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))
        elif name and words[:2] == ["END", name]:
            name = None
    return sizes


def layer_map(lyt):
    # The technology's LEF/DEF map, such as 'M1 : 19/0', by layer name.
    text = lyt.read_text()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise SystemExit(f"{lyt}: no LEF/DEF layer map")
    layers = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, numbers = [part.strip() for part in entry.split(":")]
        layer, datatype = numbers.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Streams the routed DEF with the cells' layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True, help="the flow's platform folder, with its LEFs")
    parser.add_argument("--kit", required=True, help="stock ASAP7 platform folder, with gds/ and KLayout/")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", default="santolina_svr")
    args = parser.parse_args()

    platform = Path(args.platform)
    kit = Path(args.kit)
    lyt = kit / "KLayout/asap7.lyt"
    lefs = [platform / name for name in CELL_LEFS]
    gds_files = [kit / "gds" / name for name in CELL_GDS]
    for path in [Path(args.def_file), lyt] + lefs + gds_files:
        if not path.is_file():
            raise SystemExit(f"missing {path}")

    # DEF WITH LEF VIEWS
    # LEF paths are given in full, since the technology's own count from the DEF's folder and
    # a GDS streamed without them loses its vias with only a warning.
    technology = db.Technology()
    technology.load(str(lyt))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path.resolve()) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.def_file}: no cell {args.top}")

    # CELL LAYOUTS
    # The LEF views of the cells are emptied, and the kit's layouts fill them by name.
    sizes = {}
    for path in lefs[1:]:
        sizes.update(lef_macros(path))
    for cell in layout.each_cell():
        if cell.name in sizes:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for path in gds_files:
        layout.read(str(path), merge)

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    # CHECKS
    layers = layer_map(lyt)
    faults = []
    boundary = result.find_layer(*layers["BOUNDARY"])
    used = {}
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index():
            continue
        if cell.name in BLACK_BOXES:
            used[cell.name] = "black box"
            if not cell.is_empty():
                faults.append(f"{cell.name} was to be a black box and has shapes")
            continue
        if cell.name not in sizes:
            continue
        used[cell.name] = "layout"
        if cell.is_empty():
            faults.append(f"{cell.name} has no layout in the kit's GDS")
            continue
        if boundary is None or cell.shapes(boundary).is_empty():
            faults.append(f"{cell.name} has no boundary shape")
            continue
        box = cell.dbbox_per_layer(boundary)
        width, height = sizes[cell.name]
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            faults.append(f"{cell.name} is {box.width():.3f} x {box.height():.3f} in the GDS, "
                          f"{width:.3f} x {height:.3f} in the LEF")
    if len(result.top_cells()) != 1:
        faults.append("cells without a parent: " + ", ".join(cell.name for cell in result.top_cells()
                                                             if cell.name != args.top))
    for via in ("V1", "V2", "V3", "V4", "V5", "V6"):
        index = result.find_layer(*layers[via])
        if index is None or result_top.begin_shapes_rec(index).at_end():
            faults.append(f"no shape on {via}: the DEF's vias were lost")

    if faults:
        for fault in faults:
            print(f"gds: {fault}")
        raise SystemExit(f"gds: {len(faults)} faults, {args.out} not written")
    result.write(args.out)
    layouts = sum(1 for kind in used.values() if kind == "layout")
    boxes = sorted(name for name, kind in used.items() if kind == "black box")
    print(f"gds: wrote {args.out}, {layouts} cells from the kit's GDS, black boxes: {', '.join(boxes) or 'none'}")


if __name__ == "__main__":
    sys.exit(main())
