#!/usr/bin/env python3
"""Tcl description of a gate patch: its cells and how its ports join registers of the layout."""
import argparse
import re
import sys


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit(f"gate patch: {path} holds assignments, which the layout can't take")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        size = 1
        if width:
            high, low = map(int, width[1:-1].split(":"))
            size = high - low + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", body)
        cells.append((name.lstrip("\\"), master, pins))
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--inputs", required=True,
                        help="lines: port bit register, port bit d:register for its D net, port bit load:register for the "
                        "net on the pin that the register reached before the last ECO, or port bit flag:net:register "
                        "for the flag that an XOR driving the net puts on the register")
    parser.add_argument("--outputs", required=True, help="lines: port bit loads|d|load register")
    parser.add_argument("--scope", required=True, help="instance path of the registers, with its trailing dot")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--net-scope", default="", help="name prefix of the nets that flag: inputs name")
    parser.add_argument("--tap-cell", help="buffer between a register and the patch's pins where it has several")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    joined = {}
    for line in open(args.inputs):
        if line.strip():
            port, bit, register = line.split()
            if register.startswith("flag:"):
                # the other input of the XOR that drives the net, beside the register that it flips
                net, flipped = register.removeprefix("flag:").split(":")
                joined[f"{port}[{bit}]"] = ("flag", f"{args.net_scope}{net}}} {{{args.scope}{flipped}")
                continue
            if register.startswith("load:"):
                # the net on the pin that the register reached in the layout before the last ECO
                joined[f"{port}[{bit}]"] = ("load", args.scope + register.removeprefix("load:"))
                continue
            kind = "d" if register.startswith("d:") else "qn"
            joined[f"{port}[{bit}]"] = (kind, args.scope + register.removeprefix("d:"))
    driven = {}
    for line in open(args.outputs):
        if line.strip():
            port, bit, action, register = line.split()
            if action not in ("loads", "d", "load"):
                sys.exit(f"gate patch: unknown action {action}")
            driven[f"{port}[{bit}]"] = (action, args.scope + register)

    def reference(net):
        bit = net if "[" in net else f"{net}[0]"
        base = net.split("[")[0]
        if base in ports:
            direction, _ = ports[base]
            if direction == "input":
                if bit not in joined:
                    sys.exit(f"gate patch: input {bit} has no register")
                kind, register = joined[bit]
                return f"{{{kind} {{{register}}}}}"
            if bit not in driven:
                sys.exit(f"gate patch: output {bit} drives nothing")
            return f"{{new {args.prefix}{base}_{bit.split('[')[1][:-1]}}}"
        return f"{{new {args.prefix}{net.strip('_')}}}"

    # a register that several cells of the patch read gets one tap buffer, so that its own paths
    # see a single small load
    readers = {}
    for name, master, pins in cells:
        for pin, net in pins:
            if pin != "Y" and reference(net).startswith("{qn "):
                readers[net] = readers.get(net, 0) + 1
    taps = {}
    if args.tap_cell:
        for net, count in sorted(readers.items()):
            if count > 1:
                label = net.replace("[", "_").replace("]", "").strip("_")
                taps[net] = (f"{args.prefix}tap_{label}", f"{{new {args.prefix}{label}_tapped}}")

    lines = ["set patch_cells {"]
    for net, (cell_name, tapped) in taps.items():
        lines.append(f"  {{{cell_name} {args.tap_cell} {{Y {tapped} A {reference(net)}}}}}")
    for name, master, pins in cells:
        pin_list = " ".join(f"{pin} {taps[net][1] if net in taps and pin != 'Y' else reference(net)}" for pin, net in pins)
        lines.append(f"  {{{args.prefix}{name.strip('_')} {master} {{{pin_list}}}}}")
    lines.append("}")
    lines.append("set patch_outputs {")
    for bit, (action, register) in sorted(driven.items()):
        base, index = bit[:-1].split("[")
        lines.append(f"  {{{args.prefix}{base}_{index} {action} {{{register}}}}}")
    lines.append("}")
    unused = [bit for bit in joined if not any(bit.split("[")[0] == p for p in ports)]
    if unused:
        sys.exit(f"gate patch: no port for {unused}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"gate patch: {len(cells) + len(taps)} cells ({len(taps)} taps), {len(driven)} outputs, scope {args.scope}")


if __name__ == "__main__":
    main()
