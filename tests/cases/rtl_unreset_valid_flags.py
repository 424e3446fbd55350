#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

RESET = """      if (rst) begin
        group_valid <= '0;
        group_slot <= '0;
      end else begin
"""


def main():
    parser = argparse.ArgumentParser(
        description="Copies the RTL with the reset of the frame buffer's valid flags removed, so that "
        "fec_valid is unknown after reset, which the four-state reset check must refuse."
    )
    parser.add_argument("files", help="file list of the RTL")
    parser.add_argument("out", help="folder for the bad copy and its files.f")
    args = parser.parse_args()

    out = Path(args.out)
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    sources = []
    for line in Path(args.files).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            sources.append(Path(line))
    changed = 0
    listed = []
    for source in sources:
        text = source.read_text()
        if source.name == "svr_frame_buffer.sv":
            changed = text.count(RESET)
            text = text.replace(RESET, "      begin\n")
        copy = out / "rtl" / source.name
        copy.write_text(text)
        listed.append(str(copy))
    if changed != 1:
        print(f"expected one reset of the flag groups in svr_frame_buffer.sv, found {changed}", file=sys.stderr)
        return 1
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"removed the reset of the flag groups in {out / 'rtl' / 'svr_frame_buffer.sv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
