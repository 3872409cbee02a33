#!/usr/bin/env python3
# ============================================================================
# handoff_names.py                Module names of one hand-off view
# ============================================================================

# python3 handoff_names.py VIEW NAME[,NAME...] [--foreign NAME[,NAME...]]
# The kind of view is taken from its file name. Only a name that stands
# whole where the format puts a cell, module, macro, library or design name
# is read, so nets, pins and instances do not count. Every NAME must stand
# there, and no foreign name (the other configuration's levels) may.

import argparse
import re
import struct
import sys

# ----------------------------------------------------------------------------
# Text views
# ----------------------------------------------------------------------------

# Each pattern holds the name in its group "name".
TEXT_PATTERNS = {
    "verilog": [
        r"^[ \t]*module[ \t]+(?P<name>[A-Za-z_][\w$]*)",
        r"^[ \t]*(?P<name>[A-Za-z_][\w$]*)[ \t]+(?:\\\S+|[A-Za-z_][\w$]*)[ \t]*\(",
    ],
    "liberty": [
        r"^[ \t]*library[ \t]*\([ \t]*\"?(?P<name>[^\s\")]+)",
        r"^[ \t]*cell[ \t]*\([ \t]*\"?(?P<name>[^\s\")]+)",
    ],
    "spef": [
        r"^\*DESIGN[ \t]+\"?(?P<name>[^\s\"]+)",
        r"[ \t]\*D[ \t]+(?P<name>\S+)",
    ],
    "spares": [
        r"^Spare cells of (?P<name>\S+?):",
    ],
}


def text_names(text, kind):
    return {match.group("name") for pattern in TEXT_PATTERNS[kind]
            for match in re.finditer(pattern, text, flags=re.M)}


# A pin or a macro closes with END and its own name, so the macro's END is
# told from a pin's by the PIN it is in.
def lef_names(text):
    names = set()
    macro = None
    pin = None
    for line in text.split("\n"):
        words = line.split()
        if len(words) < 2:
            continue
        keyword, name = words[0], words[1]
        if macro is None:
            if keyword != "MACRO":
                continue
            macro = name
        elif pin is not None:
            if keyword == "END" and name == pin:
                pin = None
            continue
        elif keyword == "PIN":
            pin = name
            continue
        elif keyword == "END" and name == macro:
            macro = None
        elif keyword != "FOREIGN":
            continue
        names.add(name)
    return names


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Structure names (STRNAME) and the names that references give (SNAME)
GDS_NAMED = {0x0606, 0x1206}


def gds_names(data):
    names = set()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            sys.exit(f"GDS record of length {length} at byte {offset}")
        if kind in GDS_NAMED:
            names.add(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii"))
        offset += length
    return names


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def view_kind(path):
    for suffix, kind in ((".v", "verilog"), (".lef", "lef"), (".lib", "liberty"),
                         (".spef", "spef"), (".gds", "gds"), ("_spares.txt", "spares")):
        if path.endswith(suffix):
            return kind
    sys.exit(f"no known kind of view: {path}")


parser = argparse.ArgumentParser()
parser.add_argument("view")
parser.add_argument("names")
parser.add_argument("--foreign", default="")
arguments = parser.parse_args()
wanted = [name for name in arguments.names.split(",") if name]
foreign = [name for name in arguments.foreign.split(",") if name]

kind = view_kind(arguments.view)
if kind == "gds":
    present = gds_names(open(arguments.view, "rb").read())
else:
    # Latin-1 maps every byte to a character, whatever the file's encoding.
    text = open(arguments.view, encoding="latin-1", newline="").read()
    present = lef_names(text) if kind == "lef" else text_names(text, kind)

missing = [name for name in wanted if name not in present]
found = [name for name in foreign if name in present]
for name in missing:
    print(f"NAMES FAIL: {arguments.view}: no {kind} name {name}")
for name in found:
    print(f"NAMES FAIL: {arguments.view}: the {kind} name {name} belongs to the other configuration")
if missing or found:
    sys.exit(1)
print(f"NAMES PASS: {arguments.view}: {', '.join(wanted)}")
