#!/usr/bin/env python3
# ============================================================================
# def_routes.py                   Wire edits of the ECO in DEF
# ============================================================================

"""Edits the regular wiring of a few nets in a DEF file and copies the
rest of the file unchanged.

  def_routes.py prune EDITED.def PINS.tsv LAYERS OUT.def
    cuts, in each net that lost pins, the vias on those pins, and then
    every piece of wire on LAYERS that leads nowhere: a wire with an end
    that meets nothing, a via with a layer that meets nothing, a patch
    that meets nothing, where pins that the net keeps count.

  def_routes.py splice PRUNED.def SCRATCH.def TAPS.tsv OUT.def
    adds to each base net the wire of its tap nets in the scratch copy,
    and gives each net that TAPS.tsv names as its own tap (the new nets,
    and base nets routed anew) its wire there in place of its own.

PINS.tsv holds rows of kind (lost or kept), net, layer and a box of the
pin's shape in database units. LAYERS is a list such as M1,M2,M3: pieces on other layers
are never cut."""

import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Net blocks
# ----------------------------------------------------------------------------

def split_nets(text):
    """Start and end offsets of each net's block in the NETS section."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    blocks = {}
    for found in re.finditer(r"\n\s*- (\S+)(.*?);[ \t]*(?=\n)", text[start:end], re.S):
        blocks[found.group(1)] = (start + found.start() + 1, start + found.end())
    return blocks


def routing_of(block):
    """The block's pin list and its ROUTED items."""
    found = re.search(r"\+ ROUTED\b", block)
    if not found:
        return block.rstrip().rstrip(";").rstrip(), []
    head = block[:found.start()].rstrip()
    body = block[found.end():].rstrip().rstrip(";")
    body = re.split(r"\n\s*\+ (?!ROUTED)", body)[0]
    items = [" ".join(item.split()) for item in re.split(r"\bNEW\b", body) if item.strip()]
    return head, items


def write_block(head, items):
    if not items:
        return head + " ;"
    lines = [head, "      + ROUTED " + items[0]]
    lines += ["      NEW " + item for item in items[1:]]
    return "\n".join(lines) + " ;"


# ----------------------------------------------------------------------------
# Geometry of wire items
# ----------------------------------------------------------------------------

def via_layers(name):
    found = re.search(r"(?i)via(\d)_?(\d)", name)
    if not found:
        raise ValueError(f"via {name} names no layers")
    return f"M{found.group(1)}", f"M{found.group(2)}"


def parse_item(item):
    """Pieces of one ROUTED item: wires as (layer, (x1, y1), (x2, y2)),
    vias as (name, point), patches as (layer, point, rect)."""
    tokens = item.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    index = 1
    pieces = []
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER", "VIRTUAL"):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if tokens[index - 1] == "RECT":
                rect = [int(value) for value in values]
                pieces.append(("patch", layer, last, tuple(rect)))
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                if last is not None and tokens[index - 1] == ")":
                    pieces.append(("wire", layer, last, point))
                last = point
            index = close + 1
        elif token == "RECT":
            index += 1
        else:
            bottom, top = via_layers(token)
            pieces.append(("via", token, last, None))
            layer = top if layer == bottom else bottom
            index += 1
    return pieces


def piece_layers(piece):
    kind, name, point, other = piece
    if kind == "via":
        return set(via_layers(name))
    return {name}


def piece_box(piece):
    kind, name, point, other = piece
    if kind == "wire":
        (x1, y1), (x2, y2) = point, other
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
    # A patch belongs to the point that it is drawn at
    return point[0], point[1], point[0], point[1]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def joined(a, b):
    common = piece_layers(a) & piece_layers(b)
    return bool(common) and touch(piece_box(a), piece_box(b))


# ----------------------------------------------------------------------------
# Prune
# ----------------------------------------------------------------------------

def prune_net(items, lost_pins, kept_pins, layers):
    pieces = []
    for item_index, item in enumerate(items):
        for piece in parse_item(item):
            pieces.append((item_index, piece))

    def on_pin(piece, pins):
        box = piece_box(piece)
        layers_here = piece_layers(piece)
        return any(layer in layers_here and touch(box, pin) for layer, pin in pins)

    removed = set()
    for index, (_, piece) in enumerate(pieces):
        if piece[0] == "via" and on_pin(piece, lost_pins) and not on_pin(piece, kept_pins):
            removed.add(index)
    cut = len(removed)

    def point_box(point):
        return point[0], point[1], point[0], point[1]

    def reached(box, layer, index):
        """Whether another piece still in place, or a kept pin, meets box on layer."""
        if any(pin_layer == layer and touch(box, pin) for pin_layer, pin in kept_pins):
            return True
        return any(other != index and other not in removed and layer in piece_layers(candidate)
                   and touch(box, piece_box(candidate))
                   for other, (_, candidate) in enumerate(pieces))

    # Pieces that meet a piece on other layers than LAYERS stay whole, so
    # that the metal under a via that stays keeps its area.
    anchored = set()
    for index, (_, piece) in enumerate(pieces):
        if piece_layers(piece) <= layers:
            continue
        for other, (_, candidate) in enumerate(pieces):
            if other != index and joined(piece, candidate):
                anchored.add(other)

    # A wire leads nowhere when one of its ends meets nothing, a via when
    # one of its layers meets nothing, and a patch when it meets nothing.
    changed = True
    while changed:
        changed = False
        for index, (_, piece) in enumerate(pieces):
            if index in removed or index in anchored or not piece_layers(piece) <= layers:
                continue
            kind, name, point, other = piece
            if kind == "wire":
                dead = not reached(point_box(point), name, index) or not reached(point_box(other), name, index)
            elif kind == "via":
                dead = any(not reached(point_box(point), layer, index) for layer in via_layers(name))
            else:
                dead = not reached(piece_box(piece), name, index)
            if dead:
                removed.add(index)
                changed = True

    if not removed:
        return items, 0, 0
    rebuilt = [format_piece(piece) for index, (_, piece) in enumerate(pieces) if index not in removed]
    return rebuilt, cut, len(removed) - cut


