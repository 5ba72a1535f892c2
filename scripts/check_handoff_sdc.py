#!/usr/bin/env python3
# Read-back check of the delivered constraints

import argparse
import json
import os
import re
import sys

GROUPS = ("input_setup", "input_hold", "output_setup", "output_hold")


class InputError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError("missing input %s" % path)
    with open(path) as stream:
        return stream.read().splitlines()


# Slack table of one session: corner, group, slack in ps or "none", startpoint, endpoint
def read_slacks(path):
    table = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in GROUPS or not re.match(r"^(-?\d+\.\d+|none)$", fields[2]):
            raise InputError("%s line %d can't be parsed: %s" % (path, number, line))
        corner, group, slack, start, end = fields
        if (corner, group) in table:
            raise InputError("%s line %d repeats %s %s" % (path, number, corner, group))
        table[(corner, group)] = (None if slack == "none" else float(slack), start, end)
    if not table:
        raise InputError("%s holds no slack" % path)
    return table


# Worst slack of every endpoint of each group: {(corner, group, endpoint): slack}
def read_endpoints(path):
    table = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in GROUPS or not re.match(r"^-?\d+\.\d+$", fields[3]):
            raise InputError("%s line %d can't be parsed: %s" % (path, number, line))
        corner, group, end, slack = fields
        key = (corner, group, end)
        table[key] = min(float(slack), table.get(key, float(slack)))
    return table


# Lines that the timer holds, without comments, units and the header of write_sdc
def constraint_lines(path):
    lines = set()
    joined = ""
    for line in read_lines(path):
        if line.startswith("#") or not line.strip() or line.startswith("set_units "):
            continue
        joined += line.rstrip("\\") + (" " if line.endswith("\\") else "")
        if not line.endswith("\\"):
            lines.add(" ".join(joined.split()))
            joined = ""
    return lines


# Warnings and errors that the timer gave while it read the constraints
def reading_faults(path):
    faults = []
    inside = None
    for line in read_lines(path):
        if line == "readback: constraints start":
            inside = True
        elif line == "readback: constraints end":
            inside = False
        elif inside and re.match(r"^\s*(\[?(WARNING|ERROR)|Warning|Error)", line):
            faults.append(line)
    if inside is None or inside:
        raise InputError("%s lacks the markers around the constraints, so the read-back did not finish" % path)
    return faults


def compare(options):
    failed = []
    reference = read_slacks(options.reference)
    readback = read_slacks(options.readback)
    for fault in reading_faults(options.log):
        failed.append("timer: %s" % fault)
    delivered = constraint_lines(options.sdc)
    held = constraint_lines(options.roundtrip)
    for line in sorted(delivered - held)[:10]:
        failed.append("constraint not held by the timer: %s" % line)
    for line in sorted(held - delivered)[:10]:
        failed.append("constraint held but not delivered: %s" % line)

    print("%-8s %-14s %12s %12s %9s  %s" % ("corner", "group", "reference", "read-back", "diff", "worst path read back"))
    for corner in options.corner:
        for group in GROUPS:
            key = (corner, group)
            if key not in reference or key not in readback:
                failed.append("%s %s is missing from the %s" % (corner, group, "reference" if key not in reference else "read-back"))
                continue
            want, have = reference[key][0], readback[key][0]
            if want is None or have is None:
                failed.append("%s %s has no constrained path in the %s" % (corner, group, "reference" if want is None else "read-back"))
                continue
            difference = have - want
            mark = "" if abs(difference) <= options.tolerance else "  FAIL"
            print("%-8s %-14s %12.4f %12.4f %9.4f  %s to %s%s" % (corner, group, want, have, difference, readback[key][1], readback[key][2], mark))
            if mark:
                failed.append("%s %s differs by %.4f ps, more than %g" % (corner, group, difference, options.tolerance))

    # Every endpoint's worst slack, so that a budget that moved behind a group's worst path still shows
    want = read_endpoints(options.reference + ".endpoints")
    have = read_endpoints(options.readback + ".endpoints")
    differ = []
    for key in sorted(set(want) | set(have)):
        if key not in want or key not in have:
            differ.append("%s %s endpoint %s is timed only in the %s" % (key + ("reference" if key in want else "read-back",)))
        elif abs(have[key] - want[key]) > options.tolerance:
            differ.append("%s %s endpoint %s differs by %.4f ps, more than %g" % (key + (have[key] - want[key], options.tolerance)))
    print("endpoints: %d compared, %d differ" % (len(set(want) | set(have)), len(differ)))
    failed.extend(differ[:10])
    if len(differ) > 10:
        failed.append("and %d more endpoints" % (len(differ) - 10))
    return failed


# The signed-off run's figures beside the read-back, for the record
# Only the output groups have items of their own. For the inputs the run lists each endpoint's
# worst path, so the least of those that start at an input is shown, an upper bound of the input group.
def signoff_table(options):
    readback = read_slacks(options.readback)
    report = os.path.join(options.signoff, "report.json")
    with open(report) as stream:
        items = {item["name"]: item["text"] for item in json.load(stream)["checks"]["slack"]["items"]}
    rows = []
    for corner in options.corner:
        facts = read_lines(os.path.join(options.signoff, "timing", options.mode, corner, "sta.tsv"))
        inputs = {fields[1] for fields in (line.split("\t") for line in facts) if fields[0] == "port" and fields[2] == "input"}
        worst = {"max": None, "min": None}
        for line in facts:
            fields = line.split("\t")
            if fields[0] == "slack" and fields[2] in ("setup", "hold") and fields[6] in inputs:
                slack = float(fields[4]) * 1000
                side = fields[1]
                worst[side] = slack if worst[side] is None else min(worst[side], slack)
        for group in GROUPS:
            if group.startswith("output"):
                name = "%s/%s/%s" % (group, options.mode, corner)
                if name not in items:
                    raise InputError("%s has no item %s" % (report, name))
                signed = float(items[name].split()[0]) * 1000
                how = "item %s" % name
            else:
                signed = worst["max" if group == "input_setup" else "min"]
                how = "least endpoint from an input"
            have = readback[(corner, group)][0]
            rows.append((corner, group, signed, have, how))
    print("%-8s %-14s %12s %12s %9s  %s" % ("corner", "group", "signed off", "read-back", "diff", "signed-off figure"))
    for corner, group, signed, have, how in rows:
        print("%-8s %-14s %12s %12.4f %9s  %s" % (corner, group, "-" if signed is None else "%.4f" % signed, have,
                                                 "-" if signed is None else "%.4f" % (have - signed), how))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--reference", required=True)
    check.add_argument("--readback", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--sdc", required=True)
    check.add_argument("--roundtrip", required=True)
    check.add_argument("--corner", action="append", required=True)
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--title", required=True)
    table = commands.add_parser("signoff")
    table.add_argument("--readback", required=True)
    table.add_argument("--signoff", required=True)
    table.add_argument("--mode", required=True)
    table.add_argument("--corner", action="append", required=True)
    options = parser.parse_args()
    try:
        if options.command == "signoff":
            signoff_table(options)
            return 0
        failed = compare(options)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL handoff sdc: %s" % error)
        return 1
    for line in failed:
        print("    " + line)
    if failed:
        print("FAIL handoff sdc: %s, %d faults" % (options.title, len(failed)))
        return 1
    print("PASS handoff sdc: %s, every port group and endpoint within %g ps of the reference" % (options.title, options.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
