#!/usr/bin/env python3
import argparse
import csv
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict

FONT = "DejaVu-Sans"
BOLD_FONT = "DejaVu-Sans-Bold"
PALETTE_COLOURS = 32
NEUTRAL = "#b9b9b9"

# UNITS
# Cell names start with the path of the module that they serve.
UNITS = [
    ("input buffer", "u_input.", "#1f77b4"),
    ("scheduler", "u_scheduler.", "#ff7f0e"),
    ("IDFT", "u_idft.", "#2ca02c"),
    ("engine taps", "u_engine.", "#d62728"),
    ("final adder", "u_engine.", "#7b3fbf"),
    ("coarse buffer", "u_coarse.", "#8c564b"),
    ("output stage", "u_output.", "#e05fb8"),
    ("ring", "u_ring.", "#17becf"),
]
LEGEND_PATHS = {
    "engine taps": "u_engine.g_tap[*], g_pair[*] and the rest of u_engine",
    "final adder": "u_engine.total_*, result_* and the logic in front of them",
}
OTHER = "clock tree, repair and hold buffers, ties, port buffers, resets and top level"

# The final adder has no instance of its own in the engine. It is the final sum and the rounding:
# the total and result registers, their clock gates, and the unnamed engine logic in front of
# those registers.
FINAL_ADDER = re.compile(r"^u_engine\.(total_|result_|u_total_gate\.|u_result_gate\.)")
ENGINE_LOGIC = re.compile(r"^u_engine\._\d+_$")
STOPS = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dlhq|dlhrq?|dllrq?|s?lgcp|tiehi|tielo)(_\d+)?$")
FILL = re.compile(r"^sg13g2_fill_\d+$")

# SRAM labels as the floorplan names them
MACRO_LABELS = [
    (re.compile(r"^u_input\.g_bank\[(\d+)\]\."), "IB{}"),
    (re.compile(r"^u_engine\.g_tap\[(\d+)\]\."), "T{}"),
    (re.compile(r"^u_coarse\.g_bank\[(\d+)\]\."), "CB{}"),
    (re.compile(r"^u_coarse\."), "CB"),
]

# CONGESTION SCALE
# Demand over capacity in steps of 10%, from pale to dark, with overflow in blue
STEPS = ["#fffde6", "#fff1a8", "#ffdd7a", "#fec35a", "#fda343", "#f77f33", "#e85527", "#cc2a1e",
         "#a3101c", "#6e0012"]
OVERFLOW = "#1f3cff"
NO_TRACKS = "#cfcfcf"

# SPARE MAP
SPARE = re.compile(r"^spare_(ring|c\d+r\d+|input\d+|pair\d+|coarse)_(\w+?)_\d+$")
SPARE_COLOUR = "#e0301e"
SPARE_TIE_COLOUR = "#7a1016"
ISLAND_COLOUR = "#b8000a"
TREE_BUFFER = re.compile(r"^clk_(trunk_|h)")
TREE_COLOUR = "#1f3cff"
CELL_COLOUR = "#d9d9d9"


def plain(name):
    return name.replace("\\", "")


# READERS
def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, outputs, blocks


def read_def(path, with_nets):
    design = {"components": {}, "nets": [], "rows": []}
    section = None
    statement = ""
    net = None
    component = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS" and with_nets:
                section = "nets"
        elif words[0] == "END":
            section = None
        elif section == "components":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = component.match(statement.strip())
                if not match:
                    raise ValueError(f"unplaced or unread component: {statement.strip()[:120]}")
                name, master, x, y, orient = match.groups()
                design["components"][plain(name)] = (master, int(x), int(y), orient)
                statement = ""
        elif section == "nets":
            if words[0] == "-":
                net = []
                design["nets"].append(net)
                words = words[2:]
            elif words[0] in ("+", "NEW", ";"):
                net = None
            if net is not None:
                text = " ".join(words)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    net.append((plain(inst), pin))
                if text.endswith(";"):
                    net = None
    if "die" not in design or not design["components"]:
        raise ValueError(f"{path}: no die area or no components")
    return design