def prune(edited, pins_path, layer_list, out):
    text = open(edited).read()
    layers = set(layer_list.split(","))
    lost = defaultdict(list)
    kept = defaultdict(list)
    for line in open(pins_path):
        if line.startswith("#") or not line.strip():
            continue
        kind, net, layer, *box = line.split()
        (lost if kind == "lost" else kept)[net].append((layer, tuple(int(value) for value in box)))
    blocks = split_nets(text)
    edits = []
    for net in sorted(lost):
        if net not in blocks:
            sys.exit(f"def_routes: net {net} is not in {edited}")
        start, end = blocks[net]
        head, items = routing_of(text[start:end])
        rebuilt, cut, dropped = prune_net(items, lost[net], kept[net], layers)
        if cut == 0:
            sys.exit(f"def_routes: no via of {net} lies on a pin that it lost")
        print(f"{net}: {cut} vias cut, {dropped} more pieces that led nowhere")
        edits.append((start, end, write_block(head, rebuilt)))
    write_edits(text, edits, out)


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(pruned, scratch, taps_path, out):
    text = open(pruned).read()
    scratch_text = open(scratch).read()
    blocks = split_nets(text)
    scratch_blocks = split_nets(scratch_text)
    added = defaultdict(list)
    anew = set()
    for line in open(taps_path):
        if line.startswith("#") or not line.strip():
            continue
        source, target = line.split()
        if source not in scratch_blocks:
            sys.exit(f"def_routes: {source} is not in {scratch}")
        start, end = scratch_blocks[source]
        _, items = routing_of(scratch_text[start:end])
        if not items:
            sys.exit(f"def_routes: {source} has no wire in {scratch}")
        added[target].extend(items)
        if source == target:
            anew.add(target)
    edits = []
    for net, items in sorted(added.items()):
        if net not in blocks:
            sys.exit(f"def_routes: net {net} is not in {pruned}")
        start, end = blocks[net]
        head, old = routing_of(text[start:end])
        if net in anew:
            edits.append((start, end, write_block(head, items)))
            print(f"{net}: {len(items)} wire items in place of {len(old)}")
        else:
            clipped = clip(old, items)
            edits.append((start, end, write_block(head, old + clipped)))
            print(f"{net}: {len(clipped)} wire items added to {len(old)}")
    write_edits(text, edits, out)


def format_piece(piece):
    kind, name, point, other = piece
    if kind == "wire":
        return f"{name} ( {point[0]} {point[1]} ) ( {other[0]} {other[1]} )"
    if kind == "patch":
        return f"{name} ( {point[0]} {point[1]} ) RECT ( {' '.join(map(str, other))} )"
    return f"{via_layers(name)[0]} ( {point[0]} {point[1]} ) {name}"


def clip(old, added):
    """The added wire without the stretches that run along the net's own
    wire on the same layer, where a tap net reached its terminal."""
    runs = defaultdict(list)
    for item in old:
        for kind, name, point, other in parse_item(item):
            if kind != "wire":
                continue
            if point[0] == other[0]:
                runs[(name, "x", point[0])].append(sorted((point[1], other[1])))
            elif point[1] == other[1]:
                runs[(name, "y", point[1])].append(sorted((point[0], other[0])))
    result = []
    for item in added:
        for piece in parse_item(item):
            kind, name, point, other = piece
            if kind != "wire" or (point[0] != other[0] and point[1] != other[1]):
                result.append(format_piece(piece))
                continue
            axis, fixed, moving = ("x", 0, 1) if point[0] == other[0] else ("y", 1, 0)
            low, high = sorted((point[moving], other[moving]))
            parts = [(low, high)]
            for run_low, run_high in runs.get((name, axis, point[fixed]), []):
                next_parts = []
                for part_low, part_high in parts:
                    if run_high <= part_low or run_low >= part_high:
                        next_parts.append((part_low, part_high))
                        continue
                    if part_low < run_low:
                        next_parts.append((part_low, run_low))
                    if run_high < part_high:
                        next_parts.append((run_high, part_high))
                parts = next_parts
            for part_low, part_high in parts:
                if part_high == part_low:
                    continue
                if axis == "x":
                    start, end = (point[0], part_low), (point[0], part_high)
                else:
                    start, end = (part_low, point[1]), (part_high, point[1])
                result.append(format_piece(("wire", name, start, end)))
    return result


def write_edits(text, edits, out):
    result = []
    position = 0
    for start, end, block in sorted(edits):
        result.append(text[position:start])
        result.append(block)
        position = end
    result.append(text[position:])
    with open(out, "w") as handle:
        handle.write("".join(result))


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "prune":
        prune(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
