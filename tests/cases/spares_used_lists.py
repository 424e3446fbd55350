#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

PLAN = Path(__file__).resolve().parent.parent.parent / "flow" / "spares.txt"
MARGIN = 2.0                            # um, over the half width of a cell that the centre estimate may miss


def main():
    parser = argparse.ArgumentParser(
        description="Writes three lists of used spares for a placed build, each of which "
        "scripts/check_spares.py --used must refuse: a line of two names, an unknown instance with a "
        "logic cell, and every inverter of the groups within twice the radius of the core's south-west corner."
    )
    parser.add_argument("build", help="placed build folder")
    parser.add_argument("out", help="folder for the lists")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = (Path(args.build) / "placed.def").read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    radius = float(re.search(r"^radius_um (\S+)", PLAN.read_text(), re.M).group(1))

    origins = {}
    for group, x, y in re.findall(r"^    - (spare_g\d+)_\w+ \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M):
        origins.setdefault(group, []).append((int(x), int(y)))
    if not origins:
        raise SystemExit("no spare cell in placed.def")
    first = sorted(origins)[0]

    # TWO NAMES ON A LINE
    (out / "two_on_a_line.txt").write_text(f"{first}_inv0\n{first}_nand0 {first}_nand1\n")

    # NOT SPARES
    # A group number past the last and the load of a plain signal net, after one good name.
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    logic = re.search(r"^    - (?!spare_)\S+ \( (?!PIN)\S+ \w+ \) \( (?!PIN|spare_)([\w.]+) \w+ \)",
                      section.group(1), re.M)
    if not logic:
        raise SystemExit("no plain signal net with a simple load name")
    beyond = f"spare_g{int(sorted(origins)[-1][7:]) + 1:03d}_inv0"
    (out / "not_spares.txt").write_text(f"{first}_inv0\n{beyond}\n{logic.group(1)}\n")

    # CORNER INVERTERS
    # Every inverter of each group whose centre lies within twice the radius of the corner is used,
    # so the row position at the corner is left beyond the reach that the check allows a used type,
    # while the other types still reach it.
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    corner = min(rows, key=lambda row: (row[1], row[0]))
    taken = []
    for group, points in sorted(origins.items()):
        x = (min(point[0] for point in points) + max(point[0] for point in points)) / 2
        y = (min(point[1] for point in points) + max(point[1] for point in points)) / 2
        if abs(x - corner[0]) + abs(y - corner[1]) <= (2 * radius + MARGIN) * scale:
            taken.append(group)
    if not taken or len(taken) == len(origins):
        raise SystemExit(f"{len(taken)} of {len(origins)} groups near the corner")
    inverters = sorted(set(re.findall(rf"^    - ((?:{'|'.join(taken)})_inv\d+) ", text, re.M)))
    (out / "corner_inverters.txt").write_text("".join(f"{name}\n" for name in inverters))

    print(f"wrote {out}: two_on_a_line.txt, not_spares.txt ({beyond}, {logic.group(1)}), "
          f"corner_inverters.txt ({len(inverters)} inverters of {', '.join(taken)})")


if __name__ == "__main__":
    main()
