#!/usr/bin/env python3
# ============================================================================
# eco_config.py                   Sign-off files of the ECO
# ============================================================================

"""Writes the ECO's sign-off configuration and design description.

  eco_config.py config BASE.toml PART.toml OUT.toml
    the top's configuration with the ECO's design and files, and the
    frozen table and crossing of PART.toml added
  eco_config.py design BASE.json COPY OUT.json
    the design description with its sources and bench taken from the
    patched copy in folder COPY
  eco_config.py notes PLAN.tsv GAINED.tsv PINS.tsv PART.toml OUT.txt
    the hand-off's notes on the ECO: patches, spares used and layers"""

import json
import re
import sys
import tomllib
from collections import Counter

FILES = """[files]
synth = "build/eco/src/build/kinsale_tsu/synth/kinsale_tsu.v"
def   = "build/eco/kinsale_tsu_eco.def"
gds   = "build/eco/kinsale_tsu_eco.gds"
"""


def config(base_path, part_path, out_path):
    base = open(base_path).read()
    banner = re.match(r"(#[^\n]*\n#[^\n]*\n#[^\n]*\n)", base)
    if not banner:
        sys.exit("eco_config: the base configuration has no banner")
    body = base[banner.end():]
    body, count = re.subn(r'^design\s*=\s*"[^"]*"', 'design  = "build/eco/design.json"', body, flags=re.M)
    if count != 1:
        sys.exit("eco_config: no single design line in the base configuration")
    body, count = re.subn(r"^\[files\]\n(?:[a-z]+\s*=[^\n]*\n)+", FILES, body, flags=re.M)
    if count != 1:
        sys.exit("eco_config: no single [files] table in the base configuration")
    header = ("# " + "=" * 76 + "\n"
              "# kinsale_tsu_eco.toml            Sign-off of the top with LOCK_LOST\n"
              "# " + "=" * 76 + "\n\n"
              f"# Written by eco/eco_config.py from {base_path} and {part_path}\n"
              "# (make eco-config). The top's own settings hold unchanged.\n")
    with open(out_path, "w") as out:
        out.write(header + body.rstrip() + "\n\n" + open(part_path).read())


def design(base_path, copy, out_path):
    description = json.load(open(base_path))

    def moved(paths):
        return [f"{copy}/{path}" for path in paths]

    description["files"] = moved(description["files"])
    description["bench"]["files"] = moved(description["bench"]["files"])
    description["model"] = f"{copy}/{description['model']}"
    with open(out_path, "w") as out:
        json.dump(description, out, indent=2)
        out.write("\n")


def notes(plan_path, gained_path, pins_path, part_path, out_path):
    spares = {}
    for line in open(plan_path):
        if line.startswith("#") or not line.strip():
            continue
        _, instance, pin, net = line.rstrip("\n").split("\t")
        found = re.match(r"spare_g(\d+)_([A-Za-z0-9]+)_\d+$", instance)
        if found:
            spares[instance] = found.group(2)
    kinds = Counter(spares.values())
    created = set()
    extended = set()
    for line in open(gained_path):
        if line.startswith("#") or not line.strip():
            continue
        net, instance, pin = line.rstrip("\n").split("\t")
        (created if instance == "-" else extended).add(net)
    cut = {line.split("\t")[1] for line in open(pins_path)
           if line.startswith("lost\t")}
    frozen = tomllib.load(open(part_path, "rb"))["frozen"]["layers"]
    layers = ["M1", "V1", "M2", "V2", "M3"]
    lines = [
        "Kinsale-TSU release 1.3: LOCK_LOST (STATUS bit 9) as a metal-only ECO",
        "on the routed base of release 1.2.",
        "",
        "RTL and test changes, applied by make to a copy of the project:",
        "  eco/lock_lost_rtl.patch    clock_reset, reg_port and the top's wiring",
        "  eco/lock_lost_bench.patch  testbench, reference model and PLL model",
        "Layout change: make eco-gds (eco/lock_lost_edit.tcl, eco/def_routes.py,",
        "eco/lock_lost_route.tcl, eco/lock_lost_load.tcl) on the base's routed database.",
        "",
        f"Spare cells used: {len(spares)} ("
        + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + ")",
    ]
    lines += [f"  {instance}" for instance in sorted(spares)]
    lines += [
        "No cell is added, removed, moved or resized. The used spares' inputs",
        "left their tie nets, whose vias on those pins are cut.",
        "",
        f"Nets: {len(created)} new, {len(extended - cut)} base nets with new pins only,",
        f"{len(cut)} base nets that lost pins ({len(created | extended | cut)} nets routed).",
        "",
        "Layers changed: " + " ".join(layers) + " (M1 by via enclosures alone).",
        "Layers unchanged: " + " ".join(frozen) + ".",
        "The new registers are spare flops on no scan chain, so scan does not test them.",
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "config":
        config(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "design":
        design(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "notes":
        notes(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
