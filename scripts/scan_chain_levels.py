#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$")


def read_list(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = CHAIN.match(line)
            if match:
                index, clock, length, scan_in, scan_out, inversions = match.groups()
                chains.append({"index": int(index), "clock": clock, "length": int(length), "scan_in": scan_in,
                               "scan_out": scan_out, "inversions": int(inversions), "flops": []})
            elif re.match(r"^\s+\S+\s*$", line) and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                raise ValueError(f"line {number}: cannot read {line.strip()!r}")
    if not chains:
        raise ValueError("no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"chain {chain['index']} lists {len(chain['flops'])} flops but a length of "
                             f"{chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser(
        description="Checks the top's chain list against the hardened block's and writes it for the scan shift "
        "bench with each block flop named INSTANCE/FLOP."
    )
    parser.add_argument("--top", required=True, help="chain list of the top, block segments included")
    parser.add_argument("--block", required=True, help="chain list of the block, one chain")
    parser.add_argument("--lanes", type=int, required=True, help="chain k holds block k for k below LANES")
    parser.add_argument("--instance", default="g_lane[{}].u_lane", help="instance of block k")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--spread", type=float, required=True, help="percent off the mean allowed to clk chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    try:
        top = read_list(args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL scan chain levels: {args.top}: {error}")
        return 1
    try:
        block = read_list(args.block)
    except (OSError, ValueError) as error:
        print(f"FAIL scan chain levels: {args.block}: {error}")
        return 1

    # BLOCK CHAIN
    if len(block) != 1 or block[0]["clock"] != "clk":
        print(f"FAIL scan chain levels: {args.block}: expected one clk chain, found "
              + ", ".join(f"chain {chain['index']} on {chain['clock']}" for chain in block))
        return 1
    block_flops = block[0]["flops"]
    block_length = len(block_flops)

    # TOP CHAINS
    if [chain["index"] for chain in top] != list(range(args.chains)):
        faults.append(f"chains {[chain['index'] for chain in top]}, expected 0 to {args.chains - 1} in order")
    for chain in top:
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            faults.append(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        expected_clock = "reg_clk" if index == args.chains - 1 else "clk"
        if chain["clock"] != expected_clock:
            faults.append(f"chain {index} is on {chain['clock']}, expected {expected_clock}")
        if chain["inversions"] % 2 != chain["length"] % 2:
            faults.append(f"chain {index}: {chain['inversions']} inversions for {chain['length']} flops")

    seen = set()
    twice = []
    for chain in top:
        for flop in chain["flops"]:
            if flop in seen:
                twice.append(flop)
            seen.add(flop)
    if twice:
        faults.append(f"{len(twice)} flops stand twice, such as {twice[0]}")

    # SEGMENTS
    # Chain k holds block k's whole chain in one piece, in the block's own order, with top flops
    # before it, after it or both, and no other block flop stands in any chain.
    rows = []
    inside = re.compile(re.escape(args.instance).replace(r"\{\}", r"(\d+)") + r"\.(.+)$")
    for chain in top:
        index = chain["index"]
        before = []
        after = []
        block_part = []
        for flop in chain["flops"]:
            match = inside.match(flop)
            if match and after:
                faults.append(f"chain {index}: block flop {flop} after top flops that follow the block's segment")
                break
            if match:
                block_part.append((int(match.group(1)), match.group(2)))
            elif block_part:
                after.append(flop)
            else:
                before.append(flop)
        if index < args.lanes:
            instances = sorted({instance for instance, _ in block_part})
            block_names = [name for _, name in block_part]
            if instances != [index]:
                faults.append(f"chain {index} holds block flops of instances {instances}, expected {index} alone")
            elif len(block_names) != block_length:
                faults.append(f"chain {index} holds {len(block_names)} flops of block {index}, its chain {block_length}")
            else:
                for position, (name, expected) in enumerate(zip(block_names, block_flops)):
                    if name != expected:
                        faults.append(f"chain {index}: block segment position {position} is {name}, the block's "
                                      f"chain has {expected}")
                        break
        elif block_part:
            faults.append(f"chain {index} holds {len(block_part)} block flops, such as {block_part[0][1]}")
        rows.append((index, chain["clock"], chain["length"], len(before), len(block_part), len(after)))

    # BALANCE
    clk_lengths = [row[2] for row in rows if row[0] < args.chains - 1]
    if not clk_lengths:
        faults.append("no clk chains")
        mean = spread = 0.0
    else:
        mean = sum(clk_lengths) / len(clk_lengths)
        spread = 100.0 * max(max(clk_lengths) - mean, mean - min(clk_lengths)) / mean
        if spread > args.spread:
            faults.append(f"clk chains {min(clk_lengths)} to {max(clk_lengths)} flops lie {spread:.2f}% off their "
                          f"mean of {mean:.1f} (limit {args.spread:g}%)")

    for index, clock, length, before_count, block_count, after_count in rows:
        where = "top alone"
        if block_count:
            where = f"{before_count} top, {block_count} in {args.instance.format(index)}, {after_count} top"
        print(f"chain {index:2d} {clock:7s} {length:5d} flops ({where})")
    if clk_lengths:
        print(f"clk chains 0 to {len(clk_lengths) - 1}: {min(clk_lengths)} to {max(clk_lengths)} flops, mean {mean:.1f}, "
              f"{spread:.2f}% off the mean (limit {args.spread:g}%); block chain {block_length} flops")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL scan chain levels: {fault}")
        return 1

    # FLAT LIST
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/scan_chain_levels.py from {args.top} and {args.block}.\n")
        handle.write("# chain clock length scan_in scan_out inversions\n")
        for chain in top:
            handle.write(f"chain {chain['index']} {chain['clock']} {chain['length']} {chain['scan_in']} "
                         f"{chain['scan_out']} {chain['inversions']}\n")
            for flop in chain["flops"]:
                match = inside.match(flop)
                if match:
                    flop = f"{args.instance.format(match.group(1))}/{match.group(2)}"
                handle.write(f"  {flop}\n")
    print(f"PASS scan chain levels: {len(top)} chains, {sum(row[2] for row in rows)} flops, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
