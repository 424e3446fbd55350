#!/usr/bin/env python3
import argparse
from pathlib import Path

LINKED = ("final.v", "final.def", "final.gds", "platform")
VIEWS = ("santolina_svr.lef", "santolina_svr.v", "santolina_svr_slow.lib", "santolina_svr_slow.spef",
         "santolina_svr_fast.spef", "santolina_svr_func.sdc", "santolina_svr_shift.sdc")


def main():
    parser = argparse.ArgumentParser(
        description="Copies the views of a routed build with the fast Liberty written from the slow one, as a "
        "session with both corners loaded gives it the slow clock-to-output; scripts/check_views.py must "
        "refuse it (corner order)."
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

    text = (build / "views" / "santolina_svr_slow.lib").read_text()
    renamed = text.replace("library (santolina_svr_slow)", "library (santolina_svr_fast)", 1)
    if renamed == text:
        raise SystemExit("no library (santolina_svr_slow) in santolina_svr_slow.lib")
    fast = out / "views" / "santolina_svr_fast.lib"
    if fast.is_symlink() or fast.exists():
        fast.unlink()
    fast.write_text(renamed)
    print(f"wrote {fast} from the slow Liberty")


if __name__ == "__main__":
    main()
