#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in every Vt flavour that a netlist uses.

The platform carries behavioural models of the RVT cells only. The L and SL
cells have the same functions, so their models are the RVT modules under the
flavour's names, written to a run-time file outside the repository.
"""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        flavours = sorted(set(re.findall(r"\b\w+_ASAP7_75t_([A-Z]+)\s", netlist.read())))
    if not flavours:
        sys.exit(f"{args.netlist}: no ASAP7 cells")

    # the timing-free flop copies are left out, since the kit's own models cover them
    sources = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.models, "empty.v"))

    # every file repeats the same primitives, which are written once
    primitives = {}
    modules = []
    for path in sources:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules.append(re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M))
    if len(sources) < 6 or not primitives:
        sys.exit(f"{args.models}: cell models not found")

    with open(args.output, "w") as output:
        output.write("`timescale 1ns/10ps\n")
        output.write("\n".join(primitives.values()) + "\n")
        for flavour in flavours:
            for text in modules:
                output.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    print(f"{args.output}: models of flavours {' '.join(flavours)}")


if __name__ == "__main__":
    main()
