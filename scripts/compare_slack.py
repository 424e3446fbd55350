#!/usr/bin/env python3
"""Compares the flow's final endpoint slacks with sign-off's on the same layout."""
import argparse
import sys
from pathlib import Path


def read_flow(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected 'endpoint slack_ps': {line!r}")
        slacks[fields[0]] = min(float(fields[1]), slacks.get(fields[0], float("inf")))
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


# Sign-off's endpoint table: kind, side, check, path index, slack in ns, endpoint, startpoint.
def read_signoff(paths, side):
    slacks = {}
    for path in paths:
        rows = 0
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: unparsed slack row: {line!r}")
            rows += 1
            if fields[1] != side:
                continue
            slack = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(slack, slacks.get(fields[5], float("inf")))
        if rows == 0:
            raise ValueError(f"{path}: no slack rows")
    if not slacks:
        raise ValueError(f"{', '.join(map(str, paths))}: no {side} slacks")
    return slacks


def compare(label, flow, signoff, count, limit):
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    flow_wns = min(flow.values())
    signoff_wns = worst[0][1]
    failed = False
    print(f"{label}: flow WNS {flow_wns:.1f} ps, sign-off WNS {signoff_wns:.1f} ps, "
          f"difference {flow_wns - signoff_wns:+.1f} ps (limit {limit:g})")
    if abs(flow_wns - signoff_wns) > limit:
        print(f"FAIL {label}: WNS differs by {flow_wns - signoff_wns:+.1f} ps")
        failed = True
    differences = []
    for endpoint, slack in worst:
        if endpoint not in flow:
            print(f"FAIL {label}: {endpoint} is among sign-off's {count} worst ({slack:.1f} ps) "
                  f"but not in the flow's list")
            failed = True
            continue
        differences.append((flow[endpoint] - slack, endpoint, flow[endpoint], slack))
    if differences:
        largest = max(differences, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in differences) / len(differences)
        print(f"{label}: {len(differences)} of sign-off's {count} worst endpoints, flow minus sign-off "
              f"mean {mean:+.1f} ps, largest {largest[0]:+.1f} ps at {largest[1]} "
              f"({largest[2]:.1f} against {largest[3]:.1f})")
        for difference, endpoint, flow_slack, signoff_slack in differences:
            if abs(difference) > limit:
                print(f"FAIL {label}: {endpoint} flow {flow_slack:.1f} ps, sign-off {signoff_slack:.1f} ps")
                failed = True
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="flow's setup endpoints at the slow corner")
    parser.add_argument("--signoff-setup", required=True, nargs="+", help="sign-off's endpoint tables, slow corner")
    parser.add_argument("--hold", help="flow's hold endpoints at the fast corner")
    parser.add_argument("--signoff-hold", nargs="+", help="sign-off's endpoint tables, fast corner")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--limit", type=float, default=10.0, help="ps")
    args = parser.parse_args()
    try:
        failed = compare("setup", read_flow(args.setup), read_signoff(args.signoff_setup, "max"),
                         args.count, args.limit)
        if args.hold:
            if not args.signoff_hold:
                raise ValueError("--hold needs --signoff-hold")
            failed |= compare("hold", read_flow(args.hold), read_signoff(args.signoff_hold, "min"),
                              args.count, args.limit)
    except (OSError, ValueError) as error:
        print(f"FAIL slack comparison: {error}")
        return 1
    print(f"slack comparison: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
