#!/usr/bin/env python3
"""Flat static IR drop of the die."""

import argparse
import json
import math
import re
import struct
import sys
import time
import tomllib
import zlib

import numpy

RAILS = ("VDD", "VDDX", "VSS")
START = time.monotonic()


def progress(text):
    print("flat_ir: [%5.1f s] %s" % (time.monotonic() - START, text), flush=True)


def fail(text):
    print("flat_ir: FAIL %s" % text, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path) as text:
            return text.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


# LEF views

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).split("\n"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "supplies": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                macro["supplies"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


# DEF sections

class Def:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not match:
            fail("no UNITS line in %s" % path)
        self.units = int(match.group(1))
        match = re.search(r"^DESIGN (\S+) ;", self.text, re.M)
        if not match:
            fail("no DESIGN line in %s" % path)
        self.design = match.group(1)
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", self.text, re.M)
        if not match:
            fail("no rectangular DIEAREA in %s" % path)
        self.die = tuple(int(value) for value in match.groups())

    def section(self, name, required=True):
        match = re.search(r"^%s \d+ ;\s*$(.*?)^END %s\s*$" % (name, name), self.text, re.M | re.S)
        if not match:
            if required:
                fail("no %s section in %s" % (name, self.path))
            return ""
        return match.group(1)

    def statements(self, name):
        tokens = self.section(name).split()
        statement = []
        for token in tokens:
            if token == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(token)
        if statement:
            fail("unterminated statement in %s of %s" % (name, self.path))


def read_vias(design):
    vias = {}
    for statement in design.statements("VIAS"):
        if statement[0] != "-":
            fail("unparsed via in %s: %s" % (design.path, " ".join(statement[:6])))
        vias[statement[1]] = statement
    return vias


def read_components(design):
    components = []
    for statement in design.statements("COMPONENTS"):
        if statement[0] != "-" or len(statement) < 3:
            fail("unparsed component in %s: %s" % (design.path, " ".join(statement[:6])))
        name, master = statement[1], statement[2]
        location = None
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                location = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5], index)
        if location is None:
            fail("component %s of %s is not placed" % (name, design.path))
        components.append({"name": name, "master": master, "statement": statement,
                           "x": location[0], "y": location[1], "orient": location[2], "at": location[3]})
    return components


def is_point(tokens, index):
    """Return the length of a point group ( x y [ext] ) that starts at index, or 0."""
    if tokens[index] != "(":
        return 0
    for length in (4, 5):
        if index + length <= len(tokens) and tokens[index + length - 1] == ")":
            inner = tokens[index + 1:index + length - 1]
            if all(re.fullmatch(r"-?\d+|\*", value) for value in inner) and any(value != "*" for value in inner[:2]):
                return length
    return 0


def read_special_nets(design):
    nets = {}
    for statement in design.statements("SPECIALNETS"):
        if statement[0] != "-":
            fail("unparsed special net in %s: %s" % (design.path, " ".join(statement[:6])))
        name = statement[1]
        index = 2
        connections = []
        while index < len(statement) and statement[index] == "(":
            if index + 3 >= len(statement) or statement[index + 3] != ")":
                fail("unparsed connection of %s in %s" % (name, design.path))
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
        nets[name] = {"connections": connections, "body": statement[index:]}
    return nets


def split_paths(body):
    """Split a special net's body into its attributes and its wiring paths."""
    attributes = []
    paths = []
    current = None
    index = 0
    while index < len(body):
        token = body[index]
        if token == "+" and index + 1 < len(body) and body[index + 1] == "SHIELD":
            fail("shield wiring in a supply net is not handled")
        if token == "+" and index + 1 < len(body) and body[index + 1] in ("ROUTED", "FIXED", "COVER"):
            current = [body[index + 1]]
            paths.append(current)
            index += 2
            continue
        if token == "NEW" and current is not None:
            current = [token]
            paths.append(current)
            index += 1
            continue
        if token == "+" and index + 1 < len(body) and body[index + 1] in ("RECT", "POLYGON", "VIA"):
            current = None
            paths.append(["+", body[index + 1]])
            index += 2
            while index < len(body) and body[index] != "+":
                paths[-1].append(body[index])
                index += 1
            continue
        if token == "+" and index + 1 < len(body) and body[index + 1] in ("SHAPE", "MASK", "STYLE"):
            if current is None:
                fail("shape attribute outside a path")
            current.extend(body[index:index + 3])
            index += 3
            continue
        if token == "+":
            current = None
            attributes.append([token])
            index += 1
            continue
        if current is not None:
            current.append(token)
        elif attributes:
            attributes[-1].append(token)
        else:
            fail("unparsed special net body near %s" % " ".join(body[index:index + 6]))
        index += 1
    return attributes, paths


