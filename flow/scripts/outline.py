#!/usr/bin/env python3
"""Outline of the partition and the top from the synthesized netlists."""

import argparse
import fnmatch
import math
import re
import sys

PART_UTILIZATION = 0.54

# The released outline holds the top's logic in the band and column at 38%.
# Beside the column, the band at the specified 52% was 22.95 um tall, and
# global routing found more nets crossing it than horizontal tracks.
TOP_UTILIZATION = 0.38
SPECIFIED_UTILIZATION = 0.52
ASPECT = 1.6

# x on the common grid of sites (0.054) and M5 tracks (0.048), y on rows
X_GRID = 0.432
ROW = 0.27

PART_MARGIN = 0.54
TOP_MARGIN_X = 2 * X_GRID
TOP_MARGIN_Y = 4 * ROW
COLUMN = 19 * X_GRID
CHANNEL = 7 * X_GRID
STRIP = 12 * ROW

BUMP_PITCH = 50.0
BUMP_PAD = 16.0

# VDD feeds the band, the west column and the south strip over long straps,
# so the band's row of bumps gives it the first, middle and last pads and VSS
# the two between
BAND_VDD_COLUMNS = (0, 2, 4)

SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}

# West ports by layer, and the kit's horizontal tracks of those layers
# (pitch and offset). Pins keep 0.5 um from the ends of their span.
WEST_PORTS = {
    "M4": ("scan_*", "pwr_*", "core_rst_n", "hresetn", "hclk", "ahb_*", "bar_*", "desc_*"),
    "M6": ("pass_in_*",),
}
TRACKS = {"M4": (0.048, 0.012), "M6": (0.064, 0.016)}
PIN_INSET = 0.5

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\($")
STRIP_PORT = re.compile(r"\.\w+\(smem[0-3]_\w+(\[\d+\])?\)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def twin_of(master):
    for plain, scan in SCAN_TWINS.items():
        if master.startswith(plain + "x"):
            return scan + master[len(plain):]
    return None


def read_netlist(path, sizes, macros):
    figures = {"cells": 0, "cell_area": 0.0, "scan_area": 0.0, "flops": 0,
               "macros": 0, "macro_area": 0.0, "strip_cells": 0, "strip_area": 0.0}
    master = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) in sizes:
                master = match.group(1)
                width, height = sizes[master]
                area = width * height
                if master in macros:
                    figures["macros"] += 1
                    figures["macro_area"] += area
                    continue
                figures["cells"] += 1
                figures["cell_area"] += area
                twin = twin_of(master)
                if twin in sizes:
                    figures["flops"] += 1
                    area = sizes[twin][0] * sizes[twin][1]
                figures["scan_area"] += area
                continue
            if master and STRIP_PORT.search(line):
                width, height = sizes[master]
                figures["strip_cells"] += 1
                figures["strip_area"] += width * height
                master = None
            if line.strip() == ");":
                master = None
    return figures


def read_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("endmodule"):
                break
            match = PORT.match(line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                for name in match.group(4).split(","):
                    ports[name.strip()] = width
    return ports


def tracks_between(layer, low, high):
    pitch, offset = TRACKS[layer]
    return math.floor((high - offset) / pitch + 1e-9) - math.ceil((low - offset) / pitch - 1e-9) + 1


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_near(value, step):
    return round(value / step) * step


def band_for(part_height, part_core_area):
    core_width = part_core_area / (part_height - 2 * PART_MARGIN)
    part_width = core_width + 2 * PART_MARGIN
    die_width = 2 * TOP_MARGIN_X + COLUMN + 4 * part_width + 3 * CHANNEL
    band = die_width / ASPECT - 2 * TOP_MARGIN_Y - STRIP - part_height
    return part_width, die_width, band


def solve(part_core_area, top_area):
    low, high = 20.0, 2000.0
    for _ in range(100):
        height = (low + high) / 2
        _, die_width, band = band_for(height, part_core_area)
        held = band * (die_width - 2 * TOP_MARGIN_X) + COLUMN * height
        if held > top_area:
            low = height
        else:
            high = height
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--west", choices=("column", "band"), default="column",
                        help="hold the west logic and its pins in a column beside partition 0, or in the band")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    print("outline: read", len(sizes), "LEF masters")
    part = read_netlist(args.part, sizes, set(args.macros))
    top = read_netlist(args.top, sizes, set(args.macros))
    if part["cells"] == 0 or part["macros"] != 6 or top["cells"] == 0:
        sys.exit("outline: netlists not read (partition %d cells, %d macros; top %d cells)"
                 % (part["cells"], part["macros"], top["cells"]))

    # Size the partition core at its starting utilization
    part_core_area = (part["scan_area"] + part["macro_area"]) / PART_UTILIZATION

    # Shape the partition for the released outline, whose band and column
    # hold the top's logic, less the strip's clamps
    top_logic = top["scan_area"] - top["strip_area"]
    height = solve(part_core_area, top_logic / TOP_UTILIZATION)
    part_height = snap_up(height, ROW)
    part_width = snap_up(part_core_area / (part_height - 2 * PART_MARGIN) + 2 * PART_MARGIN, X_GRID)

    # Build the released top around the partitions, with the column
    row_width = 4 * part_width + 3 * CHANNEL
    die_width = 2 * TOP_MARGIN_X + COLUMN + row_width
    band = snap_up(die_width / ASPECT - 2 * TOP_MARGIN_Y - STRIP - part_height, ROW)
    column = COLUMN

    # Without the column the partitions keep the shape in which they are
    # signed off. The band is then as high, to the nearest row, as a 1.6:1
    # die needs to hold the top's logic at the specified utilization, and the
    # die is as wide as 1.6 times its height. The width beyond the partitions
    # stays in the core east of the last one.
    if args.west == "band":
        column = 0.0
        fixed = 2 * TOP_MARGIN_Y + STRIP + part_height
        low, high = 0.0, 1000.0
        for _ in range(100):
            middle = (low + high) / 2
            core_width = ASPECT * (fixed + middle) - 2 * TOP_MARGIN_X
            if middle * core_width * SPECIFIED_UTILIZATION > top_logic:
                high = middle
            else:
                low = middle
        band = snap_near(low, ROW)
        die_width = max(snap_near(ASPECT * (fixed + band), X_GRID), 2 * TOP_MARGIN_X + row_width)

    die_height = 2 * TOP_MARGIN_Y + STRIP + part_height + band
    part_y = TOP_MARGIN_Y + STRIP
    part_x = [TOP_MARGIN_X + column + index * (part_width + CHANNEL) for index in range(4)]
    part_top = part_y + part_height
    band_top = die_height - TOP_MARGIN_Y

    # Fit the west ports on their edge, beside partition 0 or at the band's end
    ports = read_ports(args.top)
    if not ports:
        sys.exit("outline: no ports read from %s" % args.top)
    spans = {"M4": (part_y, part_top) if args.west == "column" else (part_top, band_top),
             "M6": (part_top, band_top)}
    west_pins = []
    for layer, patterns in WEST_PORTS.items():
        count = sum(width for name, width in ports.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        low, high = spans[layer]
        tracks = tracks_between(layer, low + PIN_INSET, high - PIN_INSET)
        west_pins.append(("west pins on %s" % layer, "%d on %d tracks" % (count, tracks)))
        if count == 0 or count > tracks:
            sys.exit("outline: %d west ports on %s for %d tracks from y %.3f to %.3f um"
                     % (count, layer, tracks, low + PIN_INSET, high - PIN_INSET))

    # Centre the bump columns on the released die and the two bump rows over
    # the partitions on their row, keeping the third row's pads inside the die.
    # Without the column the bumps keep their place over the partitions,
    # because the drop over the partitions was judged with it.
    released_width = 2 * TOP_MARGIN_X + COLUMN + row_width
    bump_columns = int((released_width - BUMP_PAD) // BUMP_PITCH) + 1
    bump_x0 = snap_near((released_width - (bump_columns - 1) * BUMP_PITCH) / 2, X_GRID) - COLUMN + column
    if bump_x0 - BUMP_PAD / 2 < 0 or bump_x0 + (bump_columns - 1) * BUMP_PITCH + BUMP_PAD / 2 > die_width:
        sys.exit("outline: the bump columns from x %.3f do not fit the die" % bump_x0)
    bump_y0 = snap_near(min(part_y + part_height / 2 - BUMP_PITCH / 2,
                            die_height - TOP_MARGIN_Y - BUMP_PAD / 2 - 2 * BUMP_PITCH), ROW)
    if (bump_y0 - BUMP_PAD / 2 < part_y or bump_y0 + BUMP_PITCH + BUMP_PAD / 2 > part_top
            or bump_y0 + 2 * BUMP_PITCH - BUMP_PAD / 2 < part_top):
        sys.exit("outline: the bump rows at y %.3f do not fit two over the partitions and one in the band" % bump_y0)

    part_core = (part_width - 2 * PART_MARGIN) * (part_height - 2 * PART_MARGIN)
    band_area = band * (die_width - 2 * TOP_MARGIN_X)
    column_area = column * part_height
    strip_area = STRIP * (die_width - 2 * TOP_MARGIN_X)
    figures = [
        ("partition cells", part["cells"]),
        ("partition flops", part["flops"]),
        ("partition cell area um2 (scan flops)", part["scan_area"]),
        ("partition macro area um2", part["macro_area"]),
        ("partition die um", "%.3f x %.3f" % (part_width, part_height)),
        ("partition utilization", (part["scan_area"] + part["macro_area"]) / part_core),
        ("top cells", top["cells"]),
        ("top flops", top["flops"]),
        ("top cell area um2 (scan flops)", top["scan_area"]),
        ("strip cells", top["strip_cells"]),
        ("strip cell area um2", top["strip_area"]),
        ("die um", "%.3f x %.3f" % (die_width, die_height)),
        ("aspect", die_width / die_height),
        ("band height um", band),
        ("column width um", column),
        ("channel width um", CHANNEL),
        ("strip height um", STRIP),
        ("band and column utilization", top_logic / (band_area + column_area)),
        ("strip utilization", top["strip_area"] / strip_area),
        ("bump columns", bump_columns),
        ("first bump um", "%.3f, %.3f" % (bump_x0, bump_y0)),
    ] + west_pins

    with open(args.report, "w") as report:
        for name, value in figures:
            text = "%.3f" % value if isinstance(value, float) else str(value)
            report.write("%-40s %s\n" % (name, text))
            print("outline: %-40s %s" % (name, text))

    with open(args.out, "w") as out:
        out.write("# Outline derived from the synthesized area by flow/scripts/outline.py\n")
        values = {
            "part_width": part_width, "part_height": part_height, "part_margin": PART_MARGIN,
            "die_width": die_width, "die_height": die_height,
            "margin_x": TOP_MARGIN_X, "margin_y": TOP_MARGIN_Y,
            "column": column, "channel": CHANNEL, "strip": STRIP, "band": band,
            "part_y": part_y,
            "part_utilization": PART_UTILIZATION,
            "top_utilization": TOP_UTILIZATION if args.west == "column" else SPECIFIED_UTILIZATION,
            "bump_pitch": BUMP_PITCH, "bump_pad": BUMP_PAD, "bump_columns": bump_columns,
            "bump_x0": bump_x0, "bump_y0": bump_y0,
            "west_pin_low": spans["M4"][0] + PIN_INSET, "west_pin_high": spans["M4"][1] - PIN_INSET,
        }
        for index, x in enumerate(part_x):
            values["part_x%d" % index] = x
        for name, value in values.items():
            out.write("set ::outline(%s) %.3f\n" % (name, value))
        out.write("set ::outline(band_vdd_columns) {%s}\n" % " ".join(str(column) for column in BAND_VDD_COLUMNS))


if __name__ == "__main__":
    main()
