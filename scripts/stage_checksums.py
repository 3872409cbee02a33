#!/usr/bin/env python3
# ============================================================================
# stage_checksums.py              Checksums of each stage's output
# ============================================================================

# python3 stage_checksums.py write OUT STAGE=FILE ... [--if-changed] [--names OLD=NEW,...]
# python3 stage_checksums.py compare RECORD CURRENT
# With --names, each file is summed as it would read with every name OLD in
# it changed to NEW, so that a level built under another module name can be
# compared with a record of the first.

import argparse
import hashlib
import re
import struct
import sys
from pathlib import Path

# GDS records whose data is a modification and an access date
GDS_DATED = {0x0102, 0x0502}

# GDS records of data type 6 hold an ASCII string
GDS_STRING = 0x06


class NamesError(Exception):
    pass


# ----------------------------------------------------------------------------
# Names in GDS
# ----------------------------------------------------------------------------

def gds_renamed(data, names):
    pieces = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        record = data[offset:offset + length]
        if kind & 0xFF == GDS_STRING:
            text = record[4:].rstrip(b"\0")
            for old, new in names:
                text = text.replace(old, new)
            if len(text) % 2:
                text += b"\0"
            record = struct.pack(">HH", len(text) + 4, kind) + text
        pieces.append(record)
        offset += length
    pieces.append(data[offset:])
    return b"".join(pieces)


# ----------------------------------------------------------------------------
# Names in a database
# ----------------------------------------------------------------------------

# A database holds a string as its length with the NUL, the characters and
# the NUL. Names of properties (bus_msb_first PORT MODULE) also stand in a
# name table: one entry per name (an allocated flag of 1, the string, the
# next entry of its hash chain and a reference count), after a hash table
# of chain heads (its size, the heads and the entry count). Each chain
# holds the entries of one bucket (the name's sdbm hash modulo the size),
# the latest first. A changed name moves its entry to another chain, so the
# chains are built again for the new names. Where the table does not have
# that form, the sum cannot be taken.

def string_around(data, position):
    for start in range(position, max(position - 4096, 4), -1):
        length = struct.unpack_from("<I", data, start - 4)[0]
        end = start + length - 1
        if length and position < end < len(data) and data[end] == 0 and 0 not in data[start:end]:
            return start, length
    raise NamesError(f"no string around byte {position}")


def sdbm(text):
    value = 0
    for byte in text:
        value = (byte + (value << 6) + (value << 16) - value) & 0xFFFFFFFF
    return value


def table_entry(data, flag):
    if flag + 5 > len(data) or data[flag] != 1:
        return None
    length = struct.unpack_from("<I", data, flag + 1)[0]
    end = flag + 5 + length - 1
    if not length or end + 9 > len(data) or data[end] != 0 or 0 in data[flag + 5:end]:
        return None
    return bytes(data[flag + 5:end]), end + 1


def entry_before(data, flag):
    end = flag - 9
    for start in range(end, max(end - 4096, 5), -1):
        length = struct.unpack_from("<I", data, start - 4)[0]
        if length == end - start + 1 and data[start - 5] == 1 and 0 not in data[start:end]:
            return start - 5
    return None


def hash_chains(names, size):
    heads = [0] * size
    links = []
    for index, name in enumerate(names, 1):
        bucket = sdbm(name) % size
        links.append(heads[bucket])
        heads[bucket] = index
    return heads, links


def hash_table(size, heads, count):
    return struct.pack(f"<{size + 2}I", size, *heads, count)


def rehash(data, first, names):
    entries = []
    flag = first
    while (entry := table_entry(data, flag)) is not None:
        entries.append(entry)
        flag = entry[1] + 8
    old_names = [name for name, _ in entries]
    new_names = []
    for name in old_names:
        for old, new in names:
            name = name.replace(old, new)
        new_names.append(name)
    links = [struct.unpack_from("<I", data, link)[0] for _, link in entries]
    for power in range(24):
        size = 1 << power
        heads, expected = hash_chains(old_names, size)
        table = hash_table(size, heads, len(entries))
        at = data.rfind(table, max(0, first - 4096), first)
        if expected != links or at < 0:
            continue
        heads, links = hash_chains(new_names, size)
        data[at:at + len(table)] = hash_table(size, heads, len(entries))
        for (_, link), value in zip(entries, links):
            data[link:link + 4] = struct.pack("<I", value)
        return
    raise NamesError(f"the name table at byte {first} has no hash table of the known form")


