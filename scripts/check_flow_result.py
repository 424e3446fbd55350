#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Each result of the last flow stage, with the key of signoff/pending that may hold it open.
# The last block of timing in a report is the stage's final figure.
PENDING_KEYS = {
    "setup": "flow_setup_slack",
    "hold": "flow_hold_slack",
    "router": "flow_router_drc",
    "overflow": "flow_route_overflow",
}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def last_value(text, pattern, report):
    values = re.findall(pattern, text, re.M)
    if not values:
        raise ValueError(f"{report}: no line matches {pattern!r}")
    return float(values[-1])


def main():
    if len(sys.argv) != 3:
        print("usage: check_flow_result.py BUILD_DIR PENDING")
        return 2
    build = Path(sys.argv[1])
    try:
        pending = pending_keys(sys.argv[2])
        results = []
        route = build / "route.rpt"
        eco = build / "eco.rpt"
        if route.exists():
            text = route.read_text()
            results.append(("overflow", last_value(text, r"^global_route_overflow\s+(\S+)", route), "global-route overflow", 0))
            results.append(("router", last_value(text, r"^router_violations\s+(\S+)", route), "router DRC markers after routing", 0))
            stage = "route"
        if eco.exists():
            text = eco.read_text()
            results.append(("router", last_value(text, r"^final_violations\s+(\S+)", eco), "router DRC markers after the ECO", 0))
            # The final figures come from the final timing of each corner on the final SPEF, since
            # eco.rpt ends with the timing from before the ECO's repair.
            for corner in ("slow", "fast"):
                final = build / f"final_timing_{corner}.rpt"
                text = final.read_text()
                results.append(("setup", last_value(text, rf"^setup_wns_ps {corner}\s+(\S+)", final), f"final setup WNS at {corner} (ps)", None))
                results.append(("hold", last_value(text, rf"^hold_wns_ps {corner}\s+(\S+)", final), f"final hold WNS at {corner} (ps)", None))
            stage = "eco"
        if route.exists() or eco.exists():
            if not eco.exists():
                raise ValueError(f"{eco}: missing, although the routing stage ran")
        else:
            place = build / "place.rpt"
            text = place.read_text()
            results.append(("setup", last_value(text, r"^setup_wns_ps\s+(\S+)", place), "placed setup WNS at slow (ps)", None))
            stage = "place"
    except (OSError, ValueError) as error:
        print(f"FAIL flow result: {error}")
        return 1

    failed = False
    for kind, value, label, limit in results:
        bad = value > limit if limit is not None else value < 0
        key = PENDING_KEYS[kind]
        if not bad:
            print(f"PASS {label}: {value:g}")
        elif key in pending:
            print(f"OPEN {label}: {value:g}, listed as {key} in signoff/pending")
        else:
            print(f"FAIL {label}: {value:g}, not listed in signoff/pending")
            failed = True
    print(f"flow result at stage {stage}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
