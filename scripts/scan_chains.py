#!/usr/bin/env python3
# ============================================================================
# scan_chains.py                  Scan chains traced through a netlist
# ============================================================================

# python3 scan_chains.py NETLIST [PLUSARGS_FILE] [--block MODULE=NETLIST]...
#                        [--spread FLOPS] [--locate LABEL=REGISTER]...
# Follows each chain from scan_in[k] to scan_out[k] through scan flops,
# buffers, inverters and the chains of hardened blocks, and writes its length
# and output inversion as plusargs for the shift simulation, with the chain
# count, the netlist's module and, where it holds hardened blocks, the top
# level as defines. A block's chains are traced in its own
# netlist and counted once for each instance. Exits 1 when a chain breaks,
# branches, misses its output, leaves a scan flop or a block chain out, or is
# more than FLOPS flops (1 by default) longer than another. Spare flops
# (spare_g*) stay off the chains, tied and outside every clock. Flops of
# the netlist itself that are no scan flops (synchronizer stages, run
# control, the lock catch) are listed by name as out of scan. A located
# register of the netlist itself gets its chain, its depth (the flops and
# block flops before it) and the inversion from scan_in to its state as
# plusargs (+LABEL_chain, +LABEL_depth, +LABEL_inverted), and is a fault
# when no chain or more than one scan flop holds it.

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^SDF[HL]x\d+_")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_")
SPARE = re.compile(r"^spare_g\d+_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){}]+)\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
BUS_BIT = re.compile(r"\\\S+|[^\s,]+")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
CELL_OUTPUTS = ("QN", "Y", "Q", "GCLK", "H", "L", "CON", "SN")


class Netlist:

    def __init__(self, path, blocks):
        text = open(path).read()
        self.module = MODULE.search(text).group(1)
        self.inputs = set(INPUT.findall(text))
        body = text[text.index(";") + 1:]
        self.instances = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = dict(PIN.findall(pins))
            # Concatenations list the bits from the most significant down
            for pin, bits in BUS_PIN.findall(pins):
                nets = BUS_BIT.findall(bits)
                for index, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{index}]"] = net
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if master in blocks:
                    if pin.split("[")[0] in blocks[master].inputs:
                        self.loads[net].append((name, pin))
                elif pin not in CELL_OUTPUTS:
                    self.loads[net].append((name, pin))
        self.aliases = defaultdict(list)
        for left, right in ASSIGN.findall(body):
            self.aliases[right].append(left)
        self.chains = sorted({int(bit) for bit in re.findall(r"scan_in\[(\d+)\]", text)})


def follow(net, netlist, blocks, output):
    """Ends reached from net through buffers and inverters: each is a
    (kind, flop or (instance, chain) or port, inversions) tuple."""
    ends = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.aliases.get(net, []):
            stack.append((port, inversions))
        if net == output:
            ends.append(("port", output, inversions))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            block_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if master in blocks and block_input:
                ends.append(("block", (name, int(block_input.group(1))), inversions))
            elif FLOP.match(master) and pin == "SI":
                ends.append(("flop", name, inversions))
            elif BUFFER.match(master) and pin == "A":
                stack.append((pins.get("Y"), inversions))
            elif INVERTER.match(master) and pin == "A":
                stack.append((pins.get("Y"), inversions + 1))
    return ends


def describe(end):
    kind, place, _ = end
    return f"{place[0]} chain {place[1]}" if kind == "block" else place


def trace(chain, netlist, blocks, block_chains):
    """Flops of the netlist itself with their depth and input inversion,
    block chains passed, total length and output inversion of one chain."""
    net = f"scan_in[{chain}]"
    output = f"scan_out[{chain}]"
    flops = {}
    passed = []
    length = 0
    inversions = 0
    while True:
        ends = follow(net, netlist, blocks, output)
        if len(ends) != 1:
            found = ", ".join(describe(end) for end in ends) or "nothing"
            raise ValueError(f"chain {chain} after {length} flops reaches {found}")
        kind, place, count = ends[0]
        inversions += count
        if kind == "port":
            return flops, passed, length, inversions % 2
        if place in flops or place in passed:
            raise ValueError(f"chain {chain} loops at {describe(ends[0])}")
        if kind == "block":
            name, index = place
            master, pins = netlist.instances[name]
            if index not in block_chains[master]:
                raise ValueError(f"chain {chain} enters {name} on scan_in[{index}], "
                                 f"which starts no chain of {master}")
            block_length, block_inversion = block_chains[master][index]
            passed.append(place)
            length += block_length
            inversions += block_inversion
            net = pins.get(f"scan_out[{index}]")
        else:
            flops[place] = (length, inversions % 2)
            length += 1
            # SDFH and SDFL drive QN alone, so each stage inverts.
            inversions += 1
            net = netlist.instances[place][1]["QN"]
        if net is None:
            raise ValueError(f"chain {chain} ends unconnected at {describe(ends[0])}")