def box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return x, y, x + round(width * dbu), y + round(height * dbu)


def macro_label(name):
    for pattern, text in MACRO_LABELS:
        match = pattern.match(name)
        if match:
            return text.format(*match.groups()), name[:match.end() - 1]
    return name, ""


# DRAWING
class Canvas:
    def __init__(self, design, width, top, bottom):
        self.design = design
        die = design["die"]
        self.margin = 20
        self.scale = (width - 2 * self.margin) / (die[2] - die[0])
        self.top = top
        self.width = width
        self.die_height = round((die[3] - die[1]) * self.scale)
        self.height = top + self.die_height + bottom
        self.lines = [f"viewbox 0 0 {self.width} {self.height}",
                      f"fill white rectangle 0,0 {self.width},{self.height}"]

    def point(self, x, y):
        die = self.design["die"]
        return self.margin + (x - die[0]) * self.scale, self.top + (die[3] - y) * self.scale

    def rectangles(self, colour, boxes, stroke="none", stroke_width=0):
        fill = "none" if colour is None else colour
        self.lines.append(f"push graphic-context fill {fill} stroke {stroke} stroke-width {stroke_width}")
        for x0, y0, x1, y1 in boxes:
            left, upper = self.point(x0, y1)
            right, lower = self.point(x1, y0)
            self.lines.append(f"rectangle {left:.2f},{upper:.2f} {right:.2f},{lower:.2f}")
        self.lines.append("pop graphic-context")

    def text(self, x, y, text, size=14, bold=False, anchor="start", colour="black"):
        text = text.replace("\\", "\\\\").replace("'", "\\'")
        self.lines.append(f"push graphic-context font {BOLD_FONT if bold else FONT} font-size {size} "
                          f"fill {colour} stroke none text-anchor {anchor} text {x:.1f},{y:.1f} '{text}' "
                          f"pop graphic-context")

    def swatch(self, x, y, colour, size=16):
        self.lines.append(f"push graphic-context fill {colour} stroke #444444 stroke-width 1 "
                          f"rectangle {x},{y} {x + size},{y + size} pop graphic-context")

    def outline_die(self):
        self.rectangles(None, [self.design["die"]], stroke="black", stroke_width=1)

    def outline_macros(self, sizes, blocks, fill, stroke_width, label_size):
        names = [name for name, (master, *_) in self.design["components"].items() if master in blocks]
        boxes = [box(self.design, sizes, name) for name in names]
        self.rectangles(fill, boxes, stroke="#202020", stroke_width=stroke_width)
        for name, (x0, y0, x1, y1) in zip(names, boxes):
            short, path = macro_label(name)
            centre_x, centre_y = self.point((x0 + x1) / 2, (y0 + y1) / 2)
            self.text(centre_x, centre_y, short, size=label_size, bold=True, anchor="middle")
            self.text(centre_x, centre_y + 0.9 * label_size, f"{path}  {self.design['components'][name][0]}",
                      size=round(0.55 * label_size), anchor="middle", colour="#303030")
        return len(names)

    def save(self, mvg_path, png_path):
        with open(mvg_path, "w") as mvg:
            mvg.write("\n".join(self.lines) + "\n")
        subprocess.run(["convert", f"mvg:{mvg_path}", "-colors", str(PALETTE_COLOURS), f"PNG8:{png_path}"], check=True)


