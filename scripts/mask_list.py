import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"MASK LIST FAIL: {message}")
        sys.exit(1)


# LAYER MAPS

def read_stream_map(path, text):
    """The flow's LEF/DEF map. A NAME line gives the layer of its labels in the second column."""
    names = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
            raise CheckError(f"{path} line {number}: cannot read '{line.strip()}'")
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        names.setdefault((int(words[2]), int(words[3])), name)
    return names


def read_layer_properties(path, text):
    """The kit's KLayout layer properties, named LAYER.PURPOSE."""
    try:
        root = ElementTree.fromstring(text)
    except ElementTree.ParseError as error:
        raise CheckError(f"{path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.split(".")[0])
    return names


def read_maps(paths):
    # A layer keeps the name of the first map that gives it one.
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no layer map {path}")
        with open(path, errors="replace") as handle:
            text = handle.read()
        read = read_layer_properties if text.lstrip().startswith("<") else read_stream_map
        found = read(path, text)
        if not found:
            raise CheckError(f"{path} names no layer")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


# LAYOUTS

def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}")
    return layout, tops[0]


def used_layers(layout, top):
    used = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


# DIFFERENCE AREA
# Only the area where the two hierarchies differ is XORed, because a flat XOR of the whole die
# takes about a quarter of an hour on four threads. Cells are matched by name. Outside the boxes
# of the top cell's own differing shapes and instances, both flattened layouts hold the same
# shapes. A difference inside any other cell widens the area to the whole die.

class DifferenceArea:
    def __init__(self, layouts):
        (self.base, self.base_top), (self.revision, self.revision_top) = layouts
        self.boxes = []
        self.cells = set()
        self.current = None
        diff = db.LayoutDiff()
        diff.on_begin_cell += self.begin_cell
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            for side in ("a", "b"):
                getattr(diff, f"on_{kind}_in_{side}_only").add(self.shape)
        diff.on_instance_in_a_only += lambda instance, properties: self.instance(instance, self.base)
        diff.on_instance_in_b_only += lambda instance, properties: self.instance(instance, self.revision)
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames
        diff.compare(self.base_top, self.revision_top, flags, 0)

    def begin_cell(self, base_cell, revision_cell):
        self.current = base_cell.name

    def note(self, box):
        if self.current == self.base_top.name:
            self.boxes.append(box.enlarged(1, 1))
        else:
            self.cells.add(self.current)

    def shape(self, shape, properties):
        self.note(shape.bbox())

    def instance(self, instance, layout):
        self.note(instance.bbox(layout))

    def region(self, whole_die):
        if whole_die or self.cells:
            return db.Region((self.base_top.bbox() + self.revision_top.bbox()).enlarged(1, 1))
        return db.Region(self.boxes).merged()


# SHAPES
# The XOR runs in tiles so that it can use several threads. Each tile's result is clipped to the
# tile, and the pieces are merged again before they are counted, so that a polygon across a tile
# edge counts once.

def near(layout, top, key, area):
    return db.RecursiveShapeIterator(layout, top, layer_index(layout, key), area, True)


