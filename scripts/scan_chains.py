#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : chain lengths and polarity, as plusargs
# =============================================================================

import argparse
import re
import sys

# The place stage's log or the chain list of the views
REPORT = re.compile(r"^(?:scan chain (\d+):\s+(\d+) flip-flops|chain (\d+) length (\d+) )")
INVERTING = re.compile(r"^chain (\d+) length \d+ .* inverting (yes|no)$")
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_(?:R|L|SL)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
TIED_SCAN_IN = re.compile(r"\.SI\(spare_\w+_low\)")


def main():
    parser = argparse.ArgumentParser(description="Read the chain report of the place stage and check it against a netlist.")
    parser.add_argument("log", help="log of the place stage, or a chain list")
    parser.add_argument("netlist", help="scan-inserted netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", required=True, help="file of plusargs for the testbench")
    args = parser.parse_args()

    lengths = {}
    inverting = {}
    try:
        with open(args.log) as log:
            for line in log:
                match = REPORT.match(line)
                if match:
                    chain, length = [int(group) for group in match.groups() if group is not None]
                    lengths[chain] = length
                match = INVERTING.match(line.rstrip())
                if match:
                    inverting[int(match.group(1))] = int(match.group(2) == "yes")
        with open(args.netlist) as netlist:
            instances = SCAN_FLOP.findall(netlist.read())
    except OSError as error:
        sys.exit(f"scan_chains: FAIL: {error}")

    # Spare flip-flops, with SI on their cluster's tie net, are on no chain
    tied = sum(1 for name, pins in instances if TIED_SCAN_IN.search(pins))
    flops = len(instances) - tied

    if sorted(lengths) != list(range(args.chains)):
        sys.exit(f"scan_chains: FAIL: {args.log} reports chains {sorted(lengths)}, not 0 to {args.chains - 1}")

    if flops != sum(lengths.values()):
        sys.exit(f"scan_chains: FAIL: {args.netlist} holds {flops} scan flip-flops, the chains {sum(lengths.values())}")

    # A chain list gives each chain's polarity, the place stage's log none
    if inverting and sorted(inverting) != sorted(lengths):
        sys.exit(f"scan_chains: FAIL: {args.log} gives the polarity of chains {sorted(inverting)} only")

    plusargs = [f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)]
    plusargs += [f"+invert{chain}={inverting[chain]}" for chain in sorted(inverting)]
    with open(args.output, "w") as out:
        out.write(" ".join(plusargs) + "\n")
    print(f"scan_chains: {args.chains} chains, {flops} flip-flops, {tied} tied spares off the chains")


if __name__ == "__main__":
    main()
