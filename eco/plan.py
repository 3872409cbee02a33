#!/usr/bin/env python3
# ============================================================================
# plan.py                         Spare cells and connections of the ECO
# ============================================================================

"""Chooses the spare cells that carry the LOCK_LOST change and writes the
connections that the layout script makes.

The changed cones come as a netlist of the spares' kinds (its ports named
by the roles of the base's nets), and the base's nets as a table of role
and net. The three new registers take the flops of one group, the one
nearest the register port's nets that they read and drive. Each gate then
takes a free spare of its kind in the group that is nearest, by the sum
of its connections' distances, to the base's pins and the other spares
that its nets join; three passes let the gates settle beside each other.
A base net counts twice, so that the long wires are new nets rather than
branches of the base's.

A spare named in EXCLUDE (one name a line), such as one whose pins the
router found shut in by the tie wires of its group, is not taken.

usage: plan.py DEF NETS.tsv CONES.v OUT.tsv [EXCLUDE]"""

import re
import sys
from collections import defaultdict

FLOPS = {
    # register: (kind, data input, output net, fixed connections)
    "lost_stage1": ("DFFHQNx1", "lost_stage1_d", "lost_stage1_n", {}),
    "lost_stage2": ("SDFHx1", "lost_stage2_d", "lost_stage2_n", {}),
    "lock_lost":   ("DFFASRHQNx1", "lock_lost_d", "lock_lost_n", {"RESETN": "test_clear_n"}),
}
NEW_NET_PREFIX = "eco_lock_lost_"


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(path, wanted):
    """Places of all components, and the pins of the wanted nets."""
    places = {}
    masters = {}
    pins = defaultdict(list)
    section = None
    current = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")
    with open(path) as text:
        for line in text:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "PINS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = component.match(line)
                if found:
                    name, master, x, y = found.groups()
                    places[name] = (int(x) / 1000, int(y) / 1000)
                    masters[name] = master
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    current = current if current in wanted else None
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if current is None:
                    continue
                if stripped.startswith("+"):
                    current = None
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    pins[current].append((instance, pin))
    return places, masters, pins


def def_name(name):
    """A DEF name of a Verilog name, whose brackets the DEF escapes."""
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

def read_cones(path):
    text = open(path).read()
    cells = []
    pattern = re.compile(r"^\s*(\w+)_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
    for kind, name, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells.append((name, kind, pins))
    return cells


# ----------------------------------------------------------------------------
# Choice of spares
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    def_path, nets_path, cones_path, out_path = sys.argv[1:5]
    excluded = set()
    if len(sys.argv) == 6:
        excluded = {line.strip() for line in open(sys.argv[5]) if line.strip()}

    roles = {}
    for line in open(nets_path):
        if line.startswith("#") or not line.strip():
            continue
        role, net = line.split()
        roles[role] = def_name(net)

    places, masters, net_pins = read_def(def_path, set(roles.values()))
    for role, net in roles.items():
        if not net_pins.get(net):
            sys.exit(f"plan: net {net} of {role} has no pins in the layout")

    # Free spares by group and kind, in the order of their names
    free = defaultdict(lambda: defaultdict(list))
    group_places = defaultdict(list)
    for name in sorted(places):
        found = re.match(r"spare_g(\d+)_([A-Za-z0-9]+)_(\d+)$", name)
        if found and name not in excluded:
            group, kind = int(found.group(1)), found.group(2)
            free[group][kind].append(name)
            group_places[group].append(places[name])
    if not free:
        sys.exit("plan: the layout has no spare cells")
    centers = {group: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
               for group, spots in group_places.items()}

    def net_distance(point, net):
        return min(abs(places[instance][0] - point[0]) + abs(places[instance][1] - point[1])
                   for instance, _ in net_pins[net] if instance in places) \
            if any(instance in places for instance, _ in net_pins[net]) else 0.0

    # Registers: the group nearest the base nets that they meet
    register_roles = ["clock_ref", "reset", "rdata_9_next", "status_address", "test_clear_n"]
    flop_group = min((group for group in free if all(free[group][kind] for kind, *_ in FLOPS.values())),
                     key=lambda group: sum(net_distance(centers[group], roles[role])
                                           for role in register_roles))
    spare_of = {}
    for register, (kind, data, output, fixed) in FLOPS.items():
        spare_of[register] = free[flop_group][kind].pop(0)

    # Gates: nets of the cones are base roles, register pins or new nets
    cones = read_cones(cones_path)
    anchors = defaultdict(list)
    for register, (kind, data, output, fixed) in FLOPS.items():
        anchors[data].append(register)
        anchors[output].append(register)
    placed = {register: places[spare] for register, spare in spare_of.items()}

    def cost(group, pins):
        total = 0.0
        point = centers[group]
        for net in pins.values():
            if net in roles:
                total += 2 * net_distance(point, roles[net])
            for other in anchors.get(net, []):
                if other in placed:
                    total += abs(placed[other][0] - point[0]) + abs(placed[other][1] - point[1])
        return total

    for name, kind, pins in cones:
        for net in pins.values():
            anchors[net].append(name)
    chosen = {}
    for _ in range(3):
        for name, kind, pins in cones:
            if name in chosen:
                group = chosen.pop(name)
                free[group][kind].insert(0, spare_of.pop(name))
                placed.pop(name)
            options = [group for group in free if free[group][kind]]
            if not options:
                sys.exit(f"plan: no free spare of kind {kind}")
            group = min(options, key=lambda group: (cost(group, pins), group))
            chosen[name] = group
            spare_of[name] = free[group][kind].pop(0)
            placed[name] = places[spare_of[name]]

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------

    def net_of(net):
        if net in roles:
            return roles[net]
        return NEW_NET_PREFIX + net.strip("_")

    rows = []
    for register, (kind, data, output, fixed) in FLOPS.items():
        spare = spare_of[register]
        rows.append(("connect", spare, "CLK", roles["clock_ref"]))
        rows.append(("connect", spare, "D", net_of(data)))
        rows.append(("connect", spare, "QN", net_of(output)))
        for pin, role in fixed.items():
            rows.append(("connect", spare, pin, roles[role]))
    for name, kind, pins in cones:
        for pin, net in sorted(pins.items()):
            rows.append(("connect", spare_of[name], pin, net_of(net)))
    # The read data register takes the new bit 9
    rdata = [instance for instance, pin in net_pins[roles["rdata_9_next"]]
             if pin == "D" and instance.startswith("u_reg_port.rdata_q\\[9\\]")]
    if len(rdata) != 1:
        sys.exit("plan: no single read data register on rdata_9_next")
    rows.append(("connect", rdata[0], "D", net_of("rdata_9_d")))

    with open(out_path, "w") as table:
        table.write("# action\tinstance\tpin\tnet (written by eco/plan.py)\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    used = defaultdict(int)
    for name in spare_of.values():
        used[re.match(r"spare_g\d+_([A-Za-z0-9]+)_", name).group(1)] += 1
    groups = sorted({int(re.match(r"spare_g(\d+)_", name).group(1)) for name in spare_of.values()})
    print(f"plan: {len(spare_of)} spares in groups {', '.join(f'{g:03d}' for g in groups)}: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items())))
    for key, name in sorted(spare_of.items()):
        print(f"  {key:14s} {name:28s} at {places[name][0]:8.3f} {places[name][1]:8.3f}")


if __name__ == "__main__":
    main()