def xor_shapes(layouts, keys, area, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = layouts[0][0].dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.var("area", area)
    results = {}
    statements = []
    for number, key in enumerate(keys):
        for side, (layout, top) in zip("ab", layouts):
            processor.input(f"{side}{number}", near(layout, top, key, area))
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        statements.append(f"_output(x{number}, (a{number} ^ b{number}) & area)")
    processor.queue("; ".join(statements))
    processor.execute("mask list XOR")
    return {key: region.merged() for key, region in results.items()}


# LABELS

def labels(layout, top, key, area):
    found = Counter()
    shapes = db.RecursiveShapeIterator(layout, top, layer_index(layout, key), area, False)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def label_differences(layouts, key, area):
    base = labels(*layouts[0], key, area)
    revision = labels(*layouts[1], key, area)
    return sum((base - revision).values()) + sum((revision - base).values())


# CHECK

def differ(names):
    return "1 layer differs" if len(names) == 1 else f"{len(names)} layers differ"


def check(arguments):
    names = read_maps(arguments.map)
    allowed = [name.strip() for name in arguments.allowed.split(",") if name.strip()]
    known = set(names.values())
    unknown = [name for name in allowed if name not in known]
    if not allowed or unknown:
        raise CheckError(f"allowed layers that no map names: {', '.join(unknown) or 'none given'}")

    layouts = [read_layout(arguments.base), read_layout(arguments.revision)]
    (base, base_top), (revision, revision_top) = layouts
    if base_top.name != revision_top.name:
        raise CheckError(f"top cells differ: {base_top.name} in {arguments.base}, "
                         f"{revision_top.name} in {arguments.revision}")
    if abs(base.dbu - revision.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base.dbu} and {revision.dbu} um")

    keys = sorted(used_layers(*layouts[0]) | used_layers(*layouts[1]))
    unmapped = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unmapped:
        raise CheckError(f"layers not in the layer map: {', '.join(unmapped)}")

    difference = DifferenceArea(layouts)
    area = difference.region(arguments.whole_die)
    if difference.cells:
        print(f"cells below the top differ ({', '.join(sorted(difference.cells))}), so the whole die is compared")
    print(f"compared area: {area.count()} polygons, {area.area() * base.dbu * base.dbu:.1f} um2")
    shapes = xor_shapes(layouts, keys, area, arguments.threads, arguments.tile)
    square = base.dbu * base.dbu
    rows = []
    for key in keys:
        name = names[key]
        gds = f"{key[0]}/{key[1]}"
        region = shapes[key]
        if not region.is_empty():
            rows.append((name, gds, "shapes", f"{region.area() * square:.6f}", str(region.count()), "-"))
        count = label_differences(layouts, key, area)
        if count:
            rows.append((name, gds, "labels", "-", "-", str(count)))

    for name, gds, item, xor_area, polygons, count in rows:
        if item == "shapes":
            print(f"{name:<12} {gds:<8} shapes  {xor_area:>16} um2 {polygons:>9} polygons")
        else:
            print(f"{name:<12} {gds:<8} labels  {count:>9} labels differ")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("layer\tgds\titem\txor_area_um2\txor_polygons\tlabels\tallowed\n")
            for row in rows:
                handle.write("\t".join(row + ("yes" if row[0] in allowed else "no",)) + "\n")

    outside = sorted({row[0] for row in rows if row[0] not in allowed})
    masks = sorted({row[0] for row in rows if row[2] == "shapes"})
    relabelled = sorted({row[0] for row in rows if row[2] == "labels"})
    for name in outside:
        print(f"FAIL: {name} differs outside the allowed layers")
    if outside:
        print(f"MASK LIST FAIL: {differ(outside)} outside the allowed layers: {', '.join(outside)}")
        return 1
    if not masks:
        note = f" (labels differ on {', '.join(relabelled)})" if relabelled else ""
        print(f"MASK LIST FAIL: no layer differs between {arguments.base} and {arguments.revision}{note}")
        return 1
    note = f", labels also on {', '.join(relabelled)}" if relabelled else ""
    print(f"MASK LIST PASS: {differ(masks)}: {', '.join(masks)}{note}")
    return 0


def main():
    parser = Parser(description="Lists the GDS layers that differ between a base layout and its metal revision.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--map", action="append", required=True,
                        help="layer map of the kit, a LEF/DEF stream map or layer properties; can be repeated")
    parser.add_argument("--allowed", required=True, help="comma list of layer names that may differ")
    parser.add_argument("--out", help="table of the layers that differ")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    parser.add_argument("--whole-die", action="store_true", help="XOR the whole die, not only where the hierarchies differ")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"MASK LIST FAIL: {error}")
    except Exception as error:
        print(f"MASK LIST FAIL: unexpected error: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
