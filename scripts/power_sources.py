#!/usr/bin/env python3
"""Keeps sign-off's feed points equal to those that the floorplan writes. --write replaces them
with the build's and keeps the comment that opens the configuration's [power] section."""
import argparse
import re
import sys
from pathlib import Path

def section_comment(section):
    """The comment lines that open the configuration's [power] section, kept by --write."""
    lines = section.split("\n")[1:]
    kept = []
    for line in lines:
        if not line.startswith("#"):
            break
        kept.append(line)
    return "".join(line + "\n" for line in kept)


def points(text, origin):
    found = {}
    for net, body in re.findall(r"^sources\.(\w+)\s*=\s*\[(.*?)^\]", text, re.M | re.S):
        entries = re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', body)
        lines = [line for line in body.splitlines() if line.strip()]
        if len(entries) != len(lines):
            raise ValueError(f"{origin}: unparsed feed points of {net}")
        found[net] = [(layer, float(x), float(y)) for layer, x, y in entries]
    if set(found) != {"VDD", "VSS"}:
        raise ValueError(f"{origin}: feed points for {sorted(found)}, expected VDD and VSS")
    return found


def power_section(text, origin):
    match = re.search(r"^\[power\]\n.*?(?=^\[|\Z)", text, re.M | re.S)
    if not match:
        raise ValueError(f"{origin}: no [power] section")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="power_sources.toml of the build")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--write", action="store_true", help="replace the configuration's [power] section")
    args = parser.parse_args()
    try:
        built_text = Path(args.build).read_text()
        config_text = Path(args.config).read_text()
        built = points(built_text, args.build)
        section = power_section(config_text, args.config)
        if args.write:
            body = built_text.split("\n", 1)[1].rstrip() + "\n\n"
            header = "[power]\n" + section_comment(section.group(0))
            Path(args.config).write_text(config_text[:section.start()] + header + body
                                         + config_text[section.end():])
            print(f"wrote the feed points of {args.build} into {args.config}")
            return 0
        config = points(section.group(0), args.config)
    except (OSError, ValueError) as error:
        print(f"FAIL power sources: {error}")
        return 1
    failed = False
    for net in ("VDD", "VSS"):
        if config[net] != built[net]:
            missing = set(built[net]) - set(config[net])
            extra = set(config[net]) - set(built[net])
            print(f"FAIL power sources: {net} has {len(config[net])} feed points in {args.config} and "
                  f"{len(built[net])} in {args.build}; {len(missing)} missing, {len(extra)} not in the build"
                  + (f", first missing {sorted(missing)[0]}" if missing else ""))
            failed = True
        else:
            print(f"PASS power sources: {net} has the build's {len(built[net])} feed points")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
