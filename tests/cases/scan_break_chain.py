#!/usr/bin/env python3
"""Breaks one scan chain of a netlist, for the scan shift simulation to catch.

swap: the flops at two neighbouring positions of a chain change places, so the
chain still shifts at its full length but no longer in the chain file's order.
open: one flop's SI is left unconnected.
"""
import argparse
import re
import sys


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append([])
        else:
            chains[-1].append(words[0].replace("\\", ""))
    return chains


def instance_span(text, name):
    match = re.search(re.escape("\\" + name + " ") + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"scan_break_chain: no instance {name}")
    return match.start(1), match.end(1)


def scan_input(text, name):
    start, end = instance_span(text, name)
    pin = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    if not pin:
        sys.exit(f"scan_break_chain: {name} has no SI pin")
    return start + pin.start(1), start + pin.end(1)


def connect(text, name, net):
    start, end = scan_input(text, name)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["swap", "open"])
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=10, help="1 at scan_in")
    args = parser.parse_args()

    text = open(args.netlist).read()
    chain = read_chains(args.chain_file)[args.chain]
    index = args.position - 1

    if args.mode == "swap":
        # A -> B -> C -> D becomes A -> C -> B -> D
        b, c, d = chain[index:index + 3]
        nets = {}
        for name in (b, c, d):
            start, end = scan_input(text, name)
            nets[name] = text[start:end]
        text = connect(text, c, nets[b])
        text = connect(text, b, nets[d])
        text = connect(text, d, nets[c])
        print(f"chain {args.chain}: positions {args.position} and {args.position + 1} swapped ({b}, {c})")
    else:
        name = chain[index]
        text = connect(text, name, "")
        print(f"chain {args.chain}: SI of position {args.position} left open ({name})")

    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
