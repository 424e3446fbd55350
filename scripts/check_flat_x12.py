#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = ("setup", "hold")
TERMS = ("joint", "apart")
CLASSES = ("into_lanes", "out_of_lanes", "lane_to_lane")

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"(?:{NUMBER}|none)"
PATH = r"\S+"


class InputError(Exception):
    pass


# REPORT LINES
TIMING_LINES = {
    "design": re.compile(rf"^design (\S+) mode (\S+) corner (\S+) period_ps ({NUMBER})$"),
    "input": re.compile(rf"^input (top_netlist|lane_netlist|sdc|lane_sdc|top_spef|lane_spef) ({PATH})$"),
    "parasitics": re.compile(r"^parasitics (extracted|none)$"),
    "unannotated_drivers": re.compile(r"^unannotated_drivers (\d+) partial (\d+) unloaded (\d+)$"),
    "lanes": re.compile(r"^lanes (\d+)$"),
    "mean_arrival_ps": re.compile(rf"^mean_arrival_ps (\S+) ({NUMBER})$"),
    "slack": re.compile(rf"^slack (joint|apart) (setup|hold) wns_ps ({NUMBER}) tns_ps ({NUMBER}) failing (\d+)$"),
    "class": re.compile(rf"^class (joint|apart) (setup|hold) (\w+) wns_ps ({SLACK}) failing (\d+)$"),
    "path": re.compile(rf"^path (joint|apart) (setup|hold) (\w+) ({NUMBER}) ({PATH}) ({PATH})$"),
    "lane_alone": re.compile(rf"^lane_alone (setup|hold) wns_ps ({NUMBER}) failing (\d+)$"),
    "lane_port": re.compile(rf"^lane_port (setup|hold) (\w+) (input|output) flat_ps ({SLACK}) lane_ps ({SLACK}) copy ({PATH})$"),
    "end": re.compile(r"^end$"),
}

CLOCK_LINES = {
    "design": re.compile(rf"^design (\S+) corner (\S+) period_ps ({NUMBER}) spread_pct ({NUMBER})$"),
    "input": re.compile(rf"^input (top_netlist|lane_netlist|sdc|top_spef|lane_spef) ({PATH})$"),
    "parasitics": re.compile(r"^parasitics (extracted|none)$"),
    "lanes": re.compile(r"^lanes (\d+)$"),
    "spread": re.compile(rf"^(clock|level|lane) (\S+) (\S+) registers (\d+) mean_ps ({NUMBER}) min_ps ({NUMBER}) "
                         rf"max_ps ({NUMBER}) skew_ps ({NUMBER})$"),
    "no_clock": re.compile(r"^clock (\S+) none$"),
    "pin": re.compile(rf"^pin (\S+) (\S+) arrival_ps ({NUMBER}) inside_ps ({NUMBER})$"),
    "no_pin": re.compile(r"^pin (\S+) (\S+) none$"),
    "ports": re.compile(rf"^ports (\S+) (\S+) registers (\d+) off_mean_ps ([-+]\d+(?:\.\d+)?) limit_ps ({NUMBER}) ({PATH})$"),
    "end": re.compile(r"^end$"),
}


