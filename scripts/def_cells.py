#!/usr/bin/env python3
# =============================================================================
# def_cells.py  Placed standard cells of a DEF, and the regions that hold them
# =============================================================================

import re
import sys

from lef_sizes import read_sizes

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def read_cells(def_file, lef_files, caller):
    """Yield (instance, master, centre x um, centre y um, area um2) of every
    placed cell but filler, decap and the macros; stop with FAIL on a DEF
    without a COMPONENTS section or a cell without a LEF size."""
    sizes = read_sizes(lef_files)
    text = open(def_file, errors="replace").read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or section is None:
        sys.exit(f"{caller}: FAIL, {def_file} has no UNITS line or no COMPONENTS section")
    units = float(units.group(1))
    for entry in section.group(1).split(";"):
        match = COMPONENT.search(entry + " ;")
        if match is None:
            continue
        instance, master, x, y, _ = match.groups()
        if master.startswith(("FILLER", "DECAP", "fakeram")):
            continue
        if master not in sizes:
            sys.exit(f"{caller}: FAIL, no LEF size for {master}")
        width, height = sizes[master]
        yield instance, master, int(x) / units + width / 2.0, int(y) / units + height / 2.0, width * height


def add_arguments(parser):
    """The LEF files, the regions and the DEF of a script that reads cells by region."""
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--region", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        required=True, help="a box in um; cells count by their centre, first match wins")
    parser.add_argument("def_file")


def read_regions(region_args):
    """The --region NAME X0 Y0 X1 Y1 arguments as (name, x0, y0, x1, y1) in um."""
    return [(name, *(float(value) for value in box)) for name, *box in region_args]


def region_of(regions, x, y):
    """The first region whose box holds the point, or None."""
    for name, x0, y0, x1, y1 in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None
