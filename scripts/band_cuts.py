#!/usr/bin/env python3
"""Nets and tracks across the cuts of the top's north band."""

import argparse
import collections
import json
import re
import sys

# Horizontal routing layers of the band and their pitches in um
HORIZONTAL = {"M2": 0.036, "M4": 0.048, "M6": 0.064}

# Spacing to a wide power shape on each layer, in um
SPACING = {"M2": 0.018, "M4": 0.024, "M6": 0.032}

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_outline(path):
    outline = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"set ::outline\((\w+)\) (-?[\d.]+)$", line.strip())
            if match:
                outline[match.group(1)] = float(match.group(2))
    for key in ("die_width", "die_height", "band", "margin_x", "margin_y", "part_y", "part_height"):
        if key not in outline:
            sys.exit("band_cuts: outline has no %s" % key)
    return outline


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    sections = collections.defaultdict(list)
    section = None
    units = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section:
                sections[section].append(line)
    if units is None or not sections["NETS"] or not sections["COMPONENTS"]:
        sys.exit("band_cuts: %s has no units, nets or components" % path)
    return units, sections


def read_macro_pins(lef_files):
    pins = collections.defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 5 and words[0] == "RECT" and pin and pin not in pins[macro]:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    pins[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return pins


def read_places(units, sections, macro_pins):
    places = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        match = PLACED.search(statement)
        if words[0] == "-" and match:
            origin = (int(match.group(1)) / units, int(match.group(2)) / units)
            places[words[1]] = (origin, macro_pins.get(words[2]))
    ports = {}
    for statement in statements(sections["PINS"]):
        words = statement.split()
        match = PLACED.search(statement)
        if words[0] == "-" and match:
            ports[words[1]] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, ports


def pin_place(places, component, pin):
    origin, pins = places[component]
    if pins is None:
        return origin
    if pin not in pins:
        sys.exit("band_cuts: no pin %s in the LEF of %s" % (pin, component))
    return (origin[0] + pins[pin][0], origin[1] + pins[pin][1])


def group_of(name):
    name = name.lstrip("\\")
    if re.fullmatch(r"u_part\d", name):
        return name
    if "." not in name:
        return None
    return name.split(".")[0]


def read_nets(sections, places, ports):
    nets = []
    members = []
    for statement in statements(sections["NETS"]):
        words = statement.split()
        if words[0] != "-":
            continue
        points = []
        groups = set()
        cells = []
        for component, pin in CONNECTION.findall(statement.split(" + ")[0]):
            if component == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                    groups.add("port " + re.split(r"[_\[]", pin)[0])
                continue
            if component in places:
                cells.append(component)
                points.append(pin_place(places, component, pin))
                group = group_of(component)
                if group:
                    groups.add(group)
        if len(points) > 1:
            nets.append((words[1], points, groups))
            members.append(cells)
    trace_groups(nets, members)
    return nets


def trace_groups(nets, members, depth=4):
    """Name a net of unnamed logic by the named cells nearest to it through that logic."""
    nets_of = collections.defaultdict(list)
    for index, cells in enumerate(members):
        if len(cells) <= 16:
            for cell in cells:
                nets_of[cell].append(index)
    for index, (name, points, groups) in enumerate(nets):
        if groups:
            continue
        seen_cells = set(members[index])
        frontier = list(members[index])
        for _ in range(depth):
            found = set()
            following = []
            for cell in frontier:
                for other in nets_of[cell]:
                    for next_cell in members[other]:
                        if next_cell in seen_cells:
                            continue
                        seen_cells.add(next_cell)
                        group = group_of(next_cell)
                        if group:
                            found.add(group)
                        else:
                            following.append(next_cell)
            if found:
                groups.update("~" + group for group in found)
                break
            frontier = following


def via_pads(units, sections):
    pads = {}
    for statement in statements(sections["VIAS"]):
        words = statement.split()
        if words[0] != "-":
            continue
        name = words[1]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            shapes.append((layer, int(y0) / units, int(y1) / units))
        rule = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS (\S+) \S+ (\S+) .*CUTSPACING (\d+) (\d+) .*"
                         r"ENCLOSURE (\d+) (\d+) (\d+) (\d+) .*ROWCOL (\d+) (\d+)", statement)
        if rule:
            cut_y = int(rule.group(2))
            space_y = int(rule.group(6))
            rows = int(rule.group(11))
            core = rows * cut_y + (rows - 1) * space_y
            for layer, enclosure in ((rule.group(3), int(rule.group(8))), (rule.group(4), int(rule.group(10)))):
                half = (core / 2 + enclosure) / units
                shapes.append((layer, -half, half))
        pads[name] = shapes
    return pads


