#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_views import DESIGN, Unparsed, read_verilog_ports

TOP = f"{DESIGN}_top"
INSTANCE = "u_svr"


def main():
    parser = argparse.ArgumentParser(description="Writes a top that wires every signal port of the block to a top port of the same name.")
    parser.add_argument("netlist", type=Path, help="view netlist, views/santolina_svr.v")
    parser.add_argument("out", type=Path, help="top netlist to write")
    args = parser.parse_args()
    try:
        ports = read_verilog_ports(args.netlist)
    except (Unparsed, OSError) as fault:
        print(f"FAIL top netlist: {fault}")
        return 1
    lines = [f"// {TOP}: one {DESIGN} with every signal port wired to a top port of the same name,",
             f"// written by scripts/top_read_netlist.py from {args.netlist.name}", "",
             f"module {TOP} ({', '.join(ports)});"]
    for name, (direction, bits) in ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = [f"    .{name}({name})" for name in ports]
    lines += ["", f"  {DESIGN} {INSTANCE} (", ",\n".join(connections), "  );", "endmodule", ""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    bits = sum(len(bits) if bits else 1 for _, bits in ports.values())
    print(f"wrote {args.out}: {len(ports)} ports, {bits} signal bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
