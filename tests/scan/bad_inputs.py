#!/usr/bin/env python3
# Damaged copies of a netlist and its chain list

import argparse
import re
import sys


def chain_flops(lines, chain):
    header = re.compile(rf"^chain {chain} ")
    for index, line in enumerate(lines):
        if header.match(line):
            end = index + 1
            while end < len(lines) and lines[end].startswith(" "):
                end += 1
            return index, list(range(index + 1, end))
    sys.exit(f"bad_inputs: chain {chain} is not in the list")


def cut_link(args):
    lines = open(args.chains).read().splitlines()
    _, flops = chain_flops(lines, args.chain)
    flop = lines[flops[len(flops) // 2]].strip()
    text = open(args.netlist).read()

    # Tie the SI pin of the middle flop low
    name = re.escape("\\" + flop + " ") if re.search(r"[^A-Za-z0-9_]", flop) else re.escape(flop) + r"\s"
    start = re.search(rf"^\s*\S+\s+{name}\s*\(", text, re.M)
    if not start:
        sys.exit(f"bad_inputs: {flop} is not in {args.netlist}")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start.start():end])
    if count != 1:
        sys.exit(f"bad_inputs: {flop} has no SI pin")
    open(args.out, "w").write(text[:start.start()] + statement + text[end:])
    print(f"bad_inputs: SI of {flop}, flop {len(flops) // 2 + 1} of chain {args.chain}, tied low in {args.out}")


def swap_flops(args):
    lines = open(args.chains).read().splitlines()
    _, flops = chain_flops(lines, args.chain)
    first, second = flops[len(flops) // 3], flops[len(flops) // 3 + 1]
    lines[first], lines[second] = lines[second], lines[first]
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"bad_inputs: flops {first - flops[0] + 1} and {second - flops[0] + 1} of chain {args.chain} swapped in {args.out}")


def change_length(args):
    lines = open(args.chains).read().splitlines()
    header, _ = chain_flops(lines, args.chain)
    length = int(re.search(r" length (\d+) ", lines[header]).group(1))
    lines[header] = lines[header].replace(f" length {length} ", f" length {length + 1} ")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"bad_inputs: length of chain {args.chain} changed from {length} to {length + 1} in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Damaged copies of a netlist and its chain list")
    parser.add_argument("damage", choices=["link", "swap", "length"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.damage == "link" and not args.netlist:
        parser.error("link needs --netlist")
    {"link": cut_link, "swap": swap_flops, "length": change_length}[args.damage](args)


if __name__ == "__main__":
    main()
