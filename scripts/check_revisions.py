#!/usr/bin/env python3
# Revision check of the cluster top

import argparse
import hashlib
import os
import re
import sys

# Pins in each group are printed one by one only with --verbose, and their mismatches always
SHOWN_MISMATCHES = 20

# DEF orientations as (xx, xy, yx, yy) of the pin's own axes
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, 1, 1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, -1, -1, 0),
}


class InputError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.special = False
        self.shapes = []


def tokens_of(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def transform(point, place):
    x, y = point
    origin_x, origin_y, orient = place
    xx, xy, yx, yy = ORIENTATIONS[orient]
    return (origin_x + xx * x + xy * y, origin_y + yx * x + yy * y)


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_points(tokens, at):
    # Read "( x y )" groups from tokens[at], where "*" repeats the last coordinate
    points = []
    while at < len(tokens) and tokens[at] == "(":
        if tokens[at + 3] != ")":
            raise InputError("a point of more than two numbers at token %d" % at)
        values = tokens[at + 1:at + 3]
        last = points[-1] if points else (0, 0)
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        points.append((x, y))
        at += 4
    return points, at


def read_pin(statement):
    # Parse one pin statement of the PINS section into absolute shapes
    tokens = tokens_of(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError("a pin statement that does not start with '- NAME': %s" % statement[:80])
    pin = Pin(tokens[1])
    ports = [{"shapes": [], "place": None}]
    at = 2
    while at < len(tokens):
        word = tokens[at]
        if word != "+":
            raise InputError("pin %s: unexpected '%s'" % (pin.name, word))
        key = tokens[at + 1]
        at += 2
        if key == "DIRECTION":
            pin.direction = tokens[at]
            at += 1
        elif key == "USE":
            pin.use = tokens[at]
            at += 1
        elif key == "SPECIAL":
            pin.special = True
        elif key in ("NET", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            at += 1
        elif key == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif key in ("LAYER", "POLYGON"):
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            points, at = read_points(tokens, at)
            if key == "LAYER" and len(points) != 2 or key == "POLYGON" and len(points) < 3:
                raise InputError("pin %s: a %s shape on %s with %d points" % (pin.name, key, layer, len(points)))
            ports[-1]["shapes"].append((layer, points))
        elif key == "VIA":
            via = tokens[at]
            at += 1
            while tokens[at] == "MASK":
                at += 2
            points, at = read_points(tokens, at)
            ports[-1]["shapes"].append(("VIA " + via, points))
        elif key in ("PLACED", "FIXED", "COVER"):
            points, at = read_points(tokens, at)
            orient = tokens[at]
            at += 1
            if len(points) != 1 or orient not in ORIENTATIONS:
                raise InputError("pin %s: a placement that is not '( x y ) ORIENT'" % pin.name)
            ports[-1]["place"] = (points[0][0], points[0][1], orient)
        else:
            raise InputError("pin %s: unknown key '+ %s'" % (pin.name, key))

    # Place every port's shapes
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise InputError("pin %s has a shape but no placement" % pin.name)
        for layer, points in port["shapes"]:
            placed = [transform(point, port["place"]) for point in points]
            if len(placed) == 2:
                left, bottom, right, top = box_of(placed)
                placed = [(left, bottom), (right, top)]
            pin.shapes.append((layer, tuple(placed)))
    if not pin.shapes:
        raise InputError("pin %s has no placed shape" % pin.name)
    pin.shapes.sort()
    return pin


def read_def(path):
    if not os.path.isfile(path):
        raise InputError("missing input %s" % path)
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"(?m)^\s*#.*$", "", text)

    # Read the units and the outline
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise InputError("%s: no UNITS or DIEAREA" % path)
    outline, _ = read_points(tokens_of(die.group(1)), 0)
    if len(outline) == 2:
        (left, bottom), (right, top) = outline
        outline = [(left, bottom), (left, top), (right, top), (right, bottom)]

    # Read the pins
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise InputError("%s: no PINS section" % path)
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)):
        raise InputError("%s: PINS says %s, and %d pins follow" % (path, section.group(1), len(statements)))
    pins = {}
    for statement in statements:
        pin = read_pin(statement)
        if pin.name in pins:
            raise InputError("%s: pin %s appears twice" % (path, pin.name))
        pins[pin.name] = pin
    return {"path": path, "units": int(units.group(1)), "outline": outline, "pins": pins}


def east_of(outline):
    return max(x for x, _ in outline)


def touches_east(shape, east):
    return box_of(shape[1])[2] == east


def shifted(shape, east, change):
    # Move a shape on the east edge west by the width change, and keep any other shape
    layer, geometry = shape
    if not touches_east(shape, east):
        return shape
    return (layer, tuple((x - change, y) for x, y in geometry))


def edge_of(pin, outline):
    # Name the outline edge that a signal pin's first shape lies on
    if pin.special:
        return "supply"
    box = box_of(pin.shapes[0][1])
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if box[2] == xs[-1]:
        return "east"
    if box[0] == xs[0]:
        return "west"
    if box[1] == ys[0]:
        return "south"
    if box[3] == ys[-1]:
        return "north"
    return "notch"


