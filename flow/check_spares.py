#!/usr/bin/env python3
# ------------------------------------------------------------------------
# check_spares.py
# Spare cells of a placed top against the plan
# ------------------------------------------------------------------------

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import BUFFERS, Report, placed_box, read_def, read_lefs, read_settings, tcl_list

PLAN_KEYS = ["kinds", "tie", "grid_x", "grid_y", "grid", "beside",
             "spread_max", "reach_max", "share_min", "share_max"]
SKIPPED = ("FILLER", "TAPCELL", "DECAP")
BLOCKS = re.compile(r"^(pac_slice$|fakeram)")


def glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def plain(name):
    return name.replace("\\", "")


def listing(items, shown=3):
    items = sorted(items)
    if not items:
        return ""
    more = f" and {len(items) - shown} more" if len(items) > shown else ""
    return " [" + ", ".join(str(item) for item in items[:shown]) + more + "]"


# ------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------

def counts(text, kinds, where, errors):
    found = {}
    for entry in tcl_list(text):
        fields = tcl_list(entry)
        if len(fields) != 2 or not fields[1].isdigit():
            errors.append(f"{where}: '{entry}' is not a kind and a count")
            continue
        if fields[0] not in kinds:
            errors.append(f"{where}: unknown kind {fields[0]}")
        if fields[0] in found:
            errors.append(f"{where}: {fields[0]} twice")
        found[fields[0]] = int(fields[1])
    if not found:
        errors.append(f"{where}: no kinds")
    return found


def read_plan(report, paths, lefs):
    settings = {}
    written = set()
    for path in paths:
        settings.update(read_settings(path))
        with open(path) as source:
            written.update(re.findall(r"^\s*set\s+spares\(([^)]*)\)", source.read(), re.M))
    plan_keys = {key for array, key in settings if array == "spares"}
    report.check(written <= plan_keys, f"every spares setting parsed{listing(written - plan_keys)}")
    missing = [key for key in PLAN_KEYS if key not in plan_keys]
    report.check(not missing, f"spare plan complete{listing(missing)}")
    if missing:
        return None

    # Any text that cannot be read into the plan is a miss, and the check
    # stops before it can pass on part of the plan.
    errors = []
    plan = {"kinds": {}, "clusters": {}}
    try:
        for entry in tcl_list(settings[("spares", "kinds")]):
            fields = tcl_list(entry)
            if len(fields) != 3:
                errors.append(f"kinds: '{entry}' is not a name, a master and a clock")
                continue
            kind, master, clock = fields
            if master not in lefs or lefs[master]["class"] != "CORE":
                errors.append(f"kinds: {kind} master {master} is no cell of the LEF views")
            plan["kinds"][kind] = {"master": master, "clock": clock}
        plan["tie"] = settings[("spares", "tie")].strip()
        if plan["tie"] not in lefs:
            errors.append(f"tie: {plan['tie']} is no cell of the LEF views")
        for key in ("spread_max", "reach_max", "share_min", "share_max"):
            plan[key] = float(settings[("spares", key)])
        grid_x = [float(value) for value in tcl_list(settings[("spares", "grid_x")])]
        grid_y = [float(value) for value in tcl_list(settings[("spares", "grid_y")])]
        grid = counts(settings[("spares", "grid")], plan["kinds"], "grid", errors)
        for column, x in enumerate(grid_x):
            for row, y in enumerate(grid_y):
                plan["clusters"][f"x{column:02d}y{row}"] = {"point": (x, y), "pattern": None, "counts": grid}
        for entry in tcl_list(settings[("spares", "beside")]):
            fields = tcl_list(entry)
            if len(fields) != 3:
                errors.append(f"beside: '{entry[:40]}' is not a name, a pattern and contents")
                continue
            name, pattern, contents = fields
            if name in plan["clusters"] or "_" in name:
                errors.append(f"beside: cluster name {name} taken or not one word")
            plan["clusters"][name] = {"point": None, "pattern": pattern,
                                      "counts": counts(contents, plan["kinds"], name, errors)}
    except (ValueError, IndexError) as error:
        errors.append(f"unreadable value: {error}")
    if not plan["clusters"]:
        errors.append("no clusters")
    report.check(not errors, f"spare plan readable{listing(errors, 2)}")
    return None if errors else plan


