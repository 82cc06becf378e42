#!/usr/bin/env python3
"""Copy an abstract LEF with the names of two neighbouring pins on the south edge exchanged, which the
pin order check must reject, naming both.

The pair is the pin at the given place from the west end (counted from 1) and the next one east.
Prints the two names in their original order.
"""
import re
import sys
from decimal import Decimal


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_swap_pins.py LEF OUTPUT PLACE")
    lines = open(sys.argv[1]).read().split("\n")
    place = int(sys.argv[3])

    # first rectangle on the south edge of each pin
    south = []
    name = None
    for line in lines:
        fields = line.replace(";", " ").split()
        if fields[:1] == ["PIN"]:
            name = fields[1]
        elif fields[:1] == ["OBS"]:
            name = None
        elif fields[:1] == ["RECT"] and name is not None:
            x1, y1, x2, y2 = [Decimal(value) for value in fields[-4:]]
            if min(y1, y2) <= 0:
                south.append(((x1 + x2) / 2, name))
                name = None
    south.sort()
    if not 1 <= place < len(south):
        sys.exit(f"{sys.argv[1]}: {len(south)} pins on the south edge, no pair at place {place}")
    first, second = south[place - 1][1], south[place][1]

    names = {first: second, second: first}
    pattern = re.compile(r"^(\s*(?:PIN|END)\s+)(\S+)(\s*)$")
    swapped = []
    for line in lines:
        match = pattern.match(line)
        if match and match.group(2) in names:
            line = match.group(1) + names[match.group(2)] + match.group(3)
        swapped.append(line)
    open(sys.argv[2], "w").write("\n".join(swapped))
    print(f"{first} and {second}")


if __name__ == "__main__":
    main()
