#!/usr/bin/env python3
import argparse
import collections
import sys

from power_groups import (BUFFER_CELL, GATE_CELL, REGISTER_CELL, InputError, Netlist, clock_tree, read_power)


def clock_path(netlist, instance, pin="CLK"):
    """Cells between a clock pin and its clock port, nearest first."""
    net = netlist.pins[instance].get(pin)
    if net is None or net.startswith("const:"):
        raise InputError(f"{instance} has no clock net on {pin}")
    path = []
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            raise InputError(f"the clock of {instance} leads nowhere: net {net} has no driver")
        cell_name, port_pin = driver
        if cell_name == "port":
            return port_pin, path
        cell = netlist.cells[cell_name]
        if GATE_CELL.match(cell):
            path.append(cell_name)
            net = netlist.pins[cell_name]["CLK"]
        elif BUFFER_CELL.match(cell) and "A" in netlist.pins[cell_name]:
            path.append(cell_name)
            net = netlist.pins[cell_name]["A"]
        else:
            raise InputError(f"the clock of {instance} leads to {cell_name} ({cell}), neither buffer, "
                             "inverter, clock gate nor port")
    raise InputError(f"the clock of {instance} passes more than 64 cells")


def main():
    parser = argparse.ArgumentParser(description="Clock tree cells, levels and power.")
    parser.add_argument("netlist", help="flat routed netlist")
    parser.add_argument("--power", help="instances.tsv of a sign-off power run of the same netlist")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        tree = clock_tree(netlist, ("clk", "reg_clk"))
        if not tree:
            raise InputError(f"no clock tree cell in {args.netlist}")
        levels = {port: collections.Counter() for port in ("clk", "reg_clk")}
        buffers = {port: collections.Counter() for port in ("clk", "reg_clk")}
        for instance, cell in netlist.cells.items():
            if REGISTER_CELL.match(cell) or cell.startswith("fakeram"):
                pin = "CLK" if REGISTER_CELL.match(cell) else "clk"
                port, path = clock_path(netlist, instance, pin)
                levels[port][sum(1 for name in path if BUFFER_CELL.match(netlist.cells[name]))] += 1
        for instance in tree:
            cell = netlist.cells[instance]
            port, _ = clock_path(netlist, instance, "CLK" if GATE_CELL.match(cell) else "A")
            buffers[port][cell] += 1
        power = read_power(args.power) if args.power else None
    except InputError as error:
        print(f"FAIL clock_tree: {error}")
        return 1

    for port in ("clk", "reg_clk"):
        sinks = sum(levels[port].values())
        if not sinks:
            continue
        mean = sum(level * count for level, count in levels[port].items()) / sinks
        spread = ", ".join(f"{level}: {count}" for level, count in sorted(levels[port].items()))
        print(f"{port} sinks {sinks} buffer levels mean {mean:.2f} ({spread})")
        for cell, count in sorted(buffers[port].items()):
            print(f"{port} cell {cell} {count}")
        print(f"{port} buffers {sum(n for c, n in buffers[port].items() if not GATE_CELL.match(c))} "
              f"gates {sum(n for c, n in buffers[port].items() if GATE_CELL.match(c))}")
    if power is not None:
        missing = [instance for instance in tree if instance not in power]
        if missing:
            print(f"FAIL clock_tree: {len(missing)} clock tree cells have no power row, such as {missing[0]}")
            return 1
        kinds = collections.defaultdict(float)
        for instance in tree:
            kinds["gates" if GATE_CELL.match(netlist.cells[instance]) else "buffers"] += power[instance][1][3]
        print(f"power buffers {1e3 * kinds['buffers']:.3f} mW gates {1e3 * kinds['gates']:.3f} mW "
              f"total {1e3 * sum(kinds.values()):.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
