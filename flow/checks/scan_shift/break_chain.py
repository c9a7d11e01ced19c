#!/usr/bin/env python3
# =============================================================================
# break_chain.py
# Netlist copy with one scan flop bypassed
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


def verilog_name(order_name):
    name = order_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def find_instance(text, name):
    pattern = re.compile(r"^ \w+ " + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"break_chain: {len(matches)} instances named {name.strip()}")
    return matches[0]


def si_net(match):
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        sys.exit(f"break_chain: no SI pin in '{match.group(0)[:80]}'")
    return pin


def main():
    parser = argparse.ArgumentParser(description="Bypass one flop of a scan chain in a netlist copy.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--order", required=True, type=Path)
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--position", required=True, type=int)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    members = {}
    for line in args.order.read_text().splitlines():
        chain, position, name = line.split(maxsplit=2)
        if int(chain) == args.chain:
            members[int(position)] = name
    if args.position + 1 not in members:
        sys.exit(f"break_chain: chain {args.chain} has no flop after position {args.position}")

    # The next flop takes the bypassed flop's scan input, so the chain is one
    # stage shorter and its inversion parity flips.
    text = args.netlist.read_text()
    bypassed = find_instance(text, verilog_name(members[args.position]))
    following = find_instance(text, verilog_name(members[args.position + 1]))
    source = si_net(bypassed).group(1)
    pin = si_net(following)
    start = following.start(1) + pin.start(1)
    end = following.start(1) + pin.end(1)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + source + text[end:])
    print(f"break_chain: chain {args.chain} bypasses {members[args.position]} "
          f"at position {args.position}, SI of {members[args.position + 1]} now {source}")


if __name__ == "__main__":
    main()
