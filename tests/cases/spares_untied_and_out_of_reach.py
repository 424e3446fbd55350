#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

LINKED = ("floorplan.rpt", "regions.tcl", "scan_chains.txt", "platform")
PLAN = Path(__file__).resolve().parent.parent.parent / "flow" / "spares.txt"
MARGIN = 2.0                            # um, over the half width of a cell that the centre estimate may miss


def tie_net(text, cell):
    found = re.search(rf"^    - (\S+) (?:\([^;]*)?\( {re.escape(cell)} L \)[^;]*;$", text, re.M)
    if not found:
        raise SystemExit(f"no net on {cell} L")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Copies a placed build with the spare groups next to the core's south-west corner deleted "
        "and one spare NAND input moved from its tie net to a signal net, which scripts/check_spares.py "
        "must refuse (radius and tie-offs)."
    )
    parser.add_argument("build", help="placed build folder")
    parser.add_argument("out", help="folder for the bad copy")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in LINKED:
        link = out / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(build / name)

    text = (build / "placed.def").read_text()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    radius = float(re.search(r"^radius_um (\S+)", PLAN.read_text(), re.M).group(1))

    # SOUTH-WEST GROUPS
    # Every group whose cells lie round the corner goes, so the row position at the corner is
    # left out of reach.
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    corner = min(rows, key=lambda row: (row[1], row[0]))
    origins = {}
    for group, x, y in re.findall(r"^    - (spare_g\d+)_\w+ \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M):
        origins.setdefault(group, []).append((int(x), int(y)))
    if not origins:
        raise SystemExit("no spare cell in placed.def")
    doomed = []
    for group, points in origins.items():
        x = (min(point[0] for point in points) + max(point[0] for point in points)) / 2
        y = (min(point[1] for point in points) + max(point[1] for point in points)) / 2
        if abs(x - corner[0]) + abs(y - corner[1]) <= (radius + MARGIN) * scale:
            doomed.append(group)
    if not doomed or len(doomed) == len(origins):
        raise SystemExit(f"{len(doomed)} of {len(origins)} groups near the corner")
    pattern = "|".join(doomed)
    ties = [re.escape(tie_net(text, f"{group}_tielo{k}").group(1)) for group in doomed for k in (0, 1)]
    text, cells = re.subn(rf"^    - (?:{pattern})_\w+ \S+ \+ [^;]*;\n", "", text, flags=re.M)
    text, nets = re.subn(rf"^    - (?:{'|'.join(ties)}) \([^;]*;\n", "", text, flags=re.M)
    text = re.sub(rf" \( (?:{pattern})_\w+ \w+ \)", "", text)
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - cells} ;", text, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) - nets} ;", text, flags=re.M)

    # UNTIED INPUT
    # The first NAND of the last group takes its A pin from a plain signal net between two cells.
    group = sorted(set(origins) - set(doomed))[-1]
    tie = tie_net(text, f"{group}_tielo1")
    untied = tie.group(0).replace(f" ( {group}_nand0 A )", "", 1)
    if untied == tie.group(0):
        raise SystemExit(f"{group}_nand0 A is not on the net of {group}_tielo1")
    text = text[:tie.start()] + untied + text[tie.end():]
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    signal = re.search(r"^    - (?!spare_)(\S+) \( (?!PIN)\S+ \w+ \) \( (?!PIN)\S+ \w+ \)[^;]*\+ USE SIGNAL ;$",
                       section.group(1), re.M)
    if not signal:
        raise SystemExit("no signal net to join")
    start = section.start(1) + signal.end(1)
    text = text[:start] + f" ( {group}_nand0 A )" + text[start:]

    (out / "placed.def").write_text(text)
    print(f"wrote {out / 'placed.def'} without {', '.join(doomed)} ({cells} cells), "
          f"{group}_nand0 A on {signal.group(1).replace(chr(92), '')}")


if __name__ == "__main__":
    main()
