#!/usr/bin/env python3
"""Copies a flat netlist with outputs of its top module turned into inner wires.

An equivalence check of the functional logic compares the netlist with an RTL
reference that lacks ports added by the layout (the scan outputs), so the
netlist copy must lack them too. A register by register check also needs the
lockup latches of the scan chains made buffers, since the reference has no
partner for them. Their outputs reach only scan inputs of flops, which the
check holds in functional mode.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--latch", action="append", default=[], help="a scan lockup latch to make a buffer")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)

    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", text[body_start:body_end], count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")
        text = text[:body_start] + body + text[body_end:]
        body_end = body_start + len(body)

    for latch in args.latch:
        statement = re.compile(r"^(\s*)DLL\w+?(_ASAP7_75t_\w+)\s+" + re.escape(latch)
                               + r"\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);", re.M | re.S)
        body, count = statement.subn(r"\1BUFx2\2 " + latch + r" (.A(\3), .Y(\4));", text[body_start:body_end], count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: no lockup latch {latch} in {args.top}")
        text = text[:body_start] + body + text[body_end:]
        body_end = body_start + len(body)

    new_header = "module " + args.top + " (" + ",\n    ".join(ports) + ");"
    text = text[:header.start()] + new_header + text[body_start:]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"{args.output}: {', '.join(args.port + args.latch) or 'nothing'} removed from {args.top}")


if __name__ == "__main__":
    main()
