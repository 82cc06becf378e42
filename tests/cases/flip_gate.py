#!/usr/bin/env python3
"""Copy a netlist with the gate that drives one named net of an ECO patch given its dual function
(an OR2 made an AND2, an AO21 an OA21), which the proof of the ECO netlist must reject."""
import re
import sys

# the kit has the OA21 only at x2
FLIPS = {"AO21": "OA21", "OA21": "AO21", "AOI21": "OAI21", "OAI21": "AOI21", "OR2": "AND2", "AND2": "OR2",
         "NOR2": "NAND2", "NAND2": "NOR2", "XOR2": "XNOR2", "XNOR2": "XOR2"}
SIZES = {"OA21": "x2"}


def main():
    source, target, net = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()
    cells = list(re.finditer(r"^(\s*)([A-Z0-9]+?)(x\w+_ASAP7_75t_\w+) (\S+) \(([^;]*?)\.Y\(" + re.escape(net) + r"\)",
                             text, flags=re.M | re.S))
    if len(cells) != 1:
        sys.exit(f"flip: {len(cells)} gates drive {net}, expected 1")
    cell = cells[0]
    function = cell.group(2)
    if function not in FLIPS:
        sys.exit(f"flip: the driving gate is {function}{cell.group(3)}, which has no dual here")
    dual = FLIPS[function]
    rest = cell.group(3)
    if dual in SIZES:
        rest = SIZES[dual] + rest[rest.index("_"):]
    flipped = text[:cell.start(2)] + dual + rest + text[cell.end(3):]
    open(target, "w").write(flipped)
    print(f"flip: {cell.group(4)} {function}{cell.group(3)} made {dual}{rest}")


if __name__ == "__main__":
    main()
