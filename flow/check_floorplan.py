#!/usr/bin/env python3
# ------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets held against a placed level
# ------------------------------------------------------------------------

import argparse
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIPS = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}
ORIENT_NAMES = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}
BUFFERS = re.compile(r"^(BUF|INV|HB)")
MASTERS = {}


# ------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------

def tcl_list(text):
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            items.append(text[start:index])
    return items


# A Tcl 'string match' pattern as a regular expression: *, ?, [chars] and
# a backslash before a character that stands for itself
def glob_regex(pattern):
    regex = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            regex += re.escape(pattern[index + 1])
            index += 2
            continue
        if char == "*":
            regex += ".*"
        elif char == "?":
            regex += "."
        elif char == "[" and "]" in pattern[index + 1:]:
            end = pattern.index("]", index + 1)
            regex += "[" + pattern[index + 1:end].replace("\\", "\\\\") + "]"
            index = end
        else:
            regex += re.escape(char)
        index += 1
    return regex


def read_settings(path):
    settings = {}
    statement = ""
    with open(path) as source:
        for line in source:
            if not statement and (not line.strip() or line.lstrip().startswith("#")):
                continue
            statement += line
            if statement.count("{") != statement.count("}"):
                continue
            match = re.match(r"\s*set\s+(\w+)\(([^)]*)\)\s+(.*)$", statement, re.S)
            if match:
                value = match.group(3).strip()
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[(match.group(1), match.group(2))] = value
            statement = ""
    return settings


# ------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not macros[name]["class"]:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif words[0] == "USE" and pin:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin:
                    values = [float(value) for value in words[1:5]]
                    macros[name]["pins"][pin]["rects"].append(values)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def sections(path):
    found = {}
    current = None
    lines = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+", stripped)
                if match:
                    current = match.group(1)
                    lines = []
                elif stripped.startswith(("DIEAREA", "UNITS", "ROW ", "TRACKS ")):
                    found.setdefault("HEAD", []).append(stripped)
            elif stripped == f"END {current}":
                found[current] = " ".join(lines)
                current = None
            else:
                lines.append(stripped)
    return found


def statements(text):
    return [part.strip() for part in re.split(r"\s;\s*|\s;$", " " + text + " ") if part.strip()]


def read_def(path):
    parts = sections(path)
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special_layers": set(), "net_layers": set(), "tracks": {}}
    for line in parts.get("HEAD", []):
        words = line.replace(";", " ").split()
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "TRACKS":
            design["tracks"][(words[-1], words[1])] = (float(words[2]), int(words[4]), float(words[6]))
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count = int(words[7])
            step = float(words[11])
            design["rows"].append((x, y, x + count * step, y))
    dbu = design["dbu"]

    for text in statements(parts.get("COMPONENTS", "")):
        words = text.lstrip("- ").split()
        match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        place = None
        if match:
            place = (float(match.group(2)) / dbu, float(match.group(3)) / dbu, match.group(4))
        design["components"][words[0]] = {"master": words[1], "place": place}

    for text in statements(parts.get("PINS", "")):
        name = text.lstrip("- ").split()[0]
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        special = "+ SPECIAL" in text
        entry = {"layer": None, "box": None, "special": special}
        if layer and place:
            x, y = float(place.group(2)), float(place.group(3))
            entry["layer"] = layer.group(1)
            entry["box"] = tuple(value / dbu for value in (
                x + float(layer.group(2)), y + float(layer.group(3)),
                x + float(layer.group(4)), y + float(layer.group(5))))
        design["pins"][name] = entry

    for text in statements(parts.get("NETS", "")):
        name = text.lstrip("- ").split()[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", text))

    for text in statements(parts.get("SPECIALNETS", "")):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)", text))

    for text in statements(parts.get("BLOCKAGES", "")):
        if "PLACEMENT" in text:
            numbers = [float(value) / dbu for value in re.findall(r"-?\d+", text.split("RECT")[1])]
            design["blockages"].append({"soft": "SOFT" in text, "box": numbers[:4]})
    return design


# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("ok    " if passed else "MISS  ") + text)
        if not passed:
            self.misses += 1


