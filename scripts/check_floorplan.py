#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

SUPPLY_USES = {"POWER", "GROUND"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_EDGE = {"N": "bottom", "FN": "bottom", "S": "top", "FS": "top"}
BUFFERS = ("sg13g2_buf_", "sg13g2_slgcp_")
CLOCK_INPUT = {"sg13g2_slgcp_1": "CLK"}
OUTPUT_PINS = {"X", "Y", "Q", "QN", "GCLK", "L_HI", "L_LO"}
MIN_CHANNEL_UM = 60.0
EAST_COLUMN_CLEARANCE_UM = 40.0
UTILIZATION_TOLERANCE = 0.03
SPARE_SHARE = (0.005, 0.015)
RING_ISLAND_REACH_UM = 100.0
SPARE_NAME = re.compile(r"^spare_(ring|c(\d+)r(\d+)|input\d+|pair\d+|coarse)_(\w+?)_(\d+)$")
TIES = {"tielo": ("sg13g2_tielo", "L_LO"), "tiehi": ("sg13g2_tiehi", "L_HI")}
TREE_BUFFER = re.compile(r"^clk_(trunk_|h)")
SCAN_PATH_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
LISTED_FAULTS = 8


def plain(name):
    return name.replace("\\", "")


def read_settings(paths):
    """The flow's settings, a level's own file after the base's."""
    settings = {}
    for path in paths:
        for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)\((\w+)\)[ \t]+(\{[^}]*\}|\S+)", open(path).read(), re.M):
            group, key, value = match.groups()
            settings[f"{group}.{key}"] = value.strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and ";" not in words):
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_lef_pins(paths):
    """The signal pins of each macro and their directions."""
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = "INPUT"
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in SUPPLY_USES:
                del pins[macro][pin]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins


def expand_ports(words):
    ports = []
    for word in words:
        match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
        if match:
            bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            ports += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
        else:
            ports.append(word)
    return ports


def read_pin_order(path):
    order = []
    for line in open(path):
        if re.match(r"^\s*(#|$)", line):
            continue
        edge, _start, _pitch, *ports = line.split()
        order.append((edge, expand_ports(ports)))
    return order


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = [int(v) for v in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
        xs, ys = points[0::2], points[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, _orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((int(x), int(y), int(count_x), int(step_x)))
        self.components = {}
        for match in re.finditer(r"^\s+- (\S+) (\S+)((?: \+ [^;]*)?) ;", self._section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
            self.components[plain(name)] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else 0,
                "y": int(place.group(3)) if place else 0,
                "orient": place.group(4) if place else "N",
                "halo": tuple(int(v) for v in halo.groups()) if halo else None,
            }
        self.pins = {}
        for block in re.split(r"\n\s+- ", self._section(text, "PINS"))[1:]:
            name = plain(block.split()[0])
            use = re.search(r"\+ USE (\w+)", block)
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.findall(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT",
                "layers": [layer[0] for layer in layers],
                "shapes": self._pin_shapes(layers, place),
            }
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self._section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(v) for v in match.groups()[1:]))
        self.net_of = {}
        self.nets = {}
        self.wire_layers = set()
        for block in re.split(r"\n\s+- ", self._section(text, "NETS"))[1:]:
            name = plain(block.split()[0])
            members = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
            self.nets[name] = [(plain(inst), plain(pin)) for inst, pin in members]
            for inst, pin in self.nets[name]:
                self.net_of[(inst, pin)] = name
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", self._section(text, "SPECIALNETS")))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _pin_shapes(layers, places):
        shapes = []
        for index, (layer, x1, y1, x2, y2) in enumerate(layers):
            px, py, orient = places[min(index, len(places) - 1)] if places else (0, 0, "N")
            px, py = int(px), int(py)
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            if orient in ("S", "FS"):
                y1, y2 = -y2, -y1
            if orient in ("S", "FN"):
                x1, x2 = -x2, -x1
            if orient in ("E", "W", "FE", "FW"):
                x1, y1, x2, y2 = y1, x1, y2, x2
            shapes.append((layer, px + x1, py + y1, px + x2, py + y2))
        return shapes


class Check:
    def __init__(self):
        self.faults = []
        self.passed = []
        self.notes = []

    def require(self, condition, passed, fault):
        if condition:
            self.passed.append(passed)
        else:
            self.faults.append(fault)
        return condition


def macro_boxes(layout, sizes):
    boxes = {}
    for name, component in layout.components.items():
        master = component["master"]
        if not master.startswith("RM_IHPSG13_"):
            continue
        width, height = (v * layout.units for v in sizes[master])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + round(width), component["y"] + round(height))
    return boxes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def macro_channels(layout, boxes, halo):
    """The channels that a macro's pins face across to the next macro of its column, whether that
    macro faces back (a pair at N over FS) or turns its back (the coarse buffer under its column):
    the upper and lower macro and the channel's box in um, a halo off each."""
    units = layout.units
    channels = {}
    for name, box in boxes.items():
        side = PIN_EDGE.get(layout.components[name]["orient"])
        if side is None:
            continue
        column = [(other, other_box) for other, other_box in boxes.items()
                  if other != name and box[0] < other_box[2] and other_box[0] < box[2]]
        if side == "top":
            ahead = [(other_box[1], other) for other, other_box in column if other_box[1] >= box[3]]
            if not ahead:
                continue
            upper, lower = min(ahead)[1], name
        else:
            ahead = [(-other_box[3], other) for other, other_box in column if other_box[3] <= box[1]]
            if not ahead:
                continue
            upper, lower = name, min(ahead)[1]
        top, bottom = boxes[upper], boxes[lower]
        channels[(upper, lower)] = (max(top[0], bottom[0]) / units, bottom[3] / units + halo,
                                    min(top[2], bottom[2]) / units, top[1] / units - halo)
    return channels


