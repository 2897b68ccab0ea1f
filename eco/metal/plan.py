# ------------------------------------------------------------------------
# plan.py
# Spare cells and nets of the metal-only change
# ------------------------------------------------------------------------

import argparse
import hashlib
import math
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "floor"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "flow"))
import cones  # noqa: E402
import check_floorplan  # noqa: E402

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
KINDS = ("flop_clk", "flop_pclk", "nand2", "nor2", "aoi21", "oai21", "mux2", "aoi22", "xor2",
         "inv", "buf_strong", "buf", "delay", "tiehi", "tielo")
SPARE = re.compile(r"^spare_(.+?)_(" + "|".join(KINDS) + r")_(\d+)$")
WIDTH = 256

# Pins of each spare kind: inputs in the order the change lists them, and
# the output
PINS = {
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "xor2": (["A", "B"], "Y"),
    "inv": (["A"], "Y"),
    "buf": (["A"], "Y"),
    "buf_strong": (["A"], "Y"),
    "delay": (["A"], "Y"),
    "aoi21": (["A1", "A2", "B"], "Y"),
    "oai21": (["A1", "A2", "B"], "Y"),
    "aoi22": (["A1", "A2", "B1", "B2"], "Y"),
    "mux2": (["A1", "A2", "B1", "B2"], "Y"),
}


def fail(message):
    raise SystemExit(f"plan: {message}")


def plain(name):
    return name.replace("\\", "")


def register_of(name):
    return SUFFIX.sub("", plain(name))


# ------------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------------

class Base:
    def __init__(self, def_path, lefs, libs):
        self.layout = check_floorplan.read_def(def_path)
        self.directions = cones.read_directions(lefs)
        self.functions = cones.read_functions(libs)
        self.port_directions = {}
        text = open(def_path).read()
        pins = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", pins, re.S):
            self.port_directions[match.group(1)] = match.group(2).lower()

        self.components = self.layout["components"]
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        self.port_net = {}
        for net, pins in self.layout["nets"].items():
            for component, pin in pins:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    self.port_net[pin] = net
                    if self.port_directions.get(pin) == "input":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                master = self.components[component]["master"]
                direction = self.directions.get(master, {}).get(pin)
                if direction is None:
                    fail(f"no direction of {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))
        self.registers = {}
        for name, component in self.components.items():
            if re.match(r"^(SDF|DFF)", component["master"]) and not name.startswith("spare_"):
                self.registers[register_of(name)] = name

    def place(self, component):
        entry = self.components[component]
        if entry["place"] is None:
            fail(f"{component} is not placed")
        x, y, _ = entry["place"]
        return (x, y)

    def net_place(self, net):
        source = self.driver.get(net)
        if source is None or source[0] == "PIN":
            points = [self.place(c) for c, _ in self.loads.get(net, []) if c != "PIN"]
            if not points:
                fail(f"net {net} has no placed pin")
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return self.place(source[0])

    # Random vectors of every net: registers, ports, blocks and macros
    # are sources, and gates are evaluated from their Liberty functions.
    def simulate(self):
        mask = (1 << WIDTH) - 1
        values = {}

        def source(key):
            seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), "big")
            return random.Random(seed).getrandbits(WIDTH)

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    values[current] = source(("undriven", current))
                elif driver[0] == "PIN":
                    values[current] = source(("port", driver[1]))
                else:
                    component, pin = driver
                    master = self.components[component]["master"]
                    function = self.functions.get(master, {}).get(pin)
                    if function is None or re.match(r"^(SDF|DFF|ICG)", master):
                        values[current] = source(("cell", component, pin))
                    else:
                        inputs = {p: self.net_of.get((component, p)) for p, d in
                                  self.directions[master].items() if d == "input"}
                        pending = [n for n in inputs.values() if n is not None and n not in values]
                        if pending:
                            stack.extend(pending)
                            continue
                        known = {p: (values[n] if n is not None else 0) for p, n in inputs.items()}
                        values[current] = cones.evaluate(function, known, mask)
                stack.pop()
            return values[net]

        for net in self.layout["nets"]:
            value(net)
        self.values = values
        self.mask = mask
        self.by_value = {}
        for net, vector in values.items():
            if self.driver.get(net, ("",))[0] in ("", "PIN") or net.startswith("spare_"):
                continue
            self.by_value.setdefault(vector, []).append(net)

    # Nets where the simulation stops: ports, registers, blocks, macros
    # and undriven nets
    def leaf(self, net):
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return True
        component, pin = driver
        master = self.components[component]["master"]
        return self.functions.get(master, {}).get(pin) is None or bool(re.match(r"^(SDF|DFF|ICG)", master))

    def leaves(self, net, limit):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current):
                found.add(current)
                if len(found) > limit:
                    return None
                continue
            component = self.driver[current][0]
            master = self.components[component]["master"]
            for pin, direction in self.directions[master].items():
                if direction == "input" and self.net_of.get((component, pin)) is not None:
                    stack.append(self.net_of[(component, pin)])
        return found

    # Values of nets over every assignment of the given leaves
    def exhaustive(self, nets, leaves):
        width = 1 << len(leaves)
        mask = (1 << width) - 1
        values = {}
        for index, leaf in enumerate(sorted(leaves)):
            pattern = 0
            block = (1 << (1 << index)) - 1
            for start in range(1 << index, width, 1 << (index + 1)):
                pattern |= block << start
            values[leaf] = pattern

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if self.leaf(current):
                    raise KeyError(current)
                component = self.driver[current][0]
                master = self.components[component]["master"]
                inputs = {p: self.net_of.get((component, p)) for p, d in
                          self.directions[master].items() if d == "input"}
                pending = [n for n in inputs.values() if n is not None and n not in values]
                if pending:
                    stack.extend(pending)
                    continue
                known = {p: (values[n] if n is not None else 0) for p, n in inputs.items()}
                values[current] = cones.evaluate(self.functions[master][self.driver[current][1]], known, mask)
                stack.pop()
            return values[net]

        return [value(net) for net in nets], mask

    # A candidate net proved equal to a function of signal nets by
    # evaluation over every value of their joint sources
    def proved(self, candidate, signal_nets, function, limit=22):
        joint = self.leaves(candidate, limit)
        if joint is None:
            return False
        for net in signal_nets.values():
            more = self.leaves(net, limit)
            if more is None:
                return False
            joint |= more
            if len(joint) > limit:
                return False
        try:
            found, mask = self.exhaustive([candidate] + list(signal_nets.values()), joint)
        except KeyError:
            return False
        named = dict(zip(signal_nets.keys(), found[1:]))
        return function(named, mask) == found[0]


