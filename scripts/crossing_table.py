#!/usr/bin/env python3
# Strip crossings by unit pair
import argparse
import bisect
import collections
import os
import re
import sys
import traceback

UNITS = [
    ("u_solver.", "solver"),
    ("u_arbiter.g_slice[0].", "solver slice 0"),
    ("u_arbiter.g_slice[1].", "solver slice 1"),
    ("u_arbiter.g_slice[2].", "solver slice 2"),
    ("u_arbiter.g_slice[3].", "solver slice 3"),
    ("u_arbiter.", "arbiter"),
    ("u_vault.", "vault"),
    ("u_striper.", "striper"),
    ("u_gatherer.", "gatherer"),
    ("u_regs.", "register file"),
    ("u_map_group0.", "map group 0"),
    ("u_map_group1.", "map group 1"),
    ("u_map_group2.", "map group 2"),
    ("u_map_group3.", "map group 3"),
    ("u_core_reset.", "reset"),
    ("u_axil_reset.", "reset"),
]
PARTITION = re.compile(r"u_channel(\d+)$")
PINS = "pins"
SPECIAL = ["clock", "reset", "scan enable", "scan"]
ORDER = ([label for _, label in UNITS if label != "reset"]
         + [f"partition {index}" for index in range(4)] + [PINS] + SPECIAL + ["no unit", "undriven"])

CLOCK_PORTS = {"clk", "axil_clk"}
RESET_PORTS = {"rst_n", "axil_rst_n"}
SCAN_ENABLE_PORTS = {"scan_en"}
SCAN_PORT = re.compile(r"scan_(in|out)\[\d+\]$")
SIDE_PINS = {"SCD", "SCE", "CLK", "RESET_B", "SET_B", "GATE"}

BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP = re.compile(r"sg13g2_(df|dl[hl]|sdl)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antenna)")

CLASSES = ["scan flops", "other flops and latches", "logic", "buffers and inverters"]
AREA_ROWS = ([label for _, label in UNITS if label != "reset"]
             + ["clock, reset and scan trees", "partitions' boundary registers", "other"])
RECORD_PAIRS = 25


def fail(message):
    print(f"CROSSING TABLE FAIL: {message}")
    sys.exit(1)


def order_key(label):
    return ORDER.index(label) if label in ORDER else len(ORDER)


def pick(votes):
    return min(votes, key=lambda label: (-votes[label], order_key(label)))


class Design:
    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.ports = {}
        self.layers = {}
        self.gcells = {}


def read_design(path):
    design = Design()
    net = None
    ended = False
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "design" and len(fields) == 3:
                design.name, design.dbu = fields[1], int(fields[2])
            elif kind == "die" and len(fields) == 5:
                design.die = [int(value) for value in fields[1:]]
            elif kind == "gridx":
                design.grid_x = [int(value) for value in fields[1:]]
            elif kind == "gridy":
                design.grid_y = [int(value) for value in fields[1:]]
            elif kind == "layer" and len(fields) == 3 and fields[2] in ("HORIZONTAL", "VERTICAL"):
                design.layers[fields[1]] = fields[2]
                design.gcells[fields[1]] = []
            elif kind == "gcells" and fields[1] in design.gcells:
                values = [int(value) for value in fields[3:]]
                if int(fields[2]) != len(design.gcells[fields[1]]) or len(values) != 2 * len(design.grid_x):
                    raise ValueError("row out of order or of the wrong length")
                design.gcells[fields[1]].append((values[0::2], values[1::2]))
            elif kind == "inst" and len(fields) == 8:
                design.cells[fields[1]] = {
                    "master": fields[2], "type": fields[3],
                    "width": int(fields[4]), "height": int(fields[5]),
                    "area": int(fields[4]) * int(fields[5]) / design.dbu ** 2,
                    "x": int(fields[6]), "y": int(fields[7]), "pins": []}
            elif kind == "net" and len(fields) == 3:
                net = {"name": fields[1], "type": fields[2], "driver": None, "loads": []}
                design.nets[fields[1]] = net
            elif kind == "pin" and len(fields) == 4 and net is not None:
                cell = design.cells[fields[1]]
                end = ("cell", fields[1], fields[2])
                cell["pins"].append((fields[2], fields[3], net["name"]))
                if fields[3] == "OUTPUT":
                    net["driver"] = net["driver"] or end
                else:
                    net["loads"].append(end)
            elif kind == "port" and len(fields) == 5 and net is not None:
                design.ports[fields[1]] = (int(fields[3]), int(fields[4]))
                end = ("port", fields[1], None)
                if fields[2] == "INPUT":
                    net["driver"] = net["driver"] or end
                else:
                    net["loads"].append(end)
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError("unknown record")
        except (ValueError, KeyError, IndexError, AttributeError) as error:
            fail(f"{path}:{number}: unparsed line ({error}): {line[:120]}")
    if not ended:
        fail(f"{path}: no end record, the dump is cut short")
    for field in ("name", "die", "grid_x", "grid_y"):
        if not hasattr(design, field):
            fail(f"{path}: no {field} record")
    if not design.layers or any(len(rows) != len(design.grid_y) for rows in design.gcells.values()):
        fail(f"{path}: the gcell grid is missing or short of rows")
    return design