def check_utilization(check, layout, sizes, settings):
    core_x1 = min(row[0] for row in layout.rows)
    core_y1 = min(row[1] for row in layout.rows)
    core_x2 = max(row[0] + row[2] * row[3] for row in layout.rows)
    core_y2 = max(row[1] for row in layout.rows) + round(sizes[settings["design.site"]][1] * layout.units)
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1) / layout.units ** 2
    cells = 0.0
    for component in layout.components.values():
        master = component["master"]
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        cells += width * height
    utilization = cells / core_area
    target = float(settings["floorplan.utilization"])
    check.require(abs(target - 0.52) < 1e-9, "utilization target is the specification's 52%",
                  f"settings aim at {100 * target:.1f}% utilization, not 52%")
    check.require(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"utilization {100 * utilization:.1f}% against {100 * target:.0f}%",
                  f"utilization {100 * utilization:.1f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")
    return core_x1, core_y1, core_x2, core_y2


def check_keep_outs(check, layout, boxes, core, settings, east_ports):
    die_x1, die_y1, die_x2, die_y2 = layout.die
    depth = round(float(settings["floorplan.eco_window_depth"]) * layout.units)
    window = (die_x2 - depth, die_y1, die_x2, (die_y1 + die_y2) // 2)
    def in_window(shape):
        return overlaps(shape[1:], window) or (shape[3] >= die_x2 and shape[2] < window[3])

    intruders = [name for name, pin in layout.pins.items() if pin["use"] not in SUPPLY_USES
                 and name not in east_ports and any(in_window(shape) for shape in pin["shapes"])]
    check.require(not intruders, "no signal pin in the ECO window but the east pins of the pin order",
                  f"signal pins in the ECO window on the south half of the east edge: {', '.join(sorted(intruders)[:8])}")
    supplies = sorted({f"{name} at x {shape[1] / layout.units:.2f} um" for name, pin in layout.pins.items()
                       if pin["use"] in SUPPLY_USES for shape in pin["shapes"] if in_window(shape)})
    check.require(not supplies, "no supply pin in the ECO window",
                  f"supply pins in the ECO window on the south half of the east edge: {', '.join(supplies[:4])}")
    blocked = [box for box in layout.blockages if overlaps(box, window)]
    check.require(not blocked, "no placement blockage or halo in the ECO window",
                  f"{len(blocked)} placement blockages or halos reach into the ECO window, such as {blocked[:1]}")
    halos = []
    for name, box in boxes.items():
        halo = layout.components[name]["halo"]
        if halo and overlaps((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]), window):
            halos.append(name)
    check.require(not halos, "no macro halo in the ECO window", f"macro halos in the ECO window: {', '.join(halos)}")
    taps = {name: box for name, box in boxes.items() if "256x32" in layout.components[name]["master"]}
    east = max(box[2] for box in taps.values())
    clearance = (core[2] - east) / layout.units
    check.require(clearance >= EAST_COLUMN_CLEARANCE_UM,
                  f"east tap column {clearance:.1f} um off the core's east edge",
                  f"east tap column only {clearance:.1f} um off the core's east edge, at least {EAST_COLUMN_CLEARANCE_UM:.0f} wanted")


