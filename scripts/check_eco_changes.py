#!/usr/bin/env python3
import argparse
import re
import sys

CHANGE_LIMIT = 1500
FILL = re.compile(r"^sg13g2_(fill|decap)_")
# Flops (dfrbp, sdfrbpq, sdfbbp ...), latches (dlhq, dllrq ...) and clock gates (lgcp, slgcp),
# but not the delay cells, which also start with dl.
SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*|s?lgcp\w*)$")


# Layers that a metal-only change may draw on
METAL_LAYERS = re.compile(r"^(Metal[1-5]|Via[1-4])$")
METAL_VIAS = re.compile(r"^Via[1-4]_")


class Unreadable(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Placed components as {name: (master, x, y, orientation)}, fill aside."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no COMPONENTS section")
    lines = [line for line in match.group(2).splitlines() if line.strip()]
    components = {}
    for line in lines:
        found = re.match(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found:
            raise Unreadable(f"{path}: unplaced or unread component line: {line.strip()[:100]}")
        name, master, x, y, orient = found.groups()
        if not FILL.match(master):
            components[plain(name)] = (master, int(x), int(y), orient)
    if len(lines) != int(match.group(1)):
        raise Unreadable(f"{path} states {match.group(1)} components and lists {len(lines)}")
    return components


def read_wiring(path):
    """Each signal net's routing, the supply nets' text, the fill, and the layers of the DEF's vias."""
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not nets or not special or not components:
        raise Unreadable(f"{path} lacks a NETS, SPECIALNETS or COMPONENTS section")
    routes = {}
    for block in re.split(r"\n\s+- ", nets.group(1))[1:]:
        name = plain(block.split()[0])
        routing = block.split("+ ROUTED", 1)
        routes[name] = " ".join(routing[1].split()) if len(routing) > 1 else ""
    fill = sorted(line.split(None, 2)[1] + " " + line.split(None, 2)[2].strip()
                  for line in components.group(1).splitlines()
                  if len(line.split()) > 2 and FILL.match(line.split()[2]))
    vias = {}
    found = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for block in re.split(r"\n\s+- ", found.group(1))[1:] if found else []:
        vias[block.split()[0]] = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", block)) | set(
            re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", block)[0] if "+ LAYERS" in block else ())
    return routes, " ".join(special.group(1).split()), fill, vias


def route_layers(routing, vias):
    """Layers that a net's routing draws on, with each via's own layers."""
    layers = set()
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if not words:
            continue
        layers.add(words[0])
        for word in words[1:]:
            if word in vias:
                layers |= vias[word]
            elif re.match(r"^[A-Za-z]\w*_\w+$", word):
                layers.add(word if not METAL_VIAS.match(word) else "Via" + word[3])
    return layers


def metal_faults(changes, base_path, eco_path):
    """A metal-only change keeps every cell and the fill, and draws only on Metal1 to Metal5."""
    faults = [f"{len(changes[kind]):,} {'cell' if len(changes[kind]) == 1 else 'cells'} {kind}, where a metal-only "
              f"change allows none: {', '.join(sorted(changes[kind])[:4])}"
              for kind in ("added", "removed", "moved", "resized") if changes[kind]]
    base_routes, base_special, base_fill, _vias = read_wiring(base_path)
    eco_routes, eco_special, eco_fill, eco_vias = read_wiring(eco_path)
    if base_special != eco_special:
        faults.append("the supply nets' wiring differs from the base's")
    if base_fill != eco_fill:
        faults.append(f"the fill differs from the base's ({len(base_fill):,} cells against {len(eco_fill):,})")
    rerouted = sorted(name for name in eco_routes if base_routes.get(name) != eco_routes[name])
    for name in rerouted:
        outside = sorted(layer for layer in route_layers(eco_routes[name], eco_vias) if not METAL_LAYERS.match(layer))
        if outside:
            faults.append(f"net {name} is routed on {', '.join(outside)}, outside Metal1 to Metal5 and Via1 to Via4")
    summary = (f"nets rerouted {len(rerouted):,} ({len(set(eco_routes) - set(base_routes)):,} new), "
               f"nets gone {len(set(base_routes) - set(eco_routes)):,}")
    return faults, summary, rerouted


def read_netlist(path):
    """Cell instances of a flat netlist as {name: (master, {pin: net})}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = re.findall(r"^\s*module\b", text, re.M)
    if len(modules) != 1:
        raise Unreadable(f"{path} holds {len(modules)} modules, not one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        found = re.match(r"^(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement.strip(), re.S)
        if not found:
            raise Unreadable(f"{path}: unread statement: {' '.join(statement.split())[:100]}")
        master, name, ports = found.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", ports):
            pins[pin] = " ".join(plain(part) for part in net.split())
        instances[plain(name.strip())] = (master, pins)
    return instances


def split_statements(body):
    """Statements of a module body. An escaped name ends at white space and may hold a ';'."""
    statements, current, escaped = [], [], False
    for char in body:
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            statements.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        raise Unreadable("the netlist ends inside a statement")
    return statements


def compare(base, eco, base_cells, eco_cells):
    changes = {"added": set(eco) - set(base), "removed": set(base) - set(eco), "resized": set(), "moved": set(),
               "reconnected": set()}
    for name in set(base) & set(eco):
        if base[name][0] != eco[name][0]:
            changes["resized"].add(name)
        elif base[name][1:] != eco[name][1:]:
            changes["moved"].add(name)
    for name in set(base_cells) & set(eco_cells):
        if base_cells[name][1] != eco_cells[name][1]:
            changes["reconnected"].add(name)
    return changes


def sequential_faults(changes, base, eco, base_cells, eco_cells):
    faults = []
    def master(name):
        return (eco.get(name) or base.get(name))[0]
    for name in sorted(changes["added"]):
        if SEQUENTIAL.match(master(name)):
            faults.append(f"sequential cell added: {name} ({master(name)})")
    for name in sorted(changes["removed"]):
        if SEQUENTIAL.match(master(name)):
            faults.append(f"sequential cell removed: {name} ({master(name)})")
    for name in sorted(changes["resized"]):
        if SEQUENTIAL.match(base[name][0]) or SEQUENTIAL.match(eco[name][0]):
            faults.append(f"sequential cell resized: {name} ({base[name][0]} to {eco[name][0]})")
    for name in sorted(changes["reconnected"]):
        if SEQUENTIAL.match(base_cells[name][0]) or SEQUENTIAL.match(eco_cells[name][0]):
            before, after = base_cells[name][1], eco_cells[name][1]
            pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
            faults.append(f"sequential cell reconnected: {name} at {', '.join(pins)}")
    return faults


def agree(layout, cells, label):
    """The DEF and the netlist of one revision must hold the same cells, or they are not one layout."""
    only_def = sorted(set(layout) - set(cells))
    only_netlist = sorted(set(cells) - set(layout))
    differ = sorted(name for name in set(layout) & set(cells) if layout[name][0] != cells[name][0])
    faults = []
    if only_def or only_netlist or differ:
        faults.append(f"the {label} DEF and netlist disagree: {len(only_def)} cells only in the DEF, "
                      f"{len(only_netlist)} only in the netlist, {len(differ)} of another master, such as "
                      f"{', '.join((only_def + only_netlist + differ)[:3])}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Counts the cells that the ECO changed against the base layout.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--limit", type=int, default=CHANGE_LIMIT, help="most cells an ECO may change")
    parser.add_argument("--verbose", action="store_true", help="name every changed cell")
    parser.add_argument("--metal-only", action="store_true",
                        help="allow no cell added, removed, moved or resized, and list every reconnection")
    arguments = parser.parse_args()

    try:
        base, eco = read_def(arguments.base_def), read_def(arguments.eco_def)
        base_cells, eco_cells = read_netlist(arguments.base_netlist), read_netlist(arguments.eco_netlist)
    except (OSError, Unreadable) as error:
        print(f"ECO CHANGES FAIL  {error}")
        return 1

    faults = agree(base, base_cells, "base") + agree(eco, eco_cells, "ECO")
    changes = compare(base, eco, base_cells, eco_cells)
    changed = set().union(*changes.values())
    if arguments.metal_only:
        try:
            found, wiring, rerouted = metal_faults(changes, arguments.base_def, arguments.eco_def)
            faults += found
        except (OSError, Unreadable) as error:
            print(f"ECO CHANGES FAIL  {error}")
            return 1
    else:
        faults += sequential_faults(changes, base, eco, base_cells, eco_cells)
        if len(changed) > arguments.limit:
            faults.append(f"{len(changed):,} cells changed, more than the {arguments.limit:,} that an ECO may change")

    flops = sum(1 for master, *_place in base.values() if SEQUENTIAL.match(master))
    print(f"ECO cells: {len(base):,} in the base ({flops:,} sequential), {len(eco):,} in the ECO, fill aside")
    print("ECO changes: " + ", ".join(f"{kind} {len(names):,}" for kind, names in changes.items())
          + f", {len(changed):,} cells in all")
    if arguments.metal_only:
        print(f"ECO wiring: {wiring}")
        for name in sorted(changes["reconnected"]):
            before, after = base_cells[name][1], eco_cells[name][1]
            pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
            print(f"reconnected  {name} ({eco_cells[name][0]}): "
                  + ", ".join(f"{pin} {before.get(pin) or '-'} to {after.get(pin) or '-'}" for pin in pins))
    else:
        sequential = sum(1 for fault in faults if fault.startswith("sequential"))
        print(f"ECO sequential changes: {sequential}")
    if arguments.verbose:
        for kind, names in changes.items():
            for name in sorted(names):
                print(f"{kind:12} {name}")
        for name in rerouted if arguments.metal_only else []:
            print(f"rerouted     {name}")
    for fault in faults:
        print(f"ECO CHANGES FAIL  {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