def odb_renamed(data, names):
    data = bytearray(data)
    tables = set()
    for old, _ in names:
        for match in re.finditer(re.escape(old), data):
            start, _ = string_around(data, match.start())
            flag = start - 5
            if data[flag] != 1 or table_entry(data, flag) is None:
                continue
            while (previous := entry_before(data, flag)) is not None:
                flag = previous
            tables.add(flag)
    for first in sorted(tables):
        rehash(data, first, names)

    pieces = []
    copied = 0
    pattern = re.compile(b"|".join(re.escape(old) for old, _ in names))
    for match in pattern.finditer(data):
        if match.start() < copied:
            continue
        start, length = string_around(data, match.start())
        text = bytes(data[start:start + length - 1])
        for old, new in names:
            text = text.replace(old, new)
        pieces += [bytes(data[copied:start - 4]), struct.pack("<I", len(text) + 1), text, b"\0"]
        copied = start + length
    pieces.append(bytes(data[copied:]))
    return b"".join(pieces)


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

def file_data(path, names):
    data = Path(path).read_bytes()
    if not names:
        return data
    if path.endswith(".gds"):
        return gds_renamed(data, names)
    if path.endswith(".odb"):
        return odb_renamed(data, names)
    for old, new in names:
        data = data.replace(old, new)
    return data


def gds_digest(data):
    digest = hashlib.sha256()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        record = data[offset:offset + length]
        if kind in GDS_DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    digest.update(data[offset:])
    return digest.hexdigest()


def file_digest(path, names=()):
    data = file_data(path, names)
    if path.endswith(".gds"):
        return gds_digest(data)
    return hashlib.sha256(data).hexdigest()


def read_record(path):
    stages = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        stage, digest, name = line.split(None, 2)
        stages[stage] = (digest, name)
    return stages


def write(arguments):
    names = []
    for pair in filter(None, arguments.names.split(",")):
        old, _, new = pair.partition("=")
        if not old or not new:
            sys.exit(f"--names takes OLD=NEW pairs, not {pair}")
        names.append((old.encode(), new.encode()))
    lines = []
    width = max(len(pair.split("=", 1)[0]) for pair in arguments.stages)
    for pair in arguments.stages:
        stage, name = pair.split("=", 1)
        if not Path(name).is_file():
            sys.exit(f"CHECKSUMS FAIL: no output of stage {stage} ({name})")
        try:
            digest = file_digest(name, names)
        except NamesError as error:
            sys.exit(f"CHECKSUMS FAIL: stage {stage} ({name}): {error}")
        lines.append(f"{stage:<{width}}  {digest}  {name}")
    text = "\n".join(lines) + "\n"

    # A rewrite of the same sums would make the file newer than its readers.
    out = Path(arguments.out)
    if arguments.if_changed and out.is_file() and out.read_text() == text:
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return 0


def compare(arguments):
    record = read_record(arguments.record)
    current = read_record(arguments.current)
    order = list(record) + [stage for stage in current if stage not in record]

    first = None
    width = max(len(stage) for stage in order)
    print(f"{'stage':<{width}}  {'record':<12}  {'current':<12}  result")
    for stage in order:
        old = record.get(stage, ("-", ""))[0]
        new = current.get(stage, ("-", ""))[0]
        result = "same" if old == new else "differs"
        if old == "-":
            result = "not in the record"
        elif new == "-":
            result = "not built"
        if result != "same" and first is None:
            first = stage
        print(f"{stage:<{width}}  {old[:12]:<12}  {new[:12]:<12}  {result}")

    if first is None:
        print(f"CHECKSUMS PASS: {len(order)} stages as in {arguments.record}")
        return 0
    name = (current.get(first) or record.get(first))[1]
    print(f"CHECKSUMS FAIL: first stage that differs from {arguments.record}: {first} ({name})")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write")
    writer.add_argument("out")
    writer.add_argument("stages", nargs="+", metavar="STAGE=FILE")
    writer.add_argument("--if-changed", action="store_true")
    writer.add_argument("--names", default="", metavar="OLD=NEW,...")
    writer.set_defaults(run=write)

    comparer = commands.add_parser("compare")
    comparer.add_argument("record")
    comparer.add_argument("current")
    comparer.set_defaults(run=compare)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
