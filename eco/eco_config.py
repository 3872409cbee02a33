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
    patched copy in folder COPY"""

import json
import re
import sys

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


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "config":
        config(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "design":
        design(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
