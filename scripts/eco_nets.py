#!/usr/bin/env python3
# =============================================================================
# eco_nets.py  Nets whose wiring an ECO changed, by cause
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

ROUTE_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


# =============================================================================
# DEF reader
# =============================================================================

def read_nets(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        sys.exit(f"eco_nets: FAIL, {path} has no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if head is None:
            continue
        name, body = head.groups()
        routed = body.find("+ ROUTED")
        pins = body[:routed] if routed >= 0 else body
        wiring = " ".join(body[routed:].split()) if routed >= 0 else ""
        nets[name.replace("\\", "")] = (" ".join(pins.split()), wiring, "+ USE CLOCK" in body)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            components[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return nets, components, units


def extent(wiring, units):
    xs = []
    ys = []
    last_x = last_y = 0
    for x, y in ROUTE_POINT.findall(wiring):
        last_x = int(x) if x != "*" else last_x
        last_y = int(y) if y != "*" else last_y
        xs.append(last_x / units)
        ys.append(last_y / units)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


# =============================================================================
# Main
# =============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="routed DEF of the start")
parser.add_argument("--after", required=True, help="routed DEF of the ECO")
parser.add_argument("--record", required=True, help="eco_changes.txt of the ECO stage")
parser.add_argument("--out", required=True)
args = parser.parse_args()

before, _, units = read_nets(args.before)
after, components, _ = read_nets(args.after)
added = {line.split()[1] for line in Path(args.record).read_text().splitlines() if line.startswith("added")}

# Nets whose pins changed are the ECO's own; the others moved for the router
changed = sorted(name for name in after if name not in before or after[name][1] != before[name][1])
own = [name for name in changed if name not in before or after[name][0] != before[name][0]]
moved = [name for name in changed if name not in own]
clock_moved = [name for name in moved if after[name][2]]
removed = sorted(name for name in before if name not in after)

# Distance of each moved net's wiring from the nearest new cell
new_places = [components[name] for name in added if name in components]
distances = []
for name in moved:
    box = extent(after[name][1], units) or extent(before[name][1], units)
    if box is None or not new_places:
        continue
    nearest = min(max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]) for x, y in new_places)
    distances.append((nearest, name))
distances.sort()

lines = [f"nets with other wiring      {len(changed) + len(removed)}",
         f"  removed with dead gates   {len(removed)}",
         f"  pins changed by the ECO   {len(own)} ({sum(1 for name in own if name not in before)} new)",
         f"  moved by the router       {len(moved)} ({len(clock_moved)} clock nets)"]
if distances:
    for limit in (2, 5, 10, 20):
        lines.append(f"    within {limit:2d} um of a new cell {sum(1 for d, _ in distances if d <= limit)}")
    lines.append(f"    farthest                {distances[-1][0]:.1f} um ({distances[-1][1]})")
lines.append("")
lines += [f"moved {name}" + (" clock" if name in clock_moved else "") for name in moved]
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines[:10]))
