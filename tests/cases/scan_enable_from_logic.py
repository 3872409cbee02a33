#!/usr/bin/env python3
# ============================================================================
# scan_enable_from_logic.py       Bad input: a scan enable from functional logic
# ============================================================================

# python3 scan_enable_from_logic.py NETLIST COPY
# Writes a copy of the netlist in which the scan flop in the middle of the
# file takes its scan enable from its own D net, which no scan_en value
# holds at 0.
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
flops = [match for match in re.finditer(r"^\s*SDF[HL]x\d+_\S+\s+(\\\S+|\w+)\s*\(", text, re.M)]
target = flops[len(flops) // 2]
end = text.index(";", target.end())
cell = text[target.start():end]
data = re.search(r"\.D\(([^()]*)\)", cell)
if not data:
    sys.exit(f"no D pin on {target.group(1)}")
cut, count = re.subn(r"\.SE\([^()]*\)", f".SE({data.group(1)})", cell)
if count != 1:
    sys.exit(f"no scan enable on {target.group(1)}")
open(copy, "w").write(text[:target.start()] + cut + text[end:])
print(f"scan enable of {target.group(1).strip()} taken from its D net in {copy}")
