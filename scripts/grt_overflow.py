#!/usr/bin/env python3
"""Overflow of a global-route stage's log: the first route by layer and the stage's end."""
import re
import sys


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error.strerror}")
    tables = re.findall(r"Final congestion report:\n(.*?)\nTotal +\d+ +\d+ +[\d.]+% +(\d+) / +(\d+) / +(\d+)", text, re.S)
    ends = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    if not tables:
        sys.exit(f"FAIL {path}: no congestion report of a first route")
    body, max_h, max_v, total = tables[0]
    layers = {m[0]: int(m[1]) for m in re.findall(r"^(M\d+) .* (\d+)$", body, re.M)}
    if not ends:
        sys.exit(f"FAIL {path}: no overflow line at the stage's end")
    end = int(ends[-1][1])
    by_layer = " ".join(f"{k} {v}" for k, v in layers.items() if v)
    print(f"first route {total} tracks (max H {max_h} / V {max_v}; {by_layer}); stage end {end} tracks")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: grt_overflow.py 5_1_grt.log")
    main(sys.argv[1])
