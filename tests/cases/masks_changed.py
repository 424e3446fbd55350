#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

# Layer numbers of the ASAP7 kit's layer table
GATE, ACTIVE, BOUNDARY = (7, 0), (11, 0), (100, 0)
M1, M2, M3, M4, M6 = (19, 0), (20, 0), (30, 0), (40, 0), (60, 0)
V1, V2, V5 = (21, 0), (25, 0), (55, 0)
M4_PIN, M4_LABEL = (40, 251), (40, 2)


def block(change):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0.0, 0.0, 0.162, 0.270))
    cell.shapes(layout.layer(*ACTIVE)).insert(db.DBox(0.036, 0.045, 0.126, 0.225))
    gate_width = 0.036 if change == "gate" else 0.016
    cell.shapes(layout.layer(*GATE)).insert(db.DBox(0.073, 0.0, 0.073 + gate_width, 0.270))
    cell.shapes(layout.layer(*M1)).insert(db.DBox(0.018, 0.090, 0.036, 0.180))

    top = layout.create_cell("santolina_svr")
    for column in range(4):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(column * 0.162, 0.0)))
    top.shapes(layout.layer(*M2)).insert(db.DBox(0.0, 0.126, 0.648, 0.144))
    top.shapes(layout.layer(*V1)).insert(db.DBox(0.018, 0.126, 0.036, 0.144))
    top.shapes(layout.layer(*V2)).insert(db.DBox(0.300, 0.126, 0.318, 0.144))
    top.shapes(layout.layer(*M3)).insert(db.DBox(0.300, 0.0, 0.318, 0.540))
    top.shapes(layout.layer(*V5)).insert(db.DBox(0.500, 0.400, 0.524, 0.424))
    top.shapes(layout.layer(*M6)).insert(db.DBox(0.400, 0.400, 0.648, 0.424))
    top.shapes(layout.layer(*M4)).insert(db.DBox(0.600, 0.0, 0.624, 0.540))
    top.shapes(layout.layer(*M4_PIN)).insert(db.DBox(0.600, 0.0, 0.624, 0.048))
    top.shapes(layout.layer(*M4_LABEL)).insert(db.DText("stk_data[0]", 0.612, 0.024))

    if change in ("m3", "m6"):
        top.shapes(layout.layer(*M3)).insert(db.DBox(0.444, 0.0, 0.462, 0.540))
    if change == "m6":
        top.shapes(layout.layer(*M6)).insert(db.DBox(0.0, 0.480, 0.300, 0.504))
    return layout


def main():
    parser = argparse.ArgumentParser(
        description="Writes a small base GDS and three ECO copies of it for scripts/mask_list.py: "
        "m3_added.gds with one more M3 wire, which passes, m6_added.gds with that wire and one "
        "more on M6, which fails with M6 held, and gate_widened.gds, whose cell has a wider gate."
    )
    parser.add_argument("out", help="folder to write into")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, change in (("base", None), ("m3_added", "m3"), ("m6_added", "m6"), ("gate_widened", "gate")):
        block(change).write(str(out / f"{name}.gds"))


if __name__ == "__main__":
    main()
