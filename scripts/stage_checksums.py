#!/usr/bin/env python3
# ============================================================================
# stage_checksums.py              Checksums of each stage's output
# ============================================================================

# python3 stage_checksums.py write OUT STAGE=FILE ... [--if-changed]
# python3 stage_checksums.py compare RECORD CURRENT

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records whose data is a modification and an access date
GDS_DATED = {0x0102, 0x0502}


def gds_digest(path):
    data = Path(path).read_bytes()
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


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_record(path):
    stages = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        stage, digest, name = line.split(None, 2)
        stages[stage] = (digest, name)
    return stages


def write(arguments):
    lines = []
    width = max(len(pair.split("=", 1)[0]) for pair in arguments.stages)
    for pair in arguments.stages:
        stage, name = pair.split("=", 1)
        if not Path(name).is_file():
            sys.exit(f"CHECKSUMS FAIL: no output of stage {stage} ({name})")
        lines.append(f"{stage:<{width}}  {file_digest(name)}  {name}")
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
    writer.set_defaults(run=write)

    comparer = commands.add_parser("compare")
    comparer.add_argument("record")
    comparer.add_argument("current")
    comparer.set_defaults(run=compare)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
