#!/usr/bin/env python3
# ============================================================================
# handoff_rename.py               Macro names of one hand-off view
# ============================================================================

# python3 handoff_rename.py SOURCE COPY OLD=NEW [OLD=NEW ...]
# The kind of view is taken from the copy's name. Only a name that stands
# whole where the format puts a cell, module, macro, library or design name
# is renamed, so nets, pins and instances keep theirs. Every OLD must be
# found, and no NEW may be there already.

import os
import re
import struct
import sys
from collections import Counter


def usage():
    sys.exit("usage: handoff_rename.py SOURCE COPY OLD=NEW [OLD=NEW ...]")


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


def rename_text(text, kind, renames, found, present):
    def replace(match):
        name = match.group("name")
        present.add(name)
        if name not in renames:
            return match.group(0)
        found[name] += 1
        start, end = match.span("name")
        offset = match.start()
        whole = match.group(0)
        return whole[:start - offset] + renames[name] + whole[end - offset:]

    for pattern in TEXT_PATTERNS[kind]:
        text = re.sub(pattern, replace, text, flags=re.M)
    return text


# A pin or a macro closes with END and its own name, so the macro's END is
# told from a pin's by the PIN it is in.
def rename_lef(text, renames, found, present):
    lines = text.split("\n")
    macro = None
    pin = None
    for index, line in enumerate(lines):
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
        present.add(name)
        if name in renames:
            found[name] += 1
            lines[index] = re.sub(r"(?<=\s)" + re.escape(name) + r"(?=\s|$)",
                                  renames[name], line, count=1)
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Structure names (STRNAME) and the names that references give (SNAME). Every
# other record is copied as it stands.
GDS_NAMED = {0x0606: "structure", 0x1206: "reference"}


def gds_record(kind, name):
    body = name.encode("ascii")
    if len(body) % 2:
        body += b"\0"
    return struct.pack(">HH", len(body) + 4, kind) + body


def rename_gds(data, renames, found, present):
    pieces = []
    copied = 0
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            sys.exit(f"GDS record of length {length} at byte {offset}")
        if kind in GDS_NAMED:
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii")
            if kind == 0x0606:
                present.add(name)
            if name in renames:
                if kind == 0x0606:
                    found[name] += 1
                pieces.append(data[copied:offset])
                pieces.append(gds_record(kind, renames[name]))
                copied = offset + length
        offset += length
    pieces.append(data[copied:])
    return b"".join(pieces)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def view_kind(path):
    for suffix, kind in ((".v", "verilog"), (".lef", "lef"), (".lib", "liberty"),
                         (".spef", "spef"), (".gds", "gds"), ("_spares.txt", "spares")):
        if path.endswith(suffix):
            return kind
    sys.exit(f"no known kind of view: {path}")


if len(sys.argv) < 4:
    usage()
source, copy = sys.argv[1:3]
renames = {}
for pair in sys.argv[3:]:
    old, _, new = pair.partition("=")
    if not old or not new or old == new:
        usage()
    renames[old] = new
if set(renames) & set(renames.values()):
    usage()

kind = view_kind(copy)
found = Counter()
present = set()
if kind == "gds":
    result = rename_gds(open(source, "rb").read(), renames, found, present)
else:
    # Latin-1 maps every byte to itself, so the rest of the file is kept as
    # it stands whatever its encoding.
    text = open(source, encoding="latin-1", newline="").read()
    if kind == "lef":
        text = rename_lef(text, renames, found, present)
    else:
        text = rename_text(text, kind, renames, found, present)
    result = text.encode("latin-1")

missing = [old for old in renames if not found[old]]
taken = [new for new in renames.values() if new in present]
for old in missing:
    print(f"RENAME FAIL: {source}: no {kind} name {old} to rename")
for new in taken:
    print(f"RENAME FAIL: {source}: the name {new} is there already")
if missing or taken:
    sys.exit(1)

with open(copy + ".part", "wb") as stream:
    stream.write(result)
os.replace(copy + ".part", copy)
print(f"{copy}: " + ", ".join(f"{old} to {renames[old]} ({found[old]})" for old in renames))