# ------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------

def read_change(path):
    items = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] not in ("source", "match", "gate", "flop", "tap", "drive", "redrive"):
                fail(f"{path}:{number}: unknown statement {words[0]}")
            items.append((number, words))
    return items


class Plan:
    def __init__(self, base, spares_used_order):
        self.base = base
        self.signals = {}       # name -> ("net", net) or ("gate", kind, inputs) or ("flop", kind, d)
        self.vectors = {}
        self.order = spares_used_order
        self.gates = []
        self.flops = []
        self.drives = []
        self.redriven = []
        self.notes = []

    def port_signal(self, port):
        net = self.base.port_net.get(port)
        if net is None:
            fail(f"no port {port}")
        loads = self.base.loads.get(net, [])
        # an input reaches logic through its port buffer
        if len(loads) == 1 and loads[0][0] != "PIN":
            component = loads[0][0]
            if self.base.components[component]["master"].startswith("BUF"):
                return self.base.net_of[(component, "Y")]
        return net

    def define(self, name, entry, vector):
        if name in self.signals:
            fail(f"signal {name} defined twice")
        self.signals[name] = entry
        self.vectors[name] = vector

    def vector(self, name):
        if name not in self.vectors:
            fail(f"signal {name} used before it is defined")
        return self.vectors[name]


def flop_random(name):
    seed = int.from_bytes(hashlib.sha256(repr(("new", name)).encode()).digest(), "big")
    return random.Random(seed).getrandbits(WIDTH)


