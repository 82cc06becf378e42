#!/usr/bin/env python3
"""The cell pins that each named register's output reaches in a routed netlist, scan inputs aside."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", action="append", required=True, help="register bit as synthesis named it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    loads = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body))
        cells[name.lstrip("\\")] = pins
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name.lstrip("\\"), pin))

    lines = []
    for register in args.register:
        flops = [name for name in cells if name.startswith(register + "$")]
        if len(flops) != 1:
            sys.exit(f"register loads: {len(flops)} flops of {register}")
        output = cells[flops[0]].get("QN")
        if output is None:
            sys.exit(f"register loads: {flops[0]} has no QN")
        reached = [(name, pin) for name, pin in loads[output] if name != flops[0] and pin not in ("SI", "QN", "Y")]
        if not reached:
            sys.exit(f"register loads: {register} reaches nothing")
        lines += [f"{register} {name} {pin}" for name, pin in reached]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"register loads: {len(lines)} pins of {len(args.register)} registers")


if __name__ == "__main__":
    main()
