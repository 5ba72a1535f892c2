#!/usr/bin/env python3
# Super-low Vt share check

import argparse
import os
import re
import sys

from scan_shift import NetlistError, read_netlist

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Physical cells that the layout adds by area, with no logic and no choice of Vt by synthesis
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count(path, top, macros):
    # Count the standard cells of one netlist by flavour, setting aside physical cells and macros
    modules = read_netlist(path)
    if top not in modules:
        raise NetlistError("%s: no module %s" % (path, top))
    figures = {"cells": 0, "slvt": 0, "physical": 0, "macros": 0}
    for instance in modules[top].instances:
        master = instance.master
        if re.match(macros, master):
            figures["macros"] += 1
        elif not STANDARD_CELL.search(master):
            raise NetlistError("%s: %s is neither a standard cell nor a macro" % (path, master))
        elif PHYSICAL.match(master):
            figures["physical"] += 1
        else:
            figures["cells"] += 1
            if master.endswith("_SL"):
                figures["slvt"] += 1
    return figures


def main():
    arguments = argparse.ArgumentParser(description="Share of super-low Vt standard cells in each netlist of a level")
    arguments.add_argument("--level", required=True, help="top module of the netlists")
    arguments.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    arguments.add_argument("--macros", default=r"^(fakeram_|page_decoder$)", help="pattern of macro masters")
    arguments.add_argument("netlists", nargs="+")
    options = arguments.parse_args()

    worst = 0.0
    failures = []
    for path in options.netlists:
        if not os.path.isfile(path):
            failures.append("missing " + path)
            print("slvt share: %s is missing" % path)
            continue
        print("slvt share: reading %s" % path, flush=True)
        try:
            figures = count(path, options.level, options.macros)
        except (NetlistError, OSError) as error:
            failures.append(str(error))
            print("slvt share: %s" % error)
            continue
        if figures["cells"] == 0:
            failures.append("no standard cells in " + path)
            continue
        share = 100.0 * figures["slvt"] / figures["cells"]
        worst = max(worst, share)
        verdict = "over" if share > options.limit else "within"
        print("slvt share: %s: %d of %d standard cells super-low Vt, %.2f%% (%s %.0f%%); set aside %d physical cells, %d macros"
              % (path, figures["slvt"], figures["cells"], share, verdict, options.limit, figures["physical"], figures["macros"]))
        if share > options.limit:
            failures.append("%.2f%% in %s" % (share, path))
    if failures:
        print("FAIL slvt share %s: %s" % (options.level, "; ".join(failures)))
        return 1
    print("PASS slvt share %s: at most %.2f%% in %d netlists, limit %.0f%%" % (options.level, worst, len(options.netlists), options.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
