#!/usr/bin/env python3
import argparse
import re
import sys


def remove_port(text, port):
    header_match = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header_match:
        raise ValueError("no module header")
    names = [name.strip() for name in header_match.group(1).split(",")]
    if port not in names:
        raise ValueError(f"no port {port} in the module header")
    names.remove(port)
    header = ",\n    ".join(names)
    text = text[:header_match.start(1)] + header + text[header_match.end(1):]

    # The port's nets stay as a wire of another name, so cells and assigns that drove it keep their load.
    declaration = re.compile(r"^(\s*)output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if len(declaration.findall(text)) != 1:
        raise ValueError(f"no single output declaration of {port}")
    inner = f"{port}_cut"
    if re.search(r"(?<![\\\w$.])" + re.escape(inner) + r"(?![\w$])", text):
        raise ValueError(f"the netlist already has a net {inner}")
    text = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{inner};", text)
    body_start = text.index(");", header_match.start()) + 2
    body = re.sub(r"(?<![\\\w$.])" + re.escape(port) + r"(?![\w$])", inner, text[body_start:])
    return text[:body_start] + body


def rename_top(text, name):
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one module, found {len(modules)}")
    return re.sub(r"^(\s*module\s+)\S+", lambda match: match.group(1) + name, text, count=1, flags=re.M)


def rename_instances(text, names):
    """Renames instances by a map file of 'OLD NEW' lines; each old name must stand once."""
    for line in open(names):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            raise ValueError(f"{names}: expected 'OLD NEW': {line.strip()!r}")
        old, new = fields
        pattern = re.compile(r"(^\s*\w+\s+)" + re.escape(verilog_name(old)) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(new) + match.group(2), text)
        if count != 1:
            raise ValueError(f"instance {old} stands {count} times")
    return text


def rename_cell(text, rename):
    """Gives every instance of one cell or module another cell name, by 'OLD=NEW'."""
    old, _, new = rename.partition("=")
    if not old or not new:
        raise ValueError(f"expected OLD=NEW: {rename!r}")
    pattern = re.compile(r"^(\s*)" + re.escape(old) + r"(\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\()", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + new + match.group(2), text)
    if count == 0:
        raise ValueError(f"no instance of {old}")
    return text


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(
        description="Copies a flat netlist with some output ports turned into inner wires, "
        "with instances or their cells renamed, or with its top module renamed."
    )
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--rename-top")
    parser.add_argument("--rename-instances", help="file of 'OLD NEW' instance names")
    parser.add_argument("--rename-cell", action="append", default=[], help="OLD=NEW, the cell of instances")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        for port in args.remove_port:
            text = remove_port(text, port)
        if args.rename_instances:
            text = rename_instances(text, args.rename_instances)
        for rename in args.rename_cell:
            text = rename_cell(text, rename)
        if args.rename_top:
            text = rename_top(text, args.rename_top)
    except (OSError, ValueError) as error:
        print(f"netlist copy: {args.netlist}: {error}", file=sys.stderr)
        sys.exit(1)
    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
