#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py              Sign-off power on the workload, by class
# ============================================================================

# python3 power_breakdown.py SIGNOFF_DIR LIMITS.toml [LEVEL.toml [BLOCK=REPORT ...]]
# SIGNOFF_DIR is one level's sign-off run folder (power/instances.tsv,
# activity/activity.tcl, layout/final.v, report.json). LEVEL.toml is the
# level's configuration, needed at the top for the hardened blocks' power,
# which its [power] macro_mw gives or else each block's own sign-off
# report (BLOCK=REPORT, such as sched_bank=build/signoff_bank/report.json).
# Spare cells (spare_g*) are a class of their own.
# Exits with 1 on a missing file, a missing column or a line it cannot parse.

import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clk_core_\w+_buffer|clk_test_\w*buffer|macro_clock)|clock_mux")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ENABLE_PINS = ["ce_in", "r0_ce_in", "w0_ce_in", "clk", "r0_clk", "w0_clk"]


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_toml(path):
    try:
        with open(need(path), "rb") as file:
            return tomllib.load(file)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")


def read_instances(path):
    rows = []
    with open(need(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail(f"{path}: column {column} is missing")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            try:
                row = {
                    "instance": fields[index["instance"]],
                    "cell": fields[index["cell"]],
                    "internal": float(fields[index["internal_w"]]) * 1e3,
                    "switching": float(fields[index["switching_w"]]) * 1e3,
                    "leakage": float(fields[index["leakage_w"]]) * 1e3,
                    "stated": float(fields[index["total_w"]]) * 1e3,
                }
            except ValueError:
                fail(f"{path} line {number}: a power field is not a number")
            row["total"] = row["internal"] + row["switching"] + row["leakage"]
            rows.append(row)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as file:
        for number, line in enumerate(file, start=1):
            line = line.rstrip("\n")

            # The applier loop at the end of the file sets nothing itself.
            if not line.strip() or line.startswith(("foreach", " ", "\t", "}")):
                continue
            match = entry.match(line)
            if not match:
                fail(f"{path} line {number}: cannot parse: {line[:80]}")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number}: activity is not a number")
            activity[match.group(1).replace("\\", "")] = (density, duty)
    return activity


def read_netlist(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)")
    cells = {}
    loads = defaultdict(list)
    drives = {}
    with open(need(path)) as file:
        text = file.read()
    for statement in text.split(";"):
        match = instance.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        cells[name] = match.group(1)
        for pin, net in connection.findall(match.group(3)):
            if pin in ("Y", "GCLK", "Q", "QN"):
                drives[name] = drives.get(name, []) + [net]
            else:
                loads[net].append((name, pin))
    return cells, loads, drives


def registers_clocked(gate, cells, loads, drives):
    count = 0
    seen = set()
    nets = list(drives.get(gate, []))
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if REGISTER.match(cells[name]) and pin == "CLK":
                count += 1
            elif CLOCK_NAME.match(name) and pin == "A":
                nets.extend(drives.get(name, []))
    return count


def unit_of(instance):
    levels = re.sub(r"\[\d+\]", "[*]", instance).split(".")[:-1]
    return ".".join(levels[:2]) if levels else "(block level)"


folder = Path(sys.argv[1]) if len(sys.argv) > 1 else fail("no sign-off folder given")
limits = read_toml(Path(sys.argv[2])) if len(sys.argv) > 2 else fail("no limits file given")
level = read_toml(Path(sys.argv[3])) if len(sys.argv) > 3 else {}
instances = read_instances(folder / "power" / "instances.tsv")
activity = read_activity(folder / "activity" / "activity.tcl")
report = json.load(open(need(folder / "report.json")))

estimates = limits.get("power", {}).get("macro_mw", {})
hardened = dict(level.get("power", {}).get("macro_mw", {}))
for entry in sys.argv[4:]:
    block, _, path = entry.partition("=")
    block_report = json.load(open(need(Path(path))))
    try:
        hardened.setdefault(block, block_report["checks"]["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError):
        fail(f"{path} gives no power figure")

# Classes
classes = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
macros = []
registers = []
gates = []
hardened_count = defaultdict(int)
estimate_count = defaultdict(int)
for row in instances:
    cell, name = row["cell"], row["instance"]
    if cell in hardened:
        group = "hardened blocks (instance rows)"
        hardened_count[cell] += 1
    elif cell in estimates:
        group = "macros, own Liberty"
        estimate_count[cell] += 1
        macros.append(row)
    elif PHYSICAL.match(cell):
        group = "fill, decap, taps"
    elif name.startswith("spare_g"):
        group = "spare cells"
    elif CLOCK_GATE.match(cell):
        group = "clock network"
        gates.append(row)
    elif CLOCK_NAME.search(name):
        group = "clock network"
    elif REGISTER.match(cell):
        group = "registers"
        registers.append(row)
    else:
        group = "combinational"
    target = classes[group]
    target["count"] += 1
    for key in ("internal", "switching", "leakage", "total"):
        target[key] += row[key]

instance_sum = sum(row["total"] for row in instances)
estimate_sum = sum(estimates[cell] * count for cell, count in estimate_count.items())
hardened_sum = sum(hardened[cell] * count for cell, count in hardened_count.items())
for cell in hardened:
    if hardened_count[cell] == 0:
        print(f"note: no instance of hardened block {cell} in this level")
total = instance_sum + estimate_sum + hardened_sum

# Total and classes
run = next((item["text"].split(" on the run ")[1].split(",")[0]
            for item in report.get("checks", {}).get("power", {}).get("items", [])
            if " on the run " in item.get("text", "")), "an unnamed run")
print(f"power of {folder} at TT on {run}")
print()
print(f"  {'class':34s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
order = ["clock network", "registers", "combinational", "macros, own Liberty",
         "spare cells", "fill, decap, taps", "hardened blocks (instance rows)"]
for group in order:
    if group in classes:
        value = classes[group]
        print(f"  {group:34s} {value['count']:7d} {value['total']:9.3f} {100 * value['total'] / total:6.1f}%")
for cell, count in sorted(estimate_count.items()):
    figure = estimates[cell] * count
    print(f"  {'estimate ' + cell:34s} {count:7d} {figure:9.3f} {100 * figure / total:6.1f}%")
for cell, count in sorted(hardened_count.items()):
    figure = hardened[cell] * count
    print(f"  {'hardened ' + cell + ' (configured)':34s} {count:7d} {figure:9.3f} {100 * figure / total:6.1f}%")
print(f"  {'total':34s} {len(instances):7d} {total:9.3f} {100.0:6.1f}%")
print()
print(f"  instance rows          {instance_sum:9.3f} mW")
print(f"  macro estimates        {estimate_sum:9.3f} mW")
print(f"  hardened blocks        {hardened_sum:9.3f} mW")
logic = sum(classes[group]["total"] for group in ("clock network", "registers", "combinational"))
print(f"  logic (clock, registers, combinational) {logic:.3f} mW")

# Against the report
figures = report.get("figures", {})
if "power_mw" in figures:
    stated = figures["power_mw"]
    verdict = "matches" if abs(stated - total) < 0.01 else "differs from"
    print(f"  report power_mw        {stated:9.3f} mW: rows + estimates + hardened {verdict} it by {total - stated:+.3f} mW")
    if "macro_power_mw" in figures:
        macro_total = classes["macros, own Liberty"]["total"] + estimate_sum + hardened_sum
        print(f"  report macro_power_mw  {figures['macro_power_mw']:9.3f} mW (own Liberty + estimates + hardened: {macro_total:.3f})")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key in figures:
            print(f"  report {key:22s} {figures[key]:7.3f} mW")
else:
    check = report.get("checks", {}).get("power", {})
    texts = "; ".join(item.get("text", "") for item in check.get("items", []))
    print(f"  report gives no power_mw (power check {check.get('status', 'absent')}: {texts})")

# Leakage against dynamic
dynamic = sum(row["internal"] + row["switching"] for row in instances)
leakage = sum(row["leakage"] for row in instances)
print()
print("  instance rows by kind")
print(f"    internal   {sum(row['internal'] for row in instances):9.3f} mW")
print(f"    switching  {sum(row['switching'] for row in instances):9.3f} mW")
print(f"    leakage    {leakage:9.3f} mW")
print(f"    dynamic    {dynamic:9.3f} mW, leakage {100 * leakage / (dynamic + leakage):.1f}% of rows")
for group in order[:4]:
    if group in classes:
        value = classes[group]
        print(f"    {group:22s} internal {value['internal']:7.3f}  switching {value['switching']:7.3f}  leakage {value['leakage']:7.3f}")

# Registers by unit
units = defaultdict(lambda: [0, 0.0])
for row in registers:
    units[unit_of(row["instance"])][0] += 1
    units[unit_of(row["instance"])][1] += row["total"]
register_power = sum(value[1] for value in units.values())
print()
print(f"registers: {len(registers)}, {register_power:.3f} mW")
print(f"  {'unit':40s} {'registers':>9s} {'mW':>8s} {'uW each':>8s} {'share':>7s}")
for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])[:15]:
    print(f"  {unit:40s} {count:9d} {power:8.3f} {1e3 * power / count:8.2f} {100 * power / register_power:6.1f}%")

# Clock gates
netlist_path = folder / "layout" / "final.v"
if gates:
    cells, loads, drives = read_netlist(netlist_path)
    print()
    print(f"clock gates: {len(gates)}, {sum(row['total'] for row in gates):.3f} mW")
    print(f"  {'gate':44s} {'uW':>6s} {'ENA duty':>9s} {'ENA tr/us':>10s} {'GCLK duty':>9s} {'registers':>9s}")
    for row in sorted(gates, key=lambda row: row["instance"]):
        name = row["instance"]
        if f"{name}.ENA" not in activity:
            fail(f"no activity for {name}.ENA")
        density, duty = activity[f"{name}.ENA"]
        gated = activity.get(f"{name}.GCLK", (0.0, 0.0))
        count = registers_clocked(name, cells, loads, drives) if name in cells else -1
        print(f"  {name:44s} {1e3 * row['total']:6.1f} {duty:9.4f} {density / 1e6:10.2f} {gated[1]:9.4f} {count:9d}")
else:
    print()
    print("clock gates: none")

# Macro enables
print()
print("macro pins on the workload (duty, transitions per us)")
for row in sorted(macros, key=lambda row: row["instance"]):
    pins = []
    for pin in ENABLE_PINS:
        key = f"{row['instance']}.{pin}"
        if key in activity:
            density, duty = activity[key]
            pins.append(f"{pin} {duty:.4f}/{density / 1e6:.1f}")
    print(f"  {row['instance']:44s} {row['cell']:18s} {row['total']:6.3f} mW  {'  '.join(pins) or 'no enable pin'}")