def trace_all(netlist, blocks, block_chains, spread):
    """Length and inversion of every chain, and the faults found."""
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if FLOP.match(master) and not SPARE.match(name)}
    block_inputs = {(name, chain)
                    for name, (master, _) in netlist.instances.items() if master in blocks
                    for chain in block_chains[master]}
    results = {}
    faults = []
    places = {}
    flops_covered = set()
    blocks_covered = set()
    for chain in netlist.chains:
        try:
            flops, passed, length, inverted = trace(chain, netlist, blocks, block_chains)
        except ValueError as error:
            faults.append(str(error))
            continue
        flops_covered.update(flops)
        blocks_covered.update(passed)
        for flop, (depth, inversion) in flops.items():
            places[flop] = (chain, depth, inversion)
        results[chain] = (length, inverted, len(flops), len(passed))
    if not netlist.chains:
        faults.append(f"no scan_in port on {netlist.module}")
    if scan_flops - flops_covered:
        faults.append(f"{len(scan_flops - flops_covered)} of {len(scan_flops)} scan flops "
                      f"of {netlist.module} on no chain")
    if block_inputs - blocks_covered:
        missed = sorted(block_inputs - blocks_covered)
        faults.append(f"{len(missed)} block chains on no chain, first {missed[0][0]} "
                      f"chain {missed[0][1]}")
    lengths = [result[0] for result in results.values()]
    if lengths and max(lengths) - min(lengths) > spread:
        faults.append(f"chain lengths from {min(lengths)} to {max(lengths)}, "
                      f"more than {spread} apart")
    return results, faults, places


def locate(register, places):
    """Chain, depth and input inversion of the one scan flop that holds a
    register, whose instance name synthesis extends after a $."""
    pattern = re.compile(r"\\?" + re.escape(register) + r"(\$\S*)?")
    found = [flop for flop in places if pattern.fullmatch(flop)]
    if len(found) != 1:
        raise ValueError(f"{register} is held by {len(found)} flops on the chains")
    return places[found[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs", nargs="?")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--spread", type=int, default=1, metavar="FLOPS")
    parser.add_argument("--locate", action="append", default=[], metavar="LABEL=REGISTER")
    arguments = parser.parse_args()

    # Hardened blocks
    blocks = {}
    block_chains = {}
    faults = []
    for entry in arguments.block:
        module, path = entry.split("=", 1)
        blocks[module] = Netlist(path, {})
        if blocks[module].module != module:
            sys.exit(f"{path} holds {blocks[module].module}, not {module}")
        results, block_faults, _ = trace_all(blocks[module], {}, {}, arguments.spread)
        faults += [f"{module}: {fault}" for fault in block_faults]
        block_chains[module] = {chain: result[:2] for chain, result in results.items()}
        for chain, (length, inverted, _, _) in sorted(results.items()):
            print(f"{module} chain {chain}: {length} flops, "
                  f"output {'inverted' if inverted else 'true'}")

    # The netlist itself
    netlist = Netlist(arguments.netlist, blocks)
    results, own_faults, places = trace_all(netlist, blocks, block_chains, arguments.spread)
    faults += own_faults
    plusargs = [f"+define+SCAN_CHAINS={len(netlist.chains)}",
                f"+define+SCAN_DESIGN={netlist.module}"]
    if blocks:
        plusargs.append("+define+SCAN_TOP_LEVEL")
    for chain, (length, inverted, own, passed) in sorted(results.items()):
        parts = f" ({own} here, {passed} block chains)" if blocks else ""
        print(f"chain {chain}: {length} flops{parts}, "
              f"output {'inverted' if inverted else 'true'}")
        plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]

    # Flops left out of scan
    for name, (master, _) in sorted(netlist.instances.items()):
        if PLAIN_FLOP.match(master):
            name = name.lstrip("\\")
            print(f"out of scan: {name} ({master})")

    # Located registers
    for entry in arguments.locate:
        label, register = entry.split("=", 1)
        try:
            chain, depth, inversion = locate(register, places)
        except ValueError as error:
            faults.append(str(error))
            continue
        print(f"{register}: chain {chain}, {depth} flops after scan_in, "
              f"loaded {'inverted' if inversion else 'true'}")
        plusargs += [f"+{label}_chain={chain}", f"+{label}_depth={depth}",
                     f"+{label}_inverted={inversion}"]

    for fault in faults:
        print(f"fault: {fault}")
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as file:
            file.write("\n".join(plusargs) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