def read_report(path, grammar):
    """Lines of a report by kind, each a list of matched groups; every line must parse."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    found = {kind: [] for kind in grammar}
    for number, line in enumerate(lines, 1):
        for kind, pattern in grammar.items():
            match = pattern.match(line)
            if match:
                found[kind].append(match.groups())
                break
        else:
            raise InputError(f"{path}:{number}: unparsed line {line!r}")
    if not found["end"]:
        raise InputError(f"{path}: no end line, the session stopped early")
    return found


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        return json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figures ({error})")


def nanoseconds_to_ps(figures, name, folder):
    if name not in figures:
        raise InputError(f"{folder}/report.json: no figure {name}")
    return 1000.0 * figures[name]


def common_header(found, path, lanes, unextracted):
    if len(found["lanes"]) != 1 or int(found["lanes"][0][0]) != lanes:
        raise InputError(f"{path}: lane copies {found['lanes']}, expected {lanes}")
    if len(found["parasitics"]) != 1:
        raise InputError(f"{path}: no parasitics line")
    if found["parasitics"][0][0] == "none" and not unextracted:
        raise InputError(f"{path}: timed without parasitics")


# FLAT TIMING
def check_timing(args):
    faults = []
    notes = []
    rows = []
    port_rows = []
    top = signoff_figures(args.top_signoff) if args.top_signoff else None
    lane = signoff_figures(args.lane_signoff) if args.lane_signoff else None
    for mode in MODES:
        for corner, process in CORNERS.items():
            path = os.path.join(args.reports, f"flat_{mode}_{corner}.rpt")
            found = read_report(path, TIMING_LINES)
            common_header(found, path, args.lanes, args.unextracted)
            design = found["design"]
            if len(design) != 1 or design[0][1] != mode or design[0][2] != corner:
                raise InputError(f"{path}: design line {design}, expected mode {mode} and corner {corner}")
            slack = {(term, check): (float(wns), float(tns), int(failing))
                     for term, check, wns, tns, failing in found["slack"]}
            classes = {(term, check, name): (wns, int(failing)) for term, check, name, wns, failing in found["class"]}
            for term in TERMS:
                for check in CHECKS:
                    if (term, check) not in slack:
                        raise InputError(f"{path}: no {check} slack with the joint term {'on' if term == 'joint' else 'off'}")
                    for name in CLASSES:
                        if (term, check, name) not in classes:
                            raise InputError(f"{path}: no {check} class {name} ({term})")
            alone = {check: (float(wns), int(failing)) for check, wns, failing in found["lane_alone"]}
            for check in CHECKS:
                if check not in alone:
                    raise InputError(f"{path}: no lane_alone {check} line")
            if not found["lane_port"]:
                raise InputError(f"{path}: no lane_port line")
            if found["parasitics"][0][0] == "extracted":
                if len(found["unannotated_drivers"]) != 1:
                    raise InputError(f"{path}: no unannotated_drivers line")
                unannotated, partial, unloaded = (int(count) for count in found["unannotated_drivers"][0])
                if unannotated or partial:
                    faults.append(f"{mode} {corner}: {unannotated} loaded driver pins without parasitics, {partial} "
                                  "with parasitics on part of their loads")
                notes.append(f"{mode} {corner}: {unloaded} driver pins without parasitics drive no load")
            for check in CHECKS:
                wns, tns, failing = slack[("apart", check)]
                joint = slack[("joint", check)]
                signoff = "-"
                if top is not None:
                    signoff = f"{nanoseconds_to_ps(top, f'{check}_slack_{mode}_{process}_ns', args.top_signoff):+.1f}"
                lane_signoff = "-"
                if lane is not None:
                    name = f"{check}_slack_{mode}_{process}_ns"
                    if name in lane:
                        lane_signoff = f"{1000.0 * lane[name]:+.1f}"
                rows.append((mode, process, check, wns, tns, failing, joint, classes, signoff, lane_signoff,
                             alone[check][0]))
                if wns < 0:
                    faults.append(f"{check} at {process} in {mode}: WNS {wns:+.1f} ps, TNS {tns:.1f} ps, "
                                  f"{failing} failing endpoints")
                if joint[0] < 0:
                    notes.append(f"{check} at {process} in {mode} with the joint term: WNS {joint[0]:+.1f} ps "
                                 f"({joint[2]} endpoints), not judged")
            for check, port, direction, flat, budget, copy in found["lane_port"]:
                if flat != "none" and budget != "none":
                    port_rows.append((mode, process, check, port, direction, float(flat), float(budget), copy))

    print("flat timing, twelve lane copies under the top, joint term off (as sign-off) and on")
    print(f"{'mode':<6}{'corner':<7}{'check':<6}{'WNS':>8}{'TNS':>10}{'fail':>6}{'joint WNS':>11}{'fail':>6}"
          f"{'into':>8}{'out of':>8}{'top s/o':>9}{'lane s/o':>9}{'lane':>8}")
    for mode, process, check, wns, tns, failing, joint, classes, signoff, lane_signoff, alone in rows:
        into = classes[("apart", check, "into_lanes")][0]
        out = classes[("apart", check, "out_of_lanes")][0]
        print(f"{mode:<6}{process:<7}{check:<6}{wns:>+8.1f}{tns:>10.1f}{failing:>6}{joint[0]:>+11.1f}{joint[2]:>6}"
              f"{into:>8}{out:>8}{signoff:>9}{lane_signoff:>9}{alone:>+8.1f}")
    print()
    print("lane ports: worst flat slack over the copies against the lane's own slack on its budgets")
    print(f"{'mode':<6}{'corner':<7}{'check':<6}{'port':<12}{'dir':<7}{'flat':>8}{'lane':>8}{'flat-lane':>10}  copy")
    for mode, process, check, port, direction, flat, budget, copy in port_rows:
        print(f"{mode:<6}{process:<7}{check:<6}{port:<12}{direction:<7}{flat:>+8.1f}{budget:>+8.1f}"
              f"{flat - budget:>+10.1f}  {copy}")
    for name, folder in (("top", args.top_signoff), ("lane", args.lane_signoff)):
        print(f"note: {name} sign-off figures " + (f"from {folder}/report.json" if folder else "not compared, no folder given"))
    for note in notes:
        print(f"note: {note}")
    if faults:
        for fault in faults:
            print(f"FAIL flat timing: {fault}")
        return 1
    print(f"PASS flat timing: setup and hold met in {', '.join(MODES)} at {', '.join(CORNERS.values())}")
    return 0


# FLAT CLOCK
def check_clock(args):
    faults = []
    print("clock arrivals over both levels, midway between early and late, in ps")
    print(f"{'corner':<7}{'clock':<8}{'set':<20}{'registers':>10}{'mean':>8}{'min':>8}{'max':>8}{'skew':>8}")
    port_lines = []
    for corner, process in CORNERS.items():
        path = os.path.join(args.reports, f"flat_clock_{corner}.rpt")
        found = read_report(path, CLOCK_LINES)
        common_header(found, path, args.lanes, args.unextracted)
        if len(found["design"]) != 1 or found["design"][0][1] != corner:
            raise InputError(f"{path}: design line {found['design']}, expected corner {corner}")
        for clock, in found["no_clock"]:
            faults.append(f"{clock} reaches no register at {process}")
        spreads = {(kind, clock, name): values for kind, clock, name, *values in found["spread"]}
        for clock in ("clk", "reg_clk"):
            if ("clock", clock, "all") not in spreads and (clock,) not in found["no_clock"]:
                raise InputError(f"{path}: no arrivals of {clock}")
        lanes = [key for key in spreads if key[0] == "lane" and key[1] == "clk"]
        if len(lanes) != args.lanes:
            raise InputError(f"{path}: clk arrivals of {len(lanes)} lane copies, expected {args.lanes}")
        for (kind, clock, name), (count, mean, low, high, skew) in spreads.items():
            if kind != "lane":
                print(f"{process:<7}{clock:<8}{kind + ' ' + name:<20}{count:>10}{float(mean):>8.1f}{float(low):>8.1f}"
                      f"{float(high):>8.1f}{float(skew):>8.1f}")
        means = [float(spreads[key][1]) for key in lanes]
        print(f"{process:<7}{'clk':<8}{'lane copies':<20}{len(lanes):>10}  means {min(means):.1f} to {max(means):.1f}")
        for clock, lane in found["no_pin"]:
            raise InputError(f"{path}: no {clock} arrival at the clock pin of {lane}")
        if len(found["pin"]) != args.lanes:
            raise InputError(f"{path}: clk arrivals at {len(found['pin'])} lane clock pins, expected {args.lanes}")
        arrivals = [float(row[2]) for row in found["pin"]]
        insides = [float(row[3]) for row in found["pin"]]
        print(f"{process:<7}{'clk':<8}{'lane clock pins':<20}{len(arrivals):>10}  arrival {min(arrivals):.1f} to "
              f"{max(arrivals):.1f}, lane's own insertion {min(insides):.1f} to {max(insides):.1f}")
        if ("level", "clk", "top") in spreads and ("level", "clk", "lanes") in spreads:
            offset = float(spreads[("level", "clk", "lanes")][1]) - float(spreads[("level", "clk", "top")][1])
            print(f"{process:<7}{'clk':<8}{'lanes - top':<20}{'':>10}{offset:>+8.1f}")
        seen = set()
        for clock, group, count, off, limit, pin in found["ports"]:
            if int(count) == 0:
                continue
            seen.add(clock)
            port_lines.append(f"{process:<7}{clock:<8}{group:<6}{count:>10}{float(off):>+8.1f}{float(limit):>8.1f}  {pin}")
            if abs(float(off)) > float(limit):
                faults.append(f"{group} registers of {clock} at {process} stand {float(off):+.1f} ps off the mean, "
                              f"over {float(limit):.1f} ps ({pin})")
        for clock in ("clk", "reg_clk"):
            if clock not in seen and (clock,) not in found["no_clock"]:
                faults.append(f"no port register of {clock} found at {process}")
    print()
    print("port registers against the mean arrival of all registers of their clock")
    print(f"{'corner':<7}{'clock':<8}{'group':<6}{'registers':>10}{'off':>8}{'limit':>8}  worst register")
    for line in port_lines:
        print(line)
    if faults:
        for fault in faults:
            print(f"FAIL flat clock: {fault}")
        return 1
    print("PASS flat clock: port registers within their limit of the mean arrival at SS and FF")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judge of the flat timing and clock reports of the twelve-lane top.")
    parser.add_argument("kind", choices=("timing", "clock"))
    parser.add_argument("--reports", required=True, help="folder of the flat sessions' reports")
    parser.add_argument("--lanes", type=int, default=12, help="lane copies that the top must hold")
    parser.add_argument("--top-signoff", help="the top's sign-off folder, for its slack figures")
    parser.add_argument("--lane-signoff", help="the lane's sign-off folder, for its slack figures")
    parser.add_argument("--unextracted", action="store_true",
                        help="accept sessions without parasitics (synthesized netlists)")
    args = parser.parse_args()
    try:
        return check_timing(args) if args.kind == "timing" else check_clock(args)
    except InputError as error:
        print(f"FAIL flat {args.kind}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
