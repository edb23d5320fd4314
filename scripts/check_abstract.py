#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

# Antenna figures follow the routing of each level and are read but not compared.
ANTENNA = {
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
    "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
SHOWN_SHAPES = 4


class Unreadable(Exception):
    pass


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ValueError(text) from None
    if not value.is_finite():
        raise ValueError(text)
    return value


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def statement(words, path, number_of_line, where):
    """The words of a statement that ends in ';' on this line, without the ';'."""
    if not words or words[-1] != ";" or ";" in words[:-1]:
        raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}")
    return words[:-1]


def shape(words, path, number_of_line, where):
    kind, values = words[0], words[1:]
    try:
        coordinates = tuple(number(value) for value in values)
    except ValueError:
        raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}") from None
    if (kind == "RECT" and len(coordinates) != 4) or (kind == "POLYGON" and (len(coordinates) < 6 or len(coordinates) % 2)):
        raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}")
    if kind == "RECT":
        x0, y0, x1, y1 = coordinates
        coordinates = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    return (kind, *coordinates)


def lines_of(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: cannot be read: {error}") from None
    for number_of_line, line in enumerate(text.split("\n"), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if words:
            yield number_of_line, words


def read_abstract(path):
    """The one MACRO of a LEF as {'name', 'outline': {KEYWORD: words}, 'pins': {name: pin}}."""
    macro = None
    macros = 0
    pin = port = None
    layer = None
    in_obstruction = False
    pending = None
    lines = lines_of(path)
    for number_of_line, words in lines:
        # statements that run over several lines
        if pending is not None:
            pending.extend(words)
            if ";" not in words:
                continue
            words, pending = pending, None
        elif port is not None and words[0] in ("RECT", "POLYGON") and ";" not in words:
            pending = list(words)
            continue

        if macro is None:
            if words[0] == "MACRO":
                if len(words) != 2:
                    raise Unreadable(f"{path}:{number_of_line}: not understood: {' '.join(words)}")
                macros += 1
                if macros > 1:
                    raise Unreadable(f"{path}:{number_of_line}: a second MACRO {words[1]}; an abstract holds one")
                macro = {"name": words[1], "path": path, "outline": {}, "pins": {}, "ended": False}
            continue
        if macro["ended"]:
            if words[0] == "MACRO":
                raise Unreadable(f"{path}:{number_of_line}: a second MACRO {' '.join(words[1:])}; an abstract holds one")
            continue

        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            continue

        if port is not None:
            where = f"PORT of PIN {pin['name']}"
            if words == ["END"]:
                if not port:
                    raise Unreadable(f"{path}:{number_of_line}: PORT of PIN {pin['name']} has no shapes")
                pin["ports"].append(port)
                port = None
                layer = None
            elif words[0] == "LAYER":
                name = statement(words, path, number_of_line, where)
                if len(name) != 2:
                    raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}")
                layer = name[1]
            elif words[0] in ("RECT", "POLYGON"):
                if layer is None:
                    raise Unreadable(f"{path}:{number_of_line}: {words[0]} before any LAYER in {where}")
                port.append((layer, shape(statement(words, path, number_of_line, where), path, number_of_line, where)))
            else:
                raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}")
            continue

        if pin is not None:
            where = f"PIN {pin['name']}"
            if words[0] == "END":
                if words[1:] != [pin["name"]]:
                    raise Unreadable(f"{path}:{number_of_line}: {' '.join(words)} closes PIN {pin['name']}")
                if not pin["ports"]:
                    raise Unreadable(f"{path}:{number_of_line}: PIN {pin['name']} has no PORT")
                pin = None
            elif words == ["PORT"]:
                port = []
            elif words[0] in ("DIRECTION", "USE"):
                value = statement(words, path, number_of_line, where)[1:]
                if not value or words[0] in pin:
                    raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}")
                pin[words[0]] = " ".join(value)
            elif words[0] in ANTENNA:
                statement(words, path, number_of_line, where)
            else:
                raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}")
            continue

        where = f"MACRO {macro['name']}"
        if words[0] == "PIN":
            if len(words) != 2:
                raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}")
            if words[1] in macro["pins"]:
                raise Unreadable(f"{path}:{number_of_line}: PIN {words[1]} appears twice")
            pin = {"name": words[1], "ports": []}
            macro["pins"][words[1]] = pin
        elif words == ["OBS"]:
            in_obstruction = True
        elif words[0] == "END":
            if words[1:] != [macro["name"]]:
                raise Unreadable(f"{path}:{number_of_line}: {' '.join(words)} closes MACRO {macro['name']}")
            macro["ended"] = True
        elif words[0] in OUTLINE:
            value = statement(words, path, number_of_line, where)[1:]
            if not value or words[0] in macro["outline"]:
                raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}")
            macro["outline"][words[0]] = value
        else:
            raise Unreadable(f"{path}:{number_of_line}: not understood in {where}: {' '.join(words)}")

    if pending is not None:
        raise Unreadable(f"{path}: the file ends inside {pending[0]} of PIN {pin['name']}")
    if macro is None:
        raise Unreadable(f"{path}: no MACRO")
    if port is not None or pin is not None or in_obstruction or not macro["ended"]:
        raise Unreadable(f"{path}: the file ends inside MACRO {macro['name']}")
    if not macro["pins"]:
        raise Unreadable(f"{path}: no PIN in MACRO {macro['name']}")
    if "SIZE" not in macro["outline"]:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no SIZE")
    return macro


