#!/usr/bin/env python3
# Read-back checks of the hand-off views

import argparse
import os
import re
import subprocess
import sys

SHOWN_MISMATCHES = 20
SUPPLY_USES = ("POWER", "GROUND")


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError("missing input %s" % path)
    with open(path) as stream:
        return stream.read()


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def describe(port):
    direction, bits = port
    if bits is None:
        return direction
    return "%s [%d:%d]" % (direction, max(bits), min(bits)) if bits == set(range(min(bits), max(bits) + 1)) else \
        "%s with %d bits from %d to %d" % (direction, len(bits), min(bits), max(bits))


# Netlist ports, declared ahead of the module's first wire or cell
def netlist_ports(path, module):
    if not os.path.isfile(path):
        raise InputError("missing input %s" % path)
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(r"^\s*module\s+%s\b" % re.escape(module), line) is not None
                continue
            match = re.match(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if match:
                direction, msb, lsb, names = match.groups()
                bits = None if msb is None else set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
                for name in names.split(","):
                    ports[name.strip()] = (direction, bits)
                continue
            if re.match(r"^\s*(wire|reg|assign|endmodule)\b", line) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
                break
    if not inside:
        raise InputError("%s holds no module %s" % (path, module))
    if not ports:
        raise InputError("module %s in %s declares no port" % (module, path))
    return ports


# LEF pins of the macro bit by bit, with the supplies apart
def lef_ports(path, macro):
    text = read_text(path)
    body = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not body:
        raise InputError("%s holds no macro %s" % (path, macro))
    ports = {}
    supplies = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
        name, pin = match.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if use and use.group(1) in SUPPLY_USES:
            supplies.append(name)
            continue
        add_bit(ports, name, direction.group(1).lower() if direction else "none")
    return ports, supplies


def add_bit(ports, name, direction):
    base, bit = split_bit(name)
    if bit is None:
        ports[base] = (direction, None)
        return
    old_direction, bits = ports.get(base, (direction, set()))
    bits.add(bit)
    ports[base] = (old_direction if old_direction == direction else "mixed", bits)


# Liberty as a tree of groups with their simple and complex attributes
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


LIBERTY_TOKENS = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(((?:[^)"]|"[^"]*")*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})')


def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for match in LIBERTY_TOKENS.finditer(text):
        group_kind, group_name, complex_name, complex_value, simple_name, simple_value, close = match.groups()
        if group_kind:
            group = Group(group_kind, group_name.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif complex_name:
            stack[-1].attributes[complex_name] = complex_value.strip()
        elif simple_name:
            stack[-1].attributes[simple_name] = simple_value.strip().strip('"')
        elif close:
            if len(stack) == 1:
                raise InputError("%s: a brace closes more groups than it opened" % path)
            stack.pop()
    if len(stack) != 1:
        raise InputError("%s: %d groups are not closed" % (path, len(stack) - 1))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise InputError("%s: %d library groups" % (path, len(libraries)))
    return libraries[0]


def liberty_cell(library, path, cell):
    cells = library.find("cell", cell)
    if len(cells) != 1:
        raise InputError("%s: %d cells named %s" % (path, len(cells), cell))
    return cells[0]


def liberty_ports(path, cell_name):
    library = read_liberty(path)
    cell = liberty_cell(library, path, cell_name)
    types = {group.name: group.attributes for group in library.find("type")}
    ports = {}
    for pin in cell.find("pin"):
        add_bit(ports, pin.name, pin.attributes.get("direction", "none"))
    for bus in cell.find("bus"):
        bus_type = bus.attributes.get("bus_type", "")
        if bus_type not in types:
            raise InputError("%s: bus %s has the undefined type '%s'" % (path, bus.name, bus_type))
        width = types[bus_type]
        first, last = int(width.get("bit_from", -1)), int(width.get("bit_to", -1))
        bits = set(range(min(first, last), max(first, last) + 1))
        if int(width.get("bit_width", -1)) != len(bits):
            raise InputError("%s: type %s gives bit_width %s for bits %d to %d" % (path, bus_type, width.get("bit_width"), first, last))
        inner = {split_bit(pin.name)[1] for pin in bus.find("pin")}
        if inner - bits:
            raise InputError("%s: bus %s holds pins outside its type: %s" % (path, bus.name, sorted(inner - bits)[:5]))
        ports[bus.name] = (bus.attributes.get("direction", "none"), bits)
    supplies = [pin.name for pin in cell.find("pg_pin")]
    return ports, supplies


def compare_ports(reference, view):
    faults = []
    for name in sorted(reference):
        if name not in view:
            faults.append("%s (%s) is missing" % (name, describe(reference[name])))
        elif view[name] != reference[name]:
            faults.append("%s is %s in the netlist and %s in the view" % (name, describe(reference[name]), describe(view[name])))
    for name in sorted(set(view) - set(reference)):
        faults.append("%s (%s) is not a port of the netlist" % (name, describe(view[name])))
    return faults


def run_ports(options):
    reference = netlist_ports(options.netlist, options.cell)
    bits = sum(1 if port[1] is None else len(port[1]) for port in reference.values())
    print("view ports: %s has %d ports, %d bits, in %s" % (options.cell, len(reference), bits, options.netlist), flush=True)
    views = [("LEF", path, lef_ports) for path in options.lef] + [("Liberty", path, liberty_ports) for path in options.liberty]
    failed = 0
    for kind, path, reader in views:
        view, supplies = reader(path, options.cell)
        faults = compare_ports(reference, view)
        supply_text = ", supplies %s apart" % " ".join(sorted(supplies)) if supplies else ""
        if faults:
            failed += 1
            print("view ports: FAIL %s %s, %d differences%s" % (kind, path, len(faults), supply_text))
            for fault in faults[:SHOWN_MISMATCHES]:
                print("    %s" % fault)
            if len(faults) > SHOWN_MISMATCHES:
                print("    and %d more" % (len(faults) - SHOWN_MISMATCHES))
        else:
            print("view ports: pass %s %s, %d ports with the netlist's directions and widths%s" % (kind, path, len(view), supply_text))
    if failed:
        print("FAIL view ports: %d of %d views differ from the netlist" % (failed, len(views)))
        return 1
    print("PASS view ports: %d views match the netlist's %d ports" % (len(views), len(reference)))
    return 0


# Model arcs at table points against the timer on the routed netlist and parasitics
def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def table(group, templates):
    # A scalar table holds one figure, taken at the constraints' own slews and loads
    if group.name == "scalar":
        values = numbers(group.attributes.get("values", ""))
        if len(values) != 1:
            raise InputError("a scalar table holds %d values" % len(values))
        return [None], [None], values, (None, None)
    template = templates.get(group.name)
    if template is None:
        raise InputError("table template %s is not defined" % group.name)
    rows = numbers(template.attributes.get("index_1", ""))
    columns = numbers(template.attributes.get("index_2", "")) or [None]
    values = numbers(group.attributes.get("values", ""))
    if len(values) != len(rows) * len(columns):
        raise InputError("a %s table holds %d values for %d x %d indices" % (group.name, len(values), len(rows), len(columns)))
    variables = (template.attributes.get("variable_1"), template.attributes.get("variable_2"))
    return rows, columns, values, variables


# Tables of each checked timing type, with the path delay and edge that the timer reads
ARC_KINDS = {
    "setup_rising": [("rise_constraint", "max", "rise"), ("fall_constraint", "max", "fall")],
    "hold_rising": [("rise_constraint", "min", "rise"), ("fall_constraint", "min", "fall")],
    "rising_edge": [("cell_rise", None, "rise"), ("cell_fall", None, "fall")],
}


def model_points(path, cell_name, ports):
    library = read_liberty(path)
    cell = liberty_cell(library, path, cell_name)
    templates = {group.name: group for group in library.find("lu_table_template")}
    pins = {pin.name: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        pins.update({pin.name: pin for pin in bus.find("pin")})
    points = []
    for port in ports:
        if port not in pins:
            raise InputError("%s: no pin %s in cell %s" % (path, port, cell_name))
        pin = pins[port]
        found = 0
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ARC_KINDS:
                continue
            clock = timing.attributes.get("related_pin", "")
            # Early clock-to-output times stand in the groups with an sdf_cond
            early = "sdf_cond" in timing.attributes
            for table_name, delay, edge in ARC_KINDS[kind]:
                groups = timing.find(table_name)
                if not groups:
                    continue
                rows, columns, values, variables = table(groups[0], templates)
                path_delay = delay or ("min" if early else "max")
                label = kind if delay else "%s_%s" % (kind, "early" if early else "late")
                # Read the point at the least slew and load, each index by its variable
                indices = dict(zip(variables, (rows[0], columns[0])))
                clock_slew = indices.get("related_pin_transition", indices.get("input_net_transition"))
                second = indices.get("constrained_pin_transition", indices.get("total_output_net_capacitance"))
                for row, column in [(0, 0)]:
                    points.append({"port": port, "clock": clock, "kind": label, "edge": edge, "delay": path_delay,
                                   "direction": pin.attributes.get("direction"), "clock_slew": clock_slew,
                                   "second": second,
                                   "pin_cap": float(pin.attributes.get("capacitance", 0.0)),
                                   "model": values[row * len(columns) + column]})
                found += 1
        if not found:
            raise InputError("%s: pin %s has no setup, hold or clock-to-output arc" % (path, port))
    return points


# The constraints without their port drivers, which would hide set_input_transition at the ports
# that the model indexes by their own slew
def undriven_constraints(source, target):
    kept = []
    for line in read_text(source).splitlines(keepends=True):
        if line.lstrip().startswith("set_driving_cell"):
            if line.rstrip().endswith("\\"):
                raise InputError("%s: set_driving_cell spans lines, which the arc check can't drop" % source)
            continue
        kept.append(line)
    with open(target, "w") as stream:
        stream.writelines(kept)
    return target


def design_lines(options, sdc=None, parasitics=True):
    lines = []
    lines.append("set platform %s" % options.platform)
    lines.append("set libs $platform/lib/NLDM")
    lines.append("foreach vt {RVT LVT SLVT} {")
    lines.append("  foreach group {INVBUF SIMPLE AO OA} {")
    lines.append("    read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${vt}_%s_nldm_2*.lib.gz]] 0]" % options.corner)
    lines.append("  }")
    lines.append("  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_%s_nldm_220123.lib" % options.corner)
    lines.append("}")
    lines.append("read_liberty $libs/fakeram_256x64.lib")
    lines.append("read_liberty $libs/fakeram_256x128.lib")
    for path in options.block_liberty:
        lines.append("read_liberty %s" % path)
    lines.append("read_verilog %s" % options.netlist)
    lines.append("link_design %s" % options.cell)
    if options.spef and parasitics:
        lines.append("read_spef %s" % options.spef)
    lines.append("set ::clock_tree_built 1")
    lines.append("read_sdc %s" % (sdc or options.sdc))
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("puts \"arcs: design read\"")
    return lines


def ui(value):
    return "-" if value is None else "%g" % value


def timer_script(options, points, results):
    sdc = undriven_constraints(options.sdc, os.path.join(options.work, "constraints_%s.sdc" % options.corner))
    lines = ["# Written by scripts/check_views.py for one corner's arc check"] + design_lines(options, sdc, parasitics=False)
    # A model leaves the clock uncertainty and the derates to the integrator's own constraints
    lines.append("set_clock_uncertainty -setup 0 [all_clocks]")
    lines.append("set_clock_uncertainty -hold 0 [all_clocks]")
    lines.append("unset_timing_derate")
    # Set each output's load ahead of the parasitics, because the timer keeps the wire model that it
    # reduced with the first load and passes over a later set_load
    # An output's load index counts the port's own pin capacitance, which the timer adds to set_load
    loads = {}
    for point in points:
        if point["direction"] != "input" and point["second"] is not None:
            load = max(0.0, point["second"] - point["pin_cap"])
            if loads.setdefault(point["port"], load) != load:
                raise InputError("port %s is checked at two loads, which one timer session can't give" % point["port"])
    for port, load in loads.items():
        lines.append("set_load %g [get_ports {%s}]" % (load, port))
    if options.spef:
        lines.append("read_spef %s" % options.spef)
    lines.append("proc measure {index port clock kind edge delay clock_slew second input} {")
    lines.append("  if {$clock_slew ne \"-\"} { set_input_transition $clock_slew [get_ports $clock] }")
    lines.append("  if {$input} {")
    lines.append("    if {$second ne \"-\"} { set_input_transition $second [get_ports $port] }")
    lines.append("    set_input_delay 0 -clock $clock [get_ports $port]")
    lines.append("    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]")
    lines.append("  } else {")
    lines.append("    set_output_delay 0 -clock $clock [get_ports $port]")
    lines.append("    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]")
    lines.append("  }")
    lines.append("  if {[llength $ends] == 0} { puts \"arc $index none\"; return }")
    lines.append("  set end [lindex $ends 0]")
    lines.append("  set period [get_property [get_clocks $clock] period]")
    lines.append("  if {!$input} {")
    lines.append("    puts \"arc $index [sta::time_sta_ui [$end data_arrival_time]]\"")
    lines.append("  } elseif {$delay eq \"max\"} {")
    lines.append("    puts \"arc $index [expr {$period - [sta::time_sta_ui [$end slack]]}]\"")
    lines.append("  } else {")
    lines.append("    puts \"arc $index [expr {-[sta::time_sta_ui [$end slack]]}]\"")
    lines.append("  }")
    lines.append("}")
    for index, point in enumerate(points):
        second = point["second"]
        if second is not None and point["direction"] != "input":
            second = max(0.0, second - point["pin_cap"])
        lines.append("measure %d {%s} %s %s %s %s %s %s %d" % (index, point["port"], point["clock"], point["kind"], point["edge"],
                                                              point["delay"], ui(point["clock_slew"]), ui(second),
                                                              1 if point["direction"] == "input" else 0))
    lines.append("puts \"arcs: %d points timed\"" % len(points))
    with open(results, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_arcs(options):
    points = model_points(options.liberty, options.cell, options.port)
    print("arcs: %d table points of %d ports in %s" % (len(points), len(options.port), options.liberty), flush=True)
    os.makedirs(options.work, exist_ok=True)
    script = os.path.join(options.work, "arcs_%s.tcl" % options.corner)
    log = os.path.join(options.work, "arcs_%s.log" % options.corner)
    timer_script(options, points, script)
    print("arcs: timing the routed netlist with %s, log in %s" % (options.timer, log), flush=True)
    try:
        with open(log, "w") as stream:
            status = subprocess.run([options.timer, "-no_splash", "-exit", script], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except FileNotFoundError:
        raise InputError("the timer %s is not installed" % options.timer)
    except subprocess.TimeoutExpired:
        raise InputError("the timer took longer than %d s" % options.timeout)
    text = read_text(log)
    if status != 0 or re.search(r"^Error", text, re.M):
        raise InputError("the timer failed (exit %d), see %s" % (status, log))
    timed = {int(index): value for index, value in re.findall(r"^arc (\d+) (\S+)$", text, re.M)}

    # Compare each point and state its difference
    rows = []
    failed = 0
    for index, point in enumerate(points):
        value = timed.get(index)
        if value in (None, "none"):
            rows.append((point, None, None, "FAIL"))
            failed += 1
            continue
        timer = float(value)
        difference = point["model"] - timer
        bound = max(options.tolerance_ps, options.tolerance_pct / 100.0 * abs(timer))
        verdict = "pass" if abs(difference) <= bound else "FAIL"
        failed += verdict == "FAIL"
        rows.append((point, timer, difference, verdict))
    with open(options.report, "w") as stream:
        stream.write("# Model arcs of %s at %s against the timer on %s and %s\n" % (options.cell, options.corner, options.netlist, options.spef))
        stream.write("# Generated by scripts/check_views.py. Times in ps; second is the data slew in ps or the load in fF.\n")
        stream.write("# A point passes within %.1f ps or %.1f%% of the timer's figure, whichever is larger.\n" % (options.tolerance_ps, options.tolerance_pct))
        stream.write("port\tclock\tarc\tedge\tclock_slew\tsecond\tmodel\ttimer\tdifference\tverdict\n")
        for point, timer, difference, verdict in rows:
            stream.write("%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%s\t%s\n" % (
                point["port"], point["clock"], point["kind"], point["edge"], ui(point["clock_slew"]), ui(point["second"]), point["model"],
                "none" if timer is None else "%.2f" % timer, "none" if difference is None else "%+.2f" % difference, verdict))
    worst = max((row for row in rows if row[2] is not None), key=lambda row: abs(row[2]), default=None)
    for point, timer, difference, verdict in rows:
        if verdict == "FAIL":
            print("arcs: FAIL %s %s %s %s at %s ps and %s: model %.2f ps, timer %s" % (
                point["port"], point["clock"], point["kind"], point["edge"], ui(point["clock_slew"]), ui(point["second"]), point["model"],
                "has no path" if timer is None else "%.2f ps" % timer))
    if worst:
        print("arcs: largest difference %+.2f ps, %s %s %s" % (worst[2], worst[0]["port"], worst[0]["kind"], worst[0]["edge"]))
    if failed:
        print("FAIL arcs: %d of %d points differ, report in %s" % (failed, len(rows), options.report))
        return 1
    print("PASS arcs: %d points of %d ports agree at %s, report in %s" % (len(rows), len(options.port), options.corner, options.report))
    return 0


# OpenSTA's own timing model of a small design, the good input of the arc check's test
def run_model(options):
    options.spef = None
    options.block_liberty = []
    os.makedirs(options.work, exist_ok=True)
    script = os.path.join(options.work, "model_%s.tcl" % options.corner)
    log = os.path.join(options.work, "model_%s.log" % options.corner)
    lines = ["# Written by scripts/check_views.py for a test model"] + design_lines(options)
    lines.append("write_timing_model -library_name %s_%s %s" % (options.cell, options.corner, options.out))
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(log, "w") as stream:
        status = subprocess.run([options.timer, "-no_splash", "-exit", script], stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(options.out):
        raise InputError("the timer wrote no model (exit %d), see %s" % (status, log))
    print("model: %s written by %s" % (options.out, options.timer))
    return 0


def main():
    arguments = argparse.ArgumentParser(description="Read the hand-off views back against the netlist and the routed timing")
    commands = arguments.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports", help="LEF and Liberty ports against the netlist's")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--cell", required=True)
    ports.add_argument("--lef", action="append", default=[])
    ports.add_argument("--liberty", action="append", default=[])
    arcs = commands.add_parser("arcs", help="model arcs of sample ports against the timer")
    arcs.add_argument("--liberty", required=True, help="the level's model at the corner")
    arcs.add_argument("--cell", required=True)
    arcs.add_argument("--corner", required=True)
    arcs.add_argument("--netlist", required=True)
    arcs.add_argument("--spef", help="the routed parasitics; without them the wires count nothing")
    arcs.add_argument("--sdc", required=True, help="the constraints that the model was written from")
    arcs.add_argument("--block-liberty", action="append", default=[], help="models of hardened blocks at the same corner")
    arcs.add_argument("--platform", required=True)
    arcs.add_argument("--port", action="append", required=True)
    arcs.add_argument("--tolerance-ps", type=float, default=2.0)
    arcs.add_argument("--tolerance-pct", type=float, default=1.0)
    arcs.add_argument("--timer", default="sta")
    arcs.add_argument("--timeout", type=int, default=1200)
    arcs.add_argument("--work", required=True)
    arcs.add_argument("--report", required=True)
    model = commands.add_parser("model", help="OpenSTA's timing model of a small design")
    model.add_argument("--cell", required=True)
    model.add_argument("--corner", required=True)
    model.add_argument("--netlist", required=True)
    model.add_argument("--sdc", required=True)
    model.add_argument("--platform", required=True)
    model.add_argument("--timer", default="sta")
    model.add_argument("--work", required=True)
    model.add_argument("--out", required=True)
    options = arguments.parse_args()
    if options.command == "ports" and not options.lef and not options.liberty:
        arguments.error("give at least one --lef or --liberty")
    try:
        return {"ports": run_ports, "arcs": run_arcs, "model": run_model}[options.command](options)
    except InputError as error:
        print("FAIL %s: %s" % ({"ports": "view ports"}.get(options.command, options.command), error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
