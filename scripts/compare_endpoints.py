import argparse
import sys

from compare_slack import read_signoff


# The worst endpoints of each run, setup at SS and hold at FF over both modes, with the slack of
# each in the other run. An endpoint missing from the other run's table fails.
def compare(label, before, after, count):
    worst = sorted(before, key=before.get)[:count]
    worst += [endpoint for endpoint in sorted(after, key=after.get)[:count] if endpoint not in worst]
    missing = [endpoint for endpoint in worst if endpoint not in before or endpoint not in after]
    if missing:
        print(f"FAIL {label}: {len(missing)} of the worst endpoints are in one run only, first {missing[0]}")
        return False
    changes = sorted(((after[endpoint] - before[endpoint], endpoint) for endpoint in worst),
                     key=lambda change: abs(change[0]), reverse=True)
    change, endpoint = changes[0]
    print(f"{label}: worst {before[min(before, key=before.get)]:.1f} ps before, "
          f"{after[min(after, key=after.get)]:.1f} ps after; {len(worst)} endpoints of the {count} worst "
          f"of each, largest change {change:+.1f} ps at {endpoint} ({before[endpoint]:.1f} to {after[endpoint]:.1f})")
    moved = sum(1 for change, _ in changes if abs(change) > 0.05)
    print(f"{label}: {moved} of {len(worst)} moved by more than 0.05 ps")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the run before the change")
    parser.add_argument("--after", required=True, help="sign-off folder of the run after the change")
    parser.add_argument("--count", type=int, default=100)
    args = parser.parse_args()
    passed = True
    for label, side, corner in (("setup at SS", "max", "SS"), ("hold at FF", "min", "FF")):
        tables = lambda root: [f"{root}/timing/{mode}/{corner}/sta.tsv" for mode in ("func", "shift")]
        try:
            before = read_signoff(tables(args.before), side)
            after = read_signoff(tables(args.after), side)
        except (OSError, ValueError) as error:
            print(f"FAIL {label}: {error}")
            passed = False
            continue
        passed &= compare(label, before, after, args.count)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
