#!/usr/bin/env python3
# ------------------------------------------------------------------------
# power_analysis.py
# Logic power of a level by class, unit, gate and tree
# ------------------------------------------------------------------------

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACROS = re.compile(r"^(fakeram|fakeregfile|pac_slice)")


def fail(message):
    print(f"POWER-FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected head {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: unreadable figure")
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_tree(path):
    rows = []
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                fail(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(head, [field.replace("\\", "") for field in fields]))
            for key in ("level", "registers", "gates", "buffers", "macros", "other"):
                row[key] = int(row[key])
            row["wire_um"] = float(row["wire_um"])
            rows.append(row)
    if not rows:
        fail(f"{path}: empty tree")
    return rows


def read_netlist(path):
    """Instances with the nets on their inputs and outputs."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
        if not pins:
            continue
        name = name.lstrip("\\")
        cells[name] = (master, [(pin, net.lstrip("\\").strip()) for pin, net in pins if net])
    if not cells:
        fail(f"{path}: no instance read")
    return cells


# ------------------------------------------------------------------------
# Classes and units
# ------------------------------------------------------------------------

def unit_of(name):
    """Unit of a named instance, with array indices folded."""
    parts = name.split(".")
    if len(parts) < 2:
        match = re.match(r"^([a-z][\w]*?)(\[|\$|$)", name)
        return "top" if match else None
    unit = parts[0]
    if re.search(r"\[\d+\]$", unit) and len(parts) > 2:
        unit = parts[0] + "." + parts[1]
    return re.sub(r"\[\d+\]", "[*]", unit)


def classify(name, cell, tree_cells, clock_gates):
    if MACROS.match(cell):
        return "macro"
    if name in tree_cells:
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        return "spare cells" if name.startswith("spare_") else "registers"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith(("TAP", "FILLER", "DECAP")):
        return "fill and taps"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"^(rebuffer|input|output|load_slew|split|wire|max_cap|max_length|remap)\d", name):
        return "repair and port buffers"
    return "other logic"


def attribute(cells, named_unit):
    """Unit of each unnamed cell: the one its outputs reach first."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    units = {}
    for name, (master, pins) in cells.items():
        if named_unit(name):
            continue
        seen = {name}
        frontier = [net for pin, net in pins if pin in OUTPUT_PINS]
        found = None
        for _ in range(24):
            following = []
            for net in frontier:
                for load in loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = named_unit(load)
                    if unit:
                        found = unit
                        break
                    following += [n for p, n in cells[load][1] if p in OUTPUT_PINS]
                if found:
                    break
            if found or not following:
                break
            frontier = following
        units[name] = found or "ports"
    return units


# ------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------

