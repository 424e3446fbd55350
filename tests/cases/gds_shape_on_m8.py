#!/usr/bin/env python3
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(
        description="Writes a small GDS with one rectangle on M8 (80/0) beside an M7 one, "
        "which scripts/check_gds_layers.py must refuse."
    )
    parser.add_argument("out", help="GDS to write")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("santolina_svr")
    top.shapes(layout.layer(70, 0)).insert(db.DBox(0.0, 0.0, 0.064, 5.0))
    top.shapes(layout.layer(80, 0)).insert(db.DBox(1.0, 1.0, 3.0, 1.08))
    layout.write(args.out)


if __name__ == "__main__":
    main()
