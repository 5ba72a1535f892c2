# Partition feed drop

import argparse
import math
import os
import re
import sys
import time

LAYERS = {"M%d" % i for i in range(1, 10)} | {"Pad"}


class InputError(Exception):
    pass


def progress(message):
    print(message, flush=True)


def open_text(path):
    if not os.path.isfile(path):
        raise InputError("missing file %s" % path)
    return open(path, newline="")


def data_lines(path, header):
    # Skip leading comment lines, which only the test inputs carry
    with open_text(path) as handle:
        number = 0
        for line in handle:
            number += 1
            if line.startswith("#"):
                continue
            if line.rstrip("\r\n") != header:
                raise InputError("%s:%d: header is not '%s'" % (path, number, header))
            break
        else:
            raise InputError("%s: no header" % path)
        for line in handle:
            number += 1
            yield number, line.rstrip("\r\n")


def read_settings(path):
    with open_text(path) as handle:
        text = handle.read()
    found = re.search(r'^set ::so::ohms \[list ((?:"[^"]*"\s*)+)\]', text, re.M)
    if not found:
        raise InputError("%s: no ::so::ohms list" % path)
    words = re.findall(r'"([^"]*)"', found.group(1))
    if len(words) % 2:
        raise InputError("%s: ::so::ohms has an odd length" % path)
    ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    if "M6" not in ohms:
        raise InputError("%s: ::so::ohms has no M6" % path)
    found = re.search(r'^set ::so::volts "?([0-9.eE+-]+)"?\s*$', text, re.M)
    if not found:
        raise InputError("%s: no ::so::volts" % path)
    return ohms["M6"], float(found.group(1))


def read_lef(path, macro, nets):
    size = None
    straps = {net: [] for net in nets}
    inside_macro = False
    pin = None
    layer = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside_macro = words[1] == macro
            elif not inside_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in straps and layer == "M6":
                try:
                    box = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise InputError("%s:%d: unparsed RECT" % (path, number))
                straps[pin].append(box)
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == pin):
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside_macro = False
    if size is None:
        raise InputError("%s: no MACRO %s with a SIZE" % (path, macro))
    for net, boxes in straps.items():
        if not boxes:
            raise InputError("%s: %s has no M6 rectangle on pin %s" % (path, macro, net))
        for box in boxes:
            if box[2] - box[0] <= box[3] - box[1]:
                raise InputError("%s: %s M6 rectangle %s is not a horizontal strap" % (path, net, box))
    return size, straps


def read_def(path, macro):
    units = None
    placed = {}
    statement = ""
    in_components = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            if (" %s " % macro) in statement:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 statement, re.S)
                if not found:
                    raise InputError("%s:%d: unparsed component %s" % (path, number, statement.strip()))
                name, master, x, y, orient = found.groups()
                if master == macro:
                    placed[name.replace("\\", "")] = (int(x), int(y), orient)
            statement = ""
        else:
            raise InputError("%s: no complete COMPONENTS section" % path)
    if units is None:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    if not placed:
        raise InputError("%s: no instance of %s" % (path, macro))
    return {name: (x / units, y / units, orient) for name, (x, y, orient) in placed.items()}


def place_box(box, origin, size):
    # Place a macro rectangle
    # Rotated orientations are refused, because their straps would run vertically.
    x, y, orient = origin
    width, height = size
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "S", "FS"):
        raise InputError("orientation %s is not handled" % orient)
    return (x + x0, y + y0, x + x1, y + y1)