# OUTLINE
def outline_value(keyword, words):
    if words is None:
        return "0 0" if keyword == "ORIGIN" else "none"
    if keyword == "SYMMETRY":
        return " ".join(sorted(words))
    shown = []
    for word in words:
        try:
            shown.append(show(number(word)))
        except ValueError:
            shown.append(word)
    return " ".join(shown)


def size(macro):
    words = macro["outline"]["SIZE"]
    try:
        if len(words) == 3 and words[1] == "BY":
            return number(words[0]), number(words[2])
    except ValueError:
        pass
    raise Unreadable(f"{macro['path']}: SIZE {' '.join(words)} of MACRO {macro['name']} is not understood")


# PINS
def shapes_by_layer(pin):
    layers = {}
    for port in pin["ports"]:
        for layer, item in port:
            layers.setdefault(layer, set()).add(item)
    return layers


def describe(item):
    return f"{item[0]} {' '.join(show(value) for value in item[1:])}"


def shapes(count):
    return f"{count} shape" if count == 1 else f"{count} shapes"


def listed(items):
    shown = [describe(item) for item in items[:SHOWN_SHAPES]]
    if len(items) > SHOWN_SHAPES:
        shown.append(f"and {len(items) - SHOWN_SHAPES} more")
    return ", ".join(shown)


def common_shift(missing, extra):
    """The one (dx, dy) that takes every missing shape onto an extra one, or None."""
    if len(missing) != len(extra):
        return None
    shift = None
    for old, new in zip(missing, extra):
        if old[0] != new[0] or len(old) != len(new):
            return None
        xs = {new[index] - old[index] for index in range(1, len(old), 2)}
        ys = {new[index] - old[index] for index in range(2, len(old), 2)}
        if len(xs) != 1 or len(ys) != 1:
            return None
        if shift is None:
            shift = (xs.pop(), ys.pop())
        elif shift != (xs.pop(), ys.pop()):
            return None
    return shift


def shape_faults(name, layer, reference, abstract):
    missing = sorted(reference - abstract)
    extra = sorted(abstract - reference)
    if not missing and not extra:
        return []
    shift = common_shift(missing, extra)
    if shift is not None:
        dx, dy = (show(value) for value in shift)
        if len(missing) == 1:
            old = " ".join(show(value) for value in missing[0][1:])
            new = " ".join(show(value) for value in extra[0][1:])
            return [f"pin {name} on {layer} moved by ({dx}, {dy}) um from ({old}) to ({new})"]
        return [f"pin {name} on {layer}: {shapes(len(missing))} moved by ({dx}, {dy}) um"]
    parts = []
    if missing:
        parts.append(f"lacks {shapes(len(missing))} of the reference: {listed(missing)}")
    if extra:
        parts.append(f"has {shapes(len(extra))} not in the reference: {listed(extra)}")
    return [f"pin {name} on {layer} {'; '.join(parts)}"]


def pin_faults(name, reference, abstract):
    faults = []
    for keyword in ("DIRECTION", "USE"):
        old = reference.get(keyword, "none")
        new = abstract.get(keyword, "none")
        if old != new:
            faults.append(f"pin {name} {keyword} is {new}, the reference {old}")
    if len(reference["ports"]) != len(abstract["ports"]):
        faults.append(f"pin {name} has {len(abstract['ports'])} ports, the reference {len(reference['ports'])}")
    old_layers = shapes_by_layer(reference)
    new_layers = shapes_by_layer(abstract)
    for layer in sorted(set(old_layers) | set(new_layers)):
        faults += shape_faults(name, layer, old_layers.get(layer, set()), new_layers.get(layer, set()))
    return faults


def pin_order(name):
    """Buses in bit order: out_data[3] before out_data[10]."""
    base, _, index = name.partition("[")
    index = index.rstrip("]")
    return (base, int(index) if index.isdigit() else -1, name)


def compare(reference, abstract):
    faults = []
    if reference["name"] != abstract["name"]:
        faults.append(f"MACRO is {abstract['name']}, the reference {reference['name']}")
    for keyword in OUTLINE:
        old = outline_value(keyword, reference["outline"].get(keyword))
        new = outline_value(keyword, abstract["outline"].get(keyword))
        if old != new:
            faults.append(f"outline {keyword} is {new}, the reference {old}")
    old_pins = reference["pins"]
    new_pins = abstract["pins"]
    for name in sorted(set(old_pins) | set(new_pins), key=pin_order):
        if name not in new_pins:
            faults.append(f"pin {name} of the reference is missing from the abstract")
        elif name not in old_pins:
            faults.append(f"pin {name} of the abstract is not in the reference")
        else:
            faults += pin_faults(name, old_pins[name], new_pins[name])
    return faults


def main():
    parser = argparse.ArgumentParser(description="Holds a level's abstract to the reference level's.")
    parser.add_argument("--reference", required=True, help="the reference level's abstract")
    parser.add_argument("--abstract", required=True, help="the abstract to hold to it")
    arguments = parser.parse_args()

    faults = []
    macros = []
    for path in (arguments.reference, arguments.abstract):
        try:
            macro = read_abstract(path)
            size(macro)
            macros.append(macro)
        except Unreadable as error:
            faults.append(str(error))
    if not faults:
        faults = compare(*macros)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"ABSTRACT FAIL: {len(faults)} faults")
        return 1
    width, height = size(macros[1])
    print(f"ABSTRACT PASS: {len(macros[1]['pins'])} pins, outline {show(width)} x {show(height)} um, "
          f"equal to {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
