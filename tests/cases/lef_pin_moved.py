#!/usr/bin/env python3
"""Copy an abstract LEF of the block with the first rectangle of one signal pin moved by one track
pitch along the outline edge that it sits on, which the LEF comparison must reject.

The pin is the one named, else the first signal pin of the file.
"""
import re
import sys
from decimal import Decimal

PITCH = Decimal("0.144")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: lef_pin_moved.py LEF OUTPUT [PIN]")
    lines = open(sys.argv[1]).read().split("\n")
    size = [re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines]
    size = [match for match in size if match]
    if len(size) != 1:
        sys.exit(f"{sys.argv[1]}: {len(size)} SIZE statements, expected 1")
    width, height = Decimal(size[0].group(1)), Decimal(size[0].group(2))

    pin = sys.argv[3] if len(sys.argv) == 4 else None
    name = None
    signal = False
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["PIN"]:
            name = fields[1]
            signal = False
        elif fields[:2] == ["USE", "SIGNAL"]:
            signal = True
        elif fields[:1] == ["RECT"] and name is not None and (name == pin or pin is None and signal):
            break
    else:
        sys.exit(f"{sys.argv[1]}: no rectangle of {'pin ' + pin if pin else 'a signal pin'}")

    x1, y1, x2, y2 = [Decimal(value) for value in fields[1:5]]
    if x1 == 0 or x2 == width:
        step, edge = (0, PITCH), "west or east"
    elif y1 == 0 or y2 == height:
        step, edge = (PITCH, 0), "south or north"
    else:
        sys.exit(f"pin {name}: {line.strip()} is on no edge of the outline")
    if x2 + step[0] > width or y2 + step[1] > height:
        step = (-step[0], -step[1])
    moved = [x1 + step[0], y1 + step[1], x2 + step[0], y2 + step[1]]
    indent = line[:len(line) - len(line.lstrip())]
    lines[number] = f"{indent}RECT  {' '.join(format(value.normalize(), 'f') for value in moved)} ;"
    open(sys.argv[2], "w").write("\n".join(lines))
    print(f"pin {name} moved along the {edge} edge: {line.strip()} now {lines[number].strip()}")


if __name__ == "__main__":
    main()
