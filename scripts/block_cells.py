#!/usr/bin/env python3
# ============================================================================
# block_cells.py                  Placed cells of the block, spares aside
# ============================================================================

# python3 block_cells.py BANK_LOG TOP_LOG [LIMIT]
# Sums the placed cells of eight banks and the top, spare cells aside, from
# the logs of scripts/cell_origins.tcl on each level's final database, and
# compares the sum with LIMIT where one is given. Exits with 1 on a miss, or
# when a log lacks its count or its CELLS PASS line.

import re
import sys

BANKS = 8


def count(path):
    text = open(path).read()
    if not re.search(r"^CELLS PASS: ", text, re.M):
        sys.exit(f"TARGET placed_cells: {path} has no CELLS PASS line: FAIL")
    match = re.search(r"^  without spares +(\d+)$", text, re.M)
    if not match:
        sys.exit(f"TARGET placed_cells: {path} has no count without spares: FAIL")
    return int(match.group(1))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: block_cells.py BANK_LOG TOP_LOG [LIMIT]")
    bank, top = count(sys.argv[1]), count(sys.argv[2])
    total = BANKS * bank + top
    text = f"TARGET placed_cells: {total:,} ({BANKS} x {bank:,} + {top:,}), spare cells aside"
    if len(sys.argv) == 3:
        print(f"{text} (no bound in this configuration)")
        return
    limit = int(sys.argv[3])
    verdict = "PASS" if total <= limit else "FAIL"
    print(f"{text} (at most {limit:,}): {verdict}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
