#!/usr/bin/env python3
import argparse
import re
import sys

from port_paths import NS, group_of, port_slacks

UNITS = 1000


def read_abstract(path):
    """Pins as {name: {'use': USE, 'shapes': [(layer, x0, y0, x1, y1)]}} and OBS shapes."""
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = pins.setdefault(words[1], {"use": "SIGNAL", "shapes": []})
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif words[0] == "RECT":
                corners = tuple(float(word) for word in words[1:5])
                if in_obstruction:
                    obstructions.append((layer, *corners))
                elif pin is not None:
                    pin["shapes"].append((layer, *corners))
    return pins, obstructions


def read_def_pins(path):
    """{name: set of layers} from the PINS section of a DEF."""
    pins = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        pins[name.group(1).replace("\\", "")] = set(re.findall(r"\+\s*LAYER\s+(\S+)", entry))
    return pins


def read_model_pins(path):
    with open(path) as handle:
        names = set(re.findall(r'^\s*pin\("?([^")]+)"?\)', handle.read(), re.M))
    if not names:
        raise ValueError(f"{path}: no pins")
    return names


def via_landing(tech, via_layer):
    """Side of the square that a cut of via_layer needs on the layer below, in um."""
    with open(tech) as handle:
        text = handle.read()
    block = re.search(rf"^LAYER {via_layer}\s*$(.*?)^END {via_layer}", text, re.S | re.M)
    if not block:
        raise ValueError(f"{tech}: no layer {via_layer}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)", block.group(1), re.M)
    enclosure = re.search(r"ENCLOSURE BELOW\s+([\d.]+)\s+([\d.]+)", block.group(1))
    if not width or not enclosure:
        raise ValueError(f"{tech}: {via_layer} gives no width or enclosure below")
    return float(width.group(1)) + 2 * max(float(enclosure.group(1)), float(enclosure.group(2)))


def overlaps(first, second):
    return first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to the block and to a top level.")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the block's final DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--via", default="TopVia2")
    parser.add_argument("--top-layer", default="TopMetal2")
    parser.add_argument("--models", nargs="+", default=[], metavar="CORNER=FILE", help="the timing models")
    parser.add_argument("--paths", nargs="+", default=[], metavar="CORNER=FILE",
                        help="port path reports of the top level, one for each corner")
    arguments = parser.parse_args()

    faults = []
    pins, obstructions = read_abstract(arguments.lef)
    if not pins:
        faults.append(f"{arguments.lef}: no pins")
    layout_pins = read_def_pins(arguments.layout)

    # PINS
    for name, pin in sorted(pins.items()):
        layers = {shape[0] for shape in pin["shapes"]}
        if name not in layout_pins:
            faults.append(f"pin {name} of the abstract is not in the final DEF")
        elif layers != layout_pins[name]:
            faults.append(f"pin {name} is on {' '.join(sorted(layers))} in the abstract "
                          f"and on {' '.join(sorted(layout_pins[name]))} in the final DEF")
    for name in sorted(set(layout_pins) - set(pins)):
        faults.append(f"pin {name} of the final DEF is missing from the abstract")
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for entry in arguments.models:
        corner, _, path = entry.partition("=")
        model_pins = read_model_pins(path)
        for name in sorted(signals - model_pins):
            faults.append(f"pin {name} of the abstract is not in the {corner} model")
        for name in sorted(model_pins - signals):
            faults.append(f"pin {name} of the {corner} model is not a signal pin of the abstract")

    # SUPPLIES
    landing = via_landing(arguments.tech, arguments.via)
    above = [shape for shape in obstructions if shape[0] in (arguments.via, arguments.top_layer)]
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if use not in {pin["use"] for pin in supplies.values()}:
            faults.append(f"the abstract has no {use.lower()} pin")
    reachable = 0
    for name, pin in sorted(supplies.items()):
        for shape in pin["shapes"]:
            where = f"{name} at ({shape[1]:g} {shape[2]:g})"
            if shape[0] != arguments.supply_layer:
                faults.append(f"supply pin {where} is on {shape[0]}, not {arguments.supply_layer}")
            elif min(shape[3] - shape[1], shape[4] - shape[2]) < landing:
                faults.append(f"supply pin {where} is narrower than a {arguments.via} landing of {landing:g} um")
            elif any(overlaps(shape, blocked) for blocked in above):
                faults.append(f"supply pin {where} lies under an obstruction on {arguments.via} or {arguments.top_layer}")
            else:
                reachable += 1
    print(f"HANDOFF pins {len(pins)} in the abstract, {len(layout_pins)} in the final DEF")
    print(f"HANDOFF supply shapes {reachable} of "
          f"{sum(len(pin['shapes']) for pin in supplies.values())} reachable from {arguments.top_layer}")

    # TOP LEVEL TIMING
    for entry in arguments.paths:
        corner, _, path = entry.partition("=")
        slacks = port_slacks(path)
        if not slacks:
            faults.append(f"{corner}: no port paths at the top level")
            continue
        worst = {}
        for port, sides in slacks.items():
            for side, slack in sides.items():
                key = (group_of(port), side)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, port)
                if slack < 0:
                    check = "setup" if side == "max" else "hold"
                    faults.append(f"{corner}: {check} slack {slack:.3f} ns at port {port}")
        for (group, side), (slack, port) in sorted(worst.items()):
            check = "setup" if side == "max" else "hold"
            print(f"HANDOFF {corner:4} {group:20} {check:5} worst slack {slack:7.3f} ns at {port}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"HANDOFF {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