def table(title, head, rows, out):
    print(f"\n{title}\n", file=out)
    widths = [max(len(str(row[i])) for row in [head] + rows) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule, file=out)
    print("  ".join(str(head[i]).ljust(widths[i]) for i in range(len(head))), file=out)
    print(rule, file=out)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(head))), file=out)
    print(rule, file=out)


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True, help="power table of the workload run (typical corner)")
    parser.add_argument("--tree", required=True, help="clock tree table of the same layout")
    parser.add_argument("--activity", required=True, help="annotation script of the workload run")
    parser.add_argument("--netlist", required=True, help="final netlist, for the units of unnamed cells")
    parser.add_argument("--leakage", help="power table of the same netlist at SS and 100 C")
    parser.add_argument("--clock", default="clk", help="the fast clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_instances(args.instances)
    activity = read_activity(args.activity)
    tree = read_tree(args.tree)
    cells = read_netlist(args.netlist)
    if args.clock not in activity:
        fail(f"no activity for clock {args.clock}")
    clock_rate = activity[args.clock][0]
    clock_hz = clock_rate / 2

    tree_cells = {row["driver"] for row in tree if row["master"] != "-" and not row["master"].startswith("ICG")}
    clock_gates = {row["driver"] for row in tree if row["master"].startswith("ICG")}
    missing = [name for name in tree_cells | clock_gates if name not in instances]
    if missing:
        fail(f"{len(missing)} tree cells have no power, first {missing[0]}")

    out = open(args.out, "w")
    print(f"Power analysis of {args.level} (written by scripts/power_analysis.py from {args.instances})",
          file=out)

    # Classes
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = classify(name, cell, tree_cells, clock_gates)
        entry = classes[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    order = ["clock tree", "clock gates", "registers", "hold buffers", "repair and port buffers",
             "spare cells", "other logic"]
    logic = [sum(classes[kind][i] for kind in order) for i in range(5)]
    rows = [[kind, classes[kind][0], mw(classes[kind][1]), mw(classes[kind][2]), mw(classes[kind][3]),
             mw(classes[kind][4])] for kind in order if classes[kind][0]]
    rows.append(["logic", logic[0], mw(logic[1]), mw(logic[2]), mw(logic[3]), mw(logic[4])])
    rows.append(["fill and taps", classes["fill and taps"][0], "", "", "", ""])
    rows.append(["macros (own leakage)", classes["macro"][0], mw(classes["macro"][1]), mw(classes["macro"][2]),
                 mw(classes["macro"][3]), mw(classes["macro"][4])])
    table("Logic power by class (mW)", ["class", "cells", "internal", "switching", "leakage", "total"], rows, out)
    print(f"FIGURE logic_mw {logic[4]:.4f}")

    # Units
    def named_unit(name):
        if name.startswith(("spare_", "hold", "rebuffer", "clkbuf", "clkmacro", "load_slew", "input", "output")):
            return None
        return unit_of(name) if "." in name or "$" in name or re.match(r"^[a-z]\w*\[", name) else None

    units_of = attribute(cells, named_unit)
    units = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in instances.items():
        kind = classify(name, cell, tree_cells, clock_gates)
        if kind in ("registers", "clock gates", "other logic"):
            unit = named_unit(name) or units_of.get(name, "ports")
            units[unit][kind] += total
            units[unit]["cells"] += 1
    rows = []
    for unit, counter in sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "cells")):
        rows.append([unit, counter["cells"], mw(counter["registers"]), mw(counter["clock gates"]),
                     mw(counter["other logic"]),
                     mw(counter["registers"] + counter["clock gates"] + counter["other logic"])])
    table("Registers, clock gates and other logic by unit (mW); unnamed logic goes to the unit that its "
          "outputs reach first", ["unit", "cells", "registers", "gates", "other", "total"], rows, out)

    # Clock gates
    below = collections.defaultdict(int)
    for row in tree:
        if row["gate"] != "-":
            below[row["gate"]] += row["registers"]
    groups = collections.defaultdict(list)
    for gate in sorted(clock_gates):
        enable = activity.get(gate + ".ENA")
        gated = activity.get(gate + ".GCLK")
        if enable is None or gated is None:
            fail(f"no activity for gate {gate}")
        clock = activity.get(gate + ".CLK", (clock_rate, 0.5))[0]
        groups[re.sub(r"\[\d+\]", "[*]", gate.rsplit(".u_icg", 1)[0])].append(
            (below[gate], gated[0] / clock, instances[gate][4]))
    rows = [[name, len(items), sum(i[0] for i in items), f"{min(i[1] for i in items):.4f}",
             f"{max(i[1] for i in items):.4f}", mw(sum(i[2] for i in items))]
            for name, items in sorted(groups.items(), key=lambda item: -sum(i[0] for i in item[1]))]
    table("Clock gates: registers behind them and the share of cycles in which each opens "
          "(gated clock edges over clock edges)", ["gate", "gates", "registers", "open least", "open most",
                                                   "gate mW"], rows, out)

    # Ungated registers: clock pins that toggle as a clock port does
    port_rates = [activity[port][0] for port in ("clk", "pclk") if port in activity]
    groups = collections.defaultdict(list)
    for name, (cell, internal, switching, leakage, total) in instances.items():
        if not cell.startswith(("SDF", "DFF")):
            continue
        clock = activity.get(name + ".CLK")
        if clock is None:
            fail(f"no clock activity for {name}")
        if not any(abs(clock[0] - rate) < 0.01 * rate for rate in port_rates):
            continue
        output = activity.get(name + ".QN") or activity.get(name + ".Q") or (0.0, 0.0)
        group = re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[*]", name))
        if name.startswith("spare_"):
            group = "spare flops " + ("clk" if abs(clock[0] - clock_rate) < 0.01 * clock_rate else "pclk")
        # A clock pin toggles twice a cycle, a bit that changes once
        groups[group].append((total, 2 * output[0] / clock[0], clock[0] / 2))
    rows = []
    for group, items in sorted(groups.items(), key=lambda item: -sum(i[0] for i in item[1])):
        domain = "clk" if abs(items[0][2] - clock_hz) < 0.1 * clock_hz else "pclk"
        rows.append([group, domain, len(items), mw(sum(i[0] for i in items)),
                     f"{max(i[1] for i in items):.4f}", f"{min(1.0, sum(i[1] for i in items)):.4f}"])
    table("Registers clocked every cycle: share of cycles in which a bit changes (the busiest bit, and the "
          "sum over bits, which bounds the cycles that take new data)",
          ["registers", "clock", "bits", "mW", "busiest bit", "all bits"], rows, out)

    # Trees
    rows = []
    for clock in sorted({row["clock"] for row in tree}):
        rows_of = [row for row in tree if row["clock"] == clock]
        buffers = [row for row in rows_of if row["master"] != "-" and not row["master"].startswith("ICG")]
        leaves = [row for row in buffers if row["buffers"] == 0]
        sinks = sum(row["registers"] + row["macros"] + row["gates"] for row in rows_of)
        power = sum(instances[row["driver"]][4] for row in buffers)
        rows.append([clock, len(buffers), max(row["level"] for row in buffers) if buffers else 0, len(leaves),
                     f"{sum(row['registers'] + row['gates'] + row['macros'] for row in leaves) / max(1, len(leaves)):.1f}",
                     sinks, f"{sum(row['wire_um'] for row in rows_of):.0f}", mw(power),
                     f"{1000 * power / max(1, sinks):.3f}"])
    table("Clock trees (buffers from the port through every gate down to the sinks)",
          ["clock", "buffers", "levels", "leaves", "leaf fan-out", "sinks", "wire um", "mW", "uW a sink"], rows, out)

    rows = []
    spend = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for row in tree:
        if row["master"] == "-" or row["master"].startswith("ICG"):
            continue
        place = "behind a gate" if row["gate"] != "-" else "free"
        role = "leaf" if row["buffers"] == 0 else "trunk"
        key = (row["clock"], place, role)
        spend[key][0] += 1
        spend[key][1] += instances[row["driver"]][4]
        spend[key][2] += row["wire_um"]
        spend[key][3] += row["registers"] + row["gates"] + row["macros"]
    for key in sorted(spend):
        count, power, wire, sinks = spend[key]
        rows.append([*key, count, sinks, f"{wire:.0f}", mw(power)])
    table("Where the trees spend their power", ["clock", "branch", "buffers", "count", "sinks", "wire um", "mW"],
          rows, out)

    # Leakage
    if args.leakage:
        hot = read_instances(args.leakage)
        rows = []
        for kind in order:
            names = [name for name, value in instances.items()
                     if classify(name, value[0], tree_cells, clock_gates) == kind]
            if not names:
                continue
            missing = [name for name in names if name not in hot]
            if missing:
                fail(f"{missing[0]} has no power at SS")
            rows.append([kind, len(names), f"{1000 * sum(instances[n][3] for n in names):.2f}",
                         f"{1000 * sum(hot[n][3] for n in names):.2f}"])
        total_typical = sum(v[3] for n, v in instances.items()
                            if classify(n, v[0], tree_cells, clock_gates) in order)
        total_hot = sum(hot[n][3] for n, v in instances.items()
                        if classify(n, v[0], tree_cells, clock_gates) in order)
        rows.append(["logic", "", f"{1000 * total_typical:.2f}", f"{1000 * total_hot:.2f}"])
        table("Leakage of the logic (uW), typical corner and SS at 100 C", ["class", "cells", "TT", "SS 100 C"],
              rows, out)
        print(f"FIGURE leakage_ss_uw {1000 * total_hot:.2f}")
    out.close()


if __name__ == "__main__":
    main()