def gate_value(base, kind, vectors):
    mask = base.mask
    if kind == "nand2":
        return ~(vectors[0] & vectors[1]) & mask
    if kind == "nor2":
        return ~(vectors[0] | vectors[1]) & mask
    if kind == "xor2":
        return vectors[0] ^ vectors[1]
    if kind == "inv":
        return ~vectors[0] & mask
    if kind in ("buf", "buf_strong", "delay"):
        return vectors[0]
    if kind == "aoi21":
        return ~((vectors[0] & vectors[1]) | vectors[2]) & mask
    if kind == "oai21":
        return ~((vectors[0] | vectors[1]) & vectors[2]) & mask
    if kind == "aoi22":
        return ~((vectors[0] & vectors[1]) | (vectors[2] & vectors[3])) & mask
    if kind == "mux2":
        return (vectors[0] & vectors[1]) | (vectors[2] & vectors[3])
    fail(f"unknown gate kind {kind}")


def build(base, items):
    plan = Plan(base, [])

    # flops first, since their outputs feed back into their own logic
    for number, words in items:
        if words[0] == "flop":
            kind, name = words[1], words[2]
            plan.define(name, ("flop", kind, words[3]), flop_random(name))
            plan.flops.append(name)
    for number, words in items:
        statement = words[0]
        if statement == "source":
            name, kind, reference = words[1], words[2], words[3]
            if kind == "qn":
                register = base.registers.get(reference)
                if register is None:
                    fail(f"line {number}: no register {reference}")
                net = base.net_of.get((register, "QN"))
            elif kind == "port":
                net = plan.port_signal(reference)
            else:
                fail(f"line {number}: unknown source kind {kind}")
            if net is None:
                fail(f"line {number}: {reference} has no net")
            plan.define(name, ("net", net), base.values[net])
        elif statement == "match":
            # an existing net with the given function of the sources
            name, expression = words[1], " ".join(words[2:])
            names = {n: plan.vectors[n] for n in plan.vectors}
            vector = eval(expression, {"__builtins__": {}}, names) & base.mask
            used = {n: plan.signals[n][1] for n in re.findall(r"[A-Za-z_]\w*", expression)}

            def function(values, mask):
                return eval(expression, {"__builtins__": {}}, values) & mask

            net = next((c for c in sorted(base.by_value.get(vector, []))
                        if base.proved(c, used, function)), None)
            if net is None:
                fail(f"line {number}: no net is proved to give {name} = {expression}")
            plan.define(name, ("net", net), vector)
            plan.notes.append(f"match {name} on net {net}, proved over its sources")
        elif statement == "gate":
            kind, name, inputs = words[1], words[2], words[3:]
            if kind not in PINS or len(PINS[kind][0]) != len(inputs):
                fail(f"line {number}: {kind} takes {len(PINS.get(kind, ([],))[0])} inputs")
            vector = gate_value(base, kind, [plan.vector(n) for n in inputs])
            existing = None
            if all(plan.signals[n][0] == "net" for n in inputs):
                used = {f"input{i}": plan.signals[n][1] for i, n in enumerate(inputs)}

                def function(values, mask, kind=kind, count=len(inputs)):
                    saved = base.mask
                    base.mask = mask
                    try:
                        return gate_value(base, kind, [values[f"input{i}"] for i in range(count)])
                    finally:
                        base.mask = saved

                existing = next((c for c in sorted(base.by_value.get(vector, []))
                                 if base.proved(c, used, function)), None)
            if existing is not None:
                plan.define(name, ("net", existing), vector)
                plan.notes.append(f"reuse {name} = {kind}({', '.join(inputs)}) on net {existing}, proved")
            else:
                plan.define(name, ("gate", kind, inputs), vector)
                plan.gates.append(name)
        elif statement == "flop":
            continue
        elif statement == "tap":
            name, register, pin = words[1], words[2], words[3]
            instance = base.registers.get(register)
            if instance is None:
                fail(f"line {number}: no register {register}")
            net = base.net_of.get((instance, pin))
            if net is None:
                fail(f"line {number}: {register}/{pin} has no net")
            plan.define(name, ("net", net), base.values[net])
        elif statement == "drive":
            register, pin, name = words[1], words[2], words[3]
            instance = base.registers.get(register)
            if instance is None:
                fail(f"line {number}: no register {register}")
            plan.drives.append((instance, pin, name))
        elif statement == "redrive":
            # every load of an existing net moves to a new signal
            old, name = words[1], words[2]
            if plan.signals.get(old, ("",))[0] != "net":
                fail(f"line {number}: {old} is not an existing net")
            net = plan.signals[old][1]
            loads = base.loads.get(net, [])
            if not loads or any(component == "PIN" for component, _ in loads):
                fail(f"line {number}: net {net} has no loads or drives a port")
            for component, pin in loads:
                plan.drives.append((component, pin, name))
            plan.redriven.append(net)
            plan.notes.append(f"redrive {old}: {len(loads)} pins of net {net} move to {name}")
    for name in plan.flops:
        plan.vector(plan.signals[name][2])
    check_redriven(base, plan)
    return plan


