#!/usr/bin/env python3
"""Copy a timing view under another library name, as a view written at one corner in a session that
had a slower corner loaded would carry that corner's clock to output under its own name.

usage: liberty_renamed.py LIBERTY OUTPUT LIBRARY_NAME
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_renamed.py LIBERTY OUTPUT LIBRARY_NAME")
    text = open(sys.argv[1]).read()
    text, count = re.subn(r"^(\s*library\s*\(\s*)\"?[^\s\")]+\"?(\s*\))", rf"\g<1>{sys.argv[3]}\g<2>", text, count=1,
                          flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"{sys.argv[1]}: no library statement")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
