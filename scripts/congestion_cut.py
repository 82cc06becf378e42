#!/usr/bin/env python3
"""Band cut count by cause from flow/congestion_cut.tcl's list: nets across each line, by the
unit of their source and sinks."""
import collections
import re
import sys


def unit(name):
    if name.startswith("port:"):
        return "port " + re.sub(r"\[.*", "", name[5:])
    name = name.replace("\\", "")
    match = re.match(r"g_pipe\[\d\]\.u_pipe/(\w+)", name)
    if match:
        return "block " + match.group(1)
    match = re.match(r"(u_\w+|g_slot)", name)
    if not match:
        return "logic"
    if match.group(1) == "u_merge":
        if "g_entry" in name:
            return "merger entries"
        if "transport" in name:
            return "merger transport"
        return "merger"
    return {"u_steer": "crossbar", "g_slot": "slot stages"}.get(match.group(1), match.group(1))


def main(path, top):
    cuts = collections.defaultdict(collections.Counter)
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"FAIL {path}:{number}: not a cut line")
        cut, _, source, sinks, _ = fields
        sink_units = sorted({unit(sink) for sink in sinks.split()}) or ["none"]
        cuts[cut][f"{unit(source)} -> {', '.join(sink_units)}"] += 1
    if not cuts:
        sys.exit(f"FAIL {path}: no net crosses a line")
    for cut in sorted(cuts, key=float):
        print(f"x = {cut} um: {sum(cuts[cut].values())} nets")
        for cause, count in cuts[cut].most_common(top):
            print(f"  {count:5d}  {cause}")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: congestion_cut.py CUTS.tsv [TOP]")
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) == 3 else 8)
