#!/usr/bin/env python3
# =============================================================================
# region_density.py  Standard-cell density of floorplan regions in a DEF
# =============================================================================

import argparse
import re
import sys

from lef_sizes import read_sizes

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def main():
    parser = argparse.ArgumentParser(description="cell area over free area of each region of a placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--region", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        required=True, help="a box in um; cells count by their centre")
    parser.add_argument("def_file")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_file, errors="replace").read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit(f"region_density: FAIL, {args.def_file} has no COMPONENTS section")

    regions = [(name, *(float(value) for value in box)) for name, *box in args.region]
    area = {name: 0.0 for name, *box in regions}
    outside = 0.0
    for entry in section.group(1).split(";"):
        match = COMPONENT.search(entry + " ;")
        if match is None:
            continue
        name, master, x, y, orientation = match.groups()
        if master.startswith(("FILLER", "DECAP", "fakeram")):
            continue
        if master not in sizes:
            sys.exit(f"region_density: FAIL, no LEF size for {master}")
        width, height = sizes[master]
        centre_x = int(x) / units + width / 2.0
        centre_y = int(y) / units + height / 2.0
        for region, x0, y0, x1, y1 in regions:
            if x0 <= centre_x < x1 and y0 <= centre_y < y1:
                area[region] += width * height
                break
        else:
            outside += width * height

    print(f"{'region':<16} {'box (um)':<34} {'free um2':>9} {'cells um2':>10} {'density':>8}")
    for region, x0, y0, x1, y1 in regions:
        free = (x1 - x0) * (y1 - y0)
        print(f"{region:<16} {f'{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}':<34} {free:>9.0f} {area[region]:>10.1f} "
              f"{100.0 * area[region] / free:>7.1f}%")
    print(f"{'elsewhere':<16} {'':<34} {'':>9} {outside:>10.1f}")


if __name__ == "__main__":
    main()