def read_directions(paths):
    directions = {}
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
                    directions[name] = {}
                elif words[0] == "PIN" and name:
                    pin = words[1]
                    directions[name][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin:
                    directions[name][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del directions[name][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return directions


# The counts that the DEF header gives, against those read
def check_counts(report, path, design):
    declared = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(COMPONENTS|NETS)\s+(\d+)\s*;", line)
            if match:
                declared[match.group(1)] = int(match.group(2))
    read = {"COMPONENTS": len(design["components"]), "NETS": len(design["nets"])}
    for section, count in read.items():
        report.check(declared.get(section) == count,
                     f"DEF {section}: {count} read, {declared.get(section)} declared")


# ------------------------------------------------------------------------
# Spares by cluster
# ------------------------------------------------------------------------

def name_spares(report, plan, design):
    spares = {}
    unknown = []
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        found = None
        for cluster in plan["clusters"]:
            prefix = f"spare_{cluster}_"
            if not name.startswith(prefix):
                continue
            rest = name[len(prefix):]
            if rest == "tie":
                found = {"cluster": cluster, "kind": "tie", "index": 0}
                break
            match = re.fullmatch(r"(\w+)_(\d+)", rest)
            if match and match.group(1) in plan["kinds"]:
                found = {"cluster": cluster, "kind": match.group(1), "index": int(match.group(2))}
                break
        if found is None:
            unknown.append(name)
            continue
        found["master"] = component["master"]
        found["place"] = component["place"]
        spares[name] = found
    report.check(not unknown, f"every spare_ cell named for a planned cluster and kind{listing(unknown)}")
    return spares


# Repair sizes flops as it sizes the registers, so a spare flop may take
# any drive of its cell; gates and ties keep theirs, being dont_touch.
def family(master, kind, plan):
    if plan["kinds"].get(kind, {}).get("clock"):
        return re.sub(r"x\d+(p\d+)?(_ASAP7)", r"\2", master)
    return master


def check_clusters(report, plan, spares):
    for cluster, entry in plan["clusters"].items():
        wanted = {f"spare_{cluster}_tie": plan["tie"]}
        for kind, count in entry["counts"].items():
            for index in range(count):
                wanted[f"spare_{cluster}_{kind}_{index}"] = plan["kinds"][kind]["master"]
        found = {name for name, spare in spares.items() if spare["cluster"] == cluster}
        missing = set(wanted) - found
        extra = found - set(wanted)
        masters = [f"{name}: {spares[name]['master']}" for name in found & set(wanted)
                   if family(spares[name]["master"], spares[name]["kind"], plan)
                   != family(wanted[name], spares[name]["kind"], plan)]
        text = f"cluster {cluster}: {len(found)} of {len(wanted)} spares"
        if missing:
            text += f", missing{listing(missing)}"
        if extra:
            text += f", extra{listing(extra)}"
        if masters:
            text += f", wrong master{listing(masters)}"
        report.check(found and not missing and not extra and not masters, text)


def centre(component, lefs):
    box = placed_box(component, lefs[component["master"]])
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# A beside cluster stands at the mean centre of its block's cells. A
# centre on a macro or its halo moves to the nearer east or west side,
# half the spread beyond the macro, as the spare stage places it.
def clear_of_macros(x, y, design, lefs, margin):
    for component in design["components"].values():
        macro = lefs.get(component["master"])
        if not component["place"] or macro is None or macro["class"] != "BLOCK":
            continue
        west, south, east, north = placed_box(component, macro)
        west -= margin
        east += margin
        if west < x < east and south < y < north:
            x = west if x - west < east - x else east
    return x


def cluster_points(report, plan, design, lefs):
    for cluster, entry in plan["clusters"].items():
        if entry["pattern"] is None:
            continue
        regex = glob(entry["pattern"])
        centres = [centre(component, lefs) for name, component in design["components"].items()
                   if component["place"] and component["master"] in lefs and regex.fullmatch(plain(name))]
        report.check(bool(centres), f"cluster {cluster}: {len(centres)} placed cells match {entry['pattern']}")
        if centres:
            x = sum(x for x, y in centres) / len(centres)
            y = sum(y for x, y in centres) / len(centres)
            entry["point"] = (clear_of_macros(x, y, design, lefs, plan["spread_max"] / 2), y)


def check_spread(report, plan, spares, lefs):
    for cluster, entry in plan["clusters"].items():
        members = {name: spare for name, spare in spares.items() if spare["cluster"] == cluster}
        if entry["point"] is None or not members:
            report.check(False, f"cluster {cluster}: spread of its spares can be measured")
            continue
        px, py = entry["point"]
        unplaced = [f"{name} unplaced" for name, spare in members.items() if spare["place"] is None]
        distances = {}
        for name, spare in members.items():
            if spare["place"] is not None:
                x, y = centre(spare, lefs)
                distances[name] = math.hypot(x - px, y - py)
        far = [name for name, distance in distances.items() if distance > plan["spread_max"]]
        farthest = max(distances.values(), default=0.0)
        report.check(not unplaced and not far,
                     f"cluster {cluster} at ({px:.2f}, {py:.2f}): spares within {farthest:.2f} um, "
                     f"at most {plan['spread_max']}{listing(unplaced + far)}")


# ------------------------------------------------------------------------
# Reach and share
# ------------------------------------------------------------------------

def own_cells(design, lefs):
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(SKIPPED) or BLOCKS.match(master):
            continue
        if master in lefs and lefs[master]["class"] == "BLOCK":
            continue
        yield name, component


def check_reach(report, plan, design, lefs):
    points = [entry["point"] for entry in plan["clusters"].values() if entry["point"] is not None]
    if not points:
        report.check(False, "cells within reach of a cluster: no cluster point")
        return
    limit = plan["reach_max"]
    farthest = (0.0, None)
    beyond = []
    unplaced = []
    for name, component in own_cells(design, lefs):
        if name.startswith("spare_") or component["master"] not in lefs:
            continue
        if component["place"] is None:
            unplaced.append(name)
            continue
        x, y = centre(component, lefs)
        distance = min(math.hypot(x - px, y - py) for px, py in points)
        if distance > farthest[0]:
            farthest = (distance, name)
        if distance > limit:
            beyond.append(name)
    report.check(not unplaced, f"every cell of the top placed{listing(unplaced)}")
    report.check(not beyond, f"every cell within {limit} um of a cluster, the farthest "
                             f"{plain(str(farthest[1]))} at {farthest[0]:.2f} um, "
                             f"{len(beyond)} beyond{listing(beyond)}")


def check_share(report, plan, design, lefs, spares):
    def area(component):
        width, height = lefs[component["master"]]["size"]
        return width * height

    unknown = {component["master"] for name, component in own_cells(design, lefs)
               if component["master"] not in lefs}
    report.check(not unknown, f"every master of the top in the LEF views{listing(unknown)}")
    top = sum(area(component) for name, component in own_cells(design, lefs) if component["master"] in lefs)
    spare = sum(area(component) for name, component in design["components"].items()
                if name.startswith("spare_") and component["master"] in lefs)
    share = 100 * spare / top if top else 0.0
    report.check(top > 0 and plan["share_min"] <= share <= plan["share_max"],
                 f"spares {spare:.1f} um2 of the top's {top:.1f} um2 of cells, {share:.2f} %, "
                 f"within {plan['share_min']} to {plan['share_max']} %")
    by_kind = {}
    for entry in spares.values():
        by_kind[entry["kind"]] = by_kind.get(entry["kind"], 0) + 1
    order = list(plan["kinds"]) + ["tie"]
    print(f"info  {len(spares)} spares: " + ", ".join(f"{kind} {by_kind[kind]}" for kind in order if kind in by_kind))


# ------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------

# The loads behind a flop output, through the buffers and inverters that
# repair may put on a scan path
def scan_loads(driver, nets, pin_nets, masters):
    found = []
    queue = [driver]
    seen = set()
    while queue:
        source = queue.pop()
        net = pin_nets.get(source)
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            master = masters.get(instance, "")
            if (instance, pin) == source:
                continue
            if instance != "PIN" and pin == "A" and BUFFERS.match(master) and not instance.startswith("spare_"):
                queue.append((instance, "Y"))
            else:
                found.append((instance, pin))
    return found


def check_connections(report, plan, design, spares, directions, used):
    nets = design["nets"]
    pin_nets = {}
    doubled = []
    for net, terms in nets.items():
        for term in terms:
            if term in pin_nets and term[0] in spares:
                doubled.append(f"{term[0]}/{term[1]}")
            pin_nets[term] = net
    report.check(not doubled, f"every spare pin on one net at most{listing(doubled)}")
    masters = {name: component["master"] for name, component in design["components"].items()}

    untied = []
    loaded = []
    flops = []
    ties = []
    unknown = []
    stitched = 0
    for name, spare in sorted(spares.items()):
        if name in used:
            continue
        tie_net = f"spare_{spare['cluster']}_low"
        pins = directions.get(spare["master"])
        if not pins:
            unknown.append(name)
            continue
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]

        if spare["kind"] == "tie":
            if not outputs or any(pin_nets.get((name, pin)) != tie_net for pin in outputs):
                ties.append(name)
            continue

        clock = plan["kinds"][spare["kind"]]["clock"]
        if clock:
            if not {"D", "SI", "SE", "CLK", "QN"} <= set(pins):
                unknown.append(name)
                continue
            if pin_nets.get((name, "D")) != tie_net:
                untied.append(f"{name}/D")
            si_net = pin_nets.get((name, "SI"))
            if si_net is None:
                untied.append(f"{name}/SI")
            elif si_net != tie_net:
                stitched += 1
            for pin in ("CLK", "SE"):
                net = pin_nets.get((name, pin))
                if net is None or net.startswith("spare_") or len(nets[net]) < 2:
                    flops.append(f"{name}/{pin}")
            loads = scan_loads((name, "QN"), nets, pin_nets, masters)
            if loads:
                wrong = [f"{instance}/{pin}" for instance, pin in loads
                         if not (pin == "SI" and masters.get(instance, "").startswith("SDF"))
                         and not (instance == "PIN" and pin.startswith("scan_out"))]
                if wrong:
                    flops.append(f"{name}/QN to {wrong[0]}")
            continue

        for pin in inputs:
            if pin_nets.get((name, pin)) != tie_net:
                untied.append(f"{name}/{pin}")
        for pin in outputs:
            net = pin_nets.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                loaded.append(f"{name}/{pin} on {net}")

    report.check(not unknown, f"spare masters with the pins of their kind{listing(unknown)}")
    report.check(not untied, f"spare gate inputs and flop D pins on their cluster's tie net{listing(untied)}")
    report.check(not loaded, f"spare gate outputs open{listing(loaded)}")
    report.check(not ties, f"tie cells drive their cluster's tie net{listing(ties)}")
    report.check(not flops, f"spare flops: QN to scan inputs only, CLK and SE on nets{listing(flops)}")
    print(f"info  {stitched} spare flops stitched into scan chains")

    # A tie net holds its own tie cell and its own cluster's spares only
    strays = []
    for cluster in plan["clusters"]:
        net = f"spare_{cluster}_low"
        for instance, pin in nets.get(net, []):
            if instance not in used and spares.get(instance, {}).get("cluster") != cluster:
                strays.append(f"{net}: {instance}/{pin}")
    report.check(not strays, f"tie nets carry their own cluster's spares only{listing(strays)}")

    for name in sorted(used):
        connections = []
        for pin in sorted(directions.get(spares[name]["master"], {})):
            net = pin_nets.get((name, pin))
            others = len(nets[net]) - 1 if net else 0
            connections.append(f"{pin}={plain(net) if net else '-'}({others})")
        print(f"info  used {name} ({spares[name]['master']}): " + " ".join(connections))


def write_map(report, path, plan, spares, lefs, used):
    try:
        with open(path, "w", newline="") as target:
            writer = csv.writer(target)
            writer.writerow(["name", "cluster", "kind", "master", "x_um", "y_um", "orientation", "state"])
            for name, spare in sorted(spares.items()):
                if spare["place"] is not None and spare["master"] in lefs:
                    x, y = centre(spare, lefs)
                    place = [f"{x:.3f}", f"{y:.3f}", spare["place"][2]]
                else:
                    place = ["", "", ""]
                writer.writerow([name, spare["cluster"], spare["kind"], spare["master"]] + place
                                + ["used" if name in used else "free"])
    except OSError as error:
        report.check(False, f"spare map written: {error}")
        return
    report.check(True, f"spare map of {len(spares)} cells written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--used")
    parser.add_argument("--map", dest="map_file")
    args = parser.parse_args()

    report = Report()
    print(f"check_spares: {args.def_file}")
    inputs = args.settings + [args.def_file] + args.lefs + ([args.used] if args.used else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    report.check(not missing, f"input files present{listing(missing)}")
    if missing:
        sys.exit(1)

    lefs = read_lefs(args.lefs)
    directions = read_directions(args.lefs)
    plan = read_plan(report, args.settings, lefs)
    try:
        design = read_def(args.def_file)
    except (KeyError, IndexError, ValueError) as error:
        report.check(False, f"DEF read: {type(error).__name__} {error}")
        design = None
    if plan is None or design is None:
        print(f"check_spares: {report.misses} targets missed")
        sys.exit(1)
    check_counts(report, args.def_file, design)

    spares = name_spares(report, plan, design)
    used = set()
    if args.used:
        with open(args.used) as source:
            used = {line.split("#")[0].strip() for line in source} - {""}
        strangers = used - set(spares)
        report.check(not strangers, f"{len(used)} used spares, all of them spares of the layout{listing(strangers)}")
        used &= set(spares)

    check_clusters(report, plan, spares)
    cluster_points(report, plan, design, lefs)
    known = {name: spare for name, spare in spares.items() if spare["master"] in lefs}
    check_spread(report, plan, known, lefs)
    check_reach(report, plan, design, lefs)
    check_share(report, plan, design, lefs, spares)
    check_connections(report, plan, design, spares, directions, used)
    if args.map_file:
        write_map(report, args.map_file, plan, spares, lefs, used)

    if report.misses:
        print(f"check_spares: {report.misses} targets missed")
        sys.exit(1)
    print("check_spares: all targets met")


if __name__ == "__main__":
    main()
