#!/usr/bin/env python3
# Read-back checks of the hand-off views

import argparse
import math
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


# Model arcs against the timer on the routed netlist and parasitics
def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


# Timing types that the check compares, with the path delay of each
ARC_TYPES = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": None}
ARC_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
# Timing types that the check leaves out, each with its reason
UNCOMPARED = {
    "min_pulse_width": "the clock pin's pulse-width limit comes from the registers' own Liberty limits, not from a path",
    "minimum_period": "the clock pin's period limit comes from the registers' own Liberty limits, not from a path",
    "max_clock_tree_path": "the clock tree's latency is carried in every setup, hold and clock-to-output arc, which are compared",
    "min_clock_tree_path": "the clock tree's latency is carried in every setup, hold and clock-to-output arc, which are compared",
}
CLOCK_SLEW = ("related_pin_transition", "input_net_transition")
SECOND = ("constrained_pin_transition", "total_output_net_capacitance")
NO_PATH = 1e20


class Table:
    def __init__(self, rows, columns, values, variables):
        self.rows, self.columns, self.values, self.variables = rows, columns, values, variables

    # The clock slew and the data slew or load of each entry
    def points(self):
        for row_index, row in enumerate(self.rows):
            for column_index, column in enumerate(self.columns):
                indices = dict(zip(self.variables, (row, column)))
                clock_slew = next((indices[name] for name in CLOCK_SLEW if name in indices), None)
                second = next((indices[name] for name in SECOND if name in indices), None)
                yield row_index * len(self.columns) + column_index, clock_slew, second


def table(group, templates):
    # A scalar table holds one figure, taken at the constraints' own slews and loads
    if group.name == "scalar":
        values = numbers(group.attributes.get("values", ""))
        if len(values) != 1:
            raise InputError("a scalar table holds %d values" % len(values))
        return Table([None], [None], values, (None, None))
    template = templates.get(group.name)
    if template is None:
        raise InputError("table template %s is not defined" % group.name)
    # A table's own index takes the place of its template's
    rows = numbers(group.attributes.get("index_1", template.attributes.get("index_1", "")))
    columns = numbers(group.attributes.get("index_2", template.attributes.get("index_2", ""))) or [None]
    values = numbers(group.attributes.get("values", ""))
    if len(values) != len(rows) * len(columns):
        raise InputError("a %s table holds %d values for %d x %d indices" % (group.name, len(values), len(rows), len(columns)))
    variables = (template.attributes.get("variable_1"), template.attributes.get("variable_2"))
    for name in variables:
        if name is not None and name not in CLOCK_SLEW + SECOND:
            raise InputError("template %s indexes by %s, which the check can't set" % (group.name, name))
    return Table(rows, columns, values, variables)


# Every compared arc of a model: port, clock, kind (setup, hold, late, early), edge and its table
def model_arcs(path, cell_name):
    library = read_liberty(path)
    cell = liberty_cell(library, path, cell_name)
    templates = {group.name: group for group in library.find("lu_table_template")}
    pins = [(pin, pin.attributes.get("direction")) for pin in cell.find("pin")]
    for bus in cell.find("bus"):
        if bus.find("timing"):
            raise InputError("%s: bus %s holds timing groups of its own, which the check can't read" % (path, bus.name))
        pins.extend((pin, pin.attributes.get("direction", bus.attributes.get("direction"))) for pin in bus.find("pin"))
    arcs = []
    left_out = {}
    for pin, direction in pins:
        for ordinal, timing in enumerate(pin.find("timing")):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in UNCOMPARED:
                left_out[kind] = left_out.get(kind, 0) + 1
                continue
            if kind not in ARC_TYPES:
                raise InputError("%s: pin %s has a %s arc, which the check can't compare" % (path, pin.name, kind))
            clock = timing.attributes.get("related_pin", "")
            if ARC_TYPES[kind]:
                label = ARC_TYPES[kind]
            else:
                # Early clock-to-output times stand in the groups with an sdf_cond
                label = "early" if "sdf_cond" in timing.attributes else "late"
            for group in timing.groups:
                if group.kind not in ARC_TABLES:
                    continue
                arcs.append({"port": pin.name, "clock": clock, "kind": label, "edge": ARC_TABLES[group.kind],
                             "direction": direction, "pin_cap": float(pin.attributes.get("capacitance", 0.0)),
                             "table": table(group, templates), "place": (pin.name, ordinal, group.kind)})
    if not arcs:
        raise InputError("%s: cell %s has no setup, hold or clock-to-output arc" % (path, cell_name))
    # A timer reads a late-only clock-to-output time for hold too, so each late table needs its early one
    found = {(arc["port"], arc["clock"], arc["kind"], arc["edge"]) for arc in arcs}
    alone = sorted(key[:2] + key[3:] for key in found if key[2] == "late" and key[:2] + ("early",) + key[3:] not in found)
    if alone:
        raise InputError("%s: %d clock-to-output tables have no early table, the first %s" % (path, len(alone), " ".join(alone[0])))
    return arcs, left_out


