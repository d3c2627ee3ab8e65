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
GROUND = "VSS"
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
    """Return the macros and the routing layers from the lowest up."""
    macros = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in read_text(path).split("\n"):
            words = line.split()
            if not words:
                continue
            if macro is None and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif macro is None and words[:2] == ["TYPE", "ROUTING"] and layer and layer not in layers:
                layers.append(layer)
            elif words[0] == "MACRO" and len(words) > 1:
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
    return macros, layers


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


def read_pin_shapes(design, nets):
    """Return the shapes of the block pins of each of these nets as (layer, box) in DEF units."""
    shapes = {net: [] for net in nets}
    for statement in design.statements("PINS"):
        if statement[0] != "-":
            fail("unparsed pin in %s: %s" % (design.path, " ".join(statement[:6])))
        net = None
        for index in range(len(statement) - 2):
            if statement[index:index + 2] == ["+", "NET"]:
                net = statement[index + 2]
        if net not in shapes:
            continue
        ports = []
        current = None
        index = 2
        while index < len(statement):
            token, word = statement[index], statement[index + 1] if index + 1 < len(statement) else None
            if token == "+" and word == "PORT":
                current = {"boxes": [], "at": None}
                ports.append(current)
                index += 2
            elif token == "+" and word == "LAYER":
                if current is None:
                    current = {"boxes": [], "at": None}
                    ports.append(current)
                layer = statement[index + 2]
                index += 3
                while statement[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if not (is_point(statement, index) == 4 and is_point(statement, index + 4) == 4):
                    fail("unparsed shape of pin %s in %s" % (statement[1], design.path))
                box = [int(statement[index + offset]) for offset in (1, 2, 5, 6)]
                current["boxes"].append((layer, box))
                index += 8
            elif token == "+" and word in ("FIXED", "PLACED", "COVER"):
                if current is None or is_point(statement, index + 2) != 4:
                    fail("unparsed placement of pin %s in %s" % (statement[1], design.path))
                current["at"] = (int(statement[index + 3]), int(statement[index + 4]), statement[index + 6])
                index += 7
            elif token == "+" and word in ("POLYGON", "VIA"):
                fail("pin %s of %s in %s has a %s shape, which is not handled" % (statement[1], net, design.path, word))
            else:
                index += 1
        for port in ports:
            if port["at"] is None or port["at"][2] != "N":
                fail("pin %s of %s in %s is not placed N" % (statement[1], net, design.path))
            x, y = port["at"][:2]
            for layer, (x0, y0, x1, y1) in port["boxes"]:
                shapes[net].append((layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
    return shapes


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


# Layout assembly

def check_masters(components, macros):
    for component in components:
        macro = macros.get(component["master"])
        if macro is None or macro["size"] is None:
            fail("no LEF view with a size for %s (%s)" % (component["master"], component["name"]))
        if "VDD" not in macro["supplies"] or "VSS" not in macro["supplies"]:
            fail("%s has no VDD and VSS supply pins" % component["master"])


def macro_power(config, title, left_out=()):
    """Return the power in W that a level's sign-off settings add to each instance of a macro."""
    extra = {master: value * 1e-3 for master, value in config.get("power", {}).get("macro_mw", {}).items()
             if master not in left_out}
    for master, value in sorted(extra.items()):
        progress("%s: %.2f mW added to each %s" % (title, value * 1e3, master))
    return extra


def match_power(components, tables, zero_cells):
    """Give each component the power of its row in its level's table, plus the level's macro power."""
    zero_ok = re.compile(zero_cells)
    missing = []
    mismatched = []
    zero = []
    used = {table: set() for table in tables}
    for component in components:
        rows, extra = tables[component["table"]]
        key = component["key"]
        if key not in rows:
            missing.append(component["name"])
            continue
        used[component["table"]].add(key)
        cell, power = rows[key]
        if cell != component["master"]:
            mismatched.append("%s is %s in the layout and %s in the power data" % (component["name"], component["master"], cell))
        power += extra.get(component["master"], 0.0)
        if power == 0.0 and not zero_ok.match(component["master"]):
            zero.append(component["name"])
        component["power"] = power
    unplaced = [(name, power) for table, (rows, extra) in tables.items()
                for name, (cell, power) in rows.items() if name not in used[table]]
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


def rail_power(components, rails):
    totals = {rail: 0.0 for rail in rails}
    for component in components:
        if component["rail"] not in totals:
            fail("%s is on %s, which is not a rail of this run" % (component["name"], component["rail"]))
        totals[component["rail"]] += component["power"]
    totals[GROUND] = sum(component["power"] for component in components)
    for rail in rails:
        if totals[rail] <= 0:
            fail("no power on %s" % rail)
    return totals


def hold_power(title, path, total, tolerance):
    """Hold a total to the power figure of a level's sign-off."""
    try:
        figure = json.loads(read_text(path))["figures"]["power_mw"] * 1e-3
    except (KeyError, TypeError, ValueError):
        fail("no power_mw figure in %s" % path)
    progress("%s: %.3f mW here, %.3f mW in its sign-off" % (title, total * 1e3, figure * 1e3))
    if abs(total - figure) > tolerance * figure:
        fail("the %s's power differs from its sign-off figure by more than %.1f%%" % (title, 100 * tolerance))


def source_feeds(config, toml, rails, wiring, vias, units, removed_boxes=()):
    """Place a square pad of its strap's width at each feed point of the sign-off settings."""
    sources = config.get("power", {}).get("sources", {})
    feeds = {}
    for rail in rails:
        if not sources.get(rail):
            fail("no power sources of %s in %s" % (rail, toml))
        straps = [path_box(path, vias) for path in wiring[rail]]
        feeds[rail] = []
        for layer, x, y in sources[rail]:
            at = (round(x * units), round(y * units))
            under = [box for found in straps if found and found[0] == layer
                     for box in [found[1]] if box[0] <= at[0] <= box[2] and box[1] <= at[1] <= box[3]]
            if not under:
                if any(box[0] <= at[0] <= box[2] and box[1] <= at[1] <= box[3] for box in removed_boxes):
                    continue
                fail("the %s source at (%.3f, %.3f) is on no %s strap of the rail" % (rail, x, y, layer))
            half = min(min(box[2] - box[0], box[3] - box[1]) for box in under) // 2
            feeds[rail].append((layer, (at[0] - half, at[1] - half, at[0] + half, at[1] + half)))
        if not feeds[rail]:
            fail("no source of %s is left" % rail)
        progress("%s: %d of %d feed points on %s straps, pads of %.2f um" % (
            rail, len(feeds[rail]), len(sources[rail]), "/".join(sorted({feed[0] for feed in feeds[rail]})),
            (feeds[rail][0][1][2] - feeds[rail][0][1][0]) / units))
    return feeds


def pin_feeds(design, rails, layers):
    """Feed each rail over its block pins on their highest layer, as the sign-off feeds a block."""
    shapes = read_pin_shapes(design, rails)
    feeds = {}
    for rail in rails:
        if not shapes[rail]:
            fail("no block pin of %s in %s" % (rail, design.path))
        unknown = {layer for layer, box in shapes[rail] if layer not in layers}
        if unknown:
            fail("pin layers %s of %s are no routing layers of the LEF" % (", ".join(sorted(unknown)), rail))
        highest = max((layer for layer, box in shapes[rail]), key=layers.index)
        feeds[rail] = [(layer, box) for layer, box in shapes[rail] if layer == highest]
        progress("%s: fed over %d of its %d pin shapes, those on %s" % (
            rail, len(feeds[rail]), len(shapes[rail]), highest))
    return feeds


def write_layout(args, design, vias, components, rails, attributes, wiring, feeds, macros):
    """Write the DEF, the cell table and the summary that the solver session and the report read."""
    units = design.units
    supplies = {name: macro["supplies"] for name, macro in macros.items()}
    with open(args.out_def, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        out.write("DESIGN %s ;\nUNITS DISTANCE MICRONS %d ;\n" % (design.design, units))
        out.write("DIEAREA ( %d %d ) ( %d %d ) ;\n" % design.die)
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
        out.write("PINS %d ;\n" % len(rails))
        for rail in rails:
            use = "GROUND" if rail == GROUND else "POWER"
            out.write("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s\n" % (rail, rail, use))
            for layer, (x0, y0, x1, y1) in feeds[rail]:
                out.write("      + PORT + LAYER %s ( 0 0 ) ( %d %d ) + FIXED ( %d %d ) N\n" % (
                    layer, x1 - x0, y1 - y0, x0, y0))
            out.write("    ;\n")
        out.write("END PINS\n")
        out.write("SPECIALNETS %d ;\n" % len(rails))
        for rail in rails:
            out.write("    - %s ( PIN %s )" % (rail, rail))
            count = 0
            for component in components:
                for pin, use in supplies[component["master"]].items():
                    if (GROUND if use == "GROUND" else component["rail"]) == rail:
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
                component["name"], component["master"], component["rail"],
                x0, y0, x0 + width, y0 + height, component["power"]))


def write_summary(args, design, rails, outlines, totals, feeds, **more):
    units = design.units
    summary = {
        "die_um": [value / units for value in design.die],
        "rails": list(rails) + [GROUND],
        "partitions": [{"name": name, "box_um": [value / units for value in box]} for name, box in outlines],
        "power_w": totals,
        "sources_um": {rail: [[(box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units]
                              for layer, box in feeds[rail]] for rail in feeds},
    }
    summary.update(more)
    with open(args.out_summary, "w") as out:
        json.dump(summary, out, indent=2)
    progress("wrote %s and %s" % (args.out_cells, args.out_summary))


def outline(component, macros, units):
    width, height = orient_size(macros[component["master"]]["size"], component["orient"])
    return component["name"], (component["x"], component["y"], component["x"] + round(width * units),
                               component["y"] + round(height * units))


def merge(args):
    macros, layers = read_lefs(args.lef)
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
    rail_map = dict(setting.split("=") for setting in args.rail_map)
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
            component.update(table="top", key=plain(component["name"]), rail="VDD")
            components.append(component)
    for copy in copies:
        for component in part_components:
            moved = dict(component)
            moved["name"] = "%s/%s" % (copy["name"], component["name"])
            moved["x"] = component["x"] + copy["dx"]
            moved["y"] = component["y"] + copy["dy"]
            moved.update(table="part", key=plain(component["name"]), rail=rail_map["VDD"])
            components.append(moved)
    progress("%d top cells and %d partition cells in %d copies (%s)" % (
        len(components) - len(part_components) * len(copies), len(part_components), len(copies),
        ", ".join(copy["name"] for copy in copies)))
    check_masters(components, macros)

    # Assign power to every cell of the flat layout
    top_power = read_power(args.top_power)
    part_power = read_power(args.part_power)
    for copy in copies:
        if plain(copy["name"]) not in top_power:
            fail("%s has no row in %s" % (copy["name"], args.top_power))
    config = read_config(args.toml)
    top_extra = macro_power(config, "top", left_out=[part.design])
    part_extra = macro_power(read_config(args.part_toml), "partition")
    match_power(components, {"top": (top_power, top_extra), "part": (part_power, part_extra)}, args.zero_cells)
    totals = rail_power(components, RAILS)
    part_total = sum(power for cell, power in part_power.values())
    part_total += sum(part_extra.get(component["master"], 0.0) for component in part_components)
    progress("power: VDD %.3f mW, VDDX %.3f mW (%d x %.3f mW), VSS %.3f mW" % (
        totals["VDD"] * 1e3, totals["VDDX"] * 1e3, len(copies), part_total * 1e3, totals["VSS"] * 1e3))
    if abs(totals["VDDX"] - len(copies) * part_total) > 1e-6 * totals["VDDX"]:
        fail("the partitions' power in the flat layout is not %d times the partition's" % len(copies))
    hold_power("partition", args.part_report, part_total, args.power_tolerance)
    hold_power("top", args.top_report, totals["VSS"], args.power_tolerance)

    # Gather the supply wiring of both levels
    top_nets = read_special_nets(top)
    part_nets = read_special_nets(part)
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
        x0, y0, x1, y1 = outline(target[0], macros, units)[1]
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

    # Feed each rail at its bumps and write the flat layout
    feeds = source_feeds(config, args.toml, RAILS, wiring, vias, units, removed_boxes)
    write_layout(args, top, vias, components, RAILS, attributes, wiring, feeds, macros)
    write_summary(args, top, ["VDD", "VDDX"], [outline(copy, macros, units) for copy in copies], totals, feeds,
                  case="flat", partition_power_w=part_total, cells=len(components),
                  removed_straps=args.remove_straps or None)


def level(args):
    """Lay out one level as its own sign-off sees it, for a calibration against that sign-off."""
    macros, layers = read_lefs(args.lef)
    design = Def(args.def_file)
    progress("read %d masters from %d LEF files and %s (%s)" % (len(macros), len(args.lef), args.def_file, design.design))
    vias = read_vias(design)
    config = read_config(args.toml)
    rails = [rail for rail in args.rails if rail != GROUND]
    blocks = dict(setting.split("=") for setting in args.block_rail)
    extra = macro_power(config, design.design)
    for master, rail in blocks.items():
        if master not in extra:
            fail("%s sets no macro_mw for %s" % (args.toml, master))
        if rail not in rails:
            fail("%s instances go on %s, which is not a rail of this run" % (master, rail))

    # Put every cell on its rail, a hardened block as one instance
    components = read_components(design)
    for component in components:
        component.update(table="level", key=plain(component["name"]), rail=blocks.get(component["master"], rails[0]))
    check_masters(components, macros)
    outlines = [outline(component, macros, design.units) for component in components if component["master"] in blocks]
    progress("%d cells, of them %d hardened blocks (%s)" % (
        len(components), len(outlines), ", ".join(name for name, box in outlines)))
    match_power(components, {"level": (read_power(args.power), extra)}, args.zero_cells)
    totals = rail_power(components, rails)
    progress("power: %s" % ", ".join("%s %.3f mW" % (rail, totals[rail] * 1e3) for rail in rails + [GROUND]))
    hold_power(design.design, args.report, totals[GROUND], args.power_tolerance)

    # Gather the supply wiring
    nets = read_special_nets(design)
    wiring = {}
    attributes = {}
    for rail in rails + [GROUND]:
        if rail not in nets:
            fail("no special net %s in %s" % (rail, args.def_file))
        attributes[rail], wiring[rail] = split_paths(nets[rail]["body"])
        progress("%s: %d wires and vias" % (rail, len(wiring[rail])))

    # Feed each rail at its sources, or else over its block pins
    if config.get("power", {}).get("sources"):
        feeds = source_feeds(config, args.toml, rails + [GROUND], wiring, vias, design.units)
    else:
        feeds = pin_feeds(design, rails + [GROUND], layers)
    write_layout(args, design, vias, components, rails + [GROUND], attributes, wiring, feeds, macros)
    write_summary(args, design, rails, outlines, totals, feeds, case=design.design, cells=len(components))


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


def read_session_log(path, rails):
    text = read_text(path)
    results = {}
    for rail in rails:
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


def read_signoff_drops(path, rails):
    """Return the drop in percent of each rail in a sign-off report."""
    try:
        items = json.loads(read_text(path))["checks"]["ir"]["items"]
    except (KeyError, TypeError, ValueError):
        fail("no ir check in %s" % path)
    drops = {}
    for item in items:
        found = re.match(r"([\d.]+) %", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and found:
            drops[item["name"][5:]] = float(found.group(1))
    for rail in rails:
        if rail not in drops:
            fail("no drop of %s in %s" % (rail, path))
    return drops


def report(args):
    summary = json.loads(read_text(args.summary))
    summary["supply_v"] = args.supply
    rails = summary["rails"]
    reference = read_signoff_drops(args.reference, rails) if args.reference else {}
    cells = {}
    rail_of = {}
    powered = set()
    for line in read_text(args.cells).rstrip("\n").split("\n")[1:]:
        fields = line.split("\t")
        cells[fields[0]] = tuple(float(value) for value in fields[3:7])
        rail_of[fields[0]] = fields[2]
        if float(fields[7]) > 0:
            powered.add(plain(fields[0]))
    session = read_session_log(args.log, rails)
    results = {}
    problems = []
    for rail in rails:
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
            drop = voltage if rail == GROUND else args.supply - voltage
            name = plain(fields[0])
            if name not in drops or drop > drops[name]:
                drops[name] = drop
                where[name] = (x, y, fields[2])
        plain_cells = {plain(name): box for name, box in cells.items()}
        expected = {plain(name) for name, on_rail in rail_of.items() if rail == GROUND or on_rail == rail}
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
        draw_map("%s/%s.drop.png" % (args.out_dir, rail), rail,
                 plain_cells, drops, summary, args.pixel_um)
        progress("%s: worst drop %.2f mV (%.3f%%) at (%.2f, %.2f) %s on %s, average %.2f mV, %.1f mA" % (
            rail, entry["worst_drop_mv"], entry["worst_drop_pct"], entry["worst_at_um"][0], entry["worst_at_um"][1],
            entry["worst_layer"], worst_name, entry["average_drop_mv"], entry["current_a"] * 1e3))
        if worst_drawing:
            progress("%s: worst drop at a cell that draws power %.2f mV on %s" % (
                rail, entry["worst_drawing_drop_mv"], worst_drawing))

        # Judge the drop against the limits, or set it beside the sign-off's figure
        if args.limit_pct is not None:
            entry["pass_peak"] = entry["worst_drop_pct"] <= args.limit_pct
            entry["pass_scaled"] = entry["scaled_worst_drop_pct"] <= args.scaled_limit_pct
            progress("%s: %s %.3f%% against %.1f%% at peak, %s %.3f%% against %.1f%% at %.2f x peak (scaled)" % (
                rail, "PASS" if entry["pass_peak"] else "FAIL", entry["worst_drop_pct"], args.limit_pct,
                "PASS" if entry["pass_scaled"] else "FAIL", entry["scaled_worst_drop_pct"], args.scaled_limit_pct,
                args.scale))
            if not (entry["pass_peak"] and entry["pass_scaled"]):
                problems.append("%s: worst drop %.3f%% over %.1f%% at peak" % (rail, entry["worst_drop_pct"], args.limit_pct))
        if rail in reference:
            entry["signoff_drop_pct"] = reference[rail]
            entry["difference_pct"] = entry["worst_drop_pct"] - reference[rail]
            progress("%s: %.4f%% here, %.4f%% in the sign-off, %+.4f points (%+.2f%%)" % (
                rail, entry["worst_drop_pct"], reference[rail], entry["difference_pct"],
                100 * entry["difference_pct"] / reference[rail]))

    output = {
        "supply_v": args.supply, "limit_peak_pct": args.limit_pct, "limit_scaled_pct": args.scaled_limit_pct,
        "scale": args.scale, "scaled_by": "linear scaling of the peak solution", "signoff_report": args.reference,
        "layout": summary,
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
    alone = commands.add_parser("level", help="lay out one level as its own sign-off sees it")
    alone.add_argument("--def", dest="def_file", required=True)
    alone.add_argument("--lef", nargs="+", required=True)
    alone.add_argument("--power", required=True)
    alone.add_argument("--toml", required=True)
    alone.add_argument("--report", required=True)
    alone.add_argument("--rails", nargs="+", required=True, help="the first rail feeds the cells")
    alone.add_argument("--block-rail", nargs="*", default=[], help="MASTER=RAIL, a hardened block on another rail")
    alone.add_argument("--power-tolerance", type=float, default=0.01)
    alone.add_argument("--zero-cells", default=r"(FILLER|DECAP|TAPCELL)")
    alone.add_argument("--out-def", required=True)
    alone.add_argument("--out-cells", required=True)
    alone.add_argument("--out-summary", required=True)
    drawn = commands.add_parser("report", help="judge the solution and draw the drop maps")
    drawn.add_argument("--summary", required=True)
    drawn.add_argument("--cells", required=True)
    drawn.add_argument("--log", required=True)
    drawn.add_argument("--out-dir", required=True)
    drawn.add_argument("--json", required=True)
    drawn.add_argument("--supply", type=float, default=0.7)
    drawn.add_argument("--limit-pct", type=float, help="no verdict on the drop without it")
    drawn.add_argument("--scale", type=float, default=1.25)
    drawn.add_argument("--scaled-limit-pct", type=float, default=3.0)
    drawn.add_argument("--reference", help="a sign-off report.json whose drops to set beside these")
    drawn.add_argument("--pixel-um", type=float, default=0.25)
    args = parser.parse_args()
    if args.command == "merge":
        merge(args)
        return 0
    if args.command == "level":
        level(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
