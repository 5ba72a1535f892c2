# Drop analysis feed points

# Print the [power] source lists of the top's configuration: M9 strap points under a
# bump grid of 16 um bumps, each rail's bumps 40 um apart, checked on both placed revisions.

import re

pitch, offset, width = 5.4, 2.0, 1.6           # flow/decode_cluster/power.tcl, settings.tcl
narrow_width, height = 485.298, 579.690
notch_width, notch_south = 129.060, 579.690 - 144.990
bump, bump_pitch = 16.0, 40.0
# Bump centres, each rail 40 um apart and the other rail offset by half, with both rails
# within 30 um of the south edge, where the filter links draw most
first = {"VDD": (10.0, 10.0), "VSS": (30.0, 30.0)}
strap_first = {"VSS": offset, "VDD": offset + pitch / 2}
rises = (-6.0, 0.0, 6.0)

def straps_from_def(path):
    text = open(path).read()
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    boxes, net = {"VDD": [], "VSS": []}, None
    for line in special.splitlines():
        m = re.match(r"^\s*- (\S+)", line)
        if m:
            net = m.group(1)
        m = re.search(r"(?:NEW|ROUTED) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if m and net in boxes:
            w, x1, y1, x2, y2 = m.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(w) / 2
            x1, y1, x2, y2 = (int(v) / 1000 for v in (x1, y1, x2, y2))
            boxes[net].append((min(x1, x2) - half / 1000 * (x1 == x2), min(y1, y2), max(x1, x2) + half / 1000 * (x1 == x2), max(y1, y2)))
    return boxes

defs = {rev: straps_from_def(f"build/decode_cluster/{rev}/5_2_place.def") for rev in ("base", "narrow")}

def on_strap(boxes, x, y):
    # The 1.6 um square around the point must lie on the strap
    h = width / 2
    return any(b[0] <= x - h + 1e-6 and x + h <= b[2] + 1e-6 and b[1] <= y - h and y + h <= b[3] for b in boxes)

out, total = [], {}
for net, (x0, y0) in first.items():
    lines, count, dropped = [], 0, 0
    cx = x0
    while cx + bump / 2 <= narrow_width:
        cy = y0
        while cy + bump / 2 <= height:
            in_notch = cx - bump / 2 < notch_width and cy + bump / 2 > notch_south
            if not in_notch:
                points = []
                k = 0
                while strap_first[net] + k * pitch <= cx + bump / 2:
                    sx = round(strap_first[net] + k * pitch, 3)
                    if cx - bump / 2 <= sx - width / 2 and sx + width / 2 <= cx + bump / 2:
                        for dy in rises:
                            y = round(cy + dy, 3)
                            if all(on_strap(defs[rev][net], sx, y) for rev in defs):
                                points.append((sx, y))
                            else:
                                dropped += 1
                    k += 1
                if points:
                    lines.append(", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points))
                    count += len(points)
            cy += bump_pitch
        cx += bump_pitch
    total[net] = (len(lines), count, dropped)
    out.append(f"sources.{net} = [\n" + ",\n".join("  " + line for line in lines) + ",\n]")
print("\n".join(out))
import sys
print(total, file=sys.stderr)