# A net found on the base must not lie behind a redriven net, since its
# function there changes with the redrive
def check_redriven(base, plan):
    if not plan.redriven:
        return
    behind = set()
    stack = list(plan.redriven)
    while stack:
        net = stack.pop()
        for component, pin in base.loads.get(net, []):
            if component == "PIN":
                continue
            master = base.components[component]["master"]
            if re.match(r"^(SDF|DFF|ICG)", master):
                continue
            for output, direction in base.directions[master].items():
                found = base.net_of.get((component, output))
                if direction == "output" and found is not None and found not in behind:
                    behind.add(found)
                    stack.append(found)
    for name, entry in plan.signals.items():
        if entry[0] == "net" and entry[1] in behind:
            fail(f"signal {name} on net {entry[1]} lies behind a redriven net")


# ------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------

def free_spares(base):
    spares = {}
    for name, component in base.components.items():
        match = SPARE.match(plain(name))
        if match and not name.endswith("_tie"):
            spares.setdefault(match.group(2), []).append(name)
    return spares


# Each new cell takes the free spare of its kind nearest the mean place of
# the existing pins it connects to; cells joined only to other new cells
# take the mean of those, found over a few passes.
def assign(base, plan):
    targets = {}
    users = {}
    for name in plan.gates + plan.flops:
        entry = plan.signals[name]
        inputs = entry[2] if entry[0] == "gate" else [entry[2]]
        users[name] = inputs
    loads = {}
    for name, inputs in users.items():
        for signal in inputs:
            loads.setdefault(signal, []).append(name)
    for instance, pin, signal in plan.drives:
        loads.setdefault(signal, []).append(("pin", instance))

    def fixed_points(name):
        points = []
        for signal in users[name]:
            if plan.signals[signal][0] == "net":
                points.append(base.net_place(plan.signals[signal][1]))
        for load in loads.get(name, []):
            if isinstance(load, tuple):
                points.append(base.place(load[1]))
            elif plan.signals[name][0] == "net":
                points.append(base.net_place(plan.signals[name][1]))
        return points

    for name in users:
        points = fixed_points(name)
        targets[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else None
    for _ in range(8):
        for name in users:
            points = fixed_points(name)
            for signal in users[name]:
                if signal in targets and targets[signal] is not None:
                    points.append(targets[signal])
            for load in loads.get(name, []):
                if not isinstance(load, tuple) and targets.get(load) is not None:
                    points.append(targets[load])
            if points:
                targets[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    free = free_spares(base)
    chosen = {}
    for name in plan.flops + plan.gates:
        entry = plan.signals[name]
        kind = entry[1]
        if targets[name] is None:
            fail(f"{name} connects to nothing placed")
        candidates = [s for s in free.get(kind, []) if s not in chosen.values()]
        if not candidates:
            fail(f"no free spare of kind {kind} for {name}")
        tx, ty = targets[name]
        spare = min(candidates, key=lambda s: (math.hypot(base.place(s)[0] - tx, base.place(s)[1] - ty), s))
        chosen[name] = spare
    return chosen, targets


# ------------------------------------------------------------------------
# Patch script
# ------------------------------------------------------------------------

def write_patch(base, plan, chosen, targets, path, used_path):
    lines = [
        "# Metal-only change on spare cells, written by eco/metal/plan.py",
        "set block [ord::get_db_block]",
        "proc existing {name} {",
        "  set net [$::block findNet $name]",
        "  if {$net eq \"NULL\"} { flow::fail \"metal: no net $name\" }",
        "  return $net",
        "}",
        "proc spare_pin {inst pin} {",
        "  set cell [$::block findInst $inst]",
        "  if {$cell eq \"NULL\"} { flow::fail \"metal: no spare $inst\" }",
        "  return [$cell findITerm $pin]",
        "}",
        "proc free_pin {iterm} {",
        "  set net [$iterm getNet]",
        "  if {$net eq \"NULL\"} { return }",
        "  set held [$net isDoNotTouch]",
        "  $net setDoNotTouch 0",
        "  $iterm disconnect",
        "  $net setDoNotTouch $held",
        "}",
        "proc join_pin {iterm net} {",
        "  set held [$net isDoNotTouch]",
        "  $net setDoNotTouch 0",
        "  $iterm connect $net",
        "  $net setDoNotTouch $held",
        "}",
        "",
    ]
    report = []
    net_expression = {}
    for name, entry in plan.signals.items():
        if entry[0] == "net":
            net_expression[name] = f"[existing {{{entry[1]}}}]"
    for name in plan.flops:
        spare = chosen[name]
        net = base.net_of.get((spare, "QN"))
        if net is None:
            fail(f"spare {spare} has no QN net")
        net_expression[name] = f"[existing {{{net}}}]"
    for name in plan.gates:
        lines.append(f"set new_{name} [odb::dbNet_create $block {{eco_{name}}}]")
        net_expression[name] = f"$new_{name}"
    lines.append("")
    for name in plan.gates:
        kind, inputs = plan.signals[name][1], plan.signals[name][2]
        spare = chosen[name]
        pins, output = PINS[kind]
        lines.append(f"# {name} = {kind}({', '.join(inputs)}) on {spare}")
        lines.append(f"[block_inst {{{spare}}}] setDoNotTouch 0")
        for pin, signal in zip(pins, inputs):
            lines.append(f"free_pin [spare_pin {{{spare}}} {pin}]")
            lines.append(f"join_pin [spare_pin {{{spare}}} {pin}] {net_expression[signal]}")
        lines.append(f"join_pin [spare_pin {{{spare}}} {output}] {net_expression[name]}")
        lines.append(f"[block_inst {{{spare}}}] setDoNotTouch 1")
        x, y = base.place(spare)
        report.append(f"{spare} {kind} {name} ({x:.2f}, {y:.2f}) target ({targets[name][0]:.2f}, {targets[name][1]:.2f})")
    for name in plan.flops:
        kind, d = plan.signals[name][1], plan.signals[name][2]
        spare = chosen[name]
        lines.append(f"# {name} = QN of {kind} with D = {d} on {spare}")
        lines.append(f"free_pin [spare_pin {{{spare}}} D]")
        lines.append(f"join_pin [spare_pin {{{spare}}} D] {net_expression[d]}")
        x, y = base.place(spare)
        report.append(f"{spare} {kind} {name} ({x:.2f}, {y:.2f}) target ({targets[name][0]:.2f}, {targets[name][1]:.2f})")
    for instance, pin, signal in plan.drives:
        lines.append(f"# {plain(instance)}/{pin} takes {signal}")
        lines.append(f"free_pin [spare_pin {{{instance}}} {pin}]")
        lines.append(f"join_pin [spare_pin {{{instance}}} {pin}] {net_expression[signal]}")
    lines.insert(1, "proc block_inst {name} { return [$::block findInst $name] }")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(used_path, "w") as out:
        for line in report:
            out.write(line + "\n")
    return report


def main():
    parser = argparse.ArgumentParser(description="Spare cells and nets of a metal-only change")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    base = Base(args.def_path, args.lefs, args.libs)
    base.simulate()
    plan = build(base, read_change(args.change))
    chosen, targets = assign(base, plan)
    report = write_patch(base, plan, chosen, targets, args.output, args.used)
    for note in plan.notes:
        print(f"plan: {note}")
    for line in report:
        print(f"plan: spare {line}")
    print(f"plan: {len(plan.gates)} gates and {len(plan.flops)} flops on spares, "
          f"{len(plan.drives)} pins rewired, {len(plan.notes)} signals found on existing nets")


if __name__ == "__main__":
    main()