# UNIT MAP
def final_adder_cone(design, outputs, blocks):
    pins = defaultdict(list)
    net_of = {}
    inst_pins = defaultdict(list)
    for index, net in enumerate(design["nets"]):
        for inst, pin in net:
            net_of[(inst, pin)] = index
            pins[index].append((inst, pin))
            inst_pins[inst].append(pin)
    components = design["components"]
    seeds = [name for name in components if FINAL_ADDER.match(name) and (name, "D") in net_of]
    found = set()
    queue = [(name, "D") for name in seeds]
    while queue:
        index = net_of.get(queue.pop())
        if index is None:
            continue
        for inst, pin in pins[index]:
            if inst == "PIN" or inst in found or inst not in components:
                continue
            master = components[inst][0]
            if pin not in outputs[master] or master in blocks or STOPS.match(master):
                continue
            found.add(inst)
            queue += [(inst, other) for other in inst_pins[inst] if other not in outputs[master]]
    return seeds, {name for name in found if ENGINE_LOGIC.match(name)}


def unit_of(name, adder):
    if FINAL_ADDER.match(name) or name in adder:
        return "final adder"
    for unit, prefix, _ in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def draw_units(arguments):
    sizes, outputs, blocks = read_lef(arguments.lef)
    design = read_def(arguments.def_file, with_nets=True)
    faults = []
    unknown = sorted({master for master, *_ in design["components"].values() if master not in sizes})
    if unknown:
        faults.append(f"masters missing from the LEFs: {', '.join(unknown)}")
        return report(faults)

    seeds, adder = final_adder_cone(design, outputs, blocks)
    groups = defaultdict(list)
    counts = Counter()
    areas = Counter()
    for name, (master, *_) in design["components"].items():
        if master in blocks or FILL.match(master):
            continue
        unit = unit_of(name, adder) or "other"
        groups[unit].append(box(design, sizes, name))
        counts[unit] += 1
        areas[unit] += sizes[master][0] * sizes[master][1]

    print(f"{'unit':14} {'cells':>7} {'area um2':>10}")
    for unit in [unit for unit, *_ in UNITS] + ["other"]:
        print(f"{unit:14} {counts[unit]:7d} {areas[unit]:10.0f}")
        if unit != "other" and counts[unit] == 0:
            faults.append(f"no cells of the {unit}")
    cells = sum(counts.values())
    print(f"{'all':14} {cells:7d} {sum(areas.values()):10.0f}")
    named = sum(1 for name in design["components"] if FINAL_ADDER.match(name))
    print(f"final adder: {named} registers and clock gates by name, {len(adder)} engine cells in front of "
          f"{len(seeds)} of those registers")
    if faults:
        return report(faults)

    canvas = Canvas(design, arguments.width, top=44, bottom=118)
    die = design["die"]
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    core = (min(row[0] for row in rows), heights[0], max(row[0] + row[2] * row[3] for row in rows),
            2 * heights[-1] - heights[-2]) if len(heights) > 1 else die
    canvas.rectangles("#f7f7f7", [core], stroke="#9a9a9a", stroke_width=1)
    canvas.rectangles(NEUTRAL, groups["other"])
    for unit, _, colour in UNITS:
        canvas.rectangles(colour, groups[unit])
    macros = canvas.outline_macros(sizes, blocks, "#fdfdfd", 2, 22)
    canvas.outline_die()
    canvas.text(canvas.margin, 28, f"{design.get('name', 'woad_sfb')}, {arguments.state}: standard cells by unit "
                f"({cells:,} cells without fill), {macros} SRAMs outlined", size=18, bold=True)

    entries = [(f"{unit} ({LEGEND_PATHS.get(unit, prefix.rstrip('.'))})", colour, counts[unit])
               for unit, prefix, colour in UNITS] + [(OTHER, NEUTRAL, counts["other"])]
    column_width = (canvas.width - 2 * canvas.margin) / 3
    legend_top = canvas.top + canvas.die_height + 16
    for index, (label, colour, count) in enumerate(entries):
        x = canvas.margin + (index % 3) * column_width
        y = legend_top + (index // 3) * 32
        canvas.swatch(x, y, colour, 18)
        canvas.text(x + 26, y + 15, f"{label}: {count:,}", size=15)
    canvas.save(arguments.out + ".mvg", arguments.out)
    return 0


# CONGESTION MAP
def read_congestion(path):
    columns = ["layer", "direction", "x0", "y0", "x1", "y1", "capacity", "blocked", "used"]
    cells = defaultdict(lambda: {"horizontal": [0, 0], "vertical": [0, 0]})
    layers = defaultdict(lambda: [0, 0])
    clamped = Counter()
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise ValueError(f"{path}: header is {header}, not {columns}")
        for number, words in enumerate(reader, start=2):
            if len(words) != len(columns) or words[1] not in ("horizontal", "vertical"):
                raise ValueError(f"{path} line {number}: cannot read {words}")
            x0, y0, x1, y1 = (float(word) for word in words[2:6])
            capacity, blocked, used = (int(word) for word in words[6:9])
            if used < blocked:
                clamped[words[0]] += 1
            free = capacity - blocked
            demand = max(used - blocked, 0)
            cells[(x0, y0, x1, y1)][words[1]][0] += free
            cells[(x0, y0, x1, y1)][words[1]][1] += demand
            layers[words[0]][0] += free
            layers[words[0]][1] += demand
    if not cells:
        raise ValueError(f"{path}: no gcells")
    return cells, layers, clamped


def ratio_of(directions):
    ratios = []
    for free, demand in directions.values():
        if free > 0:
            ratios.append(demand / free)
        elif demand > 0:
            ratios.append(math.inf)
    return max(ratios) if ratios else None


# CHANNELS
# A pair's channel lies between two macros of one column that face each other across more than
# the gap of two pairs back to back, and a column channel between two columns over the whole
# height. Each gets the gcells whose centre lies inside it.
PAIR_GAP_UM = 40.0


def channel_congestion(design, sizes, cells):
    dbu = design["dbu"]
    macros = []
    for name, (master, *_rest) in design["components"].items():
        if master in sizes and master.startswith("RM_"):
            outline = tuple(value / dbu for value in box(design, sizes, name))
            macros.append((outline, macro_label(name)[0]))
    columns = defaultdict(list)
    for outline, label in macros:
        columns[round(outline[0])].append((outline, label))
    channels = []
    for _, members in sorted(columns.items()):
        members.sort(key=lambda item: -item[0][1])
        for (upper, upper_label), (lower, lower_label) in zip(members, members[1:]):
            if upper[1] - lower[3] > PAIR_GAP_UM:
                channels.append((f"{upper_label}/{lower_label}", (upper[0], lower[3], upper[2], upper[1])))
    edges = sorted((min(outline[0] for outline, _ in members), max(outline[2] for outline, _ in members))
                   for members in columns.values())
    die_height = max(key[3] for key in cells)
    for (_, west_edge), (east_edge, _) in zip(edges, edges[1:]):
        if east_edge > west_edge:
            channels.append((f"between columns at x = {west_edge:.0f} to {east_edge:.0f} um",
                             (west_edge, 0.0, east_edge, die_height)))
    lines = []
    for name, (x0, y0, x1, y1) in channels:
        free = demand = over = count = 0
        for key, directions in cells.items():
            centre_x, centre_y = (key[0] + key[2]) / 2, (key[1] + key[3]) / 2
            if not (x0 <= centre_x <= x1 and y0 <= centre_y <= y1):
                continue
            count += 1
            for cell_free, cell_demand in directions.values():
                free += cell_free
                demand += cell_demand
            ratio = ratio_of(directions)
            if ratio is not None and ratio > 1.0:
                over += 1
        lines.append(f"CHANNEL {name:44} {count:5d} gcells, demand {100.0 * demand / max(free, 1):5.1f}%, "
                     f"{over} over capacity")
    return lines


def draw_congestion(arguments):
    sizes, _, blocks = read_lef(arguments.lef)
    design = read_def(arguments.def_file, with_nets=False)
    cells, layers, clamped = read_congestion(arguments.table)
    dbu = design["dbu"]

    for layer, (free, demand) in sorted(layers.items()):
        print(f"{layer:7} free {free:8d} tracks, demand {demand:7d} tracks, {100.0 * demand / max(free, 1):5.1f}%"
              f"{f', {clamped[layer]} gcells used fewer tracks than with no nets' if clamped[layer] else ''}")
    groups = defaultdict(list)
    ratios = {}
    for key, directions in cells.items():
        ratio = ratio_of(directions)
        ratios[key] = ratio
        if ratio is None:
            colour = NO_TRACKS
        elif ratio > 1.0:
            colour = OVERFLOW
        else:
            colour = STEPS[min(int(ratio * 10), 9)]
        groups[colour].append(tuple(round(value * dbu) for value in key))
    known = [ratio for ratio in ratios.values() if ratio is not None]
    worst = max((item for item in ratios.items() if item[1] is not None), key=lambda item: item[1])
    print(f"{len(cells)} gcells, {len(known)} with tracks: {sum(r > 0.9 for r in known)} above 90%, "
          f"{sum(r > 1.0 for r in known)} above 100%; the tightest is {100 * worst[1]:.0f}% at "
          f"({worst[0][0]:.1f}, {worst[0][1]:.1f}) to ({worst[0][2]:.1f}, {worst[0][3]:.1f}) um")

    for line in channel_congestion(design, sizes, cells):
        print(line)

    canvas = Canvas(design, arguments.width, top=44, bottom=96)
    for colour, boxes in groups.items():
        canvas.rectangles(colour, boxes)
    canvas.outline_macros(sizes, blocks, None, 1, 18)
    canvas.outline_die()
    gcell = next(iter(cells))
    canvas.text(canvas.margin, 28, f"{design.get('name', 'woad_sfb')}, {arguments.state}: global-route demand over capacity "
                f"per {gcell[2] - gcell[0]:.1f} um gcell, Metal2 to Metal5, the tighter direction", size=18, bold=True)

    legend_top = canvas.top + canvas.die_height + 18
    x = canvas.margin
    canvas.text(x, legend_top + 15, "demand / capacity:", size=15)
    x += 150
    steps = [(colour, f"{10 * index}-{10 * index + 10}%") for index, colour in enumerate(STEPS)]
    for colour, label in steps + [(OVERFLOW, "over 100%"), (NO_TRACKS, "no free tracks")]:
        canvas.swatch(x, legend_top, colour, 18)
        canvas.text(x + 24, legend_top + 15, label, size=14)
        x += 92 if "%" in label and "over" not in label else 124
    canvas.text(canvas.margin, legend_top + 48,
                "Capacity is the tracks left after blockages and the global routing stage's layer adjustments; "
                "demand is what the rerun global route put there.", size=14, colour="#303030")
    canvas.save(arguments.out + ".mvg", arguments.out)
    return 0


# SPARE MAP
def draw_spares(arguments):
    sizes, _, blocks = read_lef(arguments.lef)
    design = read_def(arguments.def_file, with_nets=False)
    components = design["components"]
    faults = []
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        faults.append(f"masters missing from the LEFs: {', '.join(unknown)}")
    spares = [name for name in components if name.startswith("spare_")]
    misnamed = sorted(name for name in spares if not SPARE.match(name))
    if not spares:
        faults.append("no spare cells in the layout")
    if misnamed:
        faults.append(f"spare cells not named spare_<island>_<kind>_<index>: {', '.join(misnamed[:4])}")
    if faults:
        return report(faults)

    islands = defaultdict(list)
    ties = []
    gates = []
    for name in spares:
        island, kind = SPARE.match(name).groups()
        cell = box(design, sizes, name)
        islands[island].append(cell)
        (ties if kind in ("tielo", "tiehi") else gates).append(cell)
    others = [box(design, sizes, name) for name, (master, *_) in components.items()
              if not name.startswith("spare_") and master not in blocks and not FILL.match(master)]
    dbu = design["dbu"]
    tree = [box(design, sizes, name) for name in components if TREE_BUFFER.match(name)]
    outlines = {}
    for island, cells in islands.items():
        outlines[island] = (min(c[0] for c in cells) - 6 * dbu, min(c[1] for c in cells) - 6 * dbu,
                            max(c[2] for c in cells) + 6 * dbu, max(c[3] for c in cells) + 6 * dbu)
    print(f"{len(gates)} spare cells and {len(ties)} spare ties in {len(islands)} islands, {len(tree)} trunk and H-tree buffers")
    for island, (x0, y0, x1, y1) in sorted(outlines.items()):
        print(f"{island:6} {len(islands[island]):3d} cells, centre ({(x0 + x1) / 2 / dbu:7.1f}, {(y0 + y1) / 2 / dbu:7.1f}) um")

    # The cells are a few pixels wide at this scale, so tree buffers are drawn 4 um larger and islands outlined 6 um out.
    canvas = Canvas(design, arguments.width, top=44, bottom=70)
    canvas.rectangles(CELL_COLOUR, others)
    canvas.outline_macros(sizes, blocks, "#fdfdfd", 2, 22)
    canvas.rectangles(TREE_COLOUR, [(x0 - 4 * dbu, y0 - 4 * dbu, x1 + 4 * dbu, y1 + 4 * dbu) for x0, y0, x1, y1 in tree])
    canvas.rectangles("#fff4f2", outlines.values(), stroke=ISLAND_COLOUR, stroke_width=2)
    canvas.rectangles(SPARE_COLOUR, gates)
    canvas.rectangles(SPARE_TIE_COLOUR, ties)
    for island, (x0, y0, x1, y1) in outlines.items():
        x, y = canvas.point((x0 + x1) / 2, y1)
        canvas.text(x, y - 4, island, size=14, bold=True, anchor="middle", colour=ISLAND_COLOUR)
    canvas.outline_die()
    canvas.text(canvas.margin, 28, f"{design.get('name', 'woad_sfb')}, {arguments.state}: {len(gates)} spare cells and "
                f"{len(ties)} spare ties in {len(islands)} islands, "
                f"{'with the clock trunk and H-tree buffers' if tree else 'no clock tree yet'}", size=18, bold=True)

    entries = [("spare cells", SPARE_COLOUR), ("spare ties", SPARE_TIE_COLOUR), ("island outline, 6 um out", "#fff4f2")]
    if tree:
        entries.append(("clock trunk and H-tree buffers (clk_trunk_*, clk_h*), drawn 4 um larger", TREE_COLOUR))
    entries.append(("other standard cells", CELL_COLOUR))
    x = canvas.margin
    legend_top = canvas.top + canvas.die_height + 18
    for label, colour in entries:
        canvas.swatch(x, legend_top, colour, 18)
        canvas.text(x + 26, legend_top + 15, label, size=15)
        x += 26 + 8.5 * len(label) + 30
    canvas.save(arguments.out + ".mvg", arguments.out)
    return 0


def report(faults):
    for fault in faults:
        print(f"FAIL  {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="Draws the routed block for the run records.")
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="standard cells coloured by unit, with the SRAMs outlined")
    congestion = commands.add_parser("congestion", help="global-route demand over capacity per gcell")
    congestion.add_argument("--table", required=True, help="gcell table of the rerun global route")
    spares = commands.add_parser("spares", help="spare cells and their islands, with the clock tree's buffers")
    for command in (units, congestion, spares):
        command.add_argument("--def", dest="def_file", required=True, help="routed DEF")
        command.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF, once each")
        command.add_argument("--width", type=int, default=2000, help="picture width, px")
        command.add_argument("--out", required=True, help="PNG to write")
        command.add_argument("--state", default="routed", help="the layout's state, for the title")
    arguments = parser.parse_args()
    try:
        draw = {"units": draw_units, "congestion": draw_congestion, "spares": draw_spares}[arguments.command]
        return draw(arguments)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
