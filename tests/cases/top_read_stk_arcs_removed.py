#!/usr/bin/env python3
import argparse
from pathlib import Path

VIEWS = ("santolina_svr.lef", "santolina_svr.v", "santolina_svr_fast.lib", "santolina_svr_slow.spef",
         "santolina_svr_fast.spef", "santolina_svr_func.sdc", "santolina_svr_shift.sdc")
EDITED = "santolina_svr_slow.lib"
PIN = 'pin("stk_data[5]")'
REMOVED = ("setup_rising", "hold_rising")


def group_end(text, start):
    """Index just past the line that closes the group whose header starts at start."""
    depth = 0
    end = text.index("{", start)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    return text.index("\n", end) + 1


def main():
    parser = argparse.ArgumentParser(
        description="Copies the views of a routed build with the setup and hold arcs of stk_data[5] taken out "
        "of the slow Liberty, so that the level above finds that port unconstrained; the top read "
        "(scripts/check_top_read.py, slow ports constrained) must refuse it."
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

    text = (build / "views" / EDITED).read_text()
    start = text.find(PIN)
    if start < 0:
        raise SystemExit(f"no {PIN} in {EDITED}")
    pin_end = group_end(text, start)
    removed = 0
    position = text.index("{", start) + 1
    while True:
        found = text.find("timing()", position, pin_end)
        if found < 0:
            break
        line_start = text.rfind("\n", 0, found) + 1
        end = group_end(text, found)
        if any(f"timing_type : {kind};" in text[found:end] for kind in REMOVED):
            text = text[:line_start] + text[end:]
            pin_end -= end - line_start
            position = line_start
            removed += 1
        else:
            position = end
    if removed == 0:
        raise SystemExit(f"{PIN} in {EDITED} has no {' or '.join(REMOVED)} arc")
    (views / EDITED).write_text(text)
    print(f"wrote {views / EDITED} without the {removed} setup and hold arcs of {PIN}")


if __name__ == "__main__":
    main()
