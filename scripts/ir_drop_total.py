#!/usr/bin/env python3
# ============================================================================
# ir_drop_total.py                Static drop of top and bank together
# ============================================================================

# python3 ir_drop_total.py TOP.toml TOP_REPORT.json BANK.toml BANK_REPORT.json
# Adds the worst static drop of the top's grid, fed at its bumps, to that
# of the bank's own grid, fed where the top's straps land on it, for each
# core rail; the PLL's rails are the top's alone. The drops come from the
# ir check of each level's sign-off run, whose configuration must give
# 2.0 mW to each queue macro and 1.5 mW to each event file macro. Exits
# with 1 on a miss, a missing figure or other macro powers.

import json
import re
import sys
import tomllib

LIMITS_PCT = {"VDD": 2.5, "VSS": 2.5, "VDDPLL": 2.0, "VSSPLL": 2.0}
MACRO_MW = {"fakeram_256x64": 2.0, "sram_1r1w_128x64": 1.5}
DROP = re.compile(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV")


def drops(path):
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        sys.exit(f"{path}: the ir check did not run ({check and check.get('status')})")
    found = {}
    for item in check["items"]:
        match = DROP.search(item["text"])
        if item["name"].startswith("drop/") and match:
            found[item["name"][5:]] = (float(match.group(1)), float(match.group(2)))
    return report, found


def macro_power(path):
    config = tomllib.load(open(path, "rb"))
    powers = dict(config.get("power", {}).get("macro_mw", {}))
    for included in [config["include"]] if isinstance(config.get("include"), str) else config.get("include", []):
        powers.update(macro_power(included))
    return powers


top_config, top_path, bank_config, bank_path = sys.argv[1:5]
top_report, top = drops(top_path)
bank_report, bank = drops(bank_path)

failed = False
powers = {**macro_power(bank_config), **macro_power(top_config)}
for name, power in MACRO_MW.items():
    given = powers.get(name)
    if given != power:
        print(f"{name}: the sign-off runs take {given} mW, not {power}")
        failed = True
print(f"{'net':<8} {'top %':>7} {'bank %':>7} {'total %':>8} {'limit %':>8}")
for net, limit in LIMITS_PCT.items():
    if net not in top or (net in ("VDD", "VSS") and net not in bank):
        print(f"{net:<8} no figure")
        failed = True
        continue
    top_pct = top[net][0]
    bank_pct = bank[net][0] if net in ("VDD", "VSS") else 0.0
    total = top_pct + bank_pct
    verdict = "PASS" if total <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{net:<8} {top_pct:>7.3f} {bank_pct:>7.3f} {total:>8.3f} {limit:>8.1f}  {verdict}")
    print(f"TARGET ir_drop_{net}: {total:.3f} % (at most {limit}): {verdict}")

sys.exit(1 if failed else 0)