def check_pins(check, layout, order, settings):
    die_x1, die_y1, die_x2, die_y2 = layout.die
    listed = set()
    unplaced = []
    for edge, ports in order:
        places = []
        for port in ports:
            listed.add(port)
            pin = layout.pins.get(port)
            if pin is None or not pin["shapes"]:
                unplaced.append(port)
                continue
            layer, x1, y1, x2, y2 = pin["shapes"][0]
            on_edge = {"south": y1 <= die_y1, "west": x1 <= die_x1,
                       "east": x2 >= die_x2 and y2 <= (die_y1 + die_y2) // 2}.get(edge, False)
            wanted = settings["pins.vertical_layer"] if edge == "south" else settings["pins.horizontal_layer"]
            where = "the southern half of the east edge" if edge == "east" else f"the {edge} edge"
            check.require(on_edge and layer == wanted, f"{port} on {where} on {layer}",
                          f"port {port} is on {layer} at ({x1}, {y1}), not on {where} on {wanted}")
            places.append(x1 if edge == "south" else y1)
        check.require(places == sorted(places), f"pin order kept on the {edge} edge from {ports[0]}",
                      f"pins from {ports[0]} on the {edge} edge are out of the pin order")
    check.require(not unplaced, "every port of the pin order is placed",
                  f"{len(unplaced)} ports of the pin order have no placed pin, such as {', '.join(unplaced[:4])}")
    signals = {name for name, pin in layout.pins.items() if pin["use"] not in SUPPLY_USES}
    missing = sorted(signals - listed)
    check.require(not missing, "every signal port is in the pin order", f"ports outside the pin order: {', '.join(missing)}")
    east = {port for edge, ports in order if edge == "east" for port in ports}
    buses = sorted(name for name in signals - east if re.match(r"^(in|out)_", name) or name in ("clk", "rst_n"))
    wrong = [name for name in buses if not any(shape[2] <= die_y1 for shape in layout.pins[name]["shapes"])]
    check.require(not wrong, "buses, clk and rst_n on the south edge", f"bus pins off the south edge: {', '.join(wrong[:8])}")
    west = sorted(name for name in signals if re.match(r"^(ring|scan)_", name))
    wrong = [name for name in west if not any(shape[1] <= die_x1 for shape in layout.pins[name]["shapes"])]
    check.require(not wrong, "ring and scan pins on the west edge", f"ring or scan pins off the west edge: {', '.join(wrong[:8])}")


def check_macros(check, layout, boxes, arrangement="tap_columns"):
    for name, box in boxes.items():
        orient = layout.components[name]["orient"]
        check.require(orient in PIN_EDGE, f"{name} at {orient}", f"macro {name} at {orient}: only N, FN, S and FS keep its Metal2 pins upright")
    facing = {}
    for name, box in boxes.items():
        side = PIN_EDGE.get(layout.components[name]["orient"])
        if side is None:
            continue
        if side == "bottom":
            ahead = [other for other in boxes.values() if other != box and other[3] <= box[1] and overlaps((box[0], 0, box[2], 1), (other[0], 0, other[2], 1))]
            gap = box[1] - max([other[3] for other in ahead] + [layout.die[1]])
            partner = [other_name for other_name, other in boxes.items() if other in ahead and other[3] == max(o[3] for o in ahead)]
        else:
            ahead = [other for other in boxes.values() if other != box and other[1] >= box[3] and overlaps((box[0], 0, box[2], 1), (other[0], 0, other[2], 1))]
            gap = min([other[1] for other in ahead] + [layout.die[3]]) - box[3]
            partner = [other_name for other_name, other in boxes.items() if other in ahead and other[1] == min(o[1] for o in ahead)]
        gap_um = gap / layout.units
        check.require(gap_um >= MIN_CHANNEL_UM, f"{name} faces a channel of {gap_um:.0f} um",
                      f"macro {name} faces only {gap_um:.1f} um before the next macro or edge")
        facing[name] = partner[0] if partner else None
    pairs = {tuple(sorted((name, other))) for name, other in facing.items()
             if other and facing.get(other) == name}
    for first, second in sorted(pairs):
        orients = {layout.components[first]["orient"], layout.components[second]["orient"]}
        check.require(orients <= {"N", "FN"} | {"S", "FS"} and len({PIN_EDGE[o] for o in orients}) == 2,
                      f"{first} and {second} share a channel",
                      f"{first} and {second} face each other but not as N over FS")
    taps = sum(1 for component in layout.components.values() if "256x32" in component["master"])
    wanted = len(boxes) // 2 if arrangement == "pair_columns" else 2 + taps // 2
    check.require(len(pairs) >= wanted, f"{len(pairs)} macro pairs face shared channels",
                  f"only {len(pairs)} macro pairs share a channel, {wanted} wanted for {taps} tap banks")


def check_pair_columns(check, layout, boxes, taps):
    """The three columns of pairs: input banks 0 to 5 west, input banks 6 and 7 over tap banks 0 and
    1 over the coarse banks in the middle, tap banks 2 to 5 east, each pair around one channel, the
    final sum between the middle and east columns and the DAC registers in the south-east corner."""
    def index_of(pattern):
        found = {}
        for name, box in boxes.items():
            match = re.match(pattern, name)
            if match:
                found[int(match.group(1))] = box
        return found

    inputs = index_of(r"u_input\.g_bank\[(\d+)\]\.")
    banks = index_of(r"u_engine\.g_tap\[(\d+)\]\.")
    coarse = index_of(r"u_coarse\.g_bank\[(\d+)\]\.")
    complete = sorted(inputs) == list(range(8)) and sorted(banks) == list(range(taps)) and sorted(coarse) == [0, 1]
    check.require(complete and len(boxes) == 10 + taps, f"input banks 0 to 7, tap banks 0 to {taps - 1}, coarse banks 0 and 1",
                  f"the SRAMs are input banks {sorted(inputs)}, tap banks {sorted(banks)} and coarse banks {sorted(coarse)}, "
                  f"the level has 0 to 7, 0 to {taps - 1} and 0 to 1")
    if not complete:
        check.faults.append("the macro columns cannot be judged without every SRAM of the level")
        return
    columns = {
        "west": [inputs[index] for index in range(6)],
        "middle": [inputs[6], inputs[7], banks[0], banks[1], coarse[0], coarse[1]],
        "east": [banks[index] for index in range(2, taps)],
    }
    for name, column in columns.items():
        x = {box[0] for box in column}
        tops = [box[3] for box in column]
        check.require(len(x) == 1 and tops == sorted(tops, reverse=True),
                      f"{name} column in one line, in order from the north",
                      f"the {name} column's banks do not stand in one line in order from the north")
    west_edge = max(box[2] for box in columns["west"])
    middle = (min(box[0] for box in columns["middle"]), max(box[2] for box in columns["middle"]))
    east_edge = min(box[0] for box in columns["east"])
    check.require(west_edge < middle[0] and middle[1] < east_edge, "west, middle and east columns from west to east",
                  "the west, middle and east columns are not in order from west to east")
    sums = [component for name, component in layout.components.items() if re.match(r"u_engine\.total_[iq]_q\[", name)]
    inside = [component for component in sums if middle[1] <= component["x"] <= east_edge]
    check.require(sums and len(inside) == len(sums), f"final sum registers between the middle and east columns ({len(sums)})",
                  f"{len(sums) - len(inside)} of {len(sums)} final sum registers outside the channel between the middle and east columns")
    south = min(box[1] for box in columns["east"])
    outputs = [component for name, component in layout.components.items() if name.startswith("u_output.out_data")]
    corner = [component for component in outputs if component["x"] >= east_edge and component["y"] < south]
    check.require(outputs and len(corner) == len(outputs), f"DAC registers in the south-east corner ({len(outputs)})",
                  f"{len(outputs) - len(corner)} of {len(outputs)} DAC registers outside the south-east corner")


def check_columns(check, layout, boxes, taps):
    """The macro columns of the plan at the level's tap count: input banks west, the first half of
    the tap pairs in the west tap column with the coarse buffer under them, the rest in the east
    tap column, the final sum between the columns and the DAC registers in the south-east corner."""
    inputs = [box for name, box in boxes.items() if name.startswith("u_input.g_bank[")]
    coarse = [box for name, box in boxes.items() if name.startswith("u_coarse.")]
    banks = {}
    for name, box in boxes.items():
        match = re.match(r"u_engine\.g_tap\[(\d+)\]\.", name)
        if match:
            banks[int(match.group(1))] = box
    check.require(len(boxes) == 5 + taps, f"{len(boxes)} SRAMs for {taps} taps",
                  f"{len(boxes)} SRAMs placed, the level has {5 + taps}")
    check.require(sorted(banks) == list(range(taps)), f"tap banks 0 to {taps - 1}",
                  f"tap banks {sorted(banks)}, the level has 0 to {taps - 1}")
    if len(inputs) != 4 or len(coarse) != 1 or sorted(banks) != list(range(taps)):
        check.faults.append("the macro columns cannot be judged without every SRAM of the level")
        return
    west_banks = 2 * (((taps + 1) // 2) // 2)
    west = [banks[index] for index in range(west_banks)]
    east = [banks[index] for index in range(west_banks, taps)]
    west_x = {box[0] for box in west}
    east_x = {box[0] for box in east}
    check.require(len(west_x) == 1 and len(east_x) == 1,
                  f"tap banks 0 to {west_banks - 1} in the west column, {west_banks} to {taps - 1} in the east",
                  f"tap banks 0 to {west_banks - 1} and {west_banks} to {taps - 1} do not stand in two columns")
    west_edge = max(box[2] for box in west)
    east_edge = min(box[0] for box in east)
    check.require(max(box[2] for box in inputs) < min(box[0] for box in west) and west_edge < east_edge,
                  "input column, west tap column and east tap column from west to east",
                  "the input, west tap and east tap columns are not in order from west to east")
    box = coarse[0]
    check.require(box[0] >= min(box[0] for box in west) and box[2] <= west_edge and box[3] <= min(b[1] for b in west),
                  "coarse buffer under the west tap column",
                  "the coarse buffer does not stand under the west tap column")
    # The final adder stands between the columns where they hold equal halves of the pairs. With an
    # odd number of pairs it serves the heavier east column from that column's channels.
    sums = [component for name, component in layout.components.items() if re.match(r"u_engine\.total_[iq]_q\[", name)]
    if len(west) == len(east):
        inside = [component for component in sums if west_edge <= component["x"] <= east_edge]
        check.require(sums and len(inside) == len(sums), f"final sum registers between the tap columns ({len(sums)})",
                      f"{len(sums) - len(inside)} of {len(sums)} final sum registers outside the channel between the tap columns")
    else:
        check.passed.append(f"final sum registers not held between the columns, which hold {len(west)} and {len(east)} banks")
    south = min(box[1] for box in east)
    outputs = [component for name, component in layout.components.items() if name.startswith("u_output.out_data")]
    corner = [component for component in outputs if component["x"] >= east_edge and component["y"] < south]
    check.require(outputs and len(corner) == len(outputs), f"DAC registers in the south-east corner ({len(outputs)})",
                  f"{len(outputs) - len(corner)} of {len(outputs)} DAC registers outside the south-east corner")


def clock_root(layout, net, seen=None):
    seen = seen or set()
    if net in seen:
        return None
    seen.add(net)
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            return pin
    for inst, pin in layout.nets.get(net, []):
        component = layout.components.get(inst)
        if component is None:
            continue
        master = component["master"]
        if master.startswith(BUFFERS) and pin in ("X", "GCLK", "Y"):
            source = layout.net_of.get((inst, CLOCK_INPUT.get(master, "A")))
            return clock_root(layout, source, seen) if source else None
    return None


def source_of(layout, net):
    """The port or flop output behind a net, through buffers, delay cells and pairs of inverters."""
    inverted = False
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in layout.nets.get(net, [])
                   if (inst == "PIN" and layout.pins[pin]["direction"] == "INPUT") or (inst != "PIN" and pin in OUTPUT_PINS)]
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        master = layout.components[inst]["master"] if inst != "PIN" else ""
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
            inverted ^= master.startswith("sg13g2_inv_")
            net = layout.net_of.get((inst, "A"))
            continue
        return None if inverted else (inst, pin)
    return None


def check_chains(check, layout, chains_path, settings):
    chains = {}
    current = None
    for line in open(chains_path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = {"clock": words[2], "length": int(words[3]), "in": words[4], "out": words[5], "flops": []}
        elif current is not None:
            chains[current]["flops"].append(plain(words[0]))
    wanted = int(settings["scan.chains"])
    check.require(sorted(chains) == list(range(wanted)), f"{wanted} chains", f"chains {sorted(chains)}, not 0 to {wanted - 1}")
    flops = {name for name, component in layout.components.items() if component["master"].startswith("sg13g2_sdf")}
    chained = [flop for chain in chains.values() for flop in chain["flops"]]
    check.require(len(chained) == len(set(chained)), "no flop in two chains", "a flop appears twice in the chains")
    missing = flops - set(chained)
    check.require(not missing, f"all {len(flops)} scan flops in chains", f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")
    ring_chain = int(settings["scan.ring_chain"])
    for index, chain in sorted(chains.items()):
        members = chain["flops"]
        if not check.require(members and len(members) == chain["length"], f"chain {index} has {len(members)} flops",
                             f"chain {index} lists {len(members)} flops but states {chain['length']}"):
            continue
        links = [source_of(layout, layout.net_of.get((members[0], "SCD"))) == ("PIN", chain["in"])]
        links += [source_of(layout, layout.net_of.get((second, "SCD"))) == (first, "Q") for first, second in zip(members, members[1:])]
        links.append(source_of(layout, layout.net_of.get(("PIN", chain["out"]))) == (members[-1], "Q"))
        broken = links.index(False) if False in links else None
        check.require(broken is None, f"chain {index} is stitched from {chain['in']} to {chain['out']}",
                      f"chain {index} is broken at link {broken} of the layout")
        clocks = {clock_root(layout, layout.net_of.get((flop, "CLK"))) for flop in members}
        wanted_clock = "ring_clk" if index == ring_chain else "clk"
        check.require(clocks == {wanted_clock}, f"chain {index} on {wanted_clock} alone",
                      f"chain {index} mixes or misses its clock: {sorted(str(clock) for clock in clocks)}")
        check.require(not re.search(r"stage_q\[0\]", members[-1]), f"chain {index} ends off a synchronizer's first stage",
                      f"chain {index} ends on the synchronizer first stage {members[-1]}")
    return chains


# SPARE CELLS
def tcl_round(value):
    return math.floor(value + 0.5)


def read_mix(text):
    words = text.split()
    if not words or len(words) % 3:
        return None
    return [(words[index], words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)]


def gap(first, second):
    """How far two boxes stand apart along the axis that separates them most, negative where they overlap."""
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def settle(check, faults, passed):
    if faults:
        check.faults += faults[:LISTED_FAULTS]
        if len(faults) > LISTED_FAULTS:
            check.faults.append(f"... and {len(faults) - LISTED_FAULTS} more like the above")
    else:
        check.passed.append(passed)


def island_size(mix, pins, sizes, settings):
    """An island's width and height in um, its cells and ties packed into rows as the flow packs them."""
    tie_loads = int(settings["floorplan.tie_loads"])
    widest = float(settings["spares.width"])
    low = high = 0
    masters = []
    for _kind, master, count in mix:
        masters += [master] * count
        for pin, direction in pins[master].items():
            if direction != "INPUT" or pin in ("CLK", "SCE", "SCD"):
                continue
            if pin == "RESET_B":
                high += count
            else:
                low += count
    masters += [TIES["tielo"][0]] * -(-low // tie_loads) + [TIES["tiehi"][0]] * -(-high // tie_loads)
    widths = [0.0]
    for master in masters:
        width = sizes[master][0]
        if widths[-1] > 0 and widths[-1] + width > widest:
            widths.append(0.0)
        widths[-1] += width
    return max(widths), len(widths) * sizes[settings["design.site"]][1]


def island_origin(layout, point, size, core, site, keep_outs, clearance):
    """The lower left corner of an island centred on a point, in um, or None where the island would
    come within the clearance of a keep-out or miss a row."""
    units = layout.units
    core_x1, core_y1 = core[0] / units, core[1] / units
    width, height = size
    x1 = core_x1 + tcl_round((point[0] - width / 2 - core_x1) / site[0]) * site[0]
    y1 = core_y1 + tcl_round((point[1] - height / 2 - core_y1) / site[1]) * site[1]
    island = (x1, y1, x1 + width, y1 + height)
    if any(gap(island, box) < clearance for box in keep_outs):
        return None
    for index in range(round(height / site[1])):
        y = tcl_round((y1 + index * site[1]) * units)
        if not any(abs(row[1] - y) <= 1 and row[0] <= tcl_round(x1 * units) and tcl_round((x1 + width) * units) <= row[0] + row[2] * row[3]
                   for row in layout.rows):
            return None
    return x1, y1


def flop_clock(layout, name):
    return clock_root(layout, layout.net_of.get((name, "CLK")))


def off_scan_path(layout, pins, net, seen):
    """The loads of a net, through buffers and delay cells, that are neither scan inputs nor scan-out ports."""
    if net is None or net in seen:
        return []
    seen.add(net)
    strays = []
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if not pin.startswith("scan_out"):
                strays.append(pin)
            continue
        master = layout.components.get(inst, {}).get("master", "")
        if pins[master].get(pin) != "INPUT" or pin == "SCD":
            continue
        if not master.startswith(SCAN_PATH_CELLS):
            strays.append(f"{inst}/{pin}")
            continue
        for output in [other for other, direction in pins[master].items() if direction == "OUTPUT"]:
            strays += off_scan_path(layout, pins, layout.net_of.get((inst, output)), seen)
    return strays


def check_spares(check, layout, sizes, pins, boxes, core, settings, chains, used=()):
    spares = {name: component for name, component in layout.components.items() if name.startswith("spare_")}
    columns = int(settings.get("spares.columns", "-1"))
    if columns == 0:
        check.require(not spares, "no spares to check: the level has spares(columns) 0 and the layout no spare_* cell",
                      f"the level has no spares, but the layout holds {len(spares)} spare_* cells, such as {', '.join(sorted(spares)[:3])}")
        return
    mix = read_mix(settings.get("spares.mix", ""))
    ring_mix = read_mix(settings.get("spares.ring_mix", ""))
    if columns < 0 or mix is None or ring_mix is None or "spares.rows" not in settings:
        check.faults.append("the settings give no spare grid or mix, so the spares cannot be judged")
        return
    if not spares:
        check.faults.append(f"the settings ask for spares on a {columns}x{settings['spares.rows']} grid, but the layout holds no spare_* cell")
        return
    rows = int(settings["spares.rows"])
    clearance = float(settings["spares.clearance"])
    tie_loads = int(settings["floorplan.tie_loads"])
    ring_chain = int(settings["scan.ring_chain"])
    units = layout.units
    site = sizes[settings["design.site"]]
    unknown = sorted({component["master"] for component in spares.values() if component["master"] not in sizes}
                     | {master for _kind, master, _count in mix + ring_mix if master not in sizes})
    if unknown:
        check.faults.append(f"spare masters missing from the LEFs: {', '.join(unknown)}")
        return

    # Islands
    islands = defaultdict(dict)
    misnamed = []
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        island, column, row, kind, index = match.groups()
        islands[island][name] = (kind, int(index))
        if column is not None and not (int(column) < columns and int(row) < rows):
            misnamed.append(name)
    settle(check, [f"spare cell {name} is not named spare_<island>_<kind>_<index> on the {columns}x{rows} grid or the ring"
                   for name in sorted(misnamed)], "every spare cell named for its island, kind and index")

    def cell_box(name):
        component = layout.components[name]
        width, height = sizes[component["master"]]
        return (component["x"] / units, component["y"] / units, component["x"] / units + width, component["y"] / units + height)

    island_box = {}
    for island, cells in islands.items():
        cell_boxes = [cell_box(name) for name in cells]
        island_box[island] = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
                              max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))

    # Keep-outs, as the flow takes them
    die = [value / units for value in layout.die]
    window = (die[2] - float(settings["floorplan.eco_window_depth"]), die[1], die[2], (die[1] + die[3]) / 2)
    halo = float(settings["floorplan.halo"])
    keep_outs = [("the ECO window", window)]
    keep_outs += [(f"the halo of {name}", (box[0] / units - halo, box[1] / units - halo, box[2] / units + halo, box[3] / units + halo))
                  for name, box in boxes.items()]
    keep_outs += [(f"the placement blockage ({box[0] / units:.1f}, {box[1] / units:.1f}) to ({box[2] / units:.1f}, {box[3] / units:.1f}) um",
                   tuple(value / units for value in box)) for box in layout.blockages]

    # Count and share
    cells = [component for component in layout.components.values()
             if not component["master"].startswith(("RM_IHPSG13_", "sg13g2_fill", "sg13g2_decap"))]
    gates = {name for island in islands.values() for name, (kind, _) in island.items() if kind not in TIES}
    share = len(gates) / max(len(cells), 1)
    check.require(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                  f"{len(gates)} spare cells and {len(spares) - len(gates)} spare ties in {len(islands)} islands, "
                  f"{100 * share:.2f}% of {len(cells):,} placed standard cells",
                  f"{len(gates)} spare cells are {100 * share:.2f}% of {len(cells):,} placed standard cells, "
                  f"outside {100 * SPARE_SHARE[0]:.1f}% to {100 * SPARE_SHARE[1]:.1f}%")

    # Mix
    faults = []
    for island in sorted(islands):
        wanted = {kind: (master, count) for kind, master, count in (ring_mix + mix if island == "ring" else mix)}
        wanted.update({kind: (master, None) for kind, (master, _pin) in TIES.items()})
        held = defaultdict(list)
        for name, (kind, index) in islands[island].items():
            held[kind].append((index, layout.components[name]["master"], name))
        problems = []
        for kind, (master, count) in wanted.items():
            found = sorted(held.get(kind, []))
            if not found and count:
                problems.append(f"no {kind} ({master})")
            elif count and [index for index, *_ in found] != list(range(count)):
                problems.append(f"{len(found)} {kind} where {count} are wanted")
            problems += [f"{name} on {other}, not {master}" for _index, other, name in found if other != master]
        problems += [f"{len(held[kind])} {kind}, which the mix does not list" for kind in sorted(set(held) - set(wanted))]
        if problems:
            faults.append(f"island {island} does not hold its mix: {', '.join(problems)}")
    settle(check, faults, f"every island holds its mix of the settings ({sum(count for *_, count in mix)} spares, "
                          f"{sum(count for *_, count in ring_mix)} more in the ring's)")

    # Keep-outs
    faults = []
    for island, box in sorted(island_box.items()):
        for what, keep_out in keep_outs:
            if gap(box, keep_out) < clearance:
                faults.append(f"island {island} comes within {clearance:g} um of {what}")
    settle(check, faults, f"every island {clearance:g} um clear of the macro halos, placement blockages and the ECO window")

    # Grid
    def on_site(name):
        x, y = layout.components[name]["x"], layout.components[name]["y"]
        return any(row[1] == y and row[0] <= x < row[0] + row[2] * row[3] and (x - row[0]) % row[3] == 0 for row in layout.rows)

    faults = []
    for island in sorted(islands):
        off = [name for name in islands[island] if not on_site(name)]
        if off:
            faults.append(f"island {island} has cells off the rows or the site grid, such as {sorted(off)[0]}")
    width = (core[2] - core[0]) / units / columns
    height = (core[3] - core[1]) / units / rows
    grid_size = island_size(mix, pins, sizes, settings)
    clear_of = [box for _what, box in keep_outs] + ([island_box["ring"]] if "ring" in island_box else [])
    clear = 0
    for row in range(rows):
        for column in range(columns):
            island = f"c{column}r{row}"
            point = (core[0] / units + (column + 0.5) * width, core[1] / units + (row + 0.5) * height)
            box = island_box.get(island)
            if box is None:
                if island_origin(layout, point, grid_size, core, site, clear_of, clearance) is not None:
                    clear += 1
                    faults.append(f"grid point {island} at ({point[0]:.1f}, {point[1]:.1f}) um is clear of the keep-outs, but holds no island")
                continue
            clear += 1
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if abs(centre[0] - point[0]) > (box[2] - box[0]) / 2 or abs(centre[1] - point[1]) > (box[3] - box[1]) / 2:
                faults.append(f"island {island} is centred at ({centre[0]:.1f}, {centre[1]:.1f}) um, more than half an island "
                              f"from its grid point ({point[0]:.1f}, {point[1]:.1f})")
    grid_islands = sum(1 for island in islands if re.match(r"^c\d+r\d+$", island))
    settle(check, faults, f"{grid_islands} islands centred on {clear} clear grid points of {columns * rows}, "
                          f"on the rows and site grid")

    # Channels
    every_channel = settings.get("spares.every_channel")
    channels = macro_channels(layout, boxes, halo)
    held_boxes = [box for island, box in island_box.items() if island != "ring"]
    empty = [(upper, lower, box) for (upper, lower), box in sorted(channels.items(), key=lambda item: (item[1][0], -item[1][1]))
             if not any(overlaps(box, island) for island in held_boxes)]

    def channel(upper, lower, box):
        return (f"{upper} at {layout.components[upper]['orient']} over {lower} at {layout.components[lower]['orient']}, "
                f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um")

    if every_channel not in ("0", "1"):
        check.faults.append(f"the settings give spares(every_channel) as {every_channel or 'nothing'}, not 0 or 1, "
                            f"so the macro channels cannot be judged")
    elif every_channel == "1" and not channels:
        check.faults.append("the settings ask for an island in every macro channel, but the layout has no two macros "
                            "of a column with pins facing across a gap")
    elif every_channel == "1":
        settle(check, [f"the channel of {channel(*item)}, holds no spare island" for item in empty],
               f"every macro channel ({len(channels)}) holds a spare island")
    elif empty:
        check.notes.append(f"{len(empty)} of {len(channels)} macro channels hold no spare island, which the level does not "
                           f"ask for (spares(every_channel) 0): {'; '.join(channel(*item) for item in empty)}")
    else:
        check.notes.append(f"every macro channel ({len(channels)}) holds a spare island, though the level does not ask for it "
                           f"(spares(every_channel) 0)")

    # Ring island
    ring_registers = [name for name, component in layout.components.items()
                      if not name.startswith("spare_") and "CLK" in pins[component["master"]] and "Q" in pins[component["master"]]
                      and flop_clock(layout, name) == "ring_clk"]
    if "ring" not in island_box:
        check.faults.append("the layout has no ring island")
    elif not ring_registers:
        check.faults.append("no ring_clk register to hold the ring island to")
    else:
        box = island_box["ring"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distance, nearest = min((math.dist(centre, ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)), name)
                                for name in ring_registers for b in [cell_box(name)])
        check.require(distance <= RING_ISLAND_REACH_UM,
                      f"ring island {distance:.1f} um from {nearest}, the nearest of {len(ring_registers)} ring_clk registers",
                      f"ring island {distance:.1f} um from {nearest}, the nearest ring_clk register, more than {RING_ISLAND_REACH_UM:.0f} um")

    # Clock tree buffers
    tree = {name: component for name, component in layout.components.items() if TREE_BUFFER.match(name)}
    if not tree:
        check.passed.append("no clock tree yet (no clk_trunk_* or clk_h* buffer), so the islands are held to its buffers in the routed layout")
    elif island_box:
        faults = []
        nearest = math.inf
        for name in sorted(tree):
            for island, box in sorted(island_box.items()):
                distance = gap(cell_box(name), box)
                nearest = min(nearest, distance)
                if distance < clearance:
                    faults.append(f"tree buffer {name} stands {max(distance, 0):.1f} um from island {island}, within {clearance:g} um")
        settle(check, faults, f"the {len(tree)} trunk and H-tree buffers at least {nearest:.1f} um from every island")

    # Ties
    faults = []
    inputs = 0
    for island in sorted(islands):
        for name, (kind, _index) in sorted(islands[island].items()):
            master = layout.components[name]["master"]
            if kind in TIES:
                net = layout.net_of.get((name, TIES[kind][1]))
                loads = [member for member in layout.nets.get(net, []) if member != (name, TIES[kind][1])]
                if len(loads) > tie_loads:
                    faults.append(f"tie {name} drives {len(loads)} loads, more than {tie_loads}")
                strangers = [f"{inst}/{pin}" for inst, pin in loads if not inst.startswith(f"spare_{island}_")]
                if strangers:
                    faults.append(f"tie {name} drives {strangers[0]}, which is not a spare of island {island}")
                continue
            if name in used:
                continue
            for pin, direction in sorted(pins[master].items()):
                if direction != "INPUT" or pin in ("CLK", "SCE", "SCD"):
                    continue
                inputs += 1
                level = "tiehi" if pin == "RESET_B" else "tielo"
                net = layout.net_of.get((name, pin))
                drivers = [(inst, other) for inst, other in layout.nets.get(net, []) if inst == "PIN"
                           or pins[layout.components.get(inst, {}).get("master")].get(other) == "OUTPUT"]
                wanted = re.compile(rf"^spare_{island}_{level}_\d+$")
                if net is None:
                    faults.append(f"spare input {name}/{pin} is unconnected, not tied {'high' if level == 'tiehi' else 'low'}")
                elif len(drivers) != 1 or not wanted.match(drivers[0][0]) or drivers[0][1] != TIES[level][1]:
                    driver = "/".join(drivers[0]) if drivers else "nothing"
                    faults.append(f"spare input {name}/{pin} is driven by {driver} on net {net}, not by a {level} cell of island {island}")
    settle(check, faults, f"all {inputs} spare inputs tied through their islands' own ties, reset high and the rest low, "
                          f"at most {tie_loads} loads a tie")

    # Open outputs
    faults = []
    for island in sorted(islands):
        for name, (kind, _index) in sorted(islands[island].items()):
            master = layout.components[name]["master"]
            if kind in TIES or name in used:
                continue
            for pin, direction in sorted(pins[master].items()):
                if direction != "OUTPUT":
                    continue
                net = layout.net_of.get((name, pin))
                loads = [f"{inst}/{other}" for inst, other in layout.nets.get(net, []) if (inst, other) != (name, pin)]
                if "CLK" in pins[master] and pin == "Q":
                    strays = off_scan_path(layout, pins, net, set())
                    if strays:
                        faults.append(f"spare flop output {name}/Q drives {', '.join(strays[:3])}, off the scan path")
                elif loads:
                    faults.append(f"spare output {name}/{pin} drives {', '.join(loads[:3])} and must be open")
    settle(check, faults, "spare gate outputs open, spare flop outputs on the scan path alone")
    if used:
        spares = {name for island in islands.values() for name in island}
        missing = sorted(set(used) - spares)
        settle(check, [f"the metal plan uses {', '.join(missing[:3])}, which the layout has as no spare"] if missing else [],
               f"{len(used)} spares wired by the metal revision, left out of the tie and open-output rules")

    # Clocks and chains
    chained = {flop: index for index, chain in chains.items() for flop in chain["flops"]}
    ring_kinds = {kind for kind, *_ in ring_mix}
    faults = []
    unchained = []
    flops = 0
    for island in sorted(islands):
        for name, (kind, _index) in sorted(islands[island].items()):
            if "CLK" not in pins[layout.components[name]["master"]]:
                continue
            flops += 1
            wanted = "ring_clk" if kind in ring_kinds else "clk"
            clock = flop_clock(layout, name)
            if clock != wanted:
                faults.append(f"spare flop {name} is clocked from {clock or 'no port'}, not from {wanted}")
            if source_of(layout, layout.net_of.get((name, "SCE"))) != ("PIN", "scan_en"):
                faults.append(f"spare flop {name} has SCE off scan_en")
            if name not in chained:
                unchained.append(name)
            elif kind in ring_kinds and chained[name] != ring_chain:
                faults.append(f"spare ring flop {name} is in chain {chained[name]}, not in the ring chain {ring_chain}")
            elif kind not in ring_kinds and chained[name] == ring_chain:
                faults.append(f"spare flop {name} of clk is in the ring chain {ring_chain}")
    settle(check, faults, f"all {flops} spare flops on their clock trees, clk and the ring's on ring_clk, SCE on scan_en")
    settle(check, [f"{len(unchained)} spare flops in no chain, such as {', '.join(unchained[:3])}"] if unchained else [],
           f"all {flops} spare flops in the chains, the ring's in chain {ring_chain}")


def check_layers(check, layout, settings):
    top = settings["routing.signal_layers"].split("-")[-1]
    check.require(top in SIGNAL_LAYERS, f"signals routed up to {top}", f"the flow routes signals up to {top}, above Metal5")
    high = sorted(layer for layer in layout.wire_layers if layer not in SIGNAL_LAYERS)
    check.require(not high, "signal wires on Metal5 and below", f"signal wires on {', '.join(high)}")
    pins = sorted(name for name, pin in layout.pins.items() if pin["use"] not in SUPPLY_USES
                  and any(layer not in SIGNAL_LAYERS for layer in pin["layers"]))
    check.require(not pins, "signal pins on Metal5 and below", f"signal pins above Metal5: {', '.join(pins[:8])}")
    top_metal2 = "TopMetal2" in layout.special_layers or any("TopMetal2" in pin["layers"] for pin in layout.pins.values())
    check.require(not top_metal2, "nothing on TopMetal2", "the layout uses TopMetal2, which belongs to the top level")
    supplies = sorted({layer for pin in layout.pins.values() if pin["use"] in SUPPLY_USES for layer in pin["layers"]})
    check.require(supplies == [settings["pdn.strap_layer"]], f"supply pins on {', '.join(supplies)}",
                  f"supply pins on {', '.join(supplies) or 'no layer'}, not on {settings['pdn.strap_layer']} alone")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF with stitched chains")
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--settings", action="append", help="the flow's settings, then a level's own")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--taps", type=int, help="the level's tap count, to which the macro columns are held")
    parser.add_argument("--verbose", action="store_true", help="list the checks that passed too")
    parser.add_argument("--used-spares", help="plan of a metal revision, whose wired spares are not held to the tie and open-output rules")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    settings = read_settings(arguments.settings or ["flow/settings.tcl"])
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef") for master in settings["design.sram_masters"].split()]
    sizes = read_lef_sizes(lefs)
    layout = Def(arguments.def_path)
    boxes = macro_boxes(layout, sizes)

    check = Check()
    order = read_pin_order(arguments.pin_order)
    east_ports = {port for edge, ports in order if edge == "east" for port in ports}
    core = check_utilization(check, layout, sizes, settings)
    check_keep_outs(check, layout, boxes, core, settings, east_ports)
    check_pins(check, layout, order, settings)
    arrangement = settings.get("floorplan.arrangement", "tap_columns")
    check_macros(check, layout, boxes, arrangement)
    if arguments.taps is not None and arrangement == "pair_columns":
        check_pair_columns(check, layout, boxes, arguments.taps)
    elif arguments.taps is not None:
        check_columns(check, layout, boxes, arguments.taps)
    chains = check_chains(check, layout, arguments.chains, settings)
    check_layers(check, layout, settings)
    used = ()
    if arguments.used_spares:
        used = {plain(role["cell"]) for role in json.load(open(arguments.used_spares))["roles"].values()}
    check_spares(check, layout, sizes, read_lef_pins(lefs), boxes, core, settings, chains, used)

    if arguments.verbose:
        for line in check.passed:
            print(f"ok    {line}")
    for line in check.notes:
        print(f"note  {line}")
    for line in check.faults:
        print(f"FAIL  {line}")
    print(f"{len(check.passed)} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
