#!/usr/bin/env python3
"""Bump sources of the top's power analysis."""

import argparse
import re
import sys

ROW_OFFSETS = (-6.0, 0.0, 6.0)
BEGIN = "# Bumps on a 50 um grid"
END = "# Peak power of one partition"

NET = re.compile(r"^\s*-\s+(\S+)")
STRAP = re.compile(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def read_outline(path):
    outline = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"set ::outline\((\w+)\) \{([\d ]*)\}$", line.strip())
            if match:
                outline[match.group(1)] = [int(word) for word in match.group(2).split()]
                continue
            match = re.match(r"set ::outline\((\w+)\) (\S+)", line)
            if match:
                outline[match.group(1)] = float(match.group(2))
    return outline


def read_straps(path):
    straps = {}
    units = None
    net = None
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside:
                match = NET.match(line)
                if match:
                    net = match.group(1)
                match = STRAP.search(line)
                if match and match.group(2) == match.group(4):
                    low, high = sorted((int(match.group(3)), int(match.group(5))))
                    straps.setdefault(net, set()).add((int(match.group(2)), low, high))
    if units is None:
        sys.exit("bump_sources: no UNITS line in %s" % path)
    return {net: sorted((x / units, low / units, high / units) for x, low, high in boxes)
            for net, boxes in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--check", action="store_true",
                        help="fail if the configuration's section differs, and write nothing")
    args = parser.parse_args()

    outline = read_outline(args.outline)
    straps = read_straps(args.def_file)
    for net in ("VDD", "VDDX", "VSS"):
        if not straps.get(net):
            sys.exit("bump_sources: no M9 straps of %s in %s" % (net, args.def_file))
        print("bump_sources: %d M9 straps of %s" % (len(straps[net]), net))

    # Take the bump grid of the outline
    pitch = outline["bump_pitch"]
    pad = outline["bump_pad"]
    columns = round(outline["bump_columns"])
    x0 = outline["bump_x0"]
    y0 = outline["bump_y0"]
    row_low = outline["part_y"]
    row_high = outline["part_y"] + outline["part_height"]
    part_low = outline["part_x0"]
    part_high = outline["part_x3"] + outline["part_width"]
    rows = int((outline["die_height"] - y0 - pad / 2) // pitch) + 1

    # Give each bump its net and the straps of that net under its pad. Over
    # the partitions VDDX alternates with VSS, and elsewhere VSS with VDD.
    sources = {"VDD": [], "VDDX": [], "VSS": []}
    lines = []
    for row in range(rows):
        y = y0 + row * pitch
        for column in range(columns):
            x = x0 + column * pitch
            over_partitions = part_low <= x <= part_high and row_low <= y <= row_high
            if over_partitions:
                net = "VSS" if (row + column) % 2 else "VDDX"
            else:
                net = "VDD" if column in outline["band_vdd_columns"] else "VSS"
            reach = [y + min(ROW_OFFSETS), y + max(ROW_OFFSETS)]
            under = {}
            for name, boxes in straps.items():
                for strap, low, high in boxes:
                    if abs(strap - x) <= pad / 2 and low <= reach[1] and reach[0] <= high:
                        under.setdefault(name, []).append((strap, low, high))
            if set(under) != {net}:
                sys.exit("bump_sources: the pad of %s at (%.2f, %.2f) covers M9 straps of %s"
                         % (net, x, y, ", ".join(sorted(under)) or "no net"))
            whole = [strap for strap, low, high in under[net] if low <= reach[0] and reach[1] <= high]
            if len(whole) != len(under[net]):
                sys.exit("bump_sources: a %s strap under the pad at (%.2f, %.2f) ends within the pad's rows"
                         % (net, x, y))
            lines.append("# bump (%.2f, %.2f) %s on %d straps" % (x, y, net, len(whole)))
            for strap in whole:
                for offset in ROW_OFFSETS:
                    sources[net].append('["M9", %.3f, %.3f]' % (strap, y + offset))
    for line in lines:
        print("bump_sources: " + line[2:])

    # Write the section into the configuration
    section = [
        BEGIN + ", two rows over the partitions and one in the band.",
        "# VSS alternates with VDDX over the partitions and with VDD in the band, and",
        "# each pad covers five M9 straps of its own net. Each bump feeds every strap",
        "# under its 16 um pad, at its centre row and 6 um above and below.",
        "# This section is written by scripts/bump_sources.py from the power grid.",
        "[power]",
    ]
    for net in ("VDDX", "VDD", "VSS"):
        section.append("sources.%s = [" % net)
        for first in range(0, len(sources[net]), 3):
            section.append("    " + ", ".join(sources[net][first:first + 3]) + ",")
        section.append("]")
    section.append("")

    with open(args.toml) as text:
        old = text.read().split("\n")
    starts = [index for index, line in enumerate(old) if line.startswith(BEGIN)]
    ends = [index for index, line in enumerate(old) if line.startswith(END)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        sys.exit("bump_sources: no single bump section in %s" % args.toml)
    new = old[:starts[0]] + section + old[ends[0]:]
    if args.check:
        if new != old:
            sys.exit("bump_sources: the bump section of %s does not match the power grid" % args.toml)
        print("bump_sources: the bump section of %s matches the power grid" % args.toml)
        return
    with open(args.toml, "w") as text:
        text.write("\n".join(new))
    print("bump_sources: wrote %d VDDX, %d VDD and %d VSS source points into %s"
          % (len(sources["VDDX"]), len(sources["VDD"]), len(sources["VSS"]), args.toml))


if __name__ == "__main__":
    main()