def layer_index(name):
    return LAYER_ORDER.index(name)


def placed_box(component, macro):
    x, y, orient = component["place"]
    width, height = macro["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(component, macro):
    flip_x, flip_y = FLIPS[component["place"][2]]
    width, height = macro["size"]
    xs, ys = [], []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for left, bottom, right, top in pin["rects"]:
            xs.append((left + right) / 2)
            ys.append((bottom + top) / 2)
    if not xs:
        return None
    dx = sum(xs) / len(xs) - width / 2
    dy = sum(ys) / len(ys) - height / 2
    dx = -dx if flip_x else dx
    dy = -dy if flip_y else dy
    if abs(dx) >= abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(report, settings, design, lefs, netlist):
    if ("targets", "utilization") not in settings:
        return
    target = float(settings[("targets", "utilization")])
    tolerance = float(settings[("targets", "utilization_tolerance")])
    area = 0.0
    unknown = set()
    cell = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as source:
        for line in source:
            match = cell.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            master = match.group(1)
            if master in lefs:
                width, height = lefs[master]["size"]
                area += width * height
            else:
                unknown.add(master)
    report.check(not unknown, f"synthesized cells all known to the LEF views {sorted(unknown)[:5]}")
    width = float(settings[("floorplan", "core_width")])
    height = float(settings[("floorplan", "core_height")])
    die = design["die"]
    dbu = design["dbu"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    utilization = area / (width * height)
    report.check(abs(utilization - target) <= tolerance,
                 f"utilization at synthesis {100 * utilization:.1f} % within "
                 f"{100 * target:.0f} +- {100 * tolerance:.0f} %")
    # The die is the outline that the next level sees
    aspect = die_height / die_width
    if ("targets", "aspect") in settings:
        wanted = float(settings[("targets", "aspect")])
        report.check(abs(aspect - wanted) < 1e-6, f"die aspect {aspect:.4f}, {wanted} wanted")


def check_outline(report, settings, design):
    dbu = design["dbu"]
    die = design["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    width = float(settings[("floorplan", "core_width")])
    height = float(settings[("floorplan", "core_height")])
    margin = float(settings[("floorplan", "core_margin")])
    report.check(abs(die_width - width - 2 * margin) < 1e-3 and abs(die_height - height - 2 * margin) < 1e-3,
                 f"die {die_width:.3f} x {die_height:.3f} um holds the core of the settings")
    if ("targets", "die_area_max") in settings:
        ceiling = float(settings[("targets", "die_area_max")])
        report.check(die_width * die_height <= ceiling,
                     f"die area {die_width * die_height:.1f} um2, at most {ceiling:.0f}")


def check_macros(report, settings, design, lefs):
    rules = [tcl_list(item) for item in tcl_list(settings.get(("targets", "macros"), ""))]
    die = [value / design["dbu"] for value in design["die"]]
    centre_x = (die[0] + die[2]) / 2
    halo_x = float(settings.get(("targets", "halo_x"), 0))
    halo_y = float(settings.get(("targets", "halo_y"), 0))
    strip = float(settings.get(("targets", "hold_strip"), 0))
    rows = [(x0 / design["dbu"], y0 / design["dbu"], x1 / design["dbu"], y1 / design["dbu"])
            for x0, y0, x1, y1 in design["rows"]]
    row_height = 0.27

    macros = {name: component for name, component in design["components"].items()
              if component["master"] in lefs and lefs[component["master"]]["class"] == "BLOCK"}
    report.check(bool(macros), f"{len(macros)} macros placed")
    ruled = set()
    boxes = {}
    for name, component in sorted(macros.items()):
        macro = lefs[component["master"]]
        if component["place"] is None:
            report.check(False, f"{name} is placed")
            continue
        box = placed_box(component, macro)
        boxes[name] = box
        side = "west" if (box[0] + box[2]) / 2 < centre_x else "east"
        for master, rule_side, orient, facing in rules:
            if master != component["master"] or rule_side not in (side, "any"):
                continue
            ruled.add(master)
            report.check(component["place"][2] == ORIENT_NAMES[orient],
                         f"{name} ({side}) in {orient}, found {component['place'][2]}")
            found = pin_side(component, macro)
            report.check(found == facing, f"{name} pins face {facing}, found {found}")

        # Keep-out: no row within the halo, and the hold strip on the pin side
        keep_out = (box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3,
                    box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
        intruders = [row for row in rows
                     if overlaps(keep_out, (row[0], row[1], row[2], row[1] + row_height))]
        report.check(not intruders, f"{name} keeps rows {halo_x} / {halo_y} um away")
        if strip > 0:
            facing = pin_side(component, macro)
            if facing in ("east", "west"):
                edge = box[2] if facing == "east" else box[0]
                strips = [blockage for blockage in design["blockages"] if blockage["soft"]
                          and blockage["box"][2] - blockage["box"][0] >= strip - 1e-3
                          and abs((blockage["box"][0] if facing == "east" else blockage["box"][2]) - edge) <= halo_x + 1e-3
                          and blockage["box"][1] <= box[1] + 1e-3 and blockage["box"][3] >= box[3] - 1e-3]
                report.check(bool(strips), f"{name} has a hold strip of {strip} um on its pin edge")

    for master, rule_side, orient, facing in rules:
        report.check(master in ruled, f"the rule for {master} ({rule_side}) matches a placed macro")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                report.check(False, f"{first} overlaps {second}")

    if ("targets", "channel") in settings:
        limit = float(settings[("targets", "channel")])
        master = settings[("targets", "channel_master")]
        row = sorted(boxes[name] for name in names if macros[name]["master"] == master)
        for left, right in zip(row, row[1:]):
            gap = right[0] - left[2]
            report.check(0 <= gap <= limit, f"channel of {gap:.2f} um between {master} blocks, at most {limit}")


# Each macro of a master with the block of the same index, and the x of
# that block's pins in a group
def macros_by_block(report, design, lefs, master, block, pattern):
    regex = re.escape(pattern).replace(r"\*", ".*")
    blocks = {}
    found = 0
    for name, component in design["components"].items():
        match = re.search(r"(\d+)", name)
        if component["master"] == block and match and component["place"]:
            blocks[match.group(1)] = component
    for name, component in sorted(design["components"].items()):
        match = re.search(r"(\d+)", name)
        if component["master"] != master or not match:
            continue
        host = blocks.get(match.group(1))
        if host is None:
            report.check(False, f"{name} has a {block} of its index")
            continue
        found += 1
        xs = [host["place"][0] + (left + right) / 2
              for pin, entry in lefs[block]["pins"].items() if re.fullmatch(regex, pin)
              for left, bottom, right, top in entry["rects"]]
        yield name, component, host, xs
    # A rule that names a macro the design does not place checks nothing
    report.check(found > 0, f"{found} {master} macros placed beside or under a {block}")


# A macro that must stand under a pin group of a block with the same index
def check_under(report, settings, design, lefs):
    for rule in tcl_list(settings.get(("targets", "under"), "")):
        master, block, pattern = tcl_list(rule)
        for name, component, host, xs in macros_by_block(report, design, lefs, master, block, pattern):
            box = placed_box(component, lefs[master])
            centre = (box[0] + box[2]) / 2
            inside = bool(xs) and min(xs) <= centre <= max(xs) and box[3] <= host["place"][1]
            report.check(inside, f"{name} stands under the {pattern} pins of its {block}")


# A macro beside a pin group of a block with the same index: below the
# block, with its pin edge within the distance given of the group's span
def check_beside(report, settings, design, lefs):
    for rule in tcl_list(settings.get(("targets", "beside"), "")):
        master, block, pattern, reach = tcl_list(rule)
        for name, component, host, xs in macros_by_block(report, design, lefs, master, block, pattern):
            box = placed_box(component, lefs[master])
            facing = pin_side(component, lefs[master])
            if not xs or facing not in ("east", "west"):
                report.check(False, f"{name} has {pattern} pins on its {block} and a pin edge facing them")
                continue
            distance = box[0] - max(xs) if facing == "west" else min(xs) - box[2]
            inside = 0 <= distance <= float(reach) and box[3] <= host["place"][1]
            report.check(inside, f"{name} stands below its {block}, its pin edge {distance:.2f} um "
                                 f"from the {pattern} pins, at most {reach}")


# The strip under a row of blocks: cells and macros over its core area,
# and cells over its rows
def check_strip(report, settings, design, lefs):
    if ("targets", "strip_master") not in settings:
        return
    dbu = design["dbu"]
    master = settings[("targets", "strip_master")]
    blocks = [component for component in design["components"].values()
              if component["master"] == master and component["place"]]
    report.check(bool(blocks), f"{len(blocks)} {master} blocks above the strip")
    if not blocks:
        return
    top = min(component["place"][1] for component in blocks)
    die = [value / dbu for value in design["die"]]
    margin = float(settings[("floorplan", "core_margin")])
    strip_area = (die[2] - die[0] - 2 * margin) * (top - die[1] - margin)
    row_area = sum((x1 - x0) / dbu * 0.27 for x0, y0, x1, y1 in design["rows"] if y0 / dbu < top)
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        macro = lefs.get(component["master"])
        if macro is None or component["place"] is None or component["master"] == master:
            continue
        box = placed_box(component, macro)
        if box[1] >= top:
            continue
        area = (box[2] - box[0]) * (box[3] - box[1])
        if macro["class"] == "BLOCK":
            macro_area += area
        elif not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += area
    report.check(row_area > 0, f"the strip has rows, {row_area:.1f} um2")
    if row_area > 0:
        print(f"info  strip {die[2] - die[0] - 2 * margin:.2f} x {top - die[1] - margin:.2f} um: "
              f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
              f"{100 * (cell_area + macro_area) / strip_area:.1f} % of its core area, "
              f"cells {100 * cell_area / row_area:.1f} % of its {row_area:.1f} um2 of rows")


def check_pins(report, settings, design):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    groups = [tcl_list(group) for group in tcl_list(settings[("pins", "groups")])]
    max_layer = settings[("design", "max_layer")]
    grouped = set()
    for name, edge, begin, end, patterns in groups:
        patterns = tcl_list(patterns)
        members = [pin for pin in design["pins"] if not design["pins"][pin]["special"]
                   and any(re.fullmatch(glob_regex(pattern), pin) for pattern in patterns)]
        report.check(bool(members), f"pin group {name} has ports")
        wrong = []
        for pin in members:
            grouped.add(pin)
            box = design["pins"][pin]["box"]
            if box is None:
                wrong.append(pin)
                continue
            on_edge = {"bottom": abs(box[1] - die[1]) < 1e-3, "top": abs(box[3] - die[3]) < 1e-3,
                       "left": abs(box[0] - die[0]) < 1e-3, "right": abs(box[2] - die[2]) < 1e-3}[edge]
            along = (box[0] + box[2]) / 2 if edge in ("bottom", "top") else (box[1] + box[3]) / 2
            if not on_edge or not float(begin) - 0.5 <= along <= float(end) + 0.5:
                wrong.append(pin)
        report.check(not wrong, f"pin group {name}: {len(members)} on the {edge} edge within {begin}-{end} um {wrong[:3]}")

        # A pin centre on a track of its layer, across the edge
        axis = "X" if edge in ("bottom", "top") else "Y"
        off_track = []
        for pin in members:
            entry = design["pins"][pin]
            track = design["tracks"].get((entry["layer"], axis))
            if entry["box"] is None or track is None:
                off_track.append(pin)
                continue
            start, count, step = track
            index = 0 if axis == "X" else 1
            centre = round((entry["box"][index] + entry["box"][index + 2]) / 2 * dbu)
            if (centre - start) % step != 0 or not 0 <= (centre - start) / step < count:
                off_track.append(pin)
        report.check(not off_track, f"pin group {name}: every pin on a {axis} track of its layer {off_track[:3]}")
    loose = [pin for pin in design["pins"] if not design["pins"][pin]["special"] and pin not in grouped]
    report.check(not loose, f"every signal pin in a group {loose[:3]}")
    high = [pin for pin, entry in design["pins"].items()
            if not entry["special"] and entry["layer"] and layer_index(entry["layer"]) > layer_index(max_layer)]
    report.check(not high, f"signal pins at or below {max_layer} {high[:3]}")


def check_layers(report, settings, design):
    max_layer = settings[("design", "max_layer")]
    supply_layer = settings[("design", "supply_layer")]
    signal_top = settings[("design", "signal_layers")].split("-")[-1]
    report.check(layer_index(signal_top) <= layer_index(max_layer),
                 f"signal routing layers {settings[('design', 'signal_layers')]} end at or below {max_layer}")
    high = [layer for layer in design["net_layers"] if layer_index(layer) > layer_index(max_layer)]
    report.check(not high, f"signal wires at or below {max_layer} {sorted(high)}")
    high = [layer for layer in design["special_layers"] if layer_index(layer) > layer_index(supply_layer)]
    report.check(not high, f"supply wires at or below {supply_layer} {sorted(high)}")


# The next scan input behind a net, through the buffers and inverters that
# repair puts on the way
def scan_loads(net, chain, loads, driven, end):
    found = []
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == end:
            return "end"
        for instance, pin in loads.get(current, []):
            if pin == "SI" or (pin == f"scan_in[{chain}]" and instance != "PIN"):
                found.append((instance, pin))
            elif pin == "A" and (instance, "Y") in driven and BUFFERS.match(MASTERS.get(instance, "")):
                queue.append(driven[(instance, "Y")])
    return found


def check_chains(report, settings, design):
    MASTERS.update({name: component["master"] for name, component in design["components"].items()})
    count = int(settings[("targets", "chains")])
    sync_first = settings.get(("targets", "sync_first"), "")
    loads = {}
    driven = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            driven[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    report.check(bool(flops), f"{len(flops)} scan flops")
    seen = set()
    for chain in range(count):
        start = driven.get(("PIN", f"scan_in[{chain}]"))
        end = driven.get(("PIN", f"scan_out[{chain}]"))
        if start is None or end is None:
            report.check(False, f"chain {chain} has nets on scan_in and scan_out")
            continue
        net = start
        length = 0
        last = None
        broken = ""
        while net != end:
            nexts = scan_loads(net, chain, loads, driven, end)
            if nexts == "end":
                break
            if len(nexts) != 1:
                broken = f"{len(nexts)} scan loads behind net {net}"
                break
            instance, pin = nexts[0]
            if pin == "SI":
                if instance in seen:
                    broken = f"{instance} twice"
                    break
                seen.add(instance)
                length += 1
                last = instance
                net = driven.get((instance, "QN"))
            else:
                net = driven.get((instance, f"scan_out[{chain}]"))
            if net is None:
                broken = f"no net out of {instance}"
                break
        report.check(not broken, f"chain {chain} runs from scan_in to scan_out through {length} flops {broken}")
        if last and sync_first:
            pattern = re.escape(sync_first).replace(r"\*", ".*")
            report.check(not re.fullmatch(pattern, last), f"chain {chain} ends on {last}, no synchronizer first stage")
    missed = flops - seen
    report.check(not missed, f"every scan flop in a chain {sorted(missed)[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="detail_place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--settings", nargs="+")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()

    settings_paths = args.settings or [os.path.join("flow", f"{args.level}.tcl")]
    def_path = args.def_file or os.path.join(args.build, args.level, f"{args.stage}.def")
    netlist = args.netlist or os.path.join(args.build, args.level, "synth.v")
    for path in settings_paths + [def_path, netlist] + args.lefs:
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: missing {path}")

    # A later settings file sets over an earlier one
    settings = {}
    for path in settings_paths:
        settings.update(read_settings(path))
    lefs = read_lefs(args.lefs)
    design = read_def(def_path)
    report = Report()
    print(f"check_floorplan: {args.level}, {def_path}")

    check_outline(report, settings, design)
    check_utilization(report, settings, design, lefs, netlist)
    check_macros(report, settings, design, lefs)
    check_under(report, settings, design, lefs)
    check_beside(report, settings, design, lefs)
    check_strip(report, settings, design, lefs)
    check_pins(report, settings, design)
    check_layers(report, settings, design)
    if args.stage in ("scan_stitch", "detail_place"):
        check_chains(report, settings, design)

    if report.misses:
        print(f"check_floorplan: {report.misses} targets missed")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
