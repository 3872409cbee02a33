#!/usr/bin/env python3
"""Sorts failing endpoints into classes by cause.

usage: endpoint_classes.py ENDPOINTS.txt [ENDPOINTS.txt ...]

Reads the lines that scripts/sta_endpoints.tcl writes (slack, start, end,
then the worst path's pins with their arrivals) and prints, for each file,
every class with its endpoint count, its worst slack, and the worst path's
start, end and stages. A class is named by where its paths start and end;
an endpoint that matches no class is listed as 'other' with its names, and
a line that can't be read fails the run.
"""

import re
import sys

# (class, start pattern, end pattern): the first that matches wins.
CLASSES = [
    ("cluster ready (disp_ready into the bank)", r"(^|/)disp\d*_ready$", r""),
    ("dispatch select (heads to the dispatch register and port)", r"",
     r"(^|/)disp\d*_(data|valid)(\[\d+\])?(\$|/|$)"),
    ("dequeue report (to the spine)", r"", r"(^|/)dequeue_\w+(\[\d+\])?$"),
    ("queue refill read (macro to head)", r"u_(wait|descriptor)_sram\.u_macro/", r""),
    ("queue macro address (fetch to macro)", r"", r"u_(wait|descriptor)_sram\.u_macro/"),
    ("broadcast (tag compare into the heads)", r"(^|/)bcast_(tag|valid)", r""),
    ("append (spine word into the buffer)", r"(^|/)append_(word|valid)", r""),
    ("head select (claim into the heads)", r"u_buffer\.claim_q", r"g_head\["),
    ("head update (bank body into the heads)", r"", r"g_head\["),
    ("empty-queue search and occupancy update", r"", r"u_occupancy\."),
    ("tail table update (placement into the tail table)", r"", r"u_tail_table\."),
    ("lock and run control fan-out", r"u_clock_reset\.", r""),
    ("declaration assembly", r"u_assembly\.", r""),
    ("rename", r"u_rename\.", r""),
    ("event file read", r"u_event_file|u_ef_", r""),
    ("provide input", r"(^|/)prov\d+_", r""),
    ("declaration input", r"(^|/)decl_", r""),
    ("register crossings (clk_ref and clk_core)", r"u_reg_port|u_core_regs|reg_", r"u_reg_port|u_core_regs|reg_"),
    ("spine to the banks", r"", r"^u_bank\d+/[a-z_]+(\[\d+\])?$"),
]


def classify(start, end):
    for name, start_re, end_re in CLASSES:
        if (not start_re or re.search(start_re, start)) and (not end_re or re.search(end_re, end)):
            return name
    return "other"


def read(path):
    header = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.split(" ")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unreadable line")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable slack {fields[0]!r}")
            stages = []
            for item in fields[3].split(","):
                pin, _, arrival = item.rpartition("@")
                if not pin:
                    sys.exit(f"{path}:{number}: unreadable stage {item!r}")
                stages.append((pin, float(arrival)))
            rows.append((slack, fields[1], fields[2], stages))
    if header is None:
        sys.exit(f"{path}: no header line")
    return header, rows


def stage_cells(stages):
    """One entry a cell: its instance, master pin pair and delay."""
    cells = []
    previous = None
    for pin, arrival in stages:
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if previous is not None and instance == previous[0]:
            cells.append(f"{instance} {arrival - previous[1]:.0f}")
        previous = (instance, arrival)
    return cells


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        header, rows = read(path)
        print(f"{path}: {header}: {len(rows)} endpoints")
        classes = {}
        for row in rows:
            classes.setdefault(classify(row[1], row[2]), []).append(row)
        for name, members in sorted(classes.items(), key=lambda item: min(r[0] for r in item[1])):
            worst = min(members, key=lambda r: r[0])
            print(f"  {name}: {len(members)} endpoints, worst {worst[0]:.1f} ps")
            print(f"    from {worst[1]}")
            print(f"    to   {worst[2]}")
            print(f"    {len(worst[3])} pins, arrival {worst[3][0][1]:.0f} to {worst[3][-1][1]:.0f} ps;"
                  f" cells: {'; '.join(stage_cells(worst[3]))}")
            if name == "other":
                for row in members[:20]:
                    print(f"    other: {row[0]:.1f} {row[1]} -> {row[2]}")


if __name__ == "__main__":
    main()
