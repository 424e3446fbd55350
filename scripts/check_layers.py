#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FORBIDDEN = ("M8", "M9", "V7", "V8")
TOP_LEVEL = 7
PLATFORM_FILES = ("tech.lef", "setRC.tcl", "make_tracks.tcl", "fastroute.tcl", "rcx_patterns.rules")


def names_in(line):
    return [name for name in FORBIDDEN if re.search(rf"(?<![\w-]){name}(?![\w])", line)]


def check_lef(path, faults):
    routing = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and not line.rstrip().endswith(";"):
            current = words[1]
        if current and words[:2] == ["TYPE", "ROUTING"]:
            routing.append(current)
        if words[:2] == ["END", current]:
            current = None
        for name in names_in(line):
            faults.append(f"{path}:{number}: {name}: {line.strip()}")
    if not routing:
        faults.append(f"{path}: no routing layer found, not a technology LEF")
    elif routing[-1] != f"M{TOP_LEVEL}":
        faults.append(f"{path}: top routing layer is {routing[-1]}, not M{TOP_LEVEL}")


def check_text(path, faults):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for name in names_in(line):
            faults.append(f"{path}:{number}: {name}: {line.strip()}")


def check_rules(path, faults):
    count = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["LayerCount"]:
            count = int(words[1])
            if count > TOP_LEVEL:
                faults.append(f"{path}:{number}: LayerCount {count} above {TOP_LEVEL}")
        if words[:1] == ["Metal"]:
            levels = [int(word) for word in words[1:] if word.isdigit()]
            if levels[:1] and levels[0] > TOP_LEVEL or any(level > TOP_LEVEL for level in levels[1:]):
                faults.append(f"{path}:{number}: level above {TOP_LEVEL}: {line.strip()}")
    if count is None:
        faults.append(f"{path}: no LayerCount, not an extraction rules file")


def check_file(path, faults):
    if not path.is_file():
        faults.append(f"{path}: missing")
    elif path.suffix == ".lef":
        check_lef(path, faults)
    elif path.suffix == ".rules":
        check_rules(path, faults)
    else:
        check_text(path, faults)


def main():
    parser = argparse.ArgumentParser(
        description="Fails if a technology LEF or platform file names M8, M9, V7 or V8."
    )
    parser.add_argument("paths", nargs="+", help="platform folders or single files")
    args = parser.parse_args()

    faults = []
    checked = 0
    for name in args.paths:
        path = Path(name)
        files = [path / file for file in PLATFORM_FILES] if path.is_dir() else [path]
        for file in files:
            check_file(file, faults)
            checked += 1
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL: {len(faults)} faults in {checked} files")
        return 1
    print(f"PASS: {checked} files name no M8, M9, V7 or V8")
    return 0


if __name__ == "__main__":
    sys.exit(main())
