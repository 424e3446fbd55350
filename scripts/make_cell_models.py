#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

# NETLIST CELLS

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def netlist_cells(path):
    """Cell names instantiated in a flat netlist, and those with a connected pin."""
    with open(path) as handle:
        text = handle.read()
    used = set()
    connected = set()
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        used.add(cell)
        rest = text[match.end():match.end() + 2]
        if not rest.lstrip().startswith(")"):
            connected.add(cell)
    return used, connected


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), re.M))


# LIBERTY

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    index = start
    braces = re.compile(r'[{}"]')
    while True:
        match = braces.search(text, index)
        if not match:
            raise ValueError("unbalanced braces")
        char = match.group(0)
        index = match.end()
        if char == '"':
            index = text.index('"', index) + 1
        elif char == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return index


def subgroups(body, kind):
    """(arguments, body) of each direct subgroup of the given kind."""
    result = []
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return result
        end = group_end(body, match.end() - 1)
        result.append((match.group(1).strip().strip('"'), body[match.end():end - 1]))
        position = end


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;]*);", body)
    if not match:
        return None
    return match.group(1).strip().strip('"')


def strip_subgroups(body):
    """The body with every nested group removed, so attributes are read at this level alone."""
    out = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "{":
            index = group_end(body, index)
            continue
        if char == '"':
            close = body.index('"', index + 1)
            out.append(body[index:close + 1])
            index = close + 1
            continue
        out.append(char)
        index += 1
    return "".join(out)


def find_cells(paths, wanted):
    found = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in found:
                end = group_end(text, match.end() - 1)
                found[name] = text[match.end():end - 1]
    return found


# BOOLEAN FUNCTIONS

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def to_verilog(function):
    """Liberty function text as a Verilog expression."""
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read function {function!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def starts_factor(token):
        return token is not None and (token in ("!", "(") or re.match(r"[A-Za-z_01]", token))

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or starts_factor(peek()):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()})"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {function!r}")
        else:
            token = take()
            if token is None:
                raise ValueError(f"function {function!r} ends early")
            value = {"0": "1'b0", "1": "1'b1"}.get(token, token)
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    result = parse_or()
    if peek() is not None:
        raise ValueError(f"cannot read function {function!r} past {peek()!r}")
    return result


# MODELS

def cell_model(name, body):
    pins = []
    for pin_name, pin_body in subgroups(body, "pin"):
        top = strip_subgroups(pin_body)
        pins.append((pin_name, attribute(top, "direction"), attribute(top, "function"), top))
    for bus_name, _ in subgroups(body, "bus"):
        raise ValueError(f"{name}: bus {bus_name} is not supported")
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function, _ in pins if direction == "output"]
    lines = [f"module {name} ({', '.join([pin for pin, _ in outputs] + inputs)});"]
    for pin, _ in outputs:
        lines.append(f"  output {pin};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    top = strip_subgroups(body)
    flops = subgroups(body, "ff")
    latches = subgroups(body, "latch")
    gating = attribute(top, "clock_gating_integrated_cell")

    # Clock gate
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate style {gating} is not supported")
        roles = {}
        for pin, _, _, pin_top in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attribute(pin_top, role) == "true":
                    roles[role] = pin
        clock = roles["clock_gate_clock_pin"]
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable = f"{enable} | {roles['clock_gate_test_pin']}"
        lines += [
            "  reg enable_latch;",
            f"  always @(*) if (!{clock}) enable_latch = {enable};",
            f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latch;",
        ]
        lines.append("endmodule")
        return "\n".join(lines)

    # State of flops and latches
    for kind, groups in (("ff", flops), ("latch", latches)):
        for names, group_body in groups:
            state, inverse = [part.strip().strip('"') for part in names.split(",")]
            group_top = strip_subgroups(group_body)
            for unsupported in ("clear", "preset"):
                if attribute(group_top, unsupported):
                    raise ValueError(f"{name}: {unsupported} on {kind} is not supported")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            if kind == "ff":
                clock = attribute(group_top, "clocked_on").strip()
                edge = "posedge"
                if clock.startswith("!"):
                    edge = "negedge"
                    clock = clock[1:].strip()
                if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", clock):
                    raise ValueError(f"{name}: clock {clock} is not a pin")
                next_state = to_verilog(attribute(group_top, "next_state"))
                lines.append(f"  always @({edge} {clock}) {state} <= {next_state};")
            else:
                enable = to_verilog(attribute(group_top, "enable"))
                lines.append(f"  always @(*) if ({enable}) {state} = {to_verilog(attribute(group_top, 'data_in'))};")
    if attribute(top, "statetable") is not None or subgroups(body, "statetable"):
        if not (flops or latches or gating):
            raise ValueError(f"{name}: state tables are not supported")

    for pin, function in outputs:
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Writes zero-delay Verilog models of the library cells that the netlists use, "
        "from their Liberty functions."
    )
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--have", action="append", default=[], help="model files whose modules are not written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    connected = set()
    for path in args.netlist:
        cells, with_pins = netlist_cells(path)
        used |= cells
        connected |= with_pins
    have = set()
    for path in args.have:
        have |= module_names(path)
    wanted = used - have

    found = find_cells(args.liberty, wanted)
    faults = []
    models = []
    for name in sorted(wanted):
        if name in found:
            try:
                models.append(cell_model(name, found[name]))
            except ValueError as error:
                faults.append(str(error))
        elif name in connected:
            faults.append(f"{name}: in no library given and has connected pins")
        else:
            models.append(f"module {name};\nendmodule")
    if faults:
        for fault in faults:
            print(f"cell models: {fault}", file=sys.stderr)
        sys.exit(1)

    with open(args.out, "w") as handle:
        handle.write("// Generated by scripts/make_cell_models.py from the Liberty functions.\n")
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"cell models: {len(models)} written to {args.out}, {len(used & have)} taken from other files")


if __name__ == "__main__":
    main()
