#!/usr/bin/env python3
import argparse
from pathlib import Path

TRACK_OFFSET = 0.012                    # M4 tracks of the top
TRACK_PITCH = 0.048


def snap(value):
    return TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH


def band_pins(names, band_ly, band_height, pitch):
    # The pins of one band, evenly spread about its middle
    start = band_ly + band_height / 2 - (len(names) - 1) * pitch / 2
    return [(name, snap(start + index * pitch)) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description="Writes the west and east pin orders of santolina_svr_x12.")
    parser.add_argument("--lanes", type=int, default=12)
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--band-height", type=float, default=30.78, help="lane height, one band of two lanes")
    parser.add_argument("--out", default="constraints")
    args = parser.parse_args()

    bands = args.lanes // 2
    centre = args.core_margin + bands * args.band_height / 2
    west = []
    east = []
    for band in range(bands):
        band_ly = args.core_margin + band * args.band_height
        stokes = [f"stk_data[{28 * lane + bit}]" for lane in (2 * band, 2 * band + 1) for bit in range(28)]
        west += band_pins(stokes, band_ly, args.band_height, 0.48)
        soft = []
        for lane in (2 * band, 2 * band + 1):
            soft += [f"fec_soft[{16 * lane + bit}]" for bit in range(16)]
            soft += [f"fec_bits[{2 * lane + bit}]" for bit in range(2)]
        east += band_pins(soft, band_ly, args.band_height, 0.72)

    # Stream and output framing stand at mid-height, between the middle bands
    west += [("stk_valid", snap(centre - 0.48)), ("stk_sof", snap(centre + 0.48))]
    east += [("fec_valid", snap(centre - 0.48)), ("fec_sof", snap(centre + 0.48))]

    out = Path(args.out)
    for name, edge, pins in (("pins_west_x12.txt", "west", west), ("pins_east_x12.txt", "east", east)):
        spots = sorted(position for _, position in pins)
        if any(b - a < TRACK_PITCH - 1e-6 for a, b in zip(spots, spots[1:])):
            raise SystemExit(f"{name}: two pins share a track")
        lines = [f"# written by flow/x12/pin_orders.py"]
        lines += [f"{pin} {edge} M4 {position:.3f}" for pin, position in sorted(pins, key=lambda item: item[1])]
        (out / name).write_text("\n".join(lines) + "\n")
        print(f"{out / name}: {len(pins)} pins")


if __name__ == "__main__":
    main()