def microns(value, units):
    return "%.3f" % (value / units)


def place_text(pin, units):
    layer, geometry = pin.shapes[0]
    box = box_of(geometry)
    return "%s (%s, %s)" % (layer, microns((box[0] + box[2]) / 2, units), microns((box[1] + box[3]) / 2, units))


def height_of(pin):
    box = box_of(pin.shapes[0][1])
    return (box[1] + box[3], box[0] + box[2])


class Report:
    def __init__(self, verbose):
        self.verbose = verbose
        self.passed = 0
        self.failed = []

    def item(self, name, ok, text):
        print("revisions: %s %s, %s" % ("pass" if ok else "FAIL", name, text), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)


def compare_pins(base, narrow, report):
    units = base["units"]
    report.item("units", base["units"] == narrow["units"], "%d and %d per micron" % (base["units"], narrow["units"]))
    if base["units"] != narrow["units"]:
        return

    # Move only the east edge of the outline
    base_east = east_of(base["outline"])
    narrow_east = east_of(narrow["outline"])
    change = base_east - narrow_east
    expected = [(x - change if x == base_east else x, y) for x, y in base["outline"]]
    same_outline = change > 0 and sorted(expected) == sorted(narrow["outline"])
    report.item("outline", same_outline, "east edge moves from %s to %s um (%s um, %.2f%% of the width)%s"
                % (microns(base_east, units), microns(narrow_east, units), microns(change, units), 100.0 * change / base_east,
                   "" if same_outline else ", and the rest of the outline differs: %s against %s" % (narrow["outline"], expected)))

    # Compare the pin names
    missing = sorted(base["pins"].keys() - narrow["pins"].keys())
    extra = sorted(narrow["pins"].keys() - base["pins"].keys())
    report.item("pin names", not missing and not extra, "%d pins in base, %d in narrow%s%s"
                % (len(base["pins"]), len(narrow["pins"]),
                   "; missing in narrow: %s" % " ".join(missing[:SHOWN_MISMATCHES]) if missing else "",
                   "; only in narrow: %s" % " ".join(extra[:SHOWN_MISMATCHES]) if extra else ""))

    # Compare every pin's shapes, edge by edge of the base outline
    groups = {}
    for name in sorted(base["pins"].keys() & narrow["pins"].keys()):
        groups.setdefault(edge_of(base["pins"][name], base["outline"]), []).append(name)
    for edge in ("west", "south", "north", "notch", "east", "supply"):
        names = groups.get(edge, [])
        if not names:
            continue
        wrong = []
        for name in names:
            old = base["pins"][name]
            new = narrow["pins"][name]
            want = sorted(shifted(shape, base_east, change) for shape in old.shapes)
            faults = []
            # Leave the nets aside, since scan stitching names the chain ends' nets by revision
            if (old.direction, old.use, old.special) != (new.direction, new.use, new.special):
                faults.append("direction or use differs")
            if want != new.shapes:
                moved = [shape for shape in new.shapes if shape not in want]
                faults.append("%d of %d shapes off their place, first %s where %s expected"
                              % (len(moved), len(new.shapes), shape_text(moved[0], units) if moved else "none",
                                 shape_text(next((shape for shape in want if shape not in new.shapes), want[0]), units)))
            if faults:
                wrong.append("%s at %s: %s" % (name, place_text(old, units), "; ".join(faults)))
            elif report.verbose:
                print("revisions:   %s %s to %s" % (name, place_text(old, units), place_text(new, units)))
        rule = "moved west by %s um with the edge" % microns(change, units) if edge == "east" else (
            "off the east edge unchanged, shapes on the east edge moved with it" if edge == "supply" else "at the same place and layer")
        report.item("%s pins" % edge, not wrong, "%d of %d %s%s" % (len(names) - len(wrong), len(names), rule,
                    "".join("\n    %s" % text for text in wrong[:SHOWN_MISMATCHES])
                    + ("\n    and %d more" % (len(wrong) - SHOWN_MISMATCHES) if len(wrong) > SHOWN_MISMATCHES else "")))

    # Compare the east edge's order, south to north
    east_base = sorted((pin for pin in base["pins"].values() if not pin.special and edge_of(pin, base["outline"]) == "east"), key=lambda pin: (height_of(pin), pin.name))
    east_narrow = sorted((pin for pin in narrow["pins"].values() if not pin.special and edge_of(pin, narrow["outline"]) == "east"), key=lambda pin: (height_of(pin), pin.name))
    order_base = [(pin.name, pin.shapes[0][0]) for pin in east_base]
    order_narrow = [(pin.name, pin.shapes[0][0]) for pin in east_narrow]
    first = next((at for at, pair in enumerate(zip(order_base, order_narrow)) if pair[0] != pair[1]), None)
    if first is None and len(order_base) != len(order_narrow):
        first = min(len(order_base), len(order_narrow))
    report.item("east edge order", first is None, "%d pins in base, %d in narrow, south to north%s"
                % (len(order_base), len(order_narrow), "" if first is None else
                   "; place %d holds %s in base and %s in narrow" % (first + 1,
                   "%s on %s" % order_base[first] if first < len(order_base) else "nothing",
                   "%s on %s" % order_narrow[first] if first < len(order_narrow) else "nothing")))