def read_guides(path, design):
    guides = collections.defaultdict(list)
    net = None
    inside = False
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        fields = text.split()
        if text == "(" and net is not None and not inside:
            inside = True
        elif text == ")" and inside:
            inside, net = False, None
        elif inside and len(fields) == 5 and fields[4] in design.layers:
            x1, y1, x2, y2 = (int(value) for value in fields[:4])
            guides[net].append((fields[4],
                                bisect.bisect_right(design.grid_x, x1) - 1,
                                bisect.bisect_right(design.grid_y, y1) - 1,
                                bisect.bisect_right(design.grid_x, x2 - 1) - 1,
                                bisect.bisect_right(design.grid_y, y2 - 1) - 1))
        elif inside and len(fields) == 5 and re.fullmatch(r"-?\d+", fields[0]):
            continue
        elif not inside and len(fields) == 1 and net is None:
            if fields[0] not in design.nets:
                fail(f"{path}:{number}: guides of a net that the dump lacks: {fields[0]}")
            net = fields[0]
        else:
            fail(f"{path}:{number}: unparsed guide line: {text[:120]}")
    if inside or net is not None:
        fail(f"{path}: the last net's guides are not closed")
    if not guides:
        fail(f"{path}: no guides on the routing layers")
    return guides


def classify_cells(design, partition_master):
    kinds = {}
    for name, cell in design.cells.items():
        master = cell["master"]
        if master == partition_master:
            kinds[name] = "partition"
        elif cell["type"] == "BLOCK":
            kinds[name] = "macro"
        elif PHYSICAL.match(master) or not cell["pins"]:
            kinds[name] = "physical"
        elif BUFFER.match(master):
            kinds[name] = "buffer"
        else:
            kinds[name] = "cell"
    return kinds


def name_label(name, kinds):
    plain = name.replace("\\", "")
    for prefix, label in UNITS:
        if plain.startswith(prefix):
            return label
    match = PARTITION.match(name)
    if match and kinds.get(name) == "partition":
        return f"partition {match.group(1)}"
    return None


