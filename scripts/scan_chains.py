#!/usr/bin/env python3
# ------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced in a netlist and judged in simulation
# ------------------------------------------------------------------------

import argparse
import json
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CHAIN_PIN = re.compile(r"^scan_in\[(\d+)\]$")


class ChainError(Exception):
    pass


# ------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------

class Level:
    def __init__(self, name, modules, cache):
        if name not in modules:
            raise ChainError(f"no module {name} in the netlists")
        self.name = name
        self.module = modules[name]
        self.modules = modules
        self.cache = cache
        self.wires = netlist.Connectivity(self.module, modules)
        self.flops = {inst for inst, (master, _) in self.module.instances.items() if SCAN_FLOP.match(master)}
        self.blocks = {inst: master for inst, (master, _) in self.module.instances.items() if master in modules}

    def chain_count(self):
        width = self.module.widths.get("scan_in")
        if width is None:
            raise ChainError(f"{self.name} has no scan_in bus")
        return abs(width[0] - width[1]) + 1

    # The next scan element behind a net, through buffers and inverters;
    # each entry is (kind, instance, pin, inverted).
    def next_elements(self, net, chain):
        found = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, inverted = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.wires.loads.get(current, []):
                if instance == "PORT":
                    if pin == f"scan_out[{chain}]":
                        found.append(("end", None, pin, inverted))
                    continue
                master = self.module.instances[instance][0]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, pin, inverted))
                elif instance in self.blocks and CHAIN_PIN.match(pin):
                    found.append(("block", instance, pin, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.wires.net(instance, "Y")
                    if output is not None:
                        queue.append((output, inverted ^ bool(INVERTER.match(master))))
        return found

    def child(self, master):
        if master not in self.cache:
            Level(master, self.modules, self.cache).trace()
        return self.cache[master]

    def trace(self):
        if self.name in self.cache:
            return self.cache[self.name]
        chains = []
        seen_flops = {}
        seen_blocks = {}
        for chain in range(self.chain_count()):
            net = self.wires.find(f"scan_in[{chain}]")
            length = 0
            inverted = 0
            own = 0
            passes = []
            limit = len(self.flops) + len(self.blocks) + 2
            while True:
                elements = self.next_elements(net, chain)
                if len(elements) != 1:
                    names = [element[1] or element[2] for element in elements[:4]]
                    raise ChainError(f"{self.name} chain {chain}: {len(elements)} scan loads "
                                     f"behind net {net} after {length} flops {names}")
                kind, instance, pin, flip = elements[0]
                inverted ^= flip
                if kind == "end":
                    break
                if kind == "flop":
                    if instance in seen_flops:
                        raise ChainError(f"{self.name} chain {chain} passes {instance} twice")
                    seen_flops[instance] = chain
                    length += 1
                    own += 1
                    inverted ^= 1
                    net = self.wires.net(instance, "QN")
                else:
                    index = int(CHAIN_PIN.match(pin).group(1))
                    if (instance, index) in seen_blocks:
                        raise ChainError(f"{self.name} chain {chain} passes {instance} {pin} twice")
                    seen_blocks[(instance, index)] = chain
                    child = self.child(self.blocks[instance])
                    inner = child["chains"][index]
                    length += inner["length"]
                    inverted ^= inner["inverted"]
                    passes.append(f"{instance}/{index}")
                    net = self.wires.net(instance, f"scan_out[{index}]")
                if net is None:
                    raise ChainError(f"{self.name} chain {chain}: nothing connected behind {instance}")
                limit -= 1
                if limit < 0:
                    raise ChainError(f"{self.name} chain {chain} does not end")
            chains.append({"index": chain, "length": length, "inverted": inverted,
                           "own_flops": own, "blocks": passes})

        missed = sorted(self.flops - set(seen_flops))
        if missed:
            raise ChainError(f"{self.name}: {len(missed)} scan flops in no chain, {missed[:3]}")
        for instance, master in sorted(self.blocks.items()):
            child = self.child(master)
            for index in range(len(child["chains"])):
                if (instance, index) not in seen_blocks:
                    raise ChainError(f"{self.name}: chain {index} of {instance} is in no chain")
                if seen_blocks[(instance, index)] != index:
                    raise ChainError(f"{self.name}: chain {seen_blocks[(instance, index)]} "
                                     f"runs through chain {index} of {instance}")
        total = len(self.flops) + sum(self.child(master)["flops"] for master in self.blocks.values())
        result = {"level": self.name, "chains": chains, "flops": total,
                  "own_flops": len(self.flops), "blocks": sorted(self.blocks)}
        self.cache[self.name] = result
        return result


def command_trace(args):
    try:
        modules = netlist.read(args.netlists)
        result = Level(args.top, modules, {}).trace()
    except (ChainError, netlist.NetlistError, OSError) as error:
        sys.exit(f"scan: FAIL, {error}")
    chained = sum(chain["length"] for chain in result["chains"])
    if chained != result["flops"]:
        sys.exit(f"scan: FAIL, {chained} flops in chains of {result['flops']}")
    with open(args.output, "w") as out:
        json.dump(result, out, indent=1)
    print(f"scan: {args.top} traced, {len(result['chains'])} chains, {result['flops']} flops, "
          f"{result['own_flops']} of them outside blocks")


# ------------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------------

# The first cycle from which the output equals the input of length - 1
# cycles earlier, inverted or not, to the end of the run
def measure(inputs, outputs):
    cycles = len(outputs)
    known = [index for index, value in enumerate(outputs) if value in "01"]
    if not known:
        return None
    first = known[0]
    if any(value not in "01" for value in outputs[first:]):
        return None
    length = first + 1
    if length > cycles - 32:
        return None
    for inverted in (0, 1):
        expected = [str(int(inputs[cycle - length + 1]) ^ inverted) for cycle in range(first, cycles)]
        if expected == list(outputs[first:]):
            return length, inverted
    return None


def command_judge(args):
    with open(args.expected) as source:
        expected = json.load(source)
    chains = expected["chains"]
    count = len(chains)
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    try:
        with open(args.trace) as source:
            for line in source:
                words = line.split()
                if len(words) != 2 or len(words[0]) != count or len(words[1]) != count:
                    sys.exit(f"scan: FAIL, unread trace line: {line.strip()[:80]}")
                for chain in range(count):
                    inputs[chain].append(words[0][count - 1 - chain])
                    outputs[chain].append(words[1][count - 1 - chain].lower())
    except OSError as error:
        sys.exit(f"scan: FAIL, {error}")
    cycles = len(outputs[0])
    longest = max(chain["length"] for chain in chains)
    if cycles < longest + 32:
        sys.exit(f"scan: FAIL, {cycles} cycles simulated, {longest + 32} needed")

    misses = 0
    lines = [f"{'chain':>5} {'length':>7} {'shifted':>8} {'inverted':>9} {'found':>6}  result"]
    for chain in chains:
        index = chain["index"]
        found = measure(inputs[index], outputs[index])
        wanted = (chain["length"], chain["inverted"])
        passed = found == wanted
        misses += not passed
        shifted = f"{found[0]}" if found else "none"
        polarity = f"{found[1]}" if found else "-"
        lines.append(f"{index:>5} {chain['length']:>7} {shifted:>8} {chain['inverted']:>9} {polarity:>6}  "
                     f"{'ok' if passed else 'MISS'}")
    report = "\n".join(lines)
    print(report)
    if args.output:
        with open(args.output, "w") as out:
            out.write(f"{expected['level']}: {count} chains, {expected['flops']} scan flops, {cycles} cycles\n")
            out.write(report + "\n")
    if misses:
        sys.exit(f"scan: FAIL, {misses} of {count} chains of {expected['level']} do not shift as traced")
    print(f"scan: PASS, {count} chains of {expected['level']} shift {expected['flops']} flops as traced")


# Cycles to simulate: the longest chain and a window to compare behind it
def command_cycles(args):
    with open(args.expected) as source:
        expected = json.load(source)
    print(max(chain["length"] for chain in expected["chains"]) + args.window)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlists", nargs="+", required=True)
    trace.add_argument("-o", "--output", required=True)
    judge = commands.add_parser("judge")
    judge.add_argument("--expected", required=True)
    judge.add_argument("--trace", required=True)
    judge.add_argument("-o", "--output")
    cycles = commands.add_parser("cycles")
    cycles.add_argument("--expected", required=True)
    cycles.add_argument("--window", type=int, default=64)
    args = parser.parse_args()
    {"trace": command_trace, "judge": command_judge, "cycles": command_cycles}[args.command](args)


if __name__ == "__main__":
    main()
