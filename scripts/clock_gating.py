#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from power_groups import (BUFFER_CELL, GATE_CELL, REGISTER_CELL, InputError, Netlist, groups_of,
                          ordered_groups)


def clock_source(netlist, instance, clock_pin="CLK"):
    """The clock gate or clock port behind a register's clock pin, through buffers and inverters."""
    net = netlist.pins[instance].get(clock_pin)
    if net is None or net.startswith("const:"):
        raise InputError(f"{instance} has no clock net on {clock_pin}")
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            raise InputError(f"the clock of {instance} leads nowhere: net {net} has no driver")
        cell_name, pin = driver
        if cell_name == "port":
            return "port", pin
        cell = netlist.cells[cell_name]
        if GATE_CELL.match(cell):
            return "gate", cell_name
        if not BUFFER_CELL.match(cell) or "A" not in netlist.pins[cell_name]:
            raise InputError(f"the clock of {instance} leads to {cell_name} ({cell}), neither buffer, "
                             "inverter, clock gate nor port")
        net = netlist.pins[cell_name]["A"]
    raise InputError(f"the clock of {instance} passes more than 64 buffers")


def main():
    parser = argparse.ArgumentParser(description="Share of registers behind a clock gate, by group.")
    parser.add_argument("netlist", help="flat netlist, synthesized or routed")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block's own netlist, counted once for each of its instances")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        group = groups_of(netlist)
        registers = [instance for instance, cell in netlist.cells.items() if REGISTER_CELL.match(cell)]
        if not registers:
            raise InputError(f"no register in {args.netlist}")
        groups = ordered_groups(group.values())
        counts = {name: collections.Counter() for name in groups}
        ports = collections.Counter()
        units = collections.defaultdict(collections.Counter)
        for instance in registers:
            kind, source = clock_source(netlist, instance)
            counts[group[instance]][kind] += 1
            unit = re.sub(r"\[\d+\]", "[*]", instance.rsplit(".", 1)[0]) if "." in instance else "(top)"
            units[unit][kind] += 1
            if kind == "port":
                ports[source] += 1
        # A register that loads every cycle stands on the bare clock, so no gate may have its
        # enable tied high, and a gate tied low stops its registers for good.
        for instance, cell in netlist.cells.items():
            if not GATE_CELL.match(cell):
                continue
            net = netlist.pins[instance].get("ENA")
            driver = netlist.driver.get(net) if net and not net.startswith("const:") else None
            tied = net.startswith("const:") if net else False
            if driver is not None and driver[0] != "port" and netlist.cells[driver[0]].startswith("TIE"):
                tied = True
            if net is None or tied:
                raise InputError(f"clock gate {instance} has its enable "
                                 f"{'unconnected' if net is None else 'tied to a constant (' + net + ')'}")
    except InputError as error:
        print(f"FAIL clock_gating: {error}")
        return 1

    gated = sum(row["gate"] for row in counts.values())
    print(f"{'group':<24}{'registers':>10}{'gated':>8}{'ungated':>9}{'share':>8}")
    for name in groups:
        row = counts[name]
        total = row["gate"] + row["port"]
        if total:
            print(f"{name:<24}{total:>10}{row['gate']:>8}{row['port']:>9}{100.0 * row['gate'] / total:>7.1f}%")
    print(f"{'total':<24}{len(registers):>10}{gated:>8}{len(registers) - gated:>9}"
          f"{100.0 * gated / len(registers):>7.1f}%")
    print()
    gates = sum(1 for cell in netlist.cells.values() if GATE_CELL.match(cell))
    print(f"clock gates: {gates}; ungated registers by clock port: "
          + ", ".join(f"{port} {count}" for port, count in sorted(ports.items())))
    for name in groups:
        row = counts[name]
        if row["port"]:
            state = "ungated" if not row["gate"] else "partly gated"
            print(f"{state} group: {name}, {row['port']} of {row['port'] + row['gate']} registers on the bare clock")

    # units by instance path, generate indices folded
    print()
    print(f"{'unit':<48}{'registers':>10}{'ungated':>9}")
    for unit in sorted(units):
        row = units[unit]
        if row["port"]:
            print(f"{unit:<48}{row['gate'] + row['port']:>10}{row['port']:>9}")

    if args.block:
        try:
            both = block_levels(netlist, args.block, len(registers), gated)
        except InputError as error:
            print(f"FAIL clock_gating: {error}")
            return 1
        print()
        for line in both:
            print(line)
    return 0


def block_levels(netlist, blocks, top_registers, top_gated):
    """Registers and gated registers over the top and every instance of each hardened block. A block's
    register on one of its clock ports takes the kind of that port's source in the top."""
    lines = [f"top level: {top_registers} registers, {top_gated} gated"]
    registers = top_registers
    gated = top_gated
    for block in blocks:
        module, _, path = block.partition("=")
        if not path:
            raise InputError(f"--block {block}: expected MODULE=NETLIST")
        instances = sorted(instance for instance, cell in netlist.cells.items() if cell == module)
        if not instances:
            raise InputError(f"no instance of {module} in {netlist.path}")
        inner = Netlist(path)
        kinds = collections.Counter()
        for register in (instance for instance, cell in inner.cells.items() if REGISTER_CELL.match(cell)):
            kinds[clock_source(inner, register)] += 1
        if not kinds:
            raise InputError(f"no register in {path}")
        block_registers = sum(kinds.values())
        block_gated = sum(count for (kind, _), count in kinds.items() if kind == "gate")
        lines.append(f"{module}: {block_registers} registers, {block_gated} gated "
                     f"({100.0 * block_gated / block_registers:.1f}%), {len(instances)} instances")
        for instance in instances:
            for (kind, source), count in kinds.items():
                registers += count
                if kind == "gate" or clock_source(netlist, instance, source)[0] == "gate":
                    gated += count
    lines.append(f"both levels: {registers} registers, {gated} gated, {registers - gated} ungated, "
                 f"{100.0 * gated / registers:.1f}%")
    return lines


if __name__ == "__main__":
    sys.exit(main())
