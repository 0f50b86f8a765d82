#!/usr/bin/env python3
# Pin table from a LEF abstract

import argparse
import os
import re
import sys
from collections import defaultdict

EDGES = ["north", "south", "west", "east"]
SNAP_UM = 0.005
CLUSTER_GAP_UM = 50.0


class Failure(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


# Size and pins of one macro
def read_lef(path, macro):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    blocks = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S)
    if not blocks:
        raise Failure(f"{path}: no MACRO")
    names = [name for name, _ in blocks]
    if macro is None and len(blocks) > 1:
        raise Failure(f"{path}: {len(blocks)} macros ({', '.join(names)}); name one")
    name, body = blocks[0] if macro is None else next(((n, b) for n, b in blocks if n == macro), (None, None))
    if body is None:
        raise Failure(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        raise Failure(f"{path}: MACRO {name} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Pins and the rectangles of their ports
    pins = []
    for pin_name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
        pin = Pin(pin_name)
        layer = None
        for statement in pin_body.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "DIRECTION":
                pin.direction = words[1]
            elif words[0] == "USE":
                pin.use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise Failure(f"{path}: pin {pin_name} has a shape before any LAYER")
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise Failure(f"{path}: pin {pin_name}: cannot read '{' '.join(words)}'")
                xs, ys = numbers[0::2], numbers[1::2]
                pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not pin.shapes:
            raise Failure(f"{path}: pin {pin_name} has no shape")
        pins.append(pin)
    if not pins:
        raise Failure(f"{path}: MACRO {name} has no PIN")
    return name, width, height, pins


# Edge of a signal pin and its centre along that edge
def place(pin, width, height):
    layers = {shape[0] for shape in pin.shapes}
    x1 = min(shape[1] for shape in pin.shapes)
    y1 = min(shape[2] for shape in pin.shapes)
    x2 = max(shape[3] for shape in pin.shapes)
    y2 = max(shape[4] for shape in pin.shapes)
    touches = [edge for edge, hit in (("north", y2 >= height - SNAP_UM), ("south", y1 <= SNAP_UM),
                                      ("west", x1 <= SNAP_UM), ("east", x2 >= width - SNAP_UM)) if hit]
    if len(touches) != 1:
        where = "no edge" if not touches else " and ".join(touches)
        raise Failure(f"pin {pin.name} ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) is on {where}")
    if len(layers) != 1:
        raise Failure(f"pin {pin.name} has shapes on {', '.join(sorted(layers))}")
    edge = touches[0]
    centre = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
    return edge, layers.pop(), centre


# Bit ranges as text, highest first: [63:0], [23:16] and [3]
def ranges(bits):
    runs = []
    for bit in sorted(bits, reverse=True):
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{high}]" for high, low in runs)


def signal_rows(pins, width, height):
    groups = defaultdict(list)
    for pin in pins:
        edge, layer, centre = place(pin, width, height)
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        groups[(edge, base, layer, pin.direction)].append((bit, centre))

    # Split a bus where its bits lie far apart on the edge
    rows = []
    for (edge, base, layer, direction), members in groups.items():
        members.sort(key=lambda member: member[1])
        clusters = [[members[0]]]
        for member in members[1:]:
            if member[1] - clusters[-1][-1][1] > CLUSTER_GAP_UM:
                clusters.append([])
            clusters[-1].append(member)
        for cluster in clusters:
            bits = [bit for bit, _ in cluster if bit is not None]
            name = base + (ranges(bits) if bits else "")
            centres = [centre for _, centre in cluster]
            rows.append((EDGES.index(edge), min(centres), edge, name, direction.lower(), layer,
                         len(cluster), min(centres), max(centres)))
    rows.sort()
    return rows


# Supply straps, as runs of neighbours on one step with the same extent
def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1] + SNAP_UM:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return tuple((round(low, 3), round(high, 3)) for low, high in merged)


def supply_rows(pins):
    rows = []
    for pin in pins:
        by_layer = defaultdict(list)
        for layer, x1, y1, x2, y2 in pin.shapes:
            by_layer[layer].append((x1, y1, x2, y2))
        for layer, boxes in sorted(by_layer.items()):
            vertical = sum(y2 - y1 for _, y1, _, y2 in boxes) >= sum(x2 - x1 for x1, _, x2, _ in boxes)
            lanes = defaultdict(list)
            for x1, y1, x2, y2 in boxes:
                across, along = ((x1, x2), (y1, y2)) if vertical else ((y1, y2), (x1, x2))
                lanes[(round(across[0], 3), round(across[1], 3))].append(along)
            runs = []
            for low, high in sorted(lanes):
                centre, width, extent = (low + high) / 2, round(high - low, 3), merge(lanes[(low, high)])
                last = runs[-1] if runs else None
                step = round(centre - last["last"], 2) if last else None
                if last and last["width"] == width and last["extent"] == extent \
                        and (last["step"] is None or last["step"] == step):
                    last.update(last=centre, step=step, count=last["count"] + 1)
                else:
                    runs.append({"first": centre, "last": centre, "step": None, "count": 1,
                                 "width": width, "extent": extent})
            for run in runs:
                rows.append((pin.name, layer, "vertical" if vertical else "horizontal", run))
    return rows


def number(value):
    return f"{value:,.2f}"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the pins of a LEF macro as reStructuredText tables.")
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--macro")
    arguments = parser.parse_args()

    print(f"Pin table from {arguments.lef}")
    try:
        name, width, height, pins = read_lef(arguments.lef, arguments.macro)
        supplies = [pin for pin in pins if pin.use in ("POWER", "GROUND")]
        signals = [pin for pin in pins if pin not in supplies]
        print(f"  read  {name}, {number(width)} x {number(height)} um, {len(signals)} signal pins, "
              f"{len(supplies)} supply pins")
        rows = signal_rows(signals, width, height)
        straps = supply_rows(supplies)
    except Failure as error:
        print(f"  FAIL  {error}")
        print("Pin table: FAILED")
        return 1

    # Count the pins of each edge
    for edge in EDGES:
        count = sum(row[6] for row in rows if row[2] == edge)
        print(f"  {edge:5s} {count} pins in {sum(1 for row in rows if row[2] == edge)} rows")

    lines = [f".. Generated by scripts/pin_table.py from {os.path.basename(arguments.lef)}; "
             f"run make pin-table instead of editing.", ""]
    lines += list_table(f"Signal pins of ``{name}``",
                        ["Edge", "Pins", "Direction", "Layer", "Count", "From (um)", "To (um)"],
                        [[row[2], f"``{row[3]}``", row[4], row[5], str(row[6]), number(row[7]), number(row[8])]
                         for row in rows],
                        [8, 30, 9, 10, 7, 10, 10])
    lines += list_table(f"Supply pins of ``{name}``",
                        ["Net", "Layer", "Straps", "Width (um)", "First centre (um)", "Last centre (um)",
                         "Pitch (um)", "Extent (um)"],
                        [[f"``{net}``", f"{layer}, {direction}", str(run["count"]), f"{run['width']:g}",
                          number(run["first"]), number(run["last"]),
                          number(run["step"]) if run["step"] else "",
                          " and ".join(f"{number(low)} to {number(high)}" for low, high in run["extent"])]
                         for net, layer, direction, run in straps],
                        [7, 16, 7, 8, 11, 11, 8, 22])
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"  wrote {arguments.output}")
    print("Pin table: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