# Each port's and clock's index values, from which a session takes the one at a rank
def rank_values(arcs):
    clocks, seconds = {}, {}
    for arc in arcs:
        for _, clock_slew, second in arc["table"].points():
            clocks.setdefault(arc["clock"], set()).add(clock_slew)
            seconds.setdefault(arc["port"], set()).add(second)
    ranked = lambda found: {name: sorted(values, key=lambda value: -1 if value is None else value) for name, values in found.items()}
    return ranked(clocks), ranked(seconds)


def at_rank(values, rank):
    return values[min(rank, len(values) - 1)]


def key(value):
    return None if value is None else round(value, 4)


# The constraints without their port drivers, which would hide set_input_transition at the ports
# that the model indexes by their own slew, and without their port delays, which the sessions set
# to zero on each arc's own clock
DROPPED = ("set_driving_cell", "set_input_delay", "set_output_delay")


def undriven_constraints(source, target):
    kept = []
    for line in read_text(source).splitlines(keepends=True):
        if line.lstrip().startswith(DROPPED):
            if line.rstrip().endswith("\\"):
                raise InputError("%s: %s spans lines, which the arc check can't drop" % (source, line.split()[0]))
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


def tcl_name(port):
    return "{%s}" % port


# One timer session at one load rank: every output at its load of that rank, and every clock slew
# rank in turn, with every data slew rank of the inputs where asked
# Every port is timed against one clock in a session, and each clock has sessions of its own.
# The ports without an arc of the model are timed as well, so that a path without an arc shows.
def session_script(options, arcs, clocks, seconds, load_rank, clock_ranks, data_ranks, clock_name, sdc, script):
    ports = {}
    for arc in arcs:
        ports.setdefault(arc["port"], arc)
    port_clock = {port: clock_name for port in ports}
    model_clocks = {}
    for arc in arcs:
        model_clocks.setdefault(arc["port"], set()).add(arc["clock"])
    inputs = sorted(port for port, arc in ports.items() if arc["direction"] == "input")
    outputs = sorted(port for port, arc in ports.items() if arc["direction"] != "input")
    lines = ["# Written by scripts/check_views.py for one timer session of the arcs"] + design_lines(options, sdc, parasitics=False)
    # Leave the clock uncertainty and the derates to the integrator's own constraints, as a model does
    lines.append("set_clock_uncertainty -setup 0 [all_clocks]")
    lines.append("set_clock_uncertainty -hold 0 [all_clocks]")
    lines.append("unset_timing_derate")
    # Time each port against the clock of its arc alone, because a model's arc launches and captures
    # on one clock, while the slack at a port would also count the paths bounded between the clocks
    lines.append("foreach launch [all_clocks] {")
    lines.append("  foreach capture [all_clocks] {")
    lines.append("    if {$launch ne $capture} { set_false_path -from $launch -to $capture }")
    lines.append("  }")
    lines.append("}")
    # Set each output's load ahead of the parasitics, because the timer keeps the wire model that it
    # reduced with the first load and passes over a later set_load
    # A load index counts the port's own pin capacitance, which the timer adds to set_load.
    for port in outputs:
        load = at_rank(seconds[port], load_rank)
        if load is not None:
            lines.append("set_load %g [get_ports %s]" % (max(0.0, load - ports[port]["pin_cap"]), tcl_name(port)))
    if options.spef:
        lines.append("read_spef %s" % options.spef)
    for port in inputs:
        lines.append("set_input_delay 0 -clock %s [get_ports %s]" % (port_clock[port], tcl_name(port)))
    for port in outputs:
        lines.append("set_output_delay 0 -clock %s [get_ports %s]" % (port_clock[port], tcl_name(port)))
    lines.append("foreach clock [all_clocks] { puts \"period [get_name $clock] [get_property $clock period]\" }")
    # Where a port has no arc of the session's clock, search its paths captured or launched by that
    # clock, because a path bounded by set_max_delay alone ends at no clock and shows at every clock,
    # and the slack at a port that starts or ends no path reads 0
    lines.append("proc clock_slacks {object clock} {")
    lines.append("  set values {}")
    lines.append("  foreach delay {max min} {")
    lines.append("    foreach edge {rise fall} {")
    lines.append("      if {[get_property $object direction] eq \"input\"} {")
    lines.append("        set ends [find_timing_paths -${edge}_from $object -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]")
    lines.append("      } else {")
    lines.append("        set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]")
    lines.append("      }")
    lines.append("      lappend values [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 1e30}]")
    lines.append("    }")
    lines.append("  }")
    lines.append("  return $values")
    lines.append("}")
    lines.append("proc dump {tag ports} {")
    lines.append("  foreach port $ports {")
    lines.append("    set object [get_ports $port]")
    lines.append("    set clock $::port_clock($port)")
    lines.append("    set values [list [get_property $object slack_max_rise] [get_property $object slack_max_fall] [get_property $object slack_min_rise] [get_property $object slack_min_fall]]")
    lines.append("    set other [expr {!([info exists ::model_clocks($port)] && $clock in $::model_clocks($port))}]")
    lines.append("    if {$other && [llength [lsearch -all -inline -not -regexp $values {INF}]]} {")
    lines.append("      set values [clock_slacks $object $clock]")
    lines.append("    }")
    lines.append("    puts \"slack $tag $port $clock [join $values]\"")
    lines.append("  }")
    lines.append("}")
    for port in inputs + outputs:
        lines.append("set {port_clock(%s)} %s" % (port, port_clock[port]))
        lines.append("set {model_clocks(%s)} {%s}" % (port, " ".join(sorted(model_clocks[port]))))
    lines.append("set inputs {%s}" % " ".join(tcl_name(port) for port in inputs))
    lines.append("set outputs {%s}" % " ".join(tcl_name(port) for port in outputs))
    lines.append("set extra {}")
    lines.append("foreach object [concat [all_inputs -no_clocks] [all_outputs]] {")
    lines.append("  set name [get_full_name $object]")
    lines.append("  if {[info exists port_clock($name)]} continue")
    lines.append("  lappend extra $name")
    lines.append("  puts \"extra $name [get_property $object direction]\"")
    lines.append("  set port_clock($name) %s" % clock_name)
    lines.append("  if {[get_property $object direction] eq \"input\"} {")
    lines.append("    set_input_delay 0 -clock %s $object" % clock_name)
    lines.append("  } else {")
    lines.append("    set_output_delay 0 -clock %s $object" % clock_name)
    lines.append("  }")
    lines.append("}")
    for clock_rank in clock_ranks:
        for clock, values in sorted(clocks.items()):
            if at_rank(values, clock_rank) is not None:
                lines.append("set_input_transition %g [get_ports %s]" % (at_rank(values, clock_rank), tcl_name(clock)))
        lines.append("dump {%d %d -} $outputs" % (load_rank, clock_rank))
        for data_rank in data_ranks:
            for port in inputs:
                slew = at_rank(seconds[port], data_rank)
                if slew is not None:
                    lines.append("set_input_transition %g [get_ports %s]" % (slew, tcl_name(port)))
            lines.append("dump {- %d %d} $inputs" % (clock_rank, data_rank))
    lines.append("dump {- - -} $extra")
    lines.append("puts \"arcs: session done\"")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_session(options, script, log):
    try:
        with open(log, "w") as stream:
            status = subprocess.run([options.timer, "-no_splash", "-exit", script], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except FileNotFoundError:
        raise InputError("the timer %s is not installed" % options.timer)
    except subprocess.TimeoutExpired:
        raise InputError("the timer took longer than %d s on %s" % (options.timeout, script))
    text = read_text(log)
    if status != 0 or re.search(r"^Error", text, re.M) or "arcs: session done" not in text:
        raise InputError("the timer failed (exit %d), see %s" % (status, log))
    return text


# Time every arc at the given ranks: {(port, clock slew, second): (max rise, max fall, min rise, min fall)}
# and each clock's period
def time_arcs(options, arcs, load_ranks, clock_ranks, data_ranks, label):
    from concurrent.futures import ThreadPoolExecutor
    clocks, seconds = rank_values(arcs)
    os.makedirs(options.work, exist_ok=True)
    sdc = undriven_constraints(options.sdc, os.path.join(options.work, "constraints_%s.sdc" % options.corner))
    jobs = []
    sessions = [(load_rank, clock) for clock in sorted(clocks) for load_rank in load_ranks]
    for number, (load_rank, clock) in enumerate(sessions):
        script = os.path.join(options.work, "%s_%s_%d.tcl" % (label, options.corner, number))
        session_script(options, arcs, clocks, seconds, load_rank, clock_ranks, data_ranks if load_rank == load_ranks[0] else [],
                       clock, sdc, script)
        jobs.append((script, script[:-4] + ".log"))
    print("arcs: %d timer sessions at %s, %d at a time, logs in %s" % (len(jobs), options.corner, options.jobs, options.work), flush=True)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        texts = list(pool.map(lambda job: run_session(options, *job), jobs))
    periods = {}
    timed = {}
    extra = {}
    extra_directions = {}
    for text in texts:
        for port, direction in re.findall(r"^extra (\S+) (\S+)$", text, re.M):
            extra_directions[port] = direction
        for clock, period in re.findall(r"^period (\S+) (\S+)$", text, re.M):
            periods[clock] = float(period)
        for load_rank, clock_rank, data_rank, port, clock, *slacks in re.findall(r"^slack (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
            try:
                values = tuple(float(value) for value in slacks)
            except ValueError:
                raise InputError("the timer gave an unreadable slack for %s: %s" % (port, " ".join(slacks)))
            if clock_rank == "-":
                extra.setdefault((port, clock), values)
                continue
            clock_slew = at_rank(clocks[clock], int(clock_rank))
            second = at_rank(seconds[port], int(load_rank if data_rank == "-" else data_rank))
            timed[(port, clock, key(clock_slew), key(second))] = values
    return timed, periods, (extra, extra_directions)


# Paths that the timer finds and the model has no arc for: (port, clock, kind, edge, slack)
def missing_arcs(arcs, timed, extras):
    extra, extra_directions = extras
    found = {(arc["port"], arc["clock"], arc["kind"], arc["edge"]) for arc in arcs}
    direction = dict(extra_directions)
    direction.update({arc["port"]: arc["direction"] for arc in arcs})
    missing = {}
    entries = [((port, clock), values) for (port, clock, _, _), values in timed.items()] + list(extra.items())
    for (port, clock), values in entries:
        kinds = ("setup", "hold") if direction.get(port, "input") == "input" else ("late", "early")
        for (kind, edge), slack in zip([(kinds[0], "rise"), (kinds[0], "fall"), (kinds[1], "rise"), (kinds[1], "fall")], values):
            if abs(slack) < NO_PATH and (port, clock, kind, edge) not in found:
                missing.setdefault((port, clock, kind, edge), slack)
    return sorted((key + (slack,) for key, slack in missing.items()))


# The timer's figure for one entry of an arc's table, or None where it finds no path
def timer_figure(arc, timed, periods, clock_slew, second):
    slacks = timed.get((arc["port"], arc["clock"], key(clock_slew), key(second)))
    if slacks is None:
        raise InputError("no timer figure of %s at clock slew %s and %s" % (arc["port"], ui(clock_slew), ui(second)))
    max_slack, min_slack = (slacks[0], slacks[2]) if arc["edge"] == "rise" else (slacks[1], slacks[3])
    slack = max_slack if arc["kind"] in ("setup", "late") else min_slack
    if abs(slack) > NO_PATH:
        return None
    period = periods.get(arc["clock"])
    if period is None:
        raise InputError("the timer has no clock %s" % arc["clock"])
    # With zero port delays, the setup constraint and the late output time are the period less the
    # slack, the hold constraint is the negated slack and the early output time the slack itself
    if arc["kind"] in ("setup", "late"):
        return period - slack
    return -slack if arc["kind"] == "hold" else slack


# How far the model lies on the optimistic side of the timer: a positive figure is optimistic
def optimism(arc, model, timer):
    return model - timer if arc["kind"] == "early" else timer - model


def run_arcs(options):
    arcs, left_out = model_arcs(options.liberty, options.cell)
    ports = len({arc["port"] for arc in arcs})
    print("arcs: %d tables of %d ports in %s" % (len(arcs), ports, options.liberty), flush=True)
    for kind, count in sorted(left_out.items()):
        print("arcs: %d %s arcs not compared, because %s" % (count, kind, UNCOMPARED[kind]))
    # Read each table at its first and last entry of every index
    ranks = [0, 1000]
    timed, periods, extras = time_arcs(options, arcs, ranks, ranks, ranks, "arcs")
    missing = missing_arcs(arcs, timed, extras)
    for port, clock, kind, edge, slack in missing[:SHOWN_MISMATCHES]:
        print("arcs: FAIL %s %s %s %s: the timer finds a path (slack %.2f ps at zero port delay), and the model has no arc" % (port, clock, kind, edge, slack))
    rows = []
    for arc in arcs:
        table_ = arc["table"]
        last_row, last_column = len(table_.rows) - 1, len(table_.columns) - 1
        corners = {(0, 0), (0, last_column), (last_row, 0), (last_row, last_column)}
        for index, clock_slew, second in table_.points():
            if (index // len(table_.columns), index % len(table_.columns)) not in corners:
                continue
            model = table_.values[index]
            timer = timer_figure(arc, timed, periods, clock_slew, second)
            if timer is None:
                rows.append((arc, clock_slew, second, model, None, None, "FAIL"))
                continue
            over = optimism(arc, model, timer)
            verdict = "FAIL" if over > options.tolerance_ps else "pass"
            rows.append((arc, clock_slew, second, model, timer, over, verdict))
    failed = [row for row in rows if row[6] == "FAIL"]
    with open(options.report, "w") as stream:
        stream.write("# Model arcs of %s at %s against the timer on %s and %s\n" % (options.cell, options.corner, options.netlist, options.spef))
        stream.write("# Generated by scripts/check_views.py. Times in ps; second is the data slew in ps or the load in fF.\n")
        stream.write("# Optimism is how far the model lies on the unsafe side of the timer; a point fails above %.1f ps.\n" % options.tolerance_ps)
        stream.write("port\tclock\tarc\tedge\tclock_slew\tsecond\tmodel\ttimer\toptimism\tverdict\n")
        for arc, clock_slew, second, model, timer, over, verdict in rows:
            stream.write("%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%s\t%s\t%s\n" % (
                arc["port"], arc["clock"], arc["kind"], arc["edge"], ui(clock_slew), ui(second), model,
                "none" if timer is None else "%.2f" % timer, "none" if over is None else "%+.2f" % over, verdict))
    for arc, clock_slew, second, model, timer, over, verdict in failed[:SHOWN_MISMATCHES]:
        print("arcs: FAIL %s %s %s %s at %s ps and %s: model %.2f ps, timer %s" % (
            arc["port"], arc["clock"], arc["kind"], arc["edge"], ui(clock_slew), ui(second), model,
            "has no path" if timer is None else "%.2f ps" % timer))
    if len(failed) > SHOWN_MISMATCHES:
        print("arcs: and %d more" % (len(failed) - SHOWN_MISMATCHES))
    timed_rows = [row for row in rows if row[5] is not None]
    for kind in ("setup", "hold", "late", "early"):
        kind_rows = [row for row in timed_rows if row[0]["kind"] == kind]
        if kind_rows:
            worst = max(kind_rows, key=lambda row: row[5])
            safest = min(kind_rows, key=lambda row: row[5])
            print("arcs: %s, %d points, most optimistic %+.2f ps (%s %s), most pessimistic %+.2f ps (%s %s)" % (
                kind, len(kind_rows), worst[5], worst[0]["port"], worst[0]["edge"], safest[5], safest[0]["port"], safest[0]["edge"]))
    if missing:
        print("FAIL arcs: the timer finds %d paths that the model has no arc for" % len(missing))
    if failed:
        print("FAIL arcs: %d of %d points are optimistic or untimed, report in %s" % (len(failed), len(rows), options.report))
    if failed or missing:
        return 1
    print("PASS arcs: %d points of %d tables agree or are safe at %s, report in %s" % (len(rows), len(arcs), options.corner, options.report))
    return 0


# Raise each table entry of a model to the timer's figure where the model is optimistic, so that no
# setup or hold constraint and no late output time lies below the timer's, and no early output time above
def run_bound(options):
    arcs, left_out = model_arcs(options.liberty, options.cell)
    clocks, seconds = rank_values(arcs)
    load_ranks = list(range(max(len(values) for values in seconds.values())))
    clock_ranks = list(range(max(len(values) for values in clocks.values())))
    print("bound: %d tables of %d ports in %s, %d load ranks, %d clock slew ranks" % (
        len(arcs), len({arc["port"] for arc in arcs}), options.liberty, len(load_ranks), len(clock_ranks)), flush=True)
    timed, periods, extras = time_arcs(options, arcs, load_ranks, clock_ranks, load_ranks, "bound")
    missing = missing_arcs(arcs, timed, extras)
    if missing:
        raise InputError("the timer finds %d paths that the model has no arc for, the first %s %s %s %s" % ((len(missing),) + missing[0][:4]))
    changes = []
    bounded = {}
    for arc in arcs:
        values = arc["table"].values
        moved = {}
        for index, clock_slew, second in arc["table"].points():
            timer = timer_figure(arc, timed, periods, clock_slew, second)
            if timer is None:
                raise InputError("the timer finds no path for %s %s %s of %s" % (arc["port"], arc["kind"], arc["edge"], arc["clock"]))
            if optimism(arc, values[index], timer) > 0.005:
                # Round away from the optimistic side, because the table is written to 0.01 ps
                moved[index] = (math.floor(timer * 100) / 100) if arc["kind"] == "early" else (math.ceil(timer * 100) / 100)
                changes.append((arc, clock_slew, second, values[index], moved[index]))
        if moved:
            bounded[arc["place"]] = (moved, len(arc["table"].columns))
    write_bounded(options.liberty, options.out, bounded, options.note)
    with open(options.report, "w") as stream:
        stream.write("# Table entries of %s at %s moved to the timer's figure on %s and %s\n" % (options.cell, options.corner, options.netlist, options.spef))
        stream.write("# Generated by scripts/check_views.py bound. Times in ps; second is the data slew in ps or the load in fF.\n")
        stream.write("port\tclock\tarc\tedge\tclock_slew\tsecond\tmodel\tbounded\n")
        for arc, clock_slew, second, old, new in changes:
            stream.write("%s\t%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f\n" % (arc["port"], arc["clock"], arc["kind"], arc["edge"], ui(clock_slew), ui(second), old, new))
    entries = sum(len(arc["table"].values) for arc in arcs)
    for kind in ("setup", "hold", "late", "early"):
        kind_changes = [change for change in changes if change[0]["kind"] == kind]
        if kind_changes:
            largest = max(kind_changes, key=lambda change: abs(change[4] - change[3]))
            print("bound: %s, %d entries moved, largest %+.2f ps (%s %s)" % (kind, len(kind_changes), largest[4] - largest[3], largest[0]["port"], largest[0]["edge"]))
    print("bound: %d of %d entries moved, model written to %s" % (len(changes), entries, options.out))
    return 0


# Copy a model with new values in its compared tables, each found by its pin, timing group and table
def write_bounded(source, target, bounded, note):
    output = []
    pin = None
    ordinal = -1
    armed = None
    statement = None
    written = 0

    # Keep every entry's own text but the moved ones
    def rewrite(lines, moved, columns):
        text = "".join(lines)
        figures = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text[text.index("values"):])
        if moved and max(moved) >= len(figures):
            raise InputError("%s: a values statement of pin %s holds %d figures" % (source, pin, len(figures)))
        for index, value in moved.items():
            figures[index] = "%.2f" % value
        indent = re.match(r"^(\s*)", lines[0]).group(1)
        # A table of one index is one row
        columns = len(figures) if columns == 1 else columns
        rows = [figures[start:start + columns] for start in range(0, len(figures), columns)]
        body = ",\\\n".join('"%s"' % ",".join(row) for row in rows)
        return "%svalues(%s);\n" % (indent, body)

    for line in read_text(source).splitlines(keepends=True):
        if statement is not None:
            statement.append(line)
            if line.rstrip().endswith(");"):
                output.append(rewrite(statement, *armed))
                statement = armed = None
                written += 1
            continue
        match = re.match(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
        if match:
            pin, ordinal = match.group(1), -1
        elif re.match(r"^\s*timing\s*\([^)]*\)\s*\{", line):
            ordinal += 1
        else:
            match = re.match(r"^\s*(\w+)\s*\([^)]*\)\s*\{", line)
            if match and (pin, ordinal, match.group(1)) in bounded:
                armed = bounded[(pin, ordinal, match.group(1))]
        if armed is not None and re.match(r"^\s*values\s*\(", line):
            statement = [line]
            if line.rstrip().endswith(");"):
                output.append(rewrite(statement, *armed))
                statement = armed = None
                written += 1
            continue
        output.append(line)
    if written != len(bounded):
        raise InputError("%s: %d tables rewritten, %d expected" % (source, written, len(bounded)))
    header = 0
    while header < len(output) and not output[header].lstrip().startswith("library"):
        header += 1
    output.insert(header, "/* %s */\n" % note)
    with open(target, "w") as stream:
        stream.writelines(output)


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
    if options.early_margin_ps is not None:
        add_early(options.out, options.early_margin_ps)
    print("model: %s written by %s" % (options.out, options.timer))
    return 0


# Give each late clock-to-output group an early copy, its figures lowered by a margin, because
# OpenSTA's model writer writes no early times
def add_early(path, margin):
    lines = read_text(path).splitlines(keepends=True)
    output = []
    index = 0
    copies = 0
    while index < len(lines):
        line = lines[index]
        if not re.match(r"^\s*timing\s*\([^)]*\)\s*\{", line):
            output.append(line)
            index += 1
            continue
        depth = 0
        group = []
        while True:
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        output.extend(group)
        text = "".join(group)
        if re.search(r"timing_type\s*:\s*rising_edge\s*;", text) and "sdf_cond" not in text:
            early = re.sub(r"(timing_type\s*:\s*rising_edge\s*;\n)", "\\1        sdf_cond : \"1'b1\";\n", text, count=1)
            early = re.sub(r"((?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{(?:\s*index_\d\s*\([^)]*\)\s*;)*\s*values\s*\()([^;]*)(\)\s*;)",
                           lambda match: match.group(1) + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                                                 lambda number: "%.5f" % (float(number.group(0)) - margin),
                                                                 match.group(2)) + match.group(3), early)
            output.append(early)
            copies += 1
    with open(path, "w") as stream:
        stream.writelines(output)
    print("model: %d early clock-to-output groups added, %.1f ps below the late ones" % (copies, margin))


# Move every entry of one port's tables of a kind and edge, or drop its timing group, to make a bad model
def run_edit(options):
    arcs, _ = model_arcs(options.liberty, options.cell)
    chosen = [arc for arc in arcs if arc["port"] == options.port and arc["kind"] == options.kind and arc["edge"] in options.edge]
    if not chosen:
        raise InputError("%s: no %s table of %s" % (options.liberty, options.kind, options.port))
    if options.drop:
        drop_timing(options.liberty, options.out, {arc["place"][:2] for arc in chosen})
        print("edit: %s timing group of %s dropped" % (options.kind, options.port))
        return 0
    moved = {arc["place"]: ({index: value + options.move_ps for index, value in enumerate(arc["table"].values)}, len(arc["table"].columns))
             for arc in chosen}
    write_bounded(options.liberty, options.out, moved, "edited test model")
    print("edit: %d %s tables of %s moved by %+.2f ps" % (len(moved), options.kind, options.port, options.move_ps))
    return 0


def drop_timing(source, target, places):
    output = []
    pin = None
    ordinal = -1
    skipping = 0
    dropped = 0
    for line in read_text(source).splitlines(keepends=True):
        if skipping:
            skipping += line.count("{") - line.count("}")
            continue
        match = re.match(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', line)
        if match:
            pin, ordinal = match.group(1), -1
        elif re.match(r"^\s*timing\s*\([^)]*\)\s*\{", line):
            ordinal += 1
            if (pin, ordinal) in places:
                skipping = line.count("{") - line.count("}")
                dropped += 1
                continue
        output.append(line)
    if dropped != len(places):
        raise InputError("%s: %d timing groups dropped, %d expected" % (source, dropped, len(places)))
    with open(target, "w") as stream:
        stream.writelines(output)


def main():
    arguments = argparse.ArgumentParser(description="Read the hand-off views back against the netlist and the routed timing")
    commands = arguments.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports", help="LEF and Liberty ports against the netlist's")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--cell", required=True)
    ports.add_argument("--lef", action="append", default=[])
    ports.add_argument("--liberty", action="append", default=[])
    arcs = commands.add_parser("arcs", help="every setup, hold and clock-to-output arc of a model against the timer")
    bound = commands.add_parser("bound", help="a model with every compared table entry moved to the timer's figure where it is optimistic")
    for parser in (arcs, bound):
        parser.add_argument("--liberty", required=True, help="the level's model at the corner")
        parser.add_argument("--cell", required=True)
        parser.add_argument("--corner", required=True)
        parser.add_argument("--netlist", required=True)
        parser.add_argument("--spef", help="the routed parasitics; without them the wires count nothing")
        parser.add_argument("--sdc", required=True, help="the constraints that the model was written from")
        parser.add_argument("--block-liberty", action="append", default=[], help="models of hardened blocks at the same corner")
        parser.add_argument("--platform", required=True)
        parser.add_argument("--timer", default="sta")
        parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timer session")
        parser.add_argument("--jobs", type=int, default=1, help="timer sessions at a time")
        parser.add_argument("--work", required=True)
        parser.add_argument("--report", required=True)
    arcs.add_argument("--tolerance-ps", type=float, default=1.0, help="optimism that a point may show")
    bound.add_argument("--out", required=True)
    bound.add_argument("--note", required=True, help="comment written at the model's head")
    model = commands.add_parser("model", help="OpenSTA's timing model of a small design")
    model.add_argument("--cell", required=True)
    model.add_argument("--corner", required=True)
    model.add_argument("--netlist", required=True)
    model.add_argument("--sdc", required=True)
    model.add_argument("--platform", required=True)
    model.add_argument("--timer", default="sta")
    model.add_argument("--work", required=True)
    model.add_argument("--out", required=True)
    model.add_argument("--early-margin-ps", type=float, help="add early clock-to-output groups this far below the late ones")
    edit = commands.add_parser("edit", help="a copy of a model with one port's tables moved or its timing group dropped")
    edit.add_argument("--liberty", required=True)
    edit.add_argument("--cell", required=True)
    edit.add_argument("--port", required=True)
    edit.add_argument("--kind", required=True, choices=["setup", "hold", "late", "early"])
    edit.add_argument("--edge", action="append", default=[], choices=["rise", "fall"])
    edit.add_argument("--move-ps", type=float, default=0.0)
    edit.add_argument("--drop", action="store_true")
    edit.add_argument("--out", required=True)
    options = arguments.parse_args()
    if options.command == "ports" and not options.lef and not options.liberty:
        arguments.error("give at least one --lef or --liberty")
    try:
        if options.command == "edit" and not options.edge:
            options.edge = ["rise", "fall"]
        return {"ports": run_ports, "arcs": run_arcs, "bound": run_bound, "model": run_model, "edit": run_edit}[options.command](options)
    except InputError as error:
        print("FAIL %s: %s" % ({"ports": "view ports"}.get(options.command, options.command), error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
