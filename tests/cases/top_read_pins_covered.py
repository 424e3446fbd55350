#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

VIEWS = ("santolina_svr.v", "santolina_svr_slow.lib", "santolina_svr_fast.lib", "santolina_svr_slow.spef",
         "santolina_svr_fast.spef", "santolina_svr_func.sdc", "santolina_svr_shift.sdc")
EDITED = "santolina_svr.lef"


def main():
    parser = argparse.ArgumentParser(
        description="Copies the views of a routed build with an obstruction over every signal pin of the "
        "abstract, on the pin's own layer, as the abstract writer left 120 of them in the first 1.2 views; "
        "the top read (scripts/check_top_read.py, pin access) must refuse it."
    )
    parser.add_argument("build", help="routed build folder with views/")
    parser.add_argument("out", help="folder for the bad copy")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    views = Path(args.out) / "views"
    views.mkdir(parents=True, exist_ok=True)
    for name in VIEWS:
        link = views / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(build / "views" / name)

    lines = (build / "views" / EDITED).read_text().split("\n")
    covers = []
    use = layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            use = "SIGNAL"
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "OBS":
            break
        elif words[0] == "RECT" and use not in ("POWER", "GROUND"):
            covers += [f"    LAYER {layer} ;", f"     RECT  {' '.join(words[1:5])} ;"]
    if not covers or "  OBS" not in lines:
        raise SystemExit(f"{EDITED} has no signal pin or no OBS")
    at = lines.index("  OBS") + 1
    (views / EDITED).write_text("\n".join(lines[:at] + covers + lines[at:]))
    print(f"wrote {views / EDITED} with {len(covers) // 2} pins under an obstruction")


if __name__ == "__main__":
    main()
