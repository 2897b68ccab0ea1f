# ------------------------------------------------------------------------
# cones.py
# Changed register cones between two synthesized netlists
# ------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import random
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
SIZE = re.compile(r"^(.*?)x(p?\d+)(_ASAP7_75t_[A-Z]+)?$")
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def register_name(instance):
    return SUFFIX.sub("", instance)


def function_of(master):
    match = SIZE.match(master)
    return match.group(1) if match else master


# ------------------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ------------------------------------------------------------------------
# One netlist
# ------------------------------------------------------------------------

class Design:
    def __init__(self, path, top, directions):
        modules = netlist.read([path])
        if top not in modules:
            raise SystemExit(f"cones: no module {top} in {path}")
        module = modules[top]
        self.masters = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        for name in module.ports:
            direction = module.directions.get(name)
            width = module.widths.get(name)
            for bit in netlist.pin_bits(name, 1 if width is None else abs(width[0] - width[1]) + 1, width):
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for name, (master, pins) in module.instances.items():
            self.masters[name] = master
            pin_dirs = directions.get(master)
            if pin_dirs is None:
                raise SystemExit(f"cones: no LEF view of {master}")
            self.inputs[name] = {}
            self.outputs[name] = {}
            for pin, net_bits in pins.items():
                names = netlist.pin_bits(pin, len(net_bits)) if len(net_bits) > 1 else [pin]
                for pin_name, net in zip(names, net_bits):
                    direction = pin_dirs.get(pin_name)
                    if direction is None:
                        raise SystemExit(f"cones: {master} has no pin {pin_name}")
                    if direction == "output":
                        self.outputs[name][pin_name] = net
                        self.driver[net] = (name, pin_name)
                    else:
                        self.inputs[name][pin_name] = net
                        self.loads.setdefault(net, []).append((name, pin_name))
        self.registers = {register_name(n): n for n, m in self.masters.items() if FLOP.match(m)}

    def kind(self, instance):
        master = self.masters[instance]
        if FLOP.match(master):
            return "register"
        if GATE.match(master):
            return "clock_gate"
        if not re.search(r"_ASAP7_75t_[A-Z]+$", master):
            return "macro"
        return "gate"


# ------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = FUNCTION.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# A Liberty function over whole bit vectors: ! or ' negates, * & or a
# space ands, + | ors, ^ xors
def evaluate(text, values, mask):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ~primary() & mask
        if token == "(":
            value = expression()
            take()
        elif token == "1":
            value = mask
        elif token == "0":
            value = 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = ~value & mask
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value |= xor()
        return value

    return expression()


