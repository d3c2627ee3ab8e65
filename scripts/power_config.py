#!/usr/bin/env python3
"""Sign-off configuration for the idle window"""

import argparse
import json
import re
import sys


def replace_once(lines, key, value, where):
    pattern = re.compile(r"^%s = " % re.escape(key))
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        sys.exit("power_config: %s stands %d times in %s" % (key, len(found), where))
    lines[found[0]] = "%s = %s" % (key, value)
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--toml", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--from-ns", required=True, type=float)
    parser.add_argument("--to-ns", required=True, type=float)
    parser.add_argument("--part-report")
    args = parser.parse_args()

    with open(args.toml) as text:
        lines = text.read().split("\n")

    # Take the activity from the named run and window
    first = replace_once(lines, "from_ns", "%.3f" % args.from_ns, args.toml)
    replace_once(lines, "to_ns", "%.3f" % args.to_ns, args.toml)
    if any(line.startswith("workload = ") for line in lines):
        sys.exit("power_config: %s names a workload already" % args.toml)
    lines.insert(first, "workload = %s" % json.dumps(args.run))

    # Count each partition at its own draw in that window
    if args.part_report:
        with open(args.part_report) as text:
            figures = json.load(text).get("figures", {})
        if "power_mw" not in figures:
            sys.exit("power_config: %s has no power_mw" % args.part_report)
        replace_once(lines, "macro_mw.tce_part", "%.3f" % figures["power_mw"], args.toml)
        print("power_config: partition draw %.3f mW from %s" % (figures["power_mw"], args.part_report))

    with open(args.out, "w") as text:
        text.write("\n".join(lines))
    print("power_config: wrote %s, run '%s' from %.3f to %.3f ns" % (args.out, args.run, args.from_ns, args.to_ns))


main()
