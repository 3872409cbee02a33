#!/usr/bin/env python3
# ============================================================================
# lock_lost_clear_removed.py      Netlist with LOCK_LOST's reset clear removed
# ============================================================================

# python3 lock_lost_clear_removed.py NETLIST COPY
# Writes a copy of a top netlist in which lock_lost_q holds its value while
# the reference reset is high: its D pin takes its own state then, and its
# functional input otherwise. The reset is the output of the reference
# reset select. The LOCK_LOST capture with rst_n low and the STATUS read
# after test mode must then fail.

import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()


def cell(pattern):
    match = re.search(r"^\s*\w+\s+\\?" + pattern + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"no cell {pattern} in {source}")
    return match.start(), text.index(";", match.end())


def pin(start, end, name):
    found = re.search(r"\." + name + r"\(\s*(\\\S+|[^\s()]+)\s*\)", text[start:end])
    if not found:
        sys.exit(f"no pin {name} on the cell at offset {start}")
    # An escaped name ends at a space
    return found.group(1) + (" " if found.group(1).startswith("\\") else "")


select_start, select_end = cell(r"u_clock_reset\.u_ref_reset_sync\.u_reset_select\.u_select")
reset = pin(select_start, select_end, "Y")

flop_start, flop_end = cell(r"u_reg_port\.lock_lost_q\$\S*")
data = pin(flop_start, flop_end, "D")
state_n = pin(flop_start, flop_end, "QN")

flop = re.sub(r"\.D\(\s*[^()]*\)", ".D(lock_lost_held)", text[flop_start:flop_end], count=1)
held = (f" wire lock_lost_held;\n"
        f" assign lock_lost_held = {reset}? ~{state_n}: {data};\n")
open(copy, "w").write(text[:flop_start] + held + flop + text[flop_end:])
print(f"lock_lost_q holds while {reset.strip()} is high in {copy}")