def move_path(path, dx, dy, via_names):
    moved = []
    index = 0
    while index < len(path):
        length = is_point(path, index)
        if length:
            values = path[index + 1:index + length - 1]
            x = values[0] if values[0] == "*" else str(int(values[0]) + dx)
            y = values[1] if values[1] == "*" else str(int(values[1]) + dy)
            moved.extend(["(", x, y] + values[2:] + [")"])
            index += length
        else:
            moved.append(via_names.get(path[index], path[index]))
            index += 1
    return moved


def path_box(path, vias):
    """Return the layer and box of a plain wire segment, or None for a via or a wire of more points."""
    points = [index for index in range(len(path)) if is_point(path, index)]
    if len(points) != 2:
        return None
    if any(token in vias for token in path):
        return None
    layer, width = path[1], int(path[2])
    x1, y1 = int(path[points[0] + 1]), int(path[points[0] + 2])
    x2 = x1 if path[points[1] + 1] == "*" else int(path[points[1] + 1])
    y2 = y1 if path[points[1] + 2] == "*" else int(path[points[1] + 2])
    half = width // 2
    if x1 == x2:
        return layer, (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    if y1 == y2:
        return layer, (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    return None


def via_at(path, vias):
    points = [index for index in range(len(path)) if is_point(path, index)]
    names = [token for token in path if token in vias]
    if len(points) != 1 or len(names) != 1:
        return None
    return names[0], int(path[points[0] + 1]), int(path[points[0] + 2])


# Sign-off settings

def read_config(path):
    """Read a sign-off configuration with the files that it includes."""
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail("cannot parse %s: %s" % (path, error))
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        merge_settings(config, read_config(name))
    return config


def merge_settings(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge_settings(into[key], value)
        elif key not in into:
            into[key] = value


# Power data

def read_power(path):
    rows = {}
    text = read_text(path).rstrip("\n").split("\n")
    header = text[0].split("\t")
    for column in ("instance", "cell", "total_w"):
        if column not in header:
            fail("%s has no column %s" % (path, column))
    name_at, cell_at, power_at = (header.index(column) for column in ("instance", "cell", "total_w"))
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        try:
            power = float(fields[power_at])
        except (IndexError, ValueError):
            fail("unparsed line %d of %s" % (number, path))
        if not math.isfinite(power) or power < 0:
            fail("power %s of %s in %s" % (fields[power_at], fields[name_at], path))
        rows[fields[name_at]] = (fields[cell_at], power)
    if not rows:
        fail("no instance in %s" % path)
    return rows


def orient_size(size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def merge(args):
    macros = read_lefs(args.lef)
    progress("read %d masters from %d LEF files" % (len(macros), len(args.lef)))
    top = Def(args.top_def)
    part = Def(args.part_def)
    if top.units != part.units:
        fail("the top's and the partition's DEF units differ")
    units = top.units
    progress("read %s (%s) and %s (%s)" % (args.top_def, top.design, args.part_def, part.design))

    # Collect vias of both levels, renaming a partition via whose name means another shape
    vias = read_vias(top)
    via_names = {}
    for name, statement in read_vias(part).items():
        if name in vias and vias[name][2:] != statement[2:]:
            via_names[name] = "%s_%s" % (part.design, name)
            vias[via_names[name]] = [statement[0], via_names[name]] + statement[2:]
        elif name not in vias:
            vias[name] = statement

    # Place the partition's content at each instance of it
    top_components = read_components(top)
    copies = [component for component in top_components if component["master"] == part.design]
    if not copies:
        fail("no instance of %s in %s" % (part.design, args.top_def))
    for copy in copies:
        if copy["orient"] != "N":
            fail("%s is placed %s: only N is handled" % (copy["name"], copy["orient"]))
        copy["dx"] = copy["x"] - part.die[0]
        copy["dy"] = copy["y"] - part.die[1]
    part_components = read_components(part)
    components = []
    for component in top_components:
        if component["master"] != part.design:
            component["domain"] = "top"
            components.append(component)
    for copy in copies:
        for component in part_components:
            moved = dict(component)
            moved["name"] = "%s/%s" % (copy["name"], component["name"])
            moved["x"] = component["x"] + copy["dx"]
            moved["y"] = component["y"] + copy["dy"]
            moved["domain"] = copy["name"]
            components.append(moved)
    progress("%d top cells and %d partition cells in %d copies (%s)" % (
        len(components) - len(part_components) * len(copies), len(part_components), len(copies),
        ", ".join(copy["name"] for copy in copies)))

    # Check every master and its supply pins
    for component in components:
        macro = macros.get(component["master"])
        if macro is None or macro["size"] is None:
            fail("no LEF view with a size for %s (%s)" % (component["master"], component["name"]))
        if "VDD" not in macro["supplies"] or "VSS" not in macro["supplies"]:
            fail("%s has no VDD and VSS supply pins" % component["master"])

    # Assign power to every cell of the flat layout
    top_power = read_power(args.top_power)
    part_power = read_power(args.part_power)
    copy_names = {copy["name"] for copy in copies}
    for name in copy_names:
        if name not in top_power:
            fail("%s has no row in %s" % (name, args.top_power))

    # Add the memories' peak draw as the sign-off settings of each level count it
    config = read_config(args.toml)
    part_config = read_config(args.part_toml)
    top_extra = {master: value * 1e-3 for master, value in config.get("power", {}).get("macro_mw", {}).items()
                 if master != part.design}
    part_extra = {master: value * 1e-3 for master, value in part_config.get("power", {}).get("macro_mw", {}).items()}
    for title, extra in (("top", top_extra), ("partition", part_extra)):
        for master, value in sorted(extra.items()):
            progress("%s: %.2f mW added to each %s" % (title, value * 1e3, master))

    # Match every cell with its row
    zero_ok = re.compile(args.zero_cells)
    missing = []
    mismatched = []
    zero = []
    for component in components:
        if component["domain"] == "top":
            rows, key = top_power, plain(component["name"])
        else:
            rows, key = part_power, plain(component["name"].split("/", 1)[1])
        if key not in rows:
            missing.append(component["name"])
            continue
        cell, power = rows[key]
        if cell != component["master"]:
            mismatched.append("%s is %s in the layout and %s in the power data" % (component["name"], component["master"], cell))
        power += (top_extra if component["domain"] == "top" else part_extra).get(component["master"], 0.0)
        if power == 0.0 and not zero_ok.match(component["master"]):
            zero.append(component["name"])
        component["power"] = power
    top_names = {plain(component["name"]) for component in top_components}
    part_names = {plain(component["name"]) for component in part_components}
    unplaced = [(name, power) for name, (cell, power) in top_power.items()
                if name not in top_names and name not in copy_names]
    unplaced += [(name, power) for name, (cell, power) in part_power.items() if name not in part_names]
    unplaced_power = [name for name, power in unplaced if power > 0]
    for title, names in (("cells of the layout without a power row", missing),
                         ("cells whose master differs from the power data", mismatched),
                         ("cells other than fill, decap and tap with zero power", zero),
                         ("instances with power that are not in the layout", unplaced_power)):
        if names:
            for name in names[:10]:
                print("flat_ir:   %s" % name)
            fail("%d %s" % (len(names), title))
    if unplaced:
        progress("note: %d zero-power rows of the power data are not in the layout" % len(unplaced))
    totals = {"VDD": 0.0, "VDDX": 0.0}
    for component in components:
        totals["VDD" if component["domain"] == "top" else "VDDX"] += component["power"]
    totals["VSS"] = totals["VDD"] + totals["VDDX"]
    part_total = sum(power for cell, power in part_power.values())
    part_total += sum(part_extra.get(component["master"], 0.0) for component in part_components)
    progress("power: VDD %.3f mW, VDDX %.3f mW (%d x %.3f mW), VSS %.3f mW" % (
        totals["VDD"] * 1e3, totals["VDDX"] * 1e3, len(copies), part_total * 1e3, totals["VSS"] * 1e3))
    if abs(totals["VDDX"] - len(copies) * part_total) > 1e-6 * totals["VDDX"]:
        fail("the partitions' power in the flat layout is not %d times the partition's" % len(copies))

    # Hold the totals to each level's sign-off figure
    for title, path, total in (("partition", args.part_report, part_total), ("top", args.top_report, totals["VSS"])):
        try:
            figure = json.loads(read_text(path))["figures"]["power_mw"] * 1e-3
        except (KeyError, TypeError, ValueError):
            fail("no power_mw figure in %s" % path)
        progress("%s: %.3f mW here, %.3f mW in its sign-off" % (title, total * 1e3, figure * 1e3))
        if abs(total - figure) > args.power_tolerance * figure:
            fail("the %s's power differs from its sign-off figure by more than %.1f%%" % (
                title, 100 * args.power_tolerance))
    for rail in RAILS:
        if totals[rail] <= 0:
            fail("no power on %s" % rail)

    # Gather the supply wiring of both levels
    top_nets = read_special_nets(top)
    part_nets = read_special_nets(part)
    rail_map = dict(setting.split("=") for setting in args.rail_map)
    for net in RAILS:
        if net not in top_nets:
            fail("no special net %s in %s" % (net, args.top_def))
    for net, rail in rail_map.items():
        if net not in part_nets:
            fail("no special net %s in %s" % (net, args.part_def))
        if rail not in RAILS:
            fail("partition net %s maps to %s, which is not a rail" % (net, rail))
    wiring = {rail: [] for rail in RAILS}
    attributes = {}
    for net in RAILS:
        attributes[net], paths = split_paths(top_nets[net]["body"])
        wiring[net].extend(paths)
    for copy in copies:
        for net, rail in rail_map.items():
            paths = split_paths(part_nets[net]["body"])[1]
            wiring[rail].extend(move_path(path, copy["dx"], copy["dy"], via_names) for path in paths)
    for rail in RAILS:
        progress("%s: %d wires and vias" % (rail, len(wiring[rail])))

    # Remove straps of one rail over one instance, for a test of a weak grid
    removed_boxes = []
    if args.remove_straps:
        rail, layer, instance = args.remove_straps.split(":")
        target = [copy for copy in copies if copy["name"] == instance]
        if rail not in RAILS or not target:
            fail("cannot remove straps %s" % args.remove_straps)
        size = macros[part.design]["size"]
        x0, y0 = target[0]["x"], target[0]["y"]
        x1, y1 = x0 + round(size[0] * units), y0 + round(size[1] * units)
        kept = []
        for path in wiring[rail]:
            found = path_box(path, vias)
            if found and found[0] == layer:
                box = found[1]
                if x0 <= (box[0] + box[2]) / 2 <= x1 and y0 <= (box[1] + box[3]) / 2 <= y1:
                    removed_boxes.append(box)
                    continue
            kept.append(path)
        cut_vias = []
        for path in kept:
            found = via_at(path, vias)
            if found and layer in vias[found[0]] and any(
                    box[0] <= found[1] <= box[2] and box[1] <= found[2] <= box[3] for box in removed_boxes):
                cut_vias.append(path)
        wiring[rail] = [path for path in kept if not any(path is cut for cut in cut_vias)]
        progress("removed %d %s straps of %s over %s and %d vias on them" % (
            len(removed_boxes), layer, rail, instance, len(cut_vias)))
        if not removed_boxes:
            fail("no %s strap of %s over %s" % (layer, rail, instance))

    # Check each feed point against the straps of its rail
    sources = config.get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        if not sources.get(rail):
            fail("no power sources of %s in %s" % (rail, args.toml))
        straps = [path_box(path, vias) for path in wiring[rail]]
        points[rail] = []
        for layer, x, y in sources[rail]:
            at = (round(x * units), round(y * units))
            under = [box for found in straps if found and found[0] == layer
                     for box in [found[1]] if box[0] <= at[0] <= box[2] and box[1] <= at[1] <= box[3]]
            if not under:
                if any(box[0] <= at[0] <= box[2] and box[1] <= at[1] <= box[3] for box in removed_boxes):
                    continue
                fail("the %s source at (%.3f, %.3f) is on no %s strap of the rail" % (rail, x, y, layer))
            width = min(min(box[2] - box[0], box[3] - box[1]) for box in under)
            points[rail].append((layer, at, width))
        if not points[rail]:
            fail("no source of %s is left" % rail)
        progress("%s: %d of %d feed points on %s straps, pads of %.2f um" % (
            rail, len(points[rail]), len(sources[rail]), "/".join(sorted({p[0] for p in points[rail]})),
            points[rail][0][2] / units))

    # Write the flat DEF
    supplies = {name: macro["supplies"] for name, macro in macros.items()}
    with open(args.out_def, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        out.write("DESIGN %s ;\nUNITS DISTANCE MICRONS %d ;\n" % (top.design, units))
        out.write("DIEAREA ( %d %d ) ( %d %d ) ;\n" % top.die)
        out.write("VIAS %d ;\n" % len(vias))
        for statement in vias.values():
            out.write("    " + " ".join(statement) + " ;\n")
        out.write("END VIAS\n")
        out.write("COMPONENTS %d ;\n" % len(components))
        for component in components:
            statement = list(component["statement"])
            statement[1] = component["name"]
            at = component["at"]
            statement[at + 2] = str(component["x"])
            statement[at + 3] = str(component["y"])
            out.write("    " + " ".join(statement) + " ;\n")
        out.write("END COMPONENTS\n")
        out.write("PINS %d ;\n" % len(RAILS))
        for rail in RAILS:
            use = "GROUND" if rail == "VSS" else "POWER"
            out.write("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s\n" % (rail, rail, use))
            for layer, (x, y), width in points[rail]:
                half = width // 2
                out.write("      + PORT + LAYER %s ( %d %d ) ( %d %d ) + FIXED ( %d %d ) N\n" % (
                    layer, -half, -half, half, half, x, y))
            out.write("    ;\n")
        out.write("END PINS\n")
        out.write("SPECIALNETS %d ;\n" % len(RAILS))
        for rail in RAILS:
            out.write("    - %s ( PIN %s )" % (rail, rail))
            count = 0
            for component in components:
                on_rail = "VSS" if rail == "VSS" else ("VDD" if component["domain"] == "top" else "VDDX")
                if on_rail != rail:
                    continue
                for pin, use in supplies[component["master"]].items():
                    if (use == "GROUND") == (rail == "VSS"):
                        out.write("%s( %s %s )" % ("\n      " if count % 6 == 0 else " ", component["name"], pin))
                        count += 1
            for attribute in attributes[rail]:
                out.write("\n      " + " ".join(attribute))
            # Chain every wire and via in one routed statement, shapes of their own after it
            wires = [path for path in wiring[rail] if path[0] != "+"]
            for index, path in enumerate(wires):
                out.write("\n      %s %s" % ("+ ROUTED" if index == 0 else "NEW", " ".join(path[1:])))
            for path in wiring[rail]:
                if path[0] == "+":
                    out.write("\n      " + " ".join(path))
            out.write(" ;\n")
            progress("%s: %d supply pins connected" % (rail, count))
        out.write("END SPECIALNETS\nEND DESIGN\n")
    progress("wrote %s" % args.out_def)

    # Write the power and outline of every cell
    with open(args.out_cells, "w") as out:
        out.write("instance\tcell\trail\tx0_um\ty0_um\tx1_um\ty1_um\tpower_w\n")
        for component in components:
            width, height = orient_size(macros[component["master"]]["size"], component["orient"])
            x0, y0 = component["x"] / units, component["y"] / units
            out.write("%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.6e\n" % (
                component["name"], component["master"], "VDD" if component["domain"] == "top" else "VDDX",
                x0, y0, x0 + width, y0 + height, component["power"]))
    with open(args.out_summary, "w") as out:
        json.dump({
            "die_um": [value / units for value in top.die],
            "partitions": [{"name": copy["name"], "box_um": [copy["x"] / units, copy["y"] / units,
                                                             copy["x"] / units + macros[part.design]["size"][0],
                                                             copy["y"] / units + macros[part.design]["size"][1]]}
                           for copy in copies],
            "power_w": totals,
            "partition_power_w": part_total,
            "cells": len(components),
            "sources_um": {rail: [[x / units, y / units] for layer, (x, y), width in points[rail]] for rail in RAILS},
            "removed_straps": args.remove_straps or None,
        }, out, indent=2)
    progress("wrote %s and %s" % (args.out_cells, args.out_summary))


# Drop maps

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000", "%": "11001 11010 00010 00100 01000 01011 10011",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "X": "10001 10001 01010 00100 01010 10001 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
}


def draw_text(image, text, x, y, scale, colour):
    for character in text:
        rows = FONT[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


def colour_map(values):
    """Map values in [0, 1] from blue over green and yellow to red."""
    stops = numpy.array([[0, 0, 160], [0, 120, 255], [0, 200, 120], [240, 230, 0], [255, 120, 0], [210, 0, 0]], float)
    position = numpy.clip(values, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def draw_map(path, rail, cells, drops, summary, pixel_um):
    die = summary["die_um"]
    width = int(math.ceil((die[2] - die[0]) / pixel_um))
    height = int(math.ceil((die[3] - die[1]) / pixel_um))
    worst = numpy.full((height, width), numpy.nan)
    for name, (x0, y0, x1, y1) in cells.items():
        if name not in drops:
            continue
        column0 = int((x0 - die[0]) / pixel_um)
        column1 = max(column0 + 1, int(math.ceil((x1 - die[0]) / pixel_um)))
        row0 = int((y0 - die[1]) / pixel_um)
        row1 = max(row0 + 1, int(math.ceil((y1 - die[1]) / pixel_um)))
        block = worst[row0:row1, column0:column1]
        numpy.fmax(block, drops[name], out=block)
    top = max(numpy.nanmax(worst), 1e-9)
    image = numpy.full((height, width, 3), 40, numpy.uint8)
    filled = ~numpy.isnan(worst)
    image[filled] = colour_map(worst[filled] / top)
    for partition in summary["partitions"]:
        x0, y0, x1, y1 = ((value - offset) / pixel_um for value, offset in zip(partition["box_um"], die))
        for x in (int(x0), min(int(x1), width - 1)):
            image[int(y0):int(y1), x] = 255
        for y in (int(y0), min(int(y1), height - 1)):
            image[y, int(x0):int(x1)] = 255
    for x, y in summary["sources_um"][rail]:
        column, row = int((x - die[0]) / pixel_um), int((y - die[1]) / pixel_um)
        image[max(row - 1, 0):row + 2, max(column - 4, 0):column + 5] = 255
        image[max(row - 4, 0):row + 5, max(column - 1, 0):column + 2] = 255
    image = image[::-1].copy()

    # Add a scale bar below the die, from no drop to the worst
    scale = 2
    band = 24 * scale
    canvas = numpy.full((height + band, width, 3), 255, numpy.uint8)
    canvas[:height] = image
    bar = colour_map(numpy.linspace(0, 1, width // 2))[None, :, :]
    canvas[height + 4:height + 4 + 8 * scale, 8:8 + width // 2] = bar
    draw_text(canvas, "0", 8, height + 6 + 8 * scale, scale, (0, 0, 0))
    label = "%.2f mV" % (top * 1e3)
    draw_text(canvas, label, 8 + width // 2 - len(label) * 6 * scale, height + 6 + 8 * scale, scale, (0, 0, 0))
    draw_text(canvas, "%s  %.2f%%" % (rail, 100 * top / summary["supply_v"]), 16 + width // 2, height + 6, scale, (0, 0, 0))
    write_png(path, canvas)


def read_session_log(path):
    text = read_text(path)
    results = {}
    for rail in RAILS:
        match = re.search(r"^flat_ir: rail %s begin$(.*?)^flat_ir: rail %s end$" % (rail, rail), text, re.M | re.S)
        if not match:
            results[rail] = {"error": "the session did not finish %s" % rail}
            continue
        block = match.group(1)
        entry = {}
        figures = {"total_power_w": r"Total power\s*:\s*(\S+) W", "worst_voltage_v": r"Worstcase voltage:\s*(\S+) V",
                   "average_drop_v": r"Average IR drop\s*:\s*(\S+) V", "worst_drop_v": r"Worstcase IR drop:\s*(\S+) V",
                   "resistors": r"Number of resistors:\s*(\d+)"}
        for key, pattern in figures.items():
            found = re.search(pattern, block)
            if found:
                entry["psm_" + key] = float(found.group(1))
        entry["connected"] = bool(re.search(r"All shapes on net %s are connected" % rail, block))
        entry["errors"] = [line for line in block.split("\n") if re.match(r"\[(ERROR|CRITICAL)", line)
                           or re.search(r"unconnected|not connected|floating", line, re.I)]
        results[rail] = entry
    return results


def report(args):
    summary = json.loads(read_text(args.summary))
    summary["supply_v"] = args.supply
    cells = {}
    rail_of = {}
    powered = set()
    for line in read_text(args.cells).rstrip("\n").split("\n")[1:]:
        fields = line.split("\t")
        cells[fields[0]] = tuple(float(value) for value in fields[3:7])
        rail_of[fields[0]] = fields[2]
        if float(fields[7]) > 0:
            powered.add(plain(fields[0]))
    session = read_session_log(args.log)
    results = {}
    problems = []
    for rail in RAILS:
        entry = session[rail]
        results[rail] = entry
        if "error" in entry:
            problems.append("%s: %s" % (rail, entry["error"]))
            continue
        if entry["errors"]:
            problems.append("%s: the solver reported %s" % (rail, entry["errors"][0]))
        if not entry["connected"]:
            problems.append("%s: the solver did not report every shape connected" % rail)
        if "psm_total_power_w" not in entry or "psm_worst_drop_v" not in entry:
            problems.append("%s: no IR report in the session log" % rail)
            continue

        # Read the instance voltages of the rail
        path = "%s/%s.voltage.csv" % (args.out_dir, rail)
        drops = {}
        where = {}
        lines = read_text(path).rstrip("\n").split("\n")
        if not lines[0].startswith("Instance,"):
            fail("unexpected header in %s" % path)
        for number, line in enumerate(lines[1:], 2):
            fields = line.split(",")
            try:
                voltage = float(fields[5])
                x, y = float(fields[3]), float(fields[4])
            except (IndexError, ValueError):
                fail("unparsed line %d of %s" % (number, path))
            drop = voltage if rail == "VSS" else args.supply - voltage
            name = plain(fields[0])
            if name not in drops or drop > drops[name]:
                drops[name] = drop
                where[name] = (x, y, fields[2])
        plain_cells = {plain(name): box for name, box in cells.items()}
        expected = {plain(name) for name, on_rail in rail_of.items() if rail == "VSS" or on_rail == rail}
        absent = expected - set(drops)
        if absent:
            problems.append("%s: %d cells of the rail have no voltage (%s)" % (rail, len(absent), sorted(absent)[0]))
        extra = set(drops) - expected
        if extra:
            problems.append("%s: %d instances off the rail have a voltage (%s)" % (rail, len(extra), sorted(extra)[0]))
        if not drops:
            problems.append("%s: no instance voltage" % rail)
            continue
        worst_name = max(drops, key=drops.get)
        worst = max(drops[worst_name], entry["psm_worst_drop_v"])
        drawing = [name for name in drops if name in powered]
        worst_drawing = max(drawing, key=drops.get) if drawing else None
        average = sum(drops.values()) / len(drops)
        power = summary["power_w"][rail]
        if abs(entry["psm_total_power_w"] - power) > 0.01 * power:
            problems.append("%s: the solver drew %.4g W, not the %.4g W assigned" % (rail, entry["psm_total_power_w"], power))
        entry.update({
            "worst_drop_mv": worst * 1e3, "worst_drop_pct": 100 * worst / args.supply,
            "worst_instance": worst_name, "worst_at_um": list(where[worst_name][:2]), "worst_layer": where[worst_name][2],
            "worst_drawing_instance": worst_drawing,
            "worst_drawing_drop_mv": drops[worst_drawing] * 1e3 if worst_drawing else None,
            "average_drop_mv": average * 1e3, "average_drop_pct": 100 * average / args.supply,
            "power_w": power, "current_a": power / args.supply, "instances": len(drops),
            "scaled_worst_drop_mv": worst * args.scale * 1e3, "scaled_worst_drop_pct": 100 * worst * args.scale / args.supply,
        })
        entry["pass_peak"] = entry["worst_drop_pct"] <= args.limit_pct
        entry["pass_scaled"] = entry["scaled_worst_drop_pct"] <= args.scaled_limit_pct
        draw_map("%s/%s.drop.png" % (args.out_dir, rail), rail,
                 plain_cells, drops, summary, args.pixel_um)
        progress("%s: worst drop %.2f mV (%.3f%%) at (%.2f, %.2f) %s on %s, average %.2f mV, %.1f mA" % (
            rail, entry["worst_drop_mv"], entry["worst_drop_pct"], entry["worst_at_um"][0], entry["worst_at_um"][1],
            entry["worst_layer"], worst_name, entry["average_drop_mv"], entry["current_a"] * 1e3))
        progress("%s: %s %.3f%% against %.1f%% at peak, %s %.3f%% against %.1f%% at %.2f x peak (scaled)" % (
            rail, "PASS" if entry["pass_peak"] else "FAIL", entry["worst_drop_pct"], args.limit_pct,
            "PASS" if entry["pass_scaled"] else "FAIL", entry["scaled_worst_drop_pct"], args.scaled_limit_pct,
            args.scale))
        if worst_drawing:
            progress("%s: worst drop at a cell that draws power %.2f mV on %s" % (
                rail, entry["worst_drawing_drop_mv"], worst_drawing))
        if not (entry["pass_peak"] and entry["pass_scaled"]):
            problems.append("%s: worst drop %.3f%% over %.1f%% at peak" % (rail, entry["worst_drop_pct"], args.limit_pct))

    output = {
        "supply_v": args.supply, "limit_peak_pct": args.limit_pct, "limit_scaled_pct": args.scaled_limit_pct,
        "scale": args.scale, "scaled_by": "linear scaling of the peak solution", "layout": summary,
        "rails": results, "problems": problems, "pass": not problems,
    }
    with open(args.json, "w") as out:
        json.dump(output, out, indent=2)
    progress("wrote %s and the drop maps in %s" % (args.json, args.out_dir))
    for problem in problems:
        print("flat_ir: FAIL %s" % problem)
    print("flat_ir: %s" % ("PASS" if not problems else "FAIL"))
    return 0 if not problems else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    joined = commands.add_parser("merge", help="merge the layouts into one flat DEF")
    joined.add_argument("--top-def", required=True)
    joined.add_argument("--part-def", required=True)
    joined.add_argument("--lef", nargs="+", required=True)
    joined.add_argument("--top-power", required=True)
    joined.add_argument("--part-power", required=True)
    joined.add_argument("--toml", required=True)
    joined.add_argument("--rail-map", nargs="+", default=["VDD=VDDX", "VSS=VSS"])
    joined.add_argument("--part-toml", required=True)
    joined.add_argument("--top-report", required=True)
    joined.add_argument("--part-report", required=True)
    joined.add_argument("--power-tolerance", type=float, default=0.01)
    joined.add_argument("--zero-cells", default=r"(FILLER|DECAP|TAPCELL)")
    joined.add_argument("--remove-straps", help="RAIL:LAYER:INSTANCE, straps to delete for a test")
    joined.add_argument("--out-def", required=True)
    joined.add_argument("--out-cells", required=True)
    joined.add_argument("--out-summary", required=True)
    drawn = commands.add_parser("report", help="judge the solution and draw the drop maps")
    drawn.add_argument("--summary", required=True)
    drawn.add_argument("--cells", required=True)
    drawn.add_argument("--log", required=True)
    drawn.add_argument("--out-dir", required=True)
    drawn.add_argument("--json", required=True)
    drawn.add_argument("--supply", type=float, default=0.7)
    drawn.add_argument("--limit-pct", type=float, default=2.4)
    drawn.add_argument("--scale", type=float, default=1.25)
    drawn.add_argument("--scaled-limit-pct", type=float, default=3.0)
    drawn.add_argument("--pixel-um", type=float, default=0.25)
    args = parser.parse_args()
    if args.command == "merge":
        merge(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
