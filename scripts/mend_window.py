#!/usr/bin/env python3
"""Gives an earlier release's svr_window the rule of the specification for windows centred
before cycle 0 (Phase estimator, Window: cycles before cycle 0 count as invalid), so that a unit
test can compare the tree's window with that release's in every cycle after a reset.

The text comes on standard input and goes to standard output. The active flag of window n,
formed in cycle n+M, is held low until started_q[M] is set, and the declaration of started_q
moves ahead of that use. Each edit must match exactly once, or the script fails and writes
nothing.
"""
import sys

FLAG = "  assign active_at = {active_q, in_valid | (|recent_q)};\n"
MENDED_FLAG = "  assign active_at = {active_q, started_q[WINDOW_HALF] & (in_valid | (|recent_q))};\n"
STARTED = "  logic [PAST:1] started_q;\n"
RECENT = "  logic [PAST:1] recent_q;\n"


def main():
    text = sys.stdin.read()
    for name, line in (("the active flag", FLAG), ("the started_q declaration", STARTED),
                       ("the recent_q declaration", RECENT)):
        count = text.count(line)
        if count != 1:
            print(f"FAIL: mend window: {name} ({line.strip()}) found {count} times, not once",
                  file=sys.stderr)
            return 1
    if text.index(STARTED) < text.index(FLAG):
        print("FAIL: mend window: started_q is declared ahead of the active flag already",
              file=sys.stderr)
        return 1
    text = text.replace(STARTED, "")
    text = text.replace(RECENT, RECENT + STARTED)
    text = text.replace(FLAG, MENDED_FLAG)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
