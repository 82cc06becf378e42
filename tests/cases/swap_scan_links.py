#!/usr/bin/env python3
"""Writes a copy of a stitched netlist in which two scan flops trade their scan inputs.

The first scan flop of the netlist and the one halfway down the list are taken,
which breaks one chain into a loop and a shorter chain, or joins two chains,
depending on where they sit.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swap_scan_links.py NETLIST OUTPUT")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()

    flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
    if len(flops) < 2:
        sys.exit(f"{sys.argv[1]}: fewer than two scan flops")
    first = flops[0]
    second = flops[len(flops) // 2]

    links = []
    for flop in (first, second):
        link = re.search(r"\.SI\(([^)]*)\)", flop.group(2))
        if not link:
            sys.exit(f"{flop.group(1)}: no scan input")
        links.append((flop.start(2) + link.start(1), flop.start(2) + link.end(1), link.group(1)))

    (start_a, end_a, net_a), (start_b, end_b, net_b) = links
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(sys.argv[2], "w") as output:
        output.write(text)
    print(f"scan inputs swapped: {first.group(1)} now takes {net_b}, {second.group(1)} takes {net_a}")


if __name__ == "__main__":
    main()
