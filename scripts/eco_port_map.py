#!/usr/bin/env python3
"""Registers behind each input of a patch instance, from a netlist of the elaborated RTL (JSON)."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--suffix", default="_n")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    module = json.load(open(args.json))["modules"][args.module]

    # each flop cell is named after its register, and its Q holds the register's bits from 0 up
    register = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "$dff":
            continue
        if not name.startswith("$driver$"):
            sys.exit(f"port map: flop {name} is not named after a register")
        # a field of a packed struct is named after the whole register and its packed bit
        signal = name[len("$driver$"):].split(".")[0]
        whole = module["netnames"].get(signal)
        if whole is None:
            continue
        bits = whole["bits"]
        for bit in cell["connections"]["Q"]:
            if bit not in bits:
                continue
            index = bits.index(bit) + whole.get("offset", 0)
            register[bit] = signal if len(bits) == 1 else f"{signal}[{index}]"

    cell = module["cells"].get(args.instance)
    if cell is None:
        sys.exit(f"port map: no instance {args.instance} in {args.module}")
    lines = []
    for port, bits in sorted(cell["connections"].items()):
        if cell["port_directions"][port] != "input":
            continue
        for index, bit in enumerate(bits):
            if bit not in register:
                sys.exit(f"port map: {args.instance}.{port}[{index}] is not driven by a register")
            lines.append(f"{port}{args.suffix} {index} {register[bit]}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"port map: {len(lines)} input bits of {args.instance}")


if __name__ == "__main__":
    main()
