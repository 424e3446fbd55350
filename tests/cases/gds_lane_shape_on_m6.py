#!/usr/bin/env python3
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="Writes a small lane GDS with one rectangle on M6 (60/0) beside an M5 one, "
        "which scripts/check_lane_gds_layers.py must refuse."
    )
    parser.add_argument("out", help="GDS to write")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("svr_lane_x12")
    top.shapes(layout.layer(50, 0)).insert(db.DBox(0.0, 0.0, 0.12, 5.0))
    top.shapes(layout.layer(60, 0)).insert(db.DBox(1.0, 1.0, 3.0, 1.08))
    layout.write(args.out)


if __name__ == "__main__":
    main()
