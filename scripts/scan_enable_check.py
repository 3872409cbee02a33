#!/usr/bin/env python3
# ============================================================================
# scan_enable_check.py            Every scan enable driven by scan_en alone
# ============================================================================

"""usage: scan_enable_check.py NETLIST [NETLIST ...]

Reads routed netlists (one module each, the top last) and follows the SE
pin of every scan flop, and the scan_en pin of every block instance, back
through buffers and inverters to its source. Each must reach the module's
own scan_en port through an even number of inverters, or a constant 0 (a
tie-low cell, as spare flops have), so that scan_en at 0 holds every scan
flop on its D input. Fails on any other source, and on a netlist that it
cannot read.
"""

import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        sys.exit(f"{path}: no module")
    body = text[module.end():text.index("endmodule", module.end())]
    cells = []
    for kind, name, pins in CELL.findall(body):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells.append((kind, name.strip(), connections))
    if not cells:
        sys.exit(f"{path}: no cells read")
    return module.group(1), cells


def check(path, blocks):
    module, cells = read(path)
    drivers = {}
    low = {"1'b0", "1'h0"}
    for kind, name, pins in cells:
        if re.match(r"(BUF|INV|CKINVDC|HB)\w*_ASAP7_75t_", kind) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (kind, pins["A"])
        elif kind.startswith("TIELO") and "L" in pins:
            low.add(pins["L"])

    def source(net):
        inversions = 0
        for _ in range(1000):
            if net not in drivers:
                return net, inversions
            kind, net = drivers[net]
            inversions += kind.startswith(("INV", "CKINVDC"))
        return None, inversions

    enables = []
    for kind, name, pins in cells:
        if kind.startswith("SDF"):
            if "SE" not in pins:
                sys.exit(f"{path}: scan flop {name} has no SE connection")
            enables.append((name, "SE", pins["SE"]))
        elif kind in blocks:
            if "scan_en" not in pins:
                sys.exit(f"{path}: block {name} has no scan_en connection")
            enables.append((name, "scan_en", pins["scan_en"]))
    if not enables:
        sys.exit(f"{path}: no scan flop")

    faults = 0
    for name, pin, net in enables:
        origin, inversions = source(net)
        if origin in low and inversions % 2 == 0:
            continue
        if origin != "scan_en" or inversions % 2:
            faults += 1
            if faults <= 5:
                print(f"  {module}: {name}/{pin} comes from {origin} through {inversions} inverters")
    flops = sum(1 for _, pin, _ in enables if pin == "SE")
    print(f"{module}: {flops} scan flops and {len(enables) - flops} blocks, {faults} enables not from scan_en")
    return module, faults


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    blocks = set()
    total = 0
    for path in sys.argv[1:]:
        module, faults = check(path, blocks)
        blocks.add(module)
        total += faults
    if total:
        print(f"SCAN ENABLE FAIL: {total} scan enables not driven by scan_en alone")
        sys.exit(1)
    print("SCAN ENABLE PASS: every scan enable is scan_en, or a constant 0, through buffers and an even number of inverters")


if __name__ == "__main__":
    main()
