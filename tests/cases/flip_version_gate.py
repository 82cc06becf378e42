#!/usr/bin/env python3
"""Copy a netlist with the gate that drives the new version bit 9 of the answer register turned
from an OR into an AND, which the proof against the patched RTL must reject."""
import re
import sys

FLIPS = {"OR2": "AND2", "AND2": "OR2"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    cells = list(re.finditer(r"^(\s*)(\w+?)(x\d+\w*_ASAP7_75t_\w+) (\S+) \(([^;]*?)\.Y\(eco2_version_version_d_new_1\)", text, flags=re.M | re.S))
    if len(cells) != 1:
        sys.exit(f"flip: {len(cells)} gates drive eco2_version_version_d_new_1, expected 1")
    cell = cells[0]
    function = cell.group(2)
    if function not in FLIPS:
        sys.exit(f"flip: the driving gate is {function}{cell.group(3)}, not an OR2 or AND2")
    flipped = text[:cell.start(2)] + FLIPS[function] + text[cell.end(2):]
    open(target, "w").write(flipped)
    print(f"flip: {cell.group(4)} {function}{cell.group(3)} made {FLIPS[function]}{cell.group(3)}")


if __name__ == "__main__":
    main()
