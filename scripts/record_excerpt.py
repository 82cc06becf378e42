#!/usr/bin/env python3
"""Excerpts of a sign-off run for runs/: the verdict lines of its log and the figures of its report."""
import json
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: record_excerpt.py LOG REPORT_JSON SUMMARY_OUT EXCERPT_OUT")
    log, report, summary, excerpt = sys.argv[1:]
    lines = [line.rstrip() for line in open(log) if re.match(r"^(PASS|FAIL|N/A|OPEN|SIGNOFF) ", line)]
    if not lines or not lines[-1].startswith("SIGNOFF"):
        sys.exit(f"record excerpt: {log} has no verdict line")
    with open(summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    data = json.load(open(report))
    kept = {key: data[key] for key in ("name", "release", "verdict", "version") if key in data}
    kept["figures"] = data.get("figures", {})
    with open(excerpt, "w") as out:
        json.dump(kept, out, indent=1, sort_keys=True)
        out.write("\n")
    print(f"record excerpt: {lines[-1]}")


if __name__ == "__main__":
    main()