# Random simulation, shared by both designs: registers, ports, macro
# outputs and clock gates take the same random vectors by name in each,
# so that equal vectors mean equal logic with high probability.
class Simulation:
    def __init__(self, functions, width):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1

    def source(self, key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), "big")
        generator = random.Random(seed)
        return generator.getrandbits(self.width)

    # The name by which a net is a source of the simulation, or None for
    # a gate's output
    @staticmethod
    def leaf(design, net):
        source = design.driver.get(net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        instance, pin = source
        kind = design.kind(instance)
        if kind == "register":
            return ("register", register_name(instance), pin)
        if kind in ("macro", "clock_gate"):
            return (kind, instance, pin)
        return None

    # Sources of a net's logic, or None where there are more than the limit
    def support(self, design, net, memo, limit):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf(design, current)
            if key is not None:
                memo[current] = frozenset() if key[0] == "constant" else frozenset([key])
                stack.pop()
                continue
            inputs = list(design.inputs[design.driver[current][0]].values())
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            found = frozenset()
            for input_net in inputs:
                if memo[input_net] is None:
                    found = None
                    break
                found = found | memo[input_net]
                if len(found) > limit:
                    found = None
                    break
            memo[current] = found
            stack.pop()
        return memo[net]

    # Value of a net over every assignment of the given sources
    def exhaustive(self, design, net, sources):
        count = len(sources)
        width = 1 << count
        mask = (1 << width) - 1
        patterns = {}
        for index, key in enumerate(sorted(sources)):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            pattern = 0
            for start in range(1 << index, width, period):
                pattern |= block << start
            patterns[key] = pattern
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.leaf(design, current)
            if key is not None:
                if key == ("constant", "1'b1"):
                    memo[current] = mask
                elif key == ("constant", "1'b0"):
                    memo[current] = 0
                else:
                    memo[current] = patterns[key]
                stack.pop()
                continue
            instance, pin = design.driver[current]
            pending = [n for n in design.inputs[instance].values() if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            values = {p: memo[n] for p, n in design.inputs[instance].items()}
            memo[current] = evaluate(self.functions[design.masters[instance]][pin], values, mask)
            stack.pop()
        return memo[net], mask

    def of(self, design, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = design.driver.get(current)
            if current == "1'b0":
                memo[current] = 0
            elif current == "1'b1":
                memo[current] = self.mask
            elif source is None:
                memo[current] = self.source(("undriven", current))
            elif source[0] == "port":
                memo[current] = self.source(("port", current))
            else:
                instance, pin = source
                kind = design.kind(instance)
                if kind == "register":
                    memo[current] = self.source(("register", register_name(instance), pin))
                elif kind in ("macro", "clock_gate"):
                    memo[current] = self.source((kind, instance, pin))
                else:
                    pending = [n for n in design.inputs[instance].values() if n not in memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    master = design.masters[instance].split("_ASAP7")[0]
                    function = self.functions.get(design.masters[instance], {}).get(pin)
                    if function is None:
                        raise SystemExit(f"cones: no function of {design.masters[instance]}/{pin}")
                    values = {p: memo[n] for p, n in design.inputs[instance].items()}
                    memo[current] = evaluate(function, values, self.mask)
                    del master
            stack.pop()
        return memo[net]


# ------------------------------------------------------------------------
# Cone copy
# ------------------------------------------------------------------------

class Patch:
    inverter = "INVx1_ASAP7_75t_L"

    def __init__(self, old, new, routed, signatures, prefix):
        self.old, self.new, self.routed = old, new, routed
        self.signatures = signatures
        self.prefix = prefix
        self.old_memo, self.new_memo = {}, {}
        self.cells = {}
        self.nets = set()
        self.reused = {}
        self.proof_sources = 16
        self.new_support, self.old_support = {}, {}
        self.unproved = 0
        self.disproved = 0
        self.reusable = self.reusable_nets()

    # An old net serves the new logic where its value is the same in
    # simulation and the routed layout still has it with the same driver:
    # a register or port first, then any gate. Each such match is proved
    # over every assignment of its sources before it is taken.
    def reusable_nets(self):
        found = {}
        for instance in self.old.registers.values():
            if instance in self.routed.masters:
                for pin, net in self.old.outputs[instance].items():
                    found.setdefault(self.value(self.old, net), (("pin", instance, pin), net))
        for net, direction in self.old.ports.items():
            if direction == "input":
                found.setdefault(self.value(self.old, net), (("port", net), net))
        for net, source in self.old.driver.items():
            if source[0] == "port" or self.routed.driver.get(net) != source:
                continue
            if self.old.kind(source[0]) != "gate":
                continue
            found.setdefault(self.value(self.old, net), (("net", net), net))
        return found

    def proved(self, net, old_net, inverted):
        new_support = self.signatures.support(self.new, net, self.new_support, self.proof_sources)
        old_support = self.signatures.support(self.old, old_net, self.old_support, self.proof_sources)
        if new_support is None or old_support is None:
            self.unproved += 1
            return False
        sources = new_support | old_support
        if len(sources) > self.proof_sources:
            self.unproved += 1
            return False
        new_value, mask = self.signatures.exhaustive(self.new, net, sources)
        old_value, _ = self.signatures.exhaustive(self.old, old_net, sources)
        if inverted:
            old_value = ~old_value & mask
        if new_value != old_value:
            self.disproved += 1
            return False
        return True

    def value(self, design, net):
        memo = self.old_memo if design is self.old else self.new_memo
        return self.signatures.of(design, net, memo)

    def reference(self, net):
        source = self.new.driver.get(net)
        if net.startswith("1'b") or source is None:
            raise SystemExit(f"cones: net {net} of the new logic has no driver")
        if source[0] == "port":
            return ("port", net)
        instance, pin = source
        kind = self.new.kind(instance)
        if kind == "register":
            name = register_name(instance)
            if name in self.old.registers:
                return ("pin", self.old.registers[name], pin)
            self.nets.add(self.prefix + net)
            return ("net", self.prefix + net)
        if kind in ("macro", "clock_gate"):
            if instance not in self.old.masters:
                raise SystemExit(f"cones: new {kind} {instance}")
            return ("pin", instance, pin)
        stack = []
        found = self.resolve(net, stack)
        while stack:
            self.copy(stack.pop())
        return found

    # A gate's input comes from an old net of the same value, or of the
    # opposite value through a new inverter, or else from a copy of its
    # driver
    def resolve(self, net, stack):
        source = self.new.driver.get(net)
        if not source or source[0] == "port" or self.new.kind(source[0]) != "gate":
            return self.reference(net)
        value = self.value(self.new, net)
        if value in self.reusable:
            reference, old_net = self.reusable[value]
            if self.proved(net, old_net, False):
                self.reused[net] = reference
                return reference
        opposite = ~value & self.signatures.mask
        if opposite in self.reusable:
            reference, old_net = self.reusable[opposite]
            if self.proved(net, old_net, True):
                name = self.prefix + "inverse" + net
                if name not in self.cells:
                    self.cells[name] = (self.inverter, {"A": reference, "Y": ("net", self.prefix + net)})
                    self.nets.add(self.prefix + net)
                return ("net", self.prefix + net)
        self.nets.add(self.prefix + net)
        stack.append(source[0])
        return ("net", self.prefix + net)

    def copy(self, instance):
        stack = [instance]
        while stack:
            current = stack.pop()
            name = self.prefix + current
            if name in self.cells:
                continue
            connections = {}
            self.cells[name] = (self.new.masters[current], connections)
            for pin, net in self.new.outputs[current].items():
                self.nets.add(self.prefix + net)
                connections[pin] = ("net", self.prefix + net)
            for pin, net in self.new.inputs[current].items():
                connections[pin] = self.resolve(net, stack)


def tcl_reference(reference):
    return "{" + " ".join("{" + word + "}" for word in reference) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the released synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed synthesis")
    parser.add_argument("--routed", required=True, help="netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--vectors", type=int, default=16384, help="random vectors a net")
    parser.add_argument("--registers", required=True, help="patterns of the registers that change")
    parser.add_argument("--prefix", default="floor_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lefs)
    old = Design(args.old, args.top, directions)
    new = Design(args.new, args.top, directions)
    routed = Design(args.routed, args.top, directions)
    signatures = Simulation(read_functions(args.libs), args.vectors)
    patch = Patch(old, new, routed, signatures, args.prefix)

    with open(args.registers) as listing:
        patterns = [line.split("#")[0].strip() for line in listing]
    patterns = [p for p in patterns if p]

    # Registers by name
    added = sorted(n for n in new.registers if n not in old.registers)
    removed = sorted(n for n in old.registers if n not in new.registers)
    if removed:
        raise SystemExit(f"cones: {len(removed)} registers removed, first {removed[0]}")
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(n, pattern) for n in new.registers):
            raise SystemExit(f"cones: pattern {pattern} matches no register")

    # Released registers whose next state or clock differs in simulation.
    # Each must be listed; a listed register whose logic is unchanged keeps
    # its cone.
    differing = []
    for name, instance in new.registers.items():
        if name not in old.registers:
            continue
        old_instance = old.registers[name]
        for pin in ("D", "CLK"):
            new_value = signatures.of(new, new.inputs[instance][pin], patch.new_memo)
            old_value = signatures.of(old, old.inputs[old_instance][pin], patch.old_memo)
            if new_value != old_value:
                if pin == "CLK":
                    raise SystemExit(f"cones: clock of {name} changed")
                differing.append(name)
    unlisted = [n for n in differing if not any(fnmatch.fnmatchcase(n, p) for p in patterns)]
    if unlisted:
        raise SystemExit(f"cones: {len(unlisted)} registers change but are not listed, first {unlisted[0]}")

    # Every listed register takes its cone from the new synthesis, since a
    # register whose logic differs only on rare inputs can look unchanged
    # in simulation. Where the old net is proved equal it stays.
    listed = sorted(n for n in new.registers
                    if n in old.registers and any(fnmatch.fnmatchcase(n, p) for p in patterns))

    # Outputs, macro inputs and clock gate inputs keep their logic
    for net, direction in new.ports.items():
        if direction == "output" and net in new.driver:
            if signatures.of(new, net, patch.new_memo) != signatures.of(old, net, patch.old_memo):
                raise SystemExit(f"cones: logic of output {net} changed")
    for instance, pins in new.inputs.items():
        if new.kind(instance) in ("macro", "clock_gate"):
            for pin, net in pins.items():
                old_net = old.inputs[instance][pin]
                if signatures.of(new, net, patch.new_memo) != signatures.of(old, old_net, patch.old_memo):
                    raise SystemExit(f"cones: logic of {instance}/{pin} changed")

    # New registers feed only new logic and listed registers
    for name in added:
        instance = new.registers[name]
        for net in new.outputs[instance].values():
            for load, _ in new.loads.get(net, []):
                if load == "port" or new.kind(load) != "gate" and register_name(load) not in listed \
                        and register_name(load) not in added:
                    raise SystemExit(f"cones: new register {name} reaches {load}")

    changed = {}
    for name in listed:
        changed[old.registers[name]] = patch.reference(new.inputs[new.registers[name]]["D"])
    registers = {}
    for name in added:
        instance = new.registers[name]
        master = new.masters[instance]
        base = master.split("_ASAP7")[0]
        if base not in SCAN_TWIN:
            raise SystemExit(f"cones: no scan twin of {master}")
        twin = SCAN_TWIN[base] + master[len(base):]
        connections = {"D": patch.reference(new.inputs[instance]["D"]),
                       "CLK": patch.reference(new.inputs[instance]["CLK"])}
        for pin, net in new.outputs[instance].items():
            patch.nets.add(args.prefix + net)
            connections[pin] = ("net", args.prefix + net)
        registers[instance] = (twin, connections)

    with open(args.output, "w") as out:
        out.write("# Generated by eco/floor/cones.py from the released and changed\n")
        out.write("# synthesis netlists and the released layout's netlist\n\n")
        out.write("set patch(nets) {\n")
        for net in sorted(patch.nets):
            out.write(f"  {{{net}}}\n")
        out.write("}\n\nset patch(cells) {\n")
        for name in sorted(patch.cells):
            master, connections = patch.cells[name]
            pins = " ".join(f"{p} {tcl_reference(r)}" for p, r in sorted(connections.items()))
            out.write(f"  {{{name} {master} {{{pins}}}}}\n")
        out.write("}\n\nset patch(registers) {\n")
        for instance, (twin, connections) in sorted(registers.items()):
            pins = " ".join(f"{p} {tcl_reference(r)}" for p, r in sorted(connections.items()))
            out.write(f"  {{{{{instance}}} {twin} {{{pins}}}}}\n")
        out.write("}\n\nset patch(changed) {\n")
        for instance, reference in sorted(changed.items()):
            out.write(f"  {{{{{instance}}} {tcl_reference(reference)}}}\n")
        out.write("}\n")

    print(f"cones: {len(added)} registers added, {len(listed)} listed, {len(differing)} of them "
          f"differ in simulation")
    print(f"cones: {len(patch.cells)} gates copied, {len(patch.reused)} old nets reused, "
          f"{patch.disproved} matches disproved, {patch.unproved} left unproved with over "
          f"{patch.proof_sources} sources")


if __name__ == "__main__":
    main()