def blocked_tracks(units, sections, pads, band_low, band_high, cut, window):
    intervals = collections.defaultdict(list)
    for statement in statements(sections["SPECIALNETS"]):
        for routed in re.split(r"\+ (?:ROUTED|NEW)|NEW", statement):
            words = routed.split()
            if len(words) < 3 or words[0] not in HORIZONTAL and not any(w in pads for w in words):
                continue
            points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", routed)]
            via = next((w for w in words if w in pads), None)
            if via and points:
                x, y = points[-1]
                if abs(x - cut) <= window:
                    for layer, low, high in pads[via]:
                        if layer in HORIZONTAL:
                            intervals[layer].append((y + low, y + high))
                continue
            layer = words[0]
            if layer in HORIZONTAL and len(points) == 2:
                width = int(words[1]) / units
                (x0, y0), (x1, y1) = points
                if min(x0, x1) - window <= cut <= max(x0, x1) + window and y0 == y1:
                    intervals[layer].append((y0 - width / 2, y0 + width / 2))
    figures = {}
    for layer, pitch in HORIZONTAL.items():
        spacing = SPACING[layer]
        merged = []
        for low, high in sorted(intervals[layer]):
            low = max(low - spacing, band_low)
            high = min(high + spacing, band_high)
            if high <= low:
                continue
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        blocked = sum(high - low for low, high in merged)
        figures[layer] = {"tracks": int((band_high - band_low) / pitch),
                          "blocked": int(round(blocked / pitch))}
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the hardened blocks, for their pin places")
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--json")
    args = parser.parse_args()

    outline = read_outline(args.outline)
    units, sections = read_def(args.def_file)
    places, ports = read_places(units, sections, read_macro_pins(args.lef))
    nets = read_nets(sections, places, ports)
    pads = via_pads(units, sections)
    print("band_cuts: %d components, %d ports, %d nets of two pins or more" % (len(places), len(ports), len(nets)))

    band_low = outline["part_y"] + outline["part_height"]
    band_high = outline["die_height"] - outline["margin_y"]
    cuts = []
    x = outline["margin_x"] + args.step
    while x < outline["die_width"] - outline["margin_x"]:
        cuts.append(round(x, 3))
        x += args.step

    # Count the nets whose pins lie on both sides of each cut
    band_nets = [net for net in nets if max(p[1] for p in net[1]) >= band_low - 0.5]
    print("band_cuts: %d nets reach the band, %d lie below it" % (len(band_nets), len(nets) - len(band_nets)))
    rows = []
    for cut in cuts:
        crossing = [net for net in band_nets if min(p[0] for p in net[1]) < cut < max(p[0] for p in net[1])]
        groups = collections.Counter(" + ".join(sorted(net[2])) or "unnamed logic" for net in crossing)
        by_unit = collections.Counter()
        for net in crossing:
            for unit in {group.lstrip("~") for group in net[2]} or {"unnamed logic"}:
                by_unit[unit] += 1
        tracks = blocked_tracks(units, sections, pads, band_low, band_high, cut, args.step / 2)
        free = sum(figure["tracks"] - figure["blocked"] for figure in tracks.values())
        rows.append({"cut_um": cut, "nets": len(crossing), "free_tracks": free, "tracks": tracks,
                     "groups": groups.most_common(20), "units": by_unit.most_common()})

    worst = max(rows, key=lambda row: row["nets"])
    print("%8s %6s %6s  %s" % ("cut um", "nets", "free", "  ".join("%s free/all" % layer for layer in HORIZONTAL)))
    for row in rows:
        print("%8.1f %6d %6d  %s" % (row["cut_um"], row["nets"], row["free_tracks"], "  ".join(
            "%4d/%4d" % (row["tracks"][layer]["tracks"] - row["tracks"][layer]["blocked"], row["tracks"][layer]["tracks"])
            for layer in HORIZONTAL)))
    print("band_cuts: worst cut at %.1f um, %d nets for %d free horizontal tracks in the band (before adjustment)"
          % (worst["cut_um"], worst["nets"], worst["free_tracks"]))
    for group, count in worst["groups"]:
        print("  %6d  %s" % (count, group))
    print("band_cuts: by unit at the worst cut, a net counted for every unit that it joins")
    for unit, count in worst["units"]:
        print("  %6d  %s" % (count, unit))
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"cuts": rows, "worst": worst}, out, indent=1)


if __name__ == "__main__":
    main()
