#!/usr/bin/env python3
"""Chains, clocks and stitched lengths for the scan testbench, from the scan step's lines in the flow logs."""
import argparse
import re
import sys

LINE = re.compile(r"^scan chain (\d+): (\d+) flops(?: on (\w+))?")


def read_log(path):
    chains = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"chain list: {error}")
    for line in text.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        chain, length, clock = int(match[1]), int(match[2]), match[3] or "clk"
        if chain in chains:
            sys.exit(f"chain list: chain {chain} is listed twice in {path}")
        if clock not in ("clk", "mgmt_clk"):
            sys.exit(f"chain list: chain {chain} in {path} is on {clock}")
        chains[chain] = (1 if clock == "mgmt_clk" else 0, length)
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"chain list: {path} does not list chains 0 to N-1 ({sorted(chains)})")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-log", required=True)
    parser.add_argument("--top-log")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("output")
    args = parser.parse_args()

    # At the top, the chains after the top's own run through the slices in order.
    slice_chains = read_log(args.slice_log)
    if args.top_log:
        chains = read_log(args.top_log)
        first = len(chains)
        for index in range(args.slices):
            for chain, entry in slice_chains.items():
                chains[first + index * len(slice_chains) + chain] = entry
    else:
        chains = slice_chains

    # chain, clock (0 for clk, 1 for mgmt_clk), length
    with open(args.output, "w") as output:
        for chain in sorted(chains):
            clock, length = chains[chain]
            output.write(f"{chain} {clock} {length}\n")


if __name__ == "__main__":
    main()