# Buffer trees, special nets and unit labels of the top's cells
class Netlist:
    def __init__(self, design, kinds):
        self.design = design
        self.kinds = kinds
        self.reach = {}
        self.buffer_in = {}
        self.buffer_out = {}
        for name, kind in kinds.items():
            if kind != "buffer":
                continue
            for pin, direction, net in design.cells[name]["pins"]:
                if direction == "OUTPUT":
                    self.buffer_out[name] = net
                else:
                    self.buffer_in[name] = net
            if name not in self.buffer_in or name not in self.buffer_out:
                fail(f"buffer {name} lacks an input or an output net")
        self.find_roots()
        self.find_special()
        self.link_cells()
        self.find_boundary()
        self.label_cells()

    def pins(self, name, output):
        return [net for pin, direction, net in self.design.cells[name]["pins"]
                if (direction == "OUTPUT") == output]

    def driver(self, net):
        return self.design.nets[self.root[net]]["driver"]

    # Follow every net back through buffers to the net at its tree's root
    def find_roots(self):
        nets = self.design.nets
        self.root = {}
        for net in nets:
            path = []
            current = net
            while current not in self.root:
                path.append(current)
                driver = nets[current]["driver"]
                if driver and driver[0] == "cell" and self.kinds[driver[1]] == "buffer":
                    current = self.buffer_in[driver[1]]
                    if current in path:
                        fail(f"buffer loop through net {current}")
                else:
                    self.root[current] = current
                    break
            for step in path:
                self.root[step] = self.root[current]

    def ends(self, net):
        if net in self.reach:
            return self.reach[net]
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for end in self.design.nets[current]["loads"]:
                if end[0] == "cell" and self.kinds[end[1]] == "buffer":
                    stack.append(self.buffer_out[end[1]])
                elif end[0] == "port" or self.kinds[end[1]] != "physical":
                    found.append(end)
        self.reach[net] = found
        return found

    # Class the clock, reset, scan enable and scan trees by their roots. A
    # gate fed by nothing but resets (the partitions' clear) drives a reset.
    def find_special(self):
        design = self.design
        self.special = {}
        for net in set(self.root.values()):
            driver = design.nets[net]["driver"]
            if driver is None:
                continue
            kind, name, pin = driver
            if kind == "port":
                if name in CLOCK_PORTS:
                    self.special[net] = "clock"
                elif name in RESET_PORTS:
                    self.special[net] = "reset"
                elif name in SCAN_ENABLE_PORTS:
                    self.special[net] = "scan enable"
                elif SCAN_PORT.match(name):
                    self.special[net] = "scan"
            elif CLOCK_GATE.match(design.cells[name]["master"]) or design.nets[net]["type"] == "CLOCK":
                self.special[net] = "clock"
            elif name_label(name, self.kinds) == "reset":
                self.special[net] = "reset"
            elif self.kinds[name] == "partition" and pin.startswith("scan_out"):
                self.special[net] = "scan"
        changed = True
        while changed:
            changed = False
            for name, kind in self.kinds.items():
                if kind != "cell":
                    continue
                inputs = [self.root[net] for net in self.pins(name, False)]
                if inputs and all(self.special.get(net) == "reset" for net in inputs):
                    for net in self.pins(name, True):
                        if self.special.get(net) != "reset":
                            self.special[net] = "reset"
                            changed = True

    # Link the cells through the data pins of every net that is no tree
    def link_cells(self):
        self.neighbours = collections.defaultdict(collections.Counter)
        for net in set(self.root.values()):
            if net in self.special:
                continue
            driver = self.design.nets[net]["driver"]
            if driver is None:
                continue
            source = driver[1] if driver[0] == "cell" else "port:" + driver[1]
            for kind, name, pin in self.ends(net):
                if pin in SIDE_PINS:
                    continue
                target = name if kind == "cell" else "port:" + name
                if target != source:
                    self.neighbours[source][target] += 1
                    self.neighbours[target][source] += 1

    # Give each register of the top's glue whose data pins reach one
    # partition alone to that partition
    def find_boundary(self):
        design, kinds = self.design, self.kinds
        self.boundary = {}
        for name, kind in kinds.items():
            master = design.cells[name]["master"]
            if kind != "cell" or name_label(name, kinds) or not (FLOP.match(master) or SCAN_FLOP.match(master)):
                continue
            reached = set()
            for pin, direction, net in design.cells[name]["pins"]:
                if pin in SIDE_PINS or self.root[net] in self.special:
                    continue
                if direction == "OUTPUT":
                    found = [end for end in self.ends(net) if end[2] not in SIDE_PINS]
                else:
                    found = [self.driver(net)] if self.driver(net) else []
                reached.update(end[1] for end in found if end[0] == "cell" and kinds[end[1]] == "partition")
            if len(reached) == 1:
                self.boundary[name] = name_label(reached.pop(), kinds)
        self.register_nets = {}
        for name in self.boundary:
            nets = {pin: net for pin, direction, net in design.cells[name]["pins"]}
            outputs = self.pins(name, True)
            self.register_nets[name] = (nets.get("D"), outputs[0] if outputs else None)

    def spread(self):
        labels, kinds = self.labels, self.kinds

        def open_cell(node):
            return kinds.get(node) == "cell" and node not in labels and node not in self.boundary

        frontier = {node for node in self.neighbours if open_cell(node)
                    and any(other in labels for other in self.neighbours[node])}
        rounds = 0
        while frontier:
            rounds += 1
            chosen = {}
            for node in frontier:
                votes = collections.Counter()
                for other, count in self.neighbours[node].items():
                    if other in labels:
                        votes[labels[other]] += count
                chosen[node] = pick(votes)
            labels.update(chosen)
            frontier = {other for node in chosen for other in self.neighbours[node] if open_cell(other)}
        return rounds

    # Seed the units' own cells and spread their labels one cell a round
    # through fan-in and fan-out, then again with the ports and partitions
    # seeded. A cell that drives only trees takes their class, and a cell
    # that is still open (a tie on the side pins of flops) takes the most
    # common unit on its pins. A buffer takes the unit of its tree's driver.
    def label_cells(self):
        design, kinds = self.design, self.kinds
        self.labels = labels = {}
        for name, kind in kinds.items():
            label = name_label(name, kinds)
            if label and kind != "partition":
                labels[name] = label
        seeded = len(labels)
        first_rounds = self.spread()
        first = len(labels) - seeded
        for name, kind in kinds.items():
            if kind == "partition":
                labels[name] = name_label(name, kinds)
        for port in design.ports:
            labels["port:" + port] = PINS
        before = len(labels)
        second_rounds = self.spread()
        second = len(labels) - before
        labels.update(self.boundary)

        late = 0
        for name, kind in kinds.items():
            if kind != "cell" or name in labels:
                continue
            classes = {self.special.get(self.root[net]) for net in self.pins(name, True)}
            if classes and None not in classes and len(classes) == 1:
                labels[name] = classes.pop()
                late += 1
                continue
            votes = collections.Counter()
            for pin, direction, net in design.cells[name]["pins"]:
                if direction == "OUTPUT":
                    votes.update(labels[end[1]] for end in self.ends(net) if end[1] in labels)
                elif self.driver(net) and self.driver(net)[1] in labels:
                    votes[labels[self.driver(net)[1]]] += 1
            if votes:
                labels[name] = pick(votes)
                late += 1

        for name, kind in kinds.items():
            if kind == "buffer":
                net = self.root[self.buffer_in[name]]
                if net in self.special:
                    labels[name] = self.special[net]
                elif design.nets[net]["driver"]:
                    label = self.end_label(design.nets[net]["driver"])
                    if label:
                        labels[name] = label

        logic = sum(1 for kind in kinds.values() if kind == "cell")
        self.cells = [name for name, kind in kinds.items() if kind in ("cell", "buffer")]
        self.unlabelled = sorted(name for name in self.cells if name not in labels)
        print(f"Labels of {logic} cells other than buffers: {seeded} named in a unit, "
              f"{len(self.boundary)} boundary registers of a partition, {first} from the units in "
              f"{first_rounds} rounds, {second} from ports and partitions in {second_rounds} rounds, "
              f"{late} from trees and side pins")
        print(f"Without a unit: {len(self.unlabelled)} of {len(self.cells)} cells and buffers")
        for name in self.unlabelled[:10]:
            print(f"  no unit: {name} ({design.cells[name]['master']})")

    def end_label(self, end):
        kind, name, pin = end
        if kind == "port":
            return "scan" if SCAN_PORT.match(name) else PINS
        return self.labels.get(name)

    # See through the boundary registers, so that a partition's signal
    # counts under the partition and the unit it serves on either side
    def class_driver(self, net):
        driver = self.driver(net)
        seen = set()
        while driver and driver[0] == "cell" and driver[1] in self.boundary and driver[1] not in seen \
                and self.register_nets[driver[1]][0]:
            seen.add(driver[1])
            driver = self.driver(self.register_nets[driver[1]][0])
        return driver

    def class_ends(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            for end in self.ends(stack.pop()):
                if end[0] == "cell" and end[1] in self.boundary and end[2] == "D" and end[1] not in seen \
                        and self.register_nets[end[1]][1]:
                    seen.add(end[1])
                    stack.append(self.register_nets[end[1]][1])
                else:
                    found.append(end)
        return found

    # Count a net under its driver's unit and the unit that most of its
    # far ends have. A net whose ends are all in its driver's unit counts
    # as that unit with itself, and a flop output that reaches another
    # unit's scan input alone counts as scan.
    def net_class(self, net):
        base = self.root[net]
        if base in self.special:
            return self.special[base]
        driver = self.class_driver(net)
        if driver is None:
            return "undriven"
        source = self.end_label(driver) or "no unit"
        reached = self.class_ends(net)
        votes = collections.Counter(self.end_label(end) or "no unit" for end in reached
                                    if end[2] not in SIDE_PINS)
        others = [label for label in votes if label != source]
        if others:
            far = min(others, key=lambda label: (-votes[label], order_key(label)))
            return " / ".join(sorted([source, far], key=order_key))
        if any(pin == "SCD" and self.end_label((kind, name, pin)) != source for kind, name, pin in reached):
            return "scan"
        return f"{source} / {source}"


# Gcell lines of the global route. Index 0 and the grid's length stand for
# the die's edges, which nothing crosses.
class Grid:
    def __init__(self, design):
        self.design = design
        self.lines = {"x": design.grid_x, "y": design.grid_y}
        self.far = {"x": design.die[2], "y": design.die[3]}

    def size(self, axis):
        return len(self.lines[axis])

    def nearest(self, axis, value):
        lines = self.lines[axis]
        if value <= lines[0]:
            return 0
        if value >= self.far[axis]:
            return len(lines)
        return min(range(1, len(lines)), key=lambda index: abs(lines[index] - value))

    def position(self, axis, index):
        return self.lines[axis][index] if index < len(self.lines[axis]) else self.far[axis]

    def overflow(self):
        columns, rows = self.size("x"), self.size("y")
        over = [[0] * columns for _ in range(rows)]
        for layer_rows in self.design.gcells.values():
            for y, (capacity, usage) in enumerate(layer_rows):
                row = over[y]
                for x in range(columns):
                    if usage[x] > capacity[x]:
                        row[x] += usage[x] - capacity[x]
        return over


def half_maximum(profile):
    # Smooth over three gcells so that one quiet gcell does not end the range
    smooth = [sum(profile[max(0, index - 1):index + 2]) / len(profile[max(0, index - 1):index + 2])
              for index in range(len(profile))]
    peak = max(range(len(smooth)), key=lambda index: smooth[index])
    low = high = peak
    while low > 0 and smooth[low - 1] >= smooth[peak] / 2:
        low -= 1
    while high < len(smooth) - 1 and smooth[high + 1] >= smooth[peak] / 2:
        high += 1
    return low, high


def grown_box(over):
    # Take the columns around the most overflowed column whose overflow is
    # at least half of its own, then the rows of those columns in the same
    # way. The box's edges lie on gcell lines.
    rows, columns = len(over), len(over[0])
    if not any(any(row) for row in over):
        return None
    west, east = half_maximum([sum(over[y][x] for y in range(rows)) for x in range(columns)])
    south, north = half_maximum([sum(over[y][west:east + 1]) for y in range(rows)])
    return west, south, east + 1, north + 1


def count_edge(design, guides, netlist, grid, group, name, axis, index, span):
    # A net crosses a line where one of its guides on a layer that runs
    # across it spans both gcells beside it. Capacity and usage are the
    # router's, of the gcell edges along the line.
    low, high = span
    direction = "HORIZONTAL" if axis == "x" else "VERTICAL"
    layers = [layer for layer, way in design.layers.items() if way == direction]
    inside = 0 < index < grid.size(axis)
    crossing = set()
    wires = collections.Counter()
    for net, items in guides.items() if inside else ():
        for layer, gx1, gy1, gx2, gy2 in items:
            if design.layers[layer] != direction:
                continue
            if axis == "x":
                across, along = gx1 < index <= gx2, range(max(gy1, low), min(gy2, high) + 1)
            else:
                across, along = gy1 < index <= gy2, range(max(gx1, low), min(gx2, high) + 1)
            if across and len(along):
                crossing.add(net)
                for step in along:
                    wires[(layer, step)] += 1
    by_layer = {}
    for layer in layers:
        figures = collections.Counter()
        for step in range(low, high + 1) if inside else ():
            if axis == "x":
                capacity = design.gcells[layer][step][0][index - 1]
                used = design.gcells[layer][step][1][index - 1]
            else:
                capacity = design.gcells[layer][index - 1][0][step]
                used = design.gcells[layer][index - 1][1][step]
            figures["capacity"] += capacity
            figures["usage"] += used
            figures["wires"] += wires[(layer, step)]
            figures["over"] += max(0, used - capacity)
            figures["tracks"] += max(0, capacity - used + wires[(layer, step)])
        by_layer[layer] = figures
    across = "y" if axis == "x" else "x"
    dbu = design.dbu
    where = "{} = {:.1f} um, {} {:.1f} to {:.1f} um".format(
        axis, grid.position(axis, index) / dbu, across, grid.position(across, low) / dbu,
        grid.position(across, high + 1) / dbu)
    total = sum(by_layer.values(), collections.Counter())
    return {"name": name, "group": group, "where": where, "crossing": crossing, "nets": len(crossing),
            "layers": by_layer, "total": total,
            "pairs": collections.Counter(netlist.net_class(net) for net in crossing)}


def box_edges(design, guides, netlist, grid, label, box):
    # Leave out a side on the die's edge, which no net crosses
    west, south, east, north = box
    if west >= east or south >= north:
        fail(f"{label} is narrower than a gcell")
    sides = [count_edge(design, guides, netlist, grid, label, side, axis, index, span)
             for side, axis, index, span in (("west", "x", west, (south, north - 1)),
                                             ("east", "x", east, (south, north - 1)),
                                             ("south", "y", south, (west, east - 1)),
                                             ("north", "y", north, (west, east - 1)))
             if 0 < index < grid.size(axis)]
    crossing = set().union(*(side["crossing"] for side in sides))
    total = sum((side["total"] for side in sides), collections.Counter())
    layers = {}
    for side in sides:
        for layer, figures in side["layers"].items():
            layers[layer] = layers.get(layer, collections.Counter()) + figures
    dbu = design.dbu
    where = "({:.1f}, {:.1f}) to ({:.1f}, {:.1f}) um".format(
        grid.position("x", west) / dbu, grid.position("y", south) / dbu,
        grid.position("x", east) / dbu, grid.position("y", north) / dbu)
    whole = {"name": "all sides", "group": label, "where": where, "crossing": crossing, "nets": len(crossing),
             "layers": layers, "total": total,
             "pairs": collections.Counter(netlist.net_class(net) for net in crossing)}
    return sides + [whole]


def cell_areas(design, kinds, netlist):
    area = collections.defaultdict(collections.Counter)
    count = collections.defaultdict(collections.Counter)
    placed = []
    for name, kind in kinds.items():
        if kind == "partition":
            continue
        cell = design.cells[name]
        master = cell["master"]
        label = netlist.labels.get(name, "no unit")
        if kind == "macro":
            cell_class = "SRAM"
        elif kind == "physical":
            label, cell_class = "physical", "physical"
        elif SCAN_FLOP.match(master):
            cell_class = "scan flops"
        elif FLOP.match(master):
            cell_class = "other flops and latches"
        elif kind == "buffer":
            cell_class = "buffers and inverters"
        else:
            cell_class = "logic"
        area[label][cell_class] += cell["area"]
        count[label][cell_class] += 1
        placed.append((name, master, label, cell_class, cell["x"] / design.dbu, cell["y"] / design.dbu))
    return area, count, placed


def area_row(label):
    if label in SPECIAL:
        return "clock, reset and scan trees"
    if label.startswith("partition "):
        return "partitions' boundary registers"
    if label in AREA_ROWS:
        return label
    return "other"


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_crossings(out_dir, title, results, boxes):
    with open(os.path.join(out_dir, "crossings.tsv"), "w") as out:
        out.write("group\tedge\twhere\tpair\tnets\n")
        for result in results:
            for pair, nets in sorted(result["pairs"].items(), key=lambda item: (-item[1], item[0])):
                out.write(f"{result['group']}\t{result['name']}\t{result['where']}\t{pair}\t{nets}\n")

    # Show the largest pairs of each group of edges and add up the rest
    with open(os.path.join(out_dir, "crossings.rst"), "w") as out:
        out.write(f"Nets of {title} across each edge, by the pair of units that each net joins.\n")
        for group, where in boxes:
            members = [result for result in results if result["group"] == group]
            largest = collections.Counter()
            for result in members:
                for pair, nets in result["pairs"].items():
                    largest[pair] = max(largest[pair], nets)
            ranked = sorted(largest, key=lambda pair: (-largest[pair], order_key(pair.split(" / ")[0]), pair))
            shown, rest = ranked[:RECORD_PAIRS], ranked[RECORD_PAIRS:]
            rows = [[pair] + [f"{result['pairs'].get(pair, 0):,}" for result in members] for pair in shown]
            if rest:
                rows.append([f"{len(rest)} other pairs"]
                            + [f"{sum(result['pairs'].get(pair, 0) for pair in rest):,}" for result in members])
            rows.append(["nets"] + [f"{result['nets']:,}" for result in members])
            rows.append(["tracks for nets"] + [f"{result['total']['tracks']:,}" for result in members])
            rows.append(["tracks over"] + [f"{result['total']['over']:,}" for result in members])
            out.write(f"\n{group[0].upper() + group[1:]}: {where}.\n\n")
            out.write(rst_table(["Units"] + [result["name"] for result in members], rows))


def write_tracks(out_dir, title, results):
    columns = ["capacity", "usage", "wires", "tracks", "over"]
    with open(os.path.join(out_dir, "tracks.tsv"), "w") as out:
        out.write("group\tedge\twhere\tlayer\tnets\t" + "\t".join(columns) + "\n")
        for result in results:
            for layer, figures in list(result["layers"].items()) + [("all", result["total"])]:
                out.write(f"{result['group']}\t{result['name']}\t{result['where']}\t{layer}\t{result['nets']}\t"
                          + "\t".join(str(figures[column]) for column in columns) + "\n")
    rows = []
    for result in results:
        for layer, figures in list(result["layers"].items()) + [("all", result["total"])]:
            rows.append([f"{result['group']} {result['name']}" if layer != "all" else "", layer]
                        + [f"{figures[column]:,}" for column in columns]
                        + [f"{result['nets']:,}" if layer == "all" else ""])
    with open(os.path.join(out_dir, "tracks.rst"), "w") as out:
        out.write(f"The router's tracks across each edge of {title}, by layer. Capacity and usage are the "
                  "router's figures added over the gcell edges along the line. Wires are the guides that "
                  "cross it, and tracks for nets are the capacity less the usage that no guide accounts "
                  "for (the layer adjustment, blockages and wide wires).\n\n")
        out.write(rst_table(["Edge", "Layer", "Capacity", "Usage", "Wires", "Tracks for nets", "Over", "Nets"],
                            rows))


def write_overflow(out_dir, title, design):
    rows = []
    totals = collections.Counter()
    with open(os.path.join(out_dir, "overflow.tsv"), "w") as out:
        out.write("layer\tcapacity\tusage\tover\tedges over\n")
        for layer, layer_rows in design.gcells.items():
            figures = collections.Counter()
            for capacity, usage in layer_rows:
                for cap, used in zip(capacity, usage):
                    figures["capacity"] += cap
                    figures["usage"] += used
                    figures["over"] += max(0, used - cap)
                    figures["edges over"] += used > cap
            totals.update(figures)
            out.write(f"{layer}\t{figures['capacity']}\t{figures['usage']}\t{figures['over']}\t"
                      f"{figures['edges over']}\n")
            rows.append([layer] + [f"{figures[name]:,}" for name in ("capacity", "usage", "over", "edges over")])
    rows.append(["total"] + [f"{totals[name]:,}" for name in ("capacity", "usage", "over", "edges over")])
    with open(os.path.join(out_dir, "overflow.rst"), "w") as out:
        out.write(f"Overflow of the global route of {title}, by layer, over every gcell edge.\n\n")
        out.write(rst_table(["Layer", "Capacity", "Usage", "Tracks over", "Edges over"], rows))
    return totals


def write_areas(out_dir, title, area, count, unlabelled, cells):
    labels = sorted(area, key=order_key)
    columns = CLASSES + ["SRAM", "physical"]
    with open(os.path.join(out_dir, "cell_area.tsv"), "w") as out:
        out.write("unit\t" + "\t".join(f"{name} um2\t{name} cells" for name in columns) + "\n")
        for label in labels:
            out.write(label + "\t" + "\t".join(f"{area[label][name]:.1f}\t{count[label][name]}"
                                               for name in columns) + "\n")
    grouped = collections.defaultdict(collections.Counter)
    for label in labels:
        if label != "physical":
            grouped[area_row(label)].update(area[label])
    rows = []
    totals = collections.Counter()
    for row in AREA_ROWS:
        figures = grouped[row]
        rows.append([row] + [f"{figures[name]:,.0f}" for name in CLASSES]
                    + [f"{sum(figures[name] for name in CLASSES):,.0f}", f"{figures['SRAM']:,.0f}"])
        totals.update(figures)
    rows.append(["total"] + [f"{totals[name]:,.0f}" for name in CLASSES]
                + [f"{sum(totals[name] for name in CLASSES):,.0f}", f"{totals['SRAM']:,.0f}"])
    with open(os.path.join(out_dir, "cell_area.rst"), "w") as out:
        out.write(f"Cell area of {title} by unit (um2). Fill cells, decaps and antenna diodes "
                  f"({area['physical']['physical']:,.0f} um2) are left out. {unlabelled} of {cells} cells "
                  "and buffers were left without a unit and count under other.\n\n")
        out.write(rst_table(["Unit"] + CLASSES + ["cells", "SRAM"], rows))


def parse_box(text, dbu):
    try:
        box = [round(float(value) * dbu) for value in text.split()]
    except ValueError:
        fail(f"box is not four numbers: {text}")
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        fail(f"box is not x1 y1 x2 y2 with x1 < x2 and y1 < y2: {text}")
    return box


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="folder with design.txt and route.guide")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--box", help="fixed box x1 y1 x2 y2 in um, counted beside the grown box")
    parser.add_argument("--partition-master", default="nvc_channel")
    args = parser.parse_args()

    # Read the dump and the guides
    design = read_design(os.path.join(args.dump, "design.txt"))
    print(f"Read {design.name}: {len(design.cells)} cells, {len(design.nets)} nets, "
          f"{len(design.grid_x)} x {len(design.grid_y)} gcells")
    guides = read_guides(os.path.join(args.dump, "route.guide"), design)
    print(f"Read guides of {len(guides)} nets")
    kinds = classify_cells(design, args.partition_master)
    partitions = sorted(name for name, kind in kinds.items() if kind == "partition")
    if not partitions:
        fail(f"no instance of {args.partition_master} in {design.name}")

    # Label the cells
    netlist = Netlist(design, kinds)
    grid = Grid(design)
    dbu = design.dbu
    title = args.title or design.name
    os.makedirs(args.out, exist_ok=True)

    # Place the quarter lines of the die over the strip
    strip = max(design.cells[name]["y"] + design.cells[name]["height"] // 2 for name in partitions)
    south = grid.nearest("y", strip)
    results = []
    for share, name in ((0.25, "W/4"), (0.5, "W/2"), (0.75, "3W/4")):
        x = design.die[0] + share * (design.die[2] - design.die[0])
        results.append(count_edge(design, guides, netlist, grid, "quarter lines", name, "x", grid.nearest("x", x),
                                  (south, grid.size("y") - 1)))

    # Count the edges of the grown box and of the fixed one
    boxes = []
    over = grid.overflow()
    grown = grown_box(over)
    if grown:
        results += box_edges(design, guides, netlist, grid, "grown box", grown)
        boxes.append(("grown box", results[-1]["where"] + ", the columns and then the rows around the most "
                      "overflowed column that overflow by at least half as much"))
    else:
        print("Grown box: no gcell edge overflows")
    if args.box:
        box = parse_box(args.box, dbu)
        fixed = (grid.nearest("x", box[0]), grid.nearest("y", box[1]),
                 grid.nearest("x", box[2]), grid.nearest("y", box[3]))
        results += box_edges(design, guides, netlist, grid, "fixed box", fixed)
        boxes.append(("fixed box", results[-1]["where"] + f", given as {args.box} um"))
    boxes.insert(0, ("quarter lines", "x at W/4, W/2 and 3W/4 of the die, over the strip from the "
                     f"partitions' north edge ({grid.position('y', south) / dbu:.1f} um) up"))
    for result in results:
        total = result["total"]
        print(f"  {result['group'] + ' ' + result['name']:<24} {result['where']:<44} {result['nets']:6,d} nets "
              f"{total['tracks']:6,d} tracks for nets {total['capacity']:6,d} capacity "
              f"{total['usage']:6,d} usage {total['over']:6,d} over")

    # Write the tables
    write_crossings(args.out, title, results, boxes)
    write_tracks(args.out, title, results)
    totals = write_overflow(args.out, title, design)
    print(f"Overflow: {totals['over']:,} tracks on {totals['edges over']:,} gcell edges")
    area, count, placed = cell_areas(design, kinds, netlist)
    write_areas(args.out, title, area, count, len(netlist.unlabelled), len(netlist.cells))
    with open(os.path.join(args.out, "cells.tsv"), "w") as out:
        out.write("cell\tmaster\tunit\tclass\tx um\ty um\n")
        for row in placed:
            out.write("{}\t{}\t{}\t{}\t{:.2f}\t{:.2f}\n".format(*row))
    print(f"Tables: {args.out}/crossings, tracks, overflow and cell_area (.rst, .tsv)")
    print("CROSSING TABLE PASS")


if __name__ == "__main__":
    try:
        main()
    except (KeyError, ValueError, TypeError, IndexError, ZeroDivisionError, AttributeError) as error:
        traceback.print_exc()
        fail(f"stopped on {type(error).__name__}: {error}")