def read_voltages(path, net, partitions):
    header = "Instance,Terminal,Layer,X location,Y location,Voltage"
    partition_volts = {}
    ground = net_is_ground(net)
    worst = None
    cells = 0
    for number, line in data_lines(path, header):
        fields = line.split(",")
        try:
            if len(fields) != 6 or fields[1] != net or fields[2] not in LAYERS:
                raise ValueError
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except ValueError:
            raise InputError("%s:%d: unparsed line '%s'" % (path, number, line[:120]))
        name = fields[0].replace("\\", "")
        if name in partitions:
            if name in partition_volts:
                raise InputError("%s:%d: second line for %s" % (path, number, name))
            partition_volts[name] = volts
            continue
        cells += 1
        drop = volts if ground else -volts
        if worst is None or drop > worst[0]:
            worst = (drop, name, volts, x, y)
    missing = sorted(set(partitions) - set(partition_volts))
    if missing:
        raise InputError("%s: no line for %s" % (path, ", ".join(missing)))
    if worst is None:
        raise InputError("%s: no top cell" % path)
    return partition_volts, worst[1:], cells


def net_is_ground(net):
    return net.upper() in ("VSS", "GND", "VGND")


def read_currents(path, boxes):
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    segments = {}
    connections = set()
    cuts = set()
    total = 0
    for number, line in data_lines(path, header):
        fields = line.split(",")
        try:
            if len(fields) != 7 or fields[0] not in LAYERS or fields[3] not in LAYERS:
                raise ValueError
            x0, y0, x1, y1 = float(fields[1]), float(fields[2]), float(fields[4]), float(fields[5])
            amps = float(fields[6])
            if amps < 0 or not math.isfinite(amps):
                raise ValueError
        except ValueError:
            raise InputError("%s:%d: unparsed line '%s'" % (path, number, line[:120]))
        total += 1
        pair = (fields[0], fields[3])
        if pair == ("M6", "M6"):
            # Keep only strap pieces that touch a partition box
            if any(inside(box, x0, y0) or inside(box, x1, y1) for box in boxes):
                segment = ((x0, y0), (x1, y1), amps)
                segments.setdefault((x0, y0), []).append(segment)
                segments.setdefault((x1, y1), []).append(segment)
        elif pair in (("M6", "M7"), ("M7", "M6")):
            connections.add((x0, y0) if fields[0] == "M6" else (x1, y1))
        elif pair in (("M5", "M6"), ("M6", "M5")):
            cuts.add((x0, y0) if fields[0] == "M6" else (x1, y1))
    return segments, connections, cuts | connections, total


def inside(box, x, y, margin=0.0005):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def feed_strap(strap, segments, connections, vias):
    # Find the one node of the strap that is fed and is no via
    fed = []
    for node, touching in segments.items():
        if not inside(strap, *node) or node in vias:
            continue
        if len(touching) != 2 or any(amps <= 0 for _, _, amps in touching):
            continue
        ends = [far if near == node else near for near, far, _ in touching]
        if all(end in connections and end[1] == node[1] for end in ends):
            fed.append((node, touching, ends))
    if len(fed) != 1:
        return None
    return fed[0]


