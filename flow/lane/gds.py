#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from gds import CELL_GDS, layer_map, lef_macros  # noqa: E402

CELL_LEFS = [
    "tech.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
]
# The lane routes on M2 to M5, so it has vias up to V4 and none above.
LANE_VIAS = ("V1", "V2", "V3", "V4")


def main():
    parser = argparse.ArgumentParser(description="Streams the lane's routed DEF with the cells' layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True, help="the flow's platform folder, with its LEFs")
    parser.add_argument("--kit", required=True, help="stock ASAP7 platform folder, with gds/ and KLayout/")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", default="svr_lane_x12")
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
    # LEF paths are given in full, since the technology's own count from the DEF's folder.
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
    for cell in result.each_cell():
        if cell.name in sizes and cell.is_empty():
            faults.append(f"{cell.name} has no layout in the kit's GDS")
    if len(result.top_cells()) != 1:
        faults.append("cells without a parent: " + ", ".join(cell.name for cell in result.top_cells()
                                                             if cell.name != args.top))
    for via in LANE_VIAS:
        index = result.find_layer(*layers[via])
        if index is None or result_top.begin_shapes_rec(index).at_end():
            faults.append(f"no shape on {via}: the DEF's vias were lost")
    if faults:
        for fault in faults:
            print(f"gds: {fault}")
        raise SystemExit(f"gds: {len(faults)} faults, {args.out} not written")
    result.write(args.out)
    cells = sum(1 for cell in result.each_cell() if cell.name in sizes)
    print(f"gds: wrote {args.out}, {cells} cells from the kit's GDS")


if __name__ == "__main__":
    sys.exit(main())
