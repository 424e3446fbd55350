#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from gds import CELL_GDS, CELL_LEFS, lef_macros, layer_map  # noqa: E402

# The kit ships no layout of its fakeram, which stays an empty cell that sign-off takes as a black
# box of the kit. Each hardened block comes with its own GDS, whose top cell must be the block.
BLACK_BOXES = {"fakeram7_256x32"}
BLOCK_GDS_LAYERS = ("M8", "M9", "V7", "V8")
# The kit's cells reach past their own boundary (rails, gate cuts and the P_SUB labels, by up to
# 0.063 um), and a block's edge rows take them with them.
BLOCK_OVERHANG_UM = 0.07


def main():
    parser = argparse.ArgumentParser(description="Streams the routed top with the cells' and blocks' layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True, help="the flow's platform folder, with its LEFs")
    parser.add_argument("--kit", required=True, help="stock ASAP7 platform folder, with gds/ and KLayout/")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                        help="a hardened block's abstract and layout")
    parser.add_argument("--block-lef", action="append", default=[], help="a block's abstract alone")
    parser.add_argument("--black-box", action="append", default=[], metavar="NAME",
                        help="a block left empty, for a layout made before the block's GDS exists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    black_boxes = BLACK_BOXES | set(args.black_box)
    platform = Path(args.platform)
    kit = Path(args.kit)
    lyt = kit / "KLayout/asap7.lyt"
    lefs = [platform / name for name in CELL_LEFS]
    block_lefs = [Path(lef) for lef, _ in args.block] + [Path(lef) for lef in args.block_lef]
    block_gds = [Path(gds) for _, gds in args.block]
    gds_files = [kit / "gds" / name for name in CELL_GDS]
    for path in [Path(args.def_file), lyt] + lefs + block_lefs + block_gds + gds_files:
        if not path.is_file():
            raise SystemExit(f"missing {path}")

    # DEF WITH LEF VIEWS
    # LEF paths are given in full, since a GDS streamed without them loses its vias with only a warning.
    technology = db.Technology()
    technology.load(str(lyt))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path.resolve()) for path in lefs + block_lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.def_file}: no cell {args.top}")

    # CELL AND BLOCK LAYOUTS
    # The LEF views are emptied, and the kit's and the blocks' layouts fill them by name.
    sizes = {}
    for path in lefs[1:] + block_lefs:
        sizes.update(lef_macros(path))
    blocks = {}
    for path in block_lefs:
        blocks.update(lef_macros(path))
    for name in args.black_box:
        blocks.pop(name, None)
    for cell in layout.each_cell():
        if cell.name in sizes:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    for path in gds_files + block_gds:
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
        if cell.name in black_boxes:
            used[cell.name] = "black box"
            if not cell.is_empty():
                faults.append(f"{cell.name} was to be a black box and has shapes")
            continue
        if cell.name not in sizes:
            continue
        used[cell.name] = "block" if cell.name in blocks else "layout"
        if cell.is_empty():
            faults.append(f"{cell.name} has no layout in its GDS")
            continue
        if cell.name in blocks:
            box = cell.dbbox()
            width, height = blocks[cell.name]
            reach = BLOCK_OVERHANG_UM
            if box.left < -reach or box.bottom < -reach or box.right > width + reach or box.top > height + reach:
                faults.append(f"{cell.name} reaches {box} in its GDS, beyond its outline of {width:.3f} x {height:.3f}")
            for name in BLOCK_GDS_LAYERS:
                index = result.find_layer(*layers[name]) if name in layers else None
                if index is not None and not cell.begin_shapes_rec(index).at_end():
                    faults.append(f"{cell.name} has shapes on {name}")
            continue
        if boundary is None or cell.shapes(boundary).is_empty():
            faults.append(f"{cell.name} has no boundary shape")
            continue
        box = cell.dbbox_per_layer(boundary)
        width, height = sizes[cell.name]
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            faults.append(f"{cell.name} is {box.width():.3f} x {box.height():.3f} in the GDS, "
                          f"{width:.3f} x {height:.3f} in the LEF")
    for name in blocks:
        if used.get(name) != "block":
            faults.append(f"block {name} is not placed in {args.top}")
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
    instances = {name: 0 for name in blocks}
    for instance in result_top.each_inst():
        name = instance.cell.name
        if name in instances:
            instances[name] += 1
    layouts = sum(1 for kind in used.values() if kind == "layout")
    boxes = sorted(name for name, kind in used.items() if kind == "black box")
    placed = ", ".join(f"{name} x{count}" for name, count in instances.items())
    print(f"gds: wrote {args.out}, {layouts} cells from the kit's GDS, blocks: {placed or 'none'}, "
          f"black boxes: {', '.join(boxes) or 'none'}")


if __name__ == "__main__":
    sys.exit(main())
