#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import InputError, Netlist  # noqa: E402

ENTRY = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TC|IG|TB)\s+\d+\))+)\)$")
FIELD = re.compile(r"\((T0|T1|TX|TZ|TC|IG|TB)\s+(\d+)\)")
SECONDS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


# SAIF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Duration in ns and {net: (toggles, high ns)} of the nets directly in the scope."""
    duration = unit = None
    path_now = []
    in_net = False
    nets = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$", line)
            if match:
                unit = int(match.group(1)) * SECONDS[match.group(2)] / 1e-9
                continue
            match = re.match(r"^\(DURATION\s+(\d+)\)$", line)
            if match:
                duration = int(match.group(1))
                continue
            if re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b", line):
                continue
            match = re.match(r"^\(INSTANCE\s+(\S+)$", line)
            if match:
                path_now.append(unescape(match.group(1)))
                continue
            if line == "(NET":
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif path_now:
                    path_now.pop()
                continue
            match = ENTRY.match(line)
            if in_net and match:
                if path_now == scope:
                    fields = dict((key, int(value)) for key, value in FIELD.findall(match.group(2)))
                    if "TC" not in fields or "T1" not in fields:
                        raise InputError(f"{path}:{number}: no TC or T1 for {match.group(1)}")
                    nets[unescape(match.group(1))] = (fields["TC"], fields["T1"])
                continue
            raise InputError(f"{path}:{number}: cannot parse {line[:60]!r}")
    if duration is None or unit is None:
        raise InputError(f"{path}: no DURATION or TIMESCALE")
    if not nets:
        raise InputError(f"{path}: no nets in scope {'/'.join(scope)}")
    return duration * unit, {name: (toggles, high * unit) for name, (toggles, high) in nets.items()}


def main():
    parser = argparse.ArgumentParser(
        description="Spreads the net toggles of a simulator's SAIF over the pins of a flat netlist, as lines "
        "'PIN DENSITY DUTY' (transitions per ns, share of time high) that the timer reads pin by pin.")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist in the SAIF, with dots")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        duration, nets = read_saif(args.saif, args.scope.split("."))
        netlist = Netlist(args.netlist)
    except InputError as error:
        print(f"FAIL pin activity: {error}")
        return 1

    lines = []
    missing = []
    toggles = 0
    for port in sorted(netlist.ports):
        if port not in nets:
            missing.append(port)
            continue
        count, high = nets[port]
        lines.append(f"{port} {count / duration:.6g} {high / duration:.6g}")
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            if net.startswith("const:"):
                continue
            net = netlist.alias.get(net, net)
            if net not in nets:
                missing.append(f"{instance}/{pin} on {net}")
                continue
            count, high = nets[net]
            toggles += count
            lines.append(f"{instance}/{pin} {count / duration:.6g} {high / duration:.6g}")
    if missing:
        print(f"FAIL pin activity: {len(missing)} pins on nets without activity in {args.saif}, "
              f"such as {missing[0]}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin activity: {len(nets)} nets over {duration:.1f} ns, {len(lines)} pins and ports, "
          f"{toggles} pin transitions, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
