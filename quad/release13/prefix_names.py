#!/usr/bin/env python3
"""Prefix every module, package and interface that SystemVerilog files declare, in place."""
import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:(?:automatic|static)\s+)?([A-Za-z_]\w*)", re.M)


def fail(message):
    print(f"prefix_names: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--prefix", required=True, help="text put before every declared name")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_]\w*", args.prefix):
        fail(f"prefix '{args.prefix}' is not an identifier")

    texts = {}
    names = set()
    for path in args.files:
        if not path.is_file():
            fail(f"no file {path}")
        texts[path] = path.read_text()
        declared = [name for _, name in DECLARATION.findall(texts[path])]
        if not declared:
            fail(f"{path} declares no module, package or interface")
        names.update(declared)

    taken = sorted(name for name in names if name.startswith(args.prefix))
    if taken:
        fail(f"already prefixed: {' '.join(taken)}")

    # names the files only use (memory macros, cells) stay shared by both copies
    pattern = re.compile(r"(?<![\w$])(" + "|".join(sorted(names, key=len, reverse=True)) + r")(?![\w$])")

    uses = 0
    for path, text in texts.items():
        renamed, count = pattern.subn(lambda match: args.prefix + match.group(1), text)
        left = [name for _, name in DECLARATION.findall(renamed) if not name.startswith(args.prefix)]
        if left:
            fail(f"{path}: declarations left without the prefix: {' '.join(left)}")
        path.write_text(renamed)
        uses += count

    print(f"prefix_names: {len(names)} names, {uses} occurrences in {len(texts)} files prefixed with {args.prefix}")


if __name__ == "__main__":
    main()
