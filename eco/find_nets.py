#!/usr/bin/env python3
# ============================================================================
# find_nets.py                    Base nets that the LOCK_LOST cones read
# ============================================================================

"""Finds, in the base's final netlist, the nets that the changed cones of
the LOCK_LOST change read, and writes them as a table of role and net.

Registers and hand-placed cells are found by name. Three decodes of the
register port (an access starting, a local write, the STATUS address) are
found by their function: every net whose inputs are among the decode's
registers is evaluated over all their values and compared with the
decode. A role that is not found, or found with the wrong polarity only,
stops the script.

usage: find_nets.py NETLIST OUT.tsv LIBERTY..."""

import gzip
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell:
                    functions.setdefault(cell, found.group(1))
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    # Python's ~ gives the two's complement, so the mask comes last
    source = "lambda mask, {}: ({}) & mask".format(", ".join(names), expression)
    return names, eval(source)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    return cells, drivers


def register(cells, name):
    """The cell of an RTL register, by its name before the mapping suffix."""
    found = [cell for cell in cells if (cell == name or cell.startswith(name + "$"))
             and is_sequential(cells[cell][0])]
    if len(found) != 1:
        sys.exit(f"find_nets: register {name} matches {len(found)} cells")
    return found[0]


def is_sequential(cell):
    return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


# ----------------------------------------------------------------------------
# Exhaustive evaluation
# ----------------------------------------------------------------------------

def variable_pattern(index, count):
    """Truth-table column of variable index over 2**count rows."""
    half = 1 << index
    block = ((1 << half) - 1) << half
    size = half * 2
    total = 1 << count
    while size < total:
        block |= block << size
        size *= 2
    return block


class Evaluator:
    def __init__(self, cells, drivers, functions):
        self.cells = cells
        self.drivers = drivers
        self.functions = {}
        for cell, text in functions.items():
            self.functions[cell] = compile_function(text)
        self.supports = {}

    def leaf(self, net):
        driver = self.drivers.get(net)
        return driver is None or is_sequential(self.cells[driver[0]][0]) \
            or self.cells[driver[0]][0] not in self.functions

    def support(self, net, depth=0):
        if net in self.supports:
            return self.supports[net]
        if self.leaf(net) or depth > 40:
            result = frozenset([net])
        else:
            name, _ = self.drivers[net]
            cell, pins = self.cells[name]
            inputs, _ = self.functions[cell]
            result = frozenset()
            for pin in inputs:
                result |= self.support(pins[pin], depth + 1)
        self.supports[net] = result
        return result

    def value(self, net, leaves, mask, memo):
        if net in memo:
            return memo[net]
        if net in leaves:
            return leaves[net]
        name, _ = self.drivers[net]
        cell, pins = self.cells[name]
        inputs, function = self.functions[cell]
        result = function(mask, **{pin: self.value(pins[pin], leaves, mask, memo) for pin in inputs})
        memo[net] = result
        return result


def find_decode(evaluator, candidates, registers, target):
    """Nets over these registers' outputs equal to target or to its
    complement. registers maps a register's value name to its QN net."""
    names = sorted(registers)
    count = len(names)
    mask = (1 << (1 << count)) - 1
    values = {name: variable_pattern(index, count) for index, name in enumerate(names)}
    leaves = {registers[name]: mask ^ values[name] for name in names}
    wanted = target(values, mask)
    support = frozenset(leaves)
    found = {True: [], False: []}
    memo = {}
    for net in candidates:
        if not evaluator.support(net) <= support:
            continue
        result = evaluator.value(net, leaves, mask, memo)
        if result == wanted:
            found[True].append(net)
        elif result == mask ^ wanted:
            found[False].append(net)
    return found


# ----------------------------------------------------------------------------
# Roles
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, output, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    cells, drivers = read_netlist(netlist)
    evaluator = Evaluator(cells, drivers, read_functions(libraries))

    def pin_net(register_name, pin):
        net = cells[register(cells, register_name)][1].get(pin)
        if not net:
            sys.exit(f"find_nets: {register_name} has no net on {pin}")
        return net

    def by_instance(instance, pin):
        if instance not in cells or pin not in cells[instance][1]:
            sys.exit(f"find_nets: no pin {instance}/{pin}")
        return cells[instance][1][pin]

    roles = {
        "write_n":          pin_net("u_reg_port.write_q", "QN"),
        "wdata_9_n":        pin_net("u_reg_port.wdata_q[9]", "QN"),
        "lock_lost_core_n": pin_net("u_clock_reset.lock_lost", "QN"),
        "rdata_9_next":     pin_net("u_reg_port.rdata_q[9]", "D"),
        "test_clear_n":     pin_net("u_reg_port.enable_q", "RESETN"),
        "clock_ref":        pin_net("u_reg_port.rdata_q[9]", "CLK"),
        "reset":            by_instance("u_clock_reset.u_ref_reset_sync.u_reset_select.u_select", "Y"),
    }

    # Decodes, over the QN nets of their registers
    address = {f"a{bit}": pin_net(f"u_reg_port.address_q[{bit}]", "QN") for bit in range(16)}
    start = {
        "request": pin_net("u_reg_port.request_q", "QN"),
        "ack": pin_net("u_reg_port.ack_q", "QN"),
        "delayed": pin_net("u_reg_port.ack_delayed", "QN"),
        "core": pin_net("u_reg_port.core_request_q", "QN"),
    }
    write = {"write": roles["write_n"]}

    def start_value(v, m):
        return v["request"] & (m ^ v["ack"]) & (m ^ v["delayed"]) & (m ^ v["core"])

    def status_value(v, m):
        result = m
        for bit in range(16):
            result &= v[f"a{bit}"] if bit == 3 else m ^ v[f"a{bit}"]
        return result

    def core_page(v, m):
        result = (m ^ v["a0"]) & (m ^ v["a1"])
        for bit in range(4, 16):
            result &= v[f"a{bit}"] if bit == 8 else m ^ v[f"a{bit}"]
        return result

    def local_write_value(v, m):
        return start_value(v, m) & (m ^ core_page(v, m)) & v["write"]

    decodes = {
        "status_address": (address, status_value),
        "access_start":   (start, start_value),
        "local_write":    ({**address, **start, **write}, local_write_value),
    }

    candidates = [net for net, (name, pin) in drivers.items()
                  if not is_sequential(cells[name][0]) and cells[name][0] in evaluator.functions]
    # Only nets inside the register port's cones can be the decodes
    port_leaves = set(address.values()) | set(start.values()) | set(write.values())
    candidates = [net for net in candidates if evaluator.support(net) <= port_leaves]

    for role, (registers, target) in decodes.items():
        found = find_decode(evaluator, candidates, registers, target)
        if not found[True]:
            sys.exit(f"find_nets: no net equals {role}"
                     + (f" (its complement: {' '.join(found[False])})" if found[False] else ""))
        roles[role] = sorted(found[True])[0]
        print(f"{role}: {len(found[True])} nets equal, taken {roles[role]}")

    with open(output, "w") as table:
        table.write("# role\tnet (written by eco/find_nets.py)\n")
        for role, net in roles.items():
            table.write(f"{role}\t{net}\n")


if __name__ == "__main__":
    main()
