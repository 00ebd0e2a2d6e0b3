#!/usr/bin/env python3
# =============================================================================
# unit_areas.py  Standard-cell area of each unit in a flat netlist
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

from lef_sizes import read_sizes

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
NET = re.compile(r"\\\S+|[^{},\s]+")


# =============================================================================
# Netlist
# =============================================================================

def unit_of(name):
    name = name.lstrip("\\").strip()
    head = name.split(".")[0]
    return head if "." in name else "top"


def read_netlist(path):
    text = open(path, errors="replace").read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(body):
            for position, net in enumerate(NET.findall(nets)):
                pins[pin if position == 0 else f"{pin}#{position}"] = net.strip()
        cells.append((master, name.strip(), pins))
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)", text, re.M))
    return cells, ports


# =============================================================================
# Attribution
# =============================================================================
# A register, clock gate or macro belongs to the unit in its name. A gate
# belongs to the units of the registers, macros and outputs that it feeds,
# and its area is shared among them equally.
def attribute(cells, sizes, output_ports):
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(index)

    owner = {}
    for index, (master, name, pins) in enumerate(cells):
        if REGISTER.match(master) or master not in sizes or master.startswith("fakeram"):
            owner[index] = frozenset([unit_of(name) if not master.startswith("fakeram") else "macro inputs"])

    memo = {}

    def units(index):
        if index in owner:
            return owner[index]
        if index in memo:
            return memo[index]
        memo[index] = frozenset()
        found = set()
        for pin, net in cells[index][2].items():
            if pin not in OUTPUT_PINS:
                continue
            base = re.sub(r"\[\d+\]$", "", net.lstrip("\\"))
            if net in output_ports or base in output_ports:
                found.add("output ports")
            for load in loads.get(net, []):
                found |= units(load)
        memo[index] = frozenset(found) or frozenset(["unloaded"])
        return memo[index]

    sys.setrecursionlimit(100000)
    area = defaultdict(float)
    count = defaultdict(float)
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("fakeram") or master not in sizes:
            continue
        shares = units(index)
        for unit in shares:
            area[unit] += sizes[master] / len(shares)
            count[unit] += 1.0 / len(shares)
    return area, count


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of each unit of a flat netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-twin", action="store_true", help="count each flip-flop at its scan twin's size")
    parser.add_argument("netlist")
    args = parser.parse_args()

    sizes = {name: width * height for name, (width, height) in read_sizes(args.lef).items()}
    if args.scan_twin:
        for name in list(sizes):
            match = re.match(r"^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$", name)
            if match:
                twin = "SDF{}x{}_ASAP7_75t_{}".format(*match.groups())
                sizes[name] = sizes.get(twin, sizes[name])
    cells, ports = read_netlist(args.netlist)
    if not cells:
        sys.exit(f"unit_areas: FAIL, no cells read from {args.netlist}")
    missing = {master for master, name, pins in cells if master not in sizes}
    if missing:
        sys.exit(f"unit_areas: FAIL, no LEF size for {sorted(missing)[:5]}")
    area, count = attribute(cells, sizes, ports)
    total = sum(area.values())
    print(f"{'unit':<22} {'cells':>8} {'area_um2':>10} {'share':>7}")
    for unit in sorted(area, key=lambda unit: -area[unit]):
        print(f"{unit:<22} {count[unit]:>8.0f} {area[unit]:>10.1f} {100.0 * area[unit] / total:>6.1f}%")
    print(f"{'all':<22} {sum(count.values()):>8.0f} {total:>10.1f} {100.0:>6.1f}%")


if __name__ == "__main__":
    main()