def shape_text(shape, units):
    layer, geometry = shape
    return "%s %s" % (layer, " ".join("(%s %s)" % (microns(x, units), microns(y, units)) for x, y in geometry))


def cell_digest(cell, known, counts):
    # Hash a cell's shapes and, by content, the cells that it places, so that renamed copies still match
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    layout = cell.layout()
    lines = []
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        for shape in cell.shapes(index).each():
            if shape.is_text():
                lines.append("%d/%d text %s %s" % (info.layer, info.datatype, shape.text_string, shape.text_trans))
            elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                lines.append("%d/%d %s" % (info.layer, info.datatype, shape.polygon))
            counts["shapes"] += 1
    for instance in cell.each_inst():
        child = cell_digest(layout.cell(instance.cell_index), known, counts)
        array = instance.cell_inst
        lines.append("inst %s %s %s %s %d %d" % (child, array.trans if not array.is_complex() else array.cplx_trans,
                                               array.a, array.b, array.na, array.nb))
        counts["instances"] += 1
    lines.sort()
    lines.insert(0, "dbu %.6g" % layout.dbu)
    digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    known[cell.cell_index()] = digest
    return digest


def partition_digest(path, name):
    import klayout.db as db

    if not os.path.isfile(path):
        raise InputError("missing input %s" % path)
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(name)
    if cell is None:
        raise InputError("%s holds no cell %s" % (path, name))
    counts = {"shapes": 0, "instances": 0}
    digest = cell_digest(cell, {}, counts)
    users = [layout.cell(index).name for index in cell.each_parent_cell()]
    return digest, counts, users


def compare_partition(options, report):
    digests = {}
    inputs = [("base", options.base_gds), ("narrow", options.narrow_gds)]
    if options.partition_gds:
        inputs.append(("partition", options.partition_gds))
    for label, path in inputs:
        print("revisions: reading %s cell of %s" % (options.partition_cell, path), flush=True)
        digest, counts, users = partition_digest(path, options.partition_cell)
        digests[label] = digest
        print("revisions:   %s: %d shapes and %d placements in its cells, placed by %s, content %s"
              % (label, counts["shapes"], counts["instances"], ", ".join(users) or "no cell", digest[:16]), flush=True)
    report.item("partition cell", digests["base"] == digests["narrow"], "%s in narrow %s the one in base"
                % (options.partition_cell, "equals" if digests["base"] == digests["narrow"] else "differs from"))
    if "partition" in digests:
        same = [label for label in ("base", "narrow") if digests[label] == digests["partition"]]
        words = {2: "both copies equal", 1: "only the %s copy equals" % same[0] if same else "", 0: "neither copy equals"}[len(same)]
        report.item("partition source", len(same) == 2, "%s %s the one in %s" % (options.partition_cell, words, options.partition_gds))


def main():
    arguments = argparse.ArgumentParser(description="Compare the pins and the partition cell of the base and narrow revisions of the top")
    arguments.add_argument("--base-def", required=True)
    arguments.add_argument("--narrow-def", required=True)
    arguments.add_argument("--base-gds", help="top GDS of the base revision")
    arguments.add_argument("--narrow-gds", help="top GDS of the narrow revision")
    arguments.add_argument("--partition-gds", help="the partition's own GDS, which both copies must equal")
    arguments.add_argument("--partition-cell", default="page_decoder")
    arguments.add_argument("--pins-only", action="store_true", help="compare the pins alone, before the top GDS files exist")
    arguments.add_argument("--verbose", action="store_true", help="print every pin")
    options = arguments.parse_args()

    report = Report(options.verbose)
    try:
        definitions = []
        for path in (options.base_def, options.narrow_def):
            print("revisions: reading %s" % path, flush=True)
            definitions.append(read_def(path))
        compare_pins(definitions[0], definitions[1], report)
        if options.pins_only:
            print("revisions: partition cell not compared (--pins-only)")
        elif not options.base_gds or not options.narrow_gds:
            raise InputError("no GDS given for both revisions; give --pins-only to compare the pins alone")
        else:
            compare_partition(options, report)
    except InputError as error:
        print("FAIL revisions: %s" % error)
        return 1
    except ImportError as error:
        print("FAIL revisions: the GDS cannot be read without KLayout's Python module (%s)" % error)
        return 1

    # Sum up
    if report.failed:
        print("FAIL revisions: %d items passed, %d failed: %s" % (report.passed, len(report.failed), ", ".join(report.failed)))
        return 1
    if options.pins_only:
        print("PARTIAL revisions: %d items passed, pins only, partition cell not compared" % report.passed)
        return 0
    print("PASS revisions: %d items passed" % report.passed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
