#!/usr/bin/env python3
# ============================================================================
# scan_chains.py                  Scan chains traced through a netlist
# ============================================================================

# python3 scan_chains.py NETLIST [PLUSARGS_FILE]
# Follows each chain from scan_in[k] to scan_out[k] through scan flops,
# buffers and inverters, and writes its length and output inversion as
# plusargs for the shift simulation. Exits 1 when a chain breaks, branches,
# misses its output, leaves a scan flop out or is more than one flop longer
# than another.

import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^SDF[HL]x\d+_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(PIN.findall(pins))
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in ("QN", "Y", "Q", "GCLK", "H", "L"):
                loads[net].append((name, pin))
    alias = {}
    for left, right in ASSIGN.findall(body):
        alias[left] = right
    return instances, loads, alias


def follow(net, instances, loads, alias, output):
    """Ends reached from net through buffers and inverters: each is a
    (kind, instance or port, inversions) tuple."""
    ends = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port, source in alias.items():
            if source == net:
                if port == output:
                    ends.append(("port", port, inversions))
                stack.append((port, inversions))
        if net == output:
            ends.append(("port", output, inversions))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if FLOP.match(master) and pin == "SI":
                ends.append(("flop", name, inversions))
            elif BUFFER.match(master) and pin == "A":
                stack.append((pins.get("Y"), inversions))
            elif INVERTER.match(master) and pin == "A":
                stack.append((pins.get("Y"), inversions + 1))
    return ends


def trace(chain, instances, loads, alias):
    net = f"scan_in[{chain}]"
    output = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    while True:
        ends = follow(net, instances, loads, alias, output)
        if len(ends) != 1:
            found = ", ".join(end[1] for end in ends) or "nothing"
            raise ValueError(f"chain {chain} after {len(flops)} flops reaches {found}")
        kind, name, count = ends[0]
        inversions += count
        if kind == "port":
            return flops, inversions % 2
        if name in flops:
            raise ValueError(f"chain {chain} loops at {name}")
        flops.append(name)
        # SDFH and SDFL drive QN alone, so each stage inverts.
        inversions += 1
        net = instances[name][1]["QN"]


def main():
    instances, loads, alias = read_netlist(sys.argv[1])
    scan_flops = {name for name, (master, _) in instances.items() if FLOP.match(master)}
    chains = sorted(int(bit) for bit in re.findall(r"scan_in\[(\d+)\]", open(sys.argv[1]).read()))
    chains = sorted(set(chains))
    faults = []
    lengths = []
    plusargs = []
    covered = set()
    for chain in chains:
        try:
            flops, inverted = trace(chain, instances, loads, alias)
        except ValueError as error:
            faults.append(str(error))
            continue
        covered.update(flops)
        lengths.append(len(flops))
        print(f"chain {chain}: {len(flops)} flops, output {'inverted' if inverted else 'true'}")
        plusargs += [f"+length{chain}={len(flops)}", f"+inverted{chain}={inverted}"]
    if scan_flops - covered:
        faults.append(f"{len(scan_flops - covered)} of {len(scan_flops)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths from {min(lengths)} to {max(lengths)}")
    for fault in faults:
        print(f"fault: {fault}")
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as file:
            file.write("\n".join(plusargs) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
