#!/usr/bin/env python3
import argparse
from pathlib import Path

LINKED = ("final.v", "final.def", "final.gds", "platform")
VIEWS = ("santolina_svr.lef", "santolina_svr.v", "santolina_svr_fast.lib", "santolina_svr_slow.spef",
         "santolina_svr_fast.spef", "santolina_svr_func.sdc", "santolina_svr_shift.sdc")
EDITED = "santolina_svr_slow.lib"
REMOVED = 'pin("stk_data[0]")'


def main():
    parser = argparse.ArgumentParser(
        description="Copies the views of a routed build with the pin group of stk_data[0] taken out of the slow "
        "Liberty, which scripts/check_views.py must refuse (Liberty ports)."
    )
    parser.add_argument("build", help="routed build folder with views/")
    parser.add_argument("out", help="folder for the bad copy")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    out = Path(args.out)
    (out / "views").mkdir(parents=True, exist_ok=True)
    for name in LINKED:
        link = out / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(build / name)
    for name in VIEWS:
        link = out / "views" / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(build / "views" / name)

    text = (build / "views" / EDITED).read_text()
    start = text.find(REMOVED)
    if start < 0:
        raise SystemExit(f"no {REMOVED} in {EDITED}")
    start = text.rfind("\n", 0, start) + 1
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
    end = text.index("\n", end) + 1
    (out / "views" / EDITED).write_text(text[:start] + text[end:])
    print(f"wrote {out / 'views' / EDITED} without {REMOVED}")


if __name__ == "__main__":
    main()