def check_net(args, net, partitions, size, straps, limit):
    # Read the solver's settings, voltages and currents
    sheet, volts = read_settings(os.path.join(args.out, "ir", net + ".tcl"))
    started = time.time()
    partition_volts, worst, cells = read_voltages(os.path.join(args.out, "ir", net + ".voltage.csv"),
                                                  net, partitions)
    progress("%s: %d top cells and %d partitions read in %.0f s" % (net, cells, len(partition_volts),
                                                                    time.time() - started))
    placed = {name: [place_box(box, origin, size) for box in straps[net]] for name, origin in partitions.items()}
    boxes = [place_box((0, 0, size[0], size[1]), origin, size) for origin in partitions.values()]
    started = time.time()
    segments, connections, vias, total = read_currents(os.path.join(args.out, "ir", net + ".current.csv"), boxes)
    progress("%s: %d resistors read in %.0f s, %d M6 nodes on partitions" % (net, total, time.time() - started,
                                                                             len(segments)))

    # The solver sinks a partition's whole current at one node on each M6 strap, and the
    # strap piece from there to the top's M7 is not the top's. Move each partition's figure
    # to those M7 connections by the I*R of that piece.
    ground = net_is_ground(net)
    results = []
    for name in sorted(partitions):
        injected = partition_volts[name]
        worst_connection = None
        largest_ir = 0.0
        fed_amps = 0.0
        for strap in placed[name]:
            found = feed_strap(strap, segments, connections, vias)
            if found is None:
                raise InputError("%s %s: no identifiable injection node on the M6 strap at y %.3f"
                                 % (net, name, (strap[1] + strap[3]) / 2))
            node, touching, ends = found
            height = strap[3] - strap[1]
            for (near, far, amps), end in zip(touching, ends):
                fed_amps += amps
                ir = amps * sheet * abs(end[0] - node[0]) / height
                largest_ir = max(largest_ir, ir)
                connection = injected - ir if ground else injected + ir
                if worst_connection is None or (connection > worst_connection[0] if ground
                                                else connection < worst_connection[0]):
                    worst_connection = (connection, end)
        solver_drop = injected if ground else volts - injected
        feed_drop = worst_connection[0] if ground else volts - worst_connection[0]
        results.append((name, solver_drop, feed_drop, len(placed[name]), largest_ir, worst_connection[1]))
        progress("%s %s: solver %.2f mV (%.2f%%), at M7 %.2f mV (%.2f%%) at (%.3f, %.3f), %d straps "
                 "fed %.1f mA, largest strap I*R %.2f mV"
                 % (net, name, solver_drop * 1e3, 100 * solver_drop / volts, feed_drop * 1e3,
                    100 * feed_drop / volts, worst_connection[1][0], worst_connection[1][1],
                    len(placed[name]), fed_amps * 1e3, largest_ir * 1e3))
    # Take the top's own cells as the solver gives them
    cell_name, cell_volts, cell_x, cell_y = worst
    cell_drop = cell_volts if ground else volts - cell_volts
    progress("%s top cells: worst %.2f mV (%.2f%%) at %s (%.3f, %.3f)" % (net, cell_drop * 1e3,
                                                                         100 * cell_drop / volts, cell_name,
                                                                         cell_x, cell_y))
    # Compare both figures with the limit
    failures = []
    for name, _, feed_drop, _, _, _ in results:
        if 100 * feed_drop / volts > limit:
            failures.append("%s %s %.2f%%" % (net, name, 100 * feed_drop / volts))
    if 100 * cell_drop / volts > limit:
        failures.append("%s top cell %s %.2f%%" % (net, cell_name, 100 * cell_drop / volts))
    worst_feed = max(results, key=lambda result: result[2])
    summary = "%s %.2f%% at %s, top cells %.2f%%" % (net, 100 * worst_feed[2] / volts, worst_feed[0],
                                                     100 * cell_drop / volts)
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description="Drop at the partitions' M7 connections and the top's cells")
    parser.add_argument("--out", required=True, help="sign-off output folder that holds ir/")
    parser.add_argument("--lef", required=True, help="partition abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="top's final DEF")
    parser.add_argument("--macro", default="page_decoder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=1.6)
    args = parser.parse_args()

    started = time.time()
    failures = []
    summaries = []
    # Check each net, stopping at the first input fault
    try:
        size, straps = read_lef(args.lef, args.macro, args.nets)
        partitions = read_def(args.def_path, args.macro)
        progress("%d instances of %s, %s M6 straps" % (len(partitions), args.macro,
                                                      " and ".join("%d %s" % (len(straps[net]), net)
                                                                   for net in args.nets)))
        for net in args.nets:
            net_failures, summary = check_net(args, net, partitions, size, straps, args.limit_pct)
            failures += net_failures
            summaries.append(summary)
    except (InputError, OSError) as error:
        print("ERROR feed drop: %s" % error, flush=True)
        return 2
    # Report the verdict
    seconds = time.time() - started
    if failures:
        print("FAIL feed drop: over %.2f%%: %s (%.0f s)" % (args.limit_pct, "; ".join(failures), seconds))
        return 1
    print("PASS feed drop: %s, at most %.2f%% (%.0f s)" % ("; ".join(summaries), args.limit_pct, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
