#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

DAC_PORTS = ["out_valid"] + [f"out_data[{bit}]" for bit in range(32)]
ODB_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


class Refusal(Exception):
    pass


def read_settings(paths):
    """The flow's settings, a level's own file after the base's."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\((\w+)\)\s+(\{[^}]*\}|\S+)", line)
            if match:
                group, key, value = match.groups()
                settings[f"{group}({key})"] = value.strip("{}")
    return settings


def read_lefs(paths):
    """Layers, sites and macros of the LEF files: sizes, pin directions and routing rules."""
    layers, sizes, directions = {}, {}, {}
    grid = None
    for path in paths:
        layer = macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MANUFACTURINGGRID":
                grid = float(words[1])
            elif key == "LAYER" and ";" not in line and macro is None:
                layer = words[1]
                layers.setdefault(layer, {})
            elif key in ("MACRO", "SITE") and ";" not in line:
                macro = words[1]
            elif key == "PIN" and macro:
                pin = words[1]
            elif key == "DIRECTION" and pin:
                directions[(macro, pin)] = words[1]
            elif key in ("DIRECTION", "PITCH", "WIDTH", "AREA") and layer and macro is None and len(words) == 2:
                layers[layer][key] = words[1]
            elif key == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == layer:
                    layer = None
    return layers, sizes, directions, grid


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Refusal(f"the DEF has no {name} section")
    return match.group(1)


class Layout:
    """The parts of a placed DEF that the plan reads. Names stay as the DEF writes them."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        corners = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
        self.die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))

        self.rows = []
        for match in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
            name, x, y, orient, count, step = match.groups()
            self.rows.append({"name": name, "x1": int(x), "y": int(y), "orient": orient,
                              "x2": int(x) + int(count) * int(step)})
        if not self.rows:
            raise Refusal(f"the DEF {path} has no rows")

        self.tracks = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, _count, step, layer = match.groups()
            self.tracks[(layer, axis)] = (int(start), int(step))

        self.components = {}
        for match in re.finditer(r"^\s+- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            self.components[name] = (master, (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)

        self.pins = {}
        for block in re.split(r"\n\s+- ", section(text, "PINS"))[1:]:
            name = block.split()[0]
            direction = re.search(r"\+ DIRECTION (\w+)", block)
            self.pins[name] = direction.group(1) if direction else "INPUT"

        self.nets = {}
        for block in re.split(r"\n\s+- ", section(text, "NETS"))[1:]:
            head = block.split("+")[0]
            use = re.search(r"\+ USE (\w+)", block)
            self.nets[head.split()[0]] = {
                "use": use.group(1) if use else "SIGNAL",
                "members": re.findall(r"\( (\S+) (\S+) \)", head),
            }


def read_pin_order(path):
    """The east edge's groups as (start share, pitch in um, ports), and every port of the file with its edge."""
    groups, edges = [], []
    for number, line in enumerate(open(path), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        words = line.split()
        try:
            edge, start, pitch = words[0], float(words[1]), float(words[2])
        except (IndexError, ValueError):
            raise Refusal(f"{path} line {number} is not an edge, a start and a pitch followed by ports")
        ports = []
        for word in words[3:]:
            match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
            if match:
                bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                ports += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
            else:
                ports.append(word)
        edges += [(port, edge) for port in ports]
        if edge == "east":
            groups.append((start, pitch, ports))
    return groups, edges


def check_order(groups, edges):
    east = [port for _start, _pitch, ports in groups for port in ports]
    faults = []
    missing = [port for port in DAC_PORTS if port not in east]
    extra = sorted({port for port in east if port not in DAC_PORTS})
    twice = sorted({port for port in east if east.count(port) > 1})
    elsewhere = sorted({f"{port} ({edge})" for port, edge in edges if port in DAC_PORTS and edge != "east"})
    if missing:
        faults.append(f"the pin order misses {len(missing)} of the 33 DAC ports on the east edge: {', '.join(missing[:6])}")
    if extra:
        faults.append(f"the pin order puts ports other than the 33 DAC ports on the east edge: {', '.join(extra[:6])}")
    if twice:
        faults.append(f"the pin order lists DAC ports more than once: {', '.join(twice[:6])}")
    if elsewhere:
        faults.append(f"the pin order lists DAC ports on another edge too: {', '.join(elsewhere[:6])}")
    if faults:
        faults.insert(0, f"the pin order gives {len(east)} ports on the east edge, not exactly the 33 DAC ports "
                         "out_valid and out_data[0] to out_data[31]")
    return faults


def plan_pins(layout, groups, layers, grid, settings):
    layer_name = settings["pins(horizontal_layer)"]
    layer = layers.get(layer_name, {})
    if layer.get("DIRECTION") != "HORIZONTAL":
        raise Refusal(f"{layer_name} is not a horizontal layer in the technology LEF, so it can't carry east pins")
    pitch = round(float(settings["tracks(y_pitch)"]) * layout.units)
    start, step = layout.tracks.get((layer_name, "Y"), (None, None))
    if step != pitch:
        raise Refusal(f"the layout's {layer_name} tracks step {step} units, not the flow's tracks(y_pitch) of {pitch}")

    # A pin is the layer's minimum width across and as long as its minimum area needs.
    unit_grid = round(grid * layout.units)
    width = round(float(layer["WIDTH"]) * layout.units)
    length = math.ceil(float(layer["AREA"]) / float(layer["WIDTH"]) / grid - 1e-9) * unit_grid

    die_x1, die_y1, die_x2, die_y2 = layout.die
    height = (die_y2 - die_y1) / layout.units
    middle = (die_y1 + die_y2) // 2
    pins, faults = [], []
    for share, spacing, ports in groups:
        for index, port in enumerate(ports):
            wanted = (share * height + index * spacing) * layout.units
            y = start + math.floor((wanted - start) / pitch + 0.5) * pitch
            pins.append({"port": port, "layer": layer_name, "x": die_x2 - length // 2, "y": y,
                         "length": length, "width": width})
            if y - width // 2 < die_y1 or y + width // 2 > middle:
                faults.append(f"pin {port} at y = {y / layout.units:.2f} um is outside the ECO window, "
                              f"the southern half of the east edge (up to y = {middle / layout.units:.2f} um)")
    places = [pin["y"] for pin in pins]
    if len(set(places)) != len(places):
        faults.append("two pins of the pin order fall on the same track")
    return pins, faults


def plan_rows(layout, pins, sizes, settings):
    site_height = round(sizes[settings["design(site)"]][1] * layout.units)
    core_x2 = max(row["x2"] for row in layout.rows)
    faults = []
    for pin in pins:
        rows = [row for row in layout.rows if row["y"] <= pin["y"] < row["y"] + site_height]
        reaching = [row for row in rows if row["x2"] == core_x2]
        if reaching:
            pin["row"] = reaching[0]
        elif rows:
            end = max(row["x2"] for row in rows)
            faults.append(f"the row of pin {pin['port']} at y = {pin['y'] / layout.units:.2f} um does not reach "
                          f"the core's east edge: it ends at x = {end / layout.units:.2f} um, "
                          f"not {core_x2 / layout.units:.2f} um")
        else:
            faults.append(f"no row lies at pin {pin['port']}, y = {pin['y'] / layout.units:.2f} um")
    return core_x2, faults


def find_buffers(layout, pins, directions):
    faults = []
    for pin in pins:
        port = pin["port"]
        nets = [name for name, net in layout.nets.items() if ("PIN", port) in net["members"]]
        if port not in layout.pins or len(nets) != 1:
            faults.append(f"port {port} has no pin and net of its own in the base layout")
            continue
        drivers = [inst for inst, term in layout.nets[nets[0]]["members"] if inst != "PIN"
                   and directions.get((layout.components.get(inst, ("", None))[0], term)) == "OUTPUT"]
        # A hold repair may have swapped a port buffer for a delay cell, which moves the same way.
        if len(drivers) != 1 or not layout.components[drivers[0]][0].startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            faults.append(f"port {port} is not driven by exactly one port buffer")
            continue
        pin["buffer"] = drivers[0]
    return faults


def plan_buffers(layout, pins, sizes, core_x2, settings):
    depth = round(float(settings["floorplan(eco_window_depth)"]) * layout.units)
    window = (layout.die[2] - depth, layout.die[1], layout.die[2], (layout.die[1] + layout.die[3]) // 2)
    fillers = set(settings["final(fillers)"].split())
    moving = {pin["buffer"] for pin in pins}
    others = []
    for name, (master, place) in layout.components.items():
        if master in fillers or name in moving or place is None:
            continue
        width, height = (round(v * layout.units) for v in sizes[master])
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        others.append((name, (place[0], place[1], place[0] + width, place[1] + height)))

    faults, boxes = [], []
    for pin in pins:
        master = layout.components[pin["buffer"]][0]
        width, height = (round(v * layout.units) for v in sizes[master])
        row = pin["row"]
        box = (core_x2 - width, row["y"], core_x2, row["y"] + height)
        pin["place"] = box[:2]
        pin["orient"] = ODB_ORIENT[row["orient"]]
        if box[0] < window[0] or box[3] > window[3]:
            faults.append(f"port buffer {pin['buffer']} of {pin['port']} would stand outside the ECO window")
        blocking = [name for name, other in others if overlaps(box, other)]
        blocking += [name for name, other in boxes if overlaps(box, other)]
        if blocking:
            faults.append(f"port buffer {pin['buffer']} of {pin['port']} would overlap {', '.join(blocking[:3])} "
                          f"in row {row['name']}")
        boxes.append((pin["buffer"], box))
    return faults


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touched_nets(layout, pins):
    buffers = {pin["buffer"] for pin in pins}
    return sorted(name for name, net in layout.nets.items() if net["use"] not in ("POWER", "GROUND")
                  and any(inst in buffers for inst, _term in net["members"]))


def write_plan(folder, pins, nets, sources, units):
    os.makedirs(folder, exist_ok=True)
    header = f"# Generated by eco/plan_output_bus.py from {' and '.join(sources)}\n"
    with open(os.path.join(folder, "plan.tcl"), "w") as out:
        out.write(header)
        out.write(f"set eco_ports {{{' '.join(pin['port'] for pin in pins)}}}\n")
        out.write(f"set eco_buffers {{{' '.join(pin['buffer'] for pin in pins)}}}\n")
        out.write(f"set eco_nets {{{' '.join(nets)}}}\n")
    with open(os.path.join(folder, "edits.tcl"), "w") as out:
        out.write(header)
        out.write("set block [ord::get_db_block]\n\n# PINS\n")
        for pin in pins:
            out.write(f"place_pin -pin_name {{{pin['port']}}} -layer {pin['layer']} "
                      f"-location {{{pin['x'] / units:.3f} {pin['y'] / units:.3f}}} "
                      f"-pin_size {{{pin['length'] / units:.3f} {pin['width'] / units:.3f}}}\n")
        # A new orientation turns the cell about its origin, so it is set before the place.
        out.write("\n# PORT BUFFERS\n")
        for pin in pins:
            out.write(f"set inst [$block findInst {{{pin['buffer']}}}]\n"
                      f"$inst setOrient {pin['orient']}\n"
                      f"$inst setLocation {pin['place'][0]} {pin['place'][1]}\n"
                      f"$inst setPlacementStatus PLACED\n")


def frozen_exceptions(pins):
    ports = []
    for pin in pins:
        # Brackets are a character class to sign-off's patterns, so a bus is named by its stem.
        name = re.sub(r"\[\d+\]$", "*", pin["port"])
        if name not in ports:
            ports.append(name)
    buffers = sorted((pin["buffer"] for pin in pins), key=lambda name: [int(part) if part.isdigit() else part
                                                                       for part in re.split(r"(\d+)", name)])
    return ports, buffers


def write_frozen(path, ports, buffers, sources):
    lines = [f"# Generated by eco/plan_output_bus.py from {' and '.join(sources)}; make eco rewrites it",
             "[frozen]", "except = ["]
    lines.append("    " + ", ".join(f'"{name}"' for name in ports) + ",")
    for first in range(0, len(buffers), 8):
        lines.append("    " + ", ".join(f'"{name}"' for name in buffers[first:first + 8]) + ",")
    lines.append("]")
    text = "\n".join(lines) + "\n"
    old = open(path).read() if os.path.exists(path) else ""
    with open(path, "w") as out:
        out.write(text)
    if text == old:
        return None
    listed = set(re.findall(r'"([^"]+)"', old.split("[frozen]")[-1]))
    now = set(ports + buffers)
    return sorted(now - listed), sorted(listed - now)


def refuse(faults):
    if faults:
        raise Refusal("\n".join(faults))


def main():
    parser = argparse.ArgumentParser(description="Plans the move of the DAC bus to the east edge of the routed base.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed base DEF")
    parser.add_argument("--pin-order", default="eco/pin_order.txt")
    parser.add_argument("--settings", action="append", help="the flow's settings, then a level's own")
    parser.add_argument("--lef", action="append", help="technology LEF, then the cells' and the SRAMs' LEFs")
    parser.add_argument("--out", required=True, help="folder for the router's command files")
    parser.add_argument("--frozen", help="sign-off include to write the [frozen] exceptions into")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings or ["flow/settings.tcl"])
        lefs = arguments.lef
        if not lefs:
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
            kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
            lefs = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
            lefs += [os.path.join(kit, f"{master}.lef") for master in settings["design(sram_masters)"].split()]
        layers, sizes, directions, grid = read_lefs(lefs)

        groups, edges = read_pin_order(arguments.pin_order)
        refuse(check_order(groups, edges))
        layout = Layout(arguments.def_path)
        unknown = sorted({master for master, _place in layout.components.values() if master not in sizes})
        refuse([f"no LEF gives the size of {master}" for master in unknown[:4]])

        pins, faults = plan_pins(layout, groups, layers, grid, settings)
        refuse(faults)
        core_x2, faults = plan_rows(layout, pins, sizes, settings)
        refuse(faults)
        refuse(find_buffers(layout, pins, directions))
        refuse(plan_buffers(layout, pins, sizes, core_x2, settings))
    except (OSError, Refusal) as refusal:
        for line in str(refusal).splitlines():
            print(f"ECO PLAN FAIL  {line}")
        return 1

    nets = touched_nets(layout, pins)
    write_plan(arguments.out, pins, nets, [arguments.def_path, arguments.pin_order], layout.units)
    print(f"ECO plan: {len(pins)} pins on {pins[0]['layer']} from y = {pins[0]['y'] / layout.units:.2f} "
          f"to {pins[-1]['y'] / layout.units:.2f} um, {len(pins)} port buffers at x = "
          f"{pins[0]['place'][0] / layout.units:.2f} um, {len(nets)} nets to route again")
    if arguments.frozen:
        change = write_frozen(arguments.frozen, *frozen_exceptions(pins), [arguments.def_path, arguments.pin_order])
        if change:
            added, removed = change
            print(f"ECO plan: {arguments.frozen} changed; it names {len(added)} new cells or ports "
                  f"({', '.join(added[:4])}) and drops {len(removed)} ({', '.join(removed[:4])}). "
                  "Commit it with the change that renamed them.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
