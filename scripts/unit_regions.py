#!/usr/bin/env python3
# =============================================================================
# unit_regions.py  Where the cells of each unit lie among floorplan regions
# =============================================================================
#
# Reads the COMPONENTS section of a placed or routed DEF and gives, for each
# unit, the cell area that lies in each region (a cell counts by its centre,
# first matching box wins). A cell belongs to the unit that opens its
# instance name (u_shadow.entry..., g_table[3].u_dir...); cells whose name
# has no hierarchy (gates merged by synthesis, repair buffers, tree buffers,
# taps) are counted together as "unnamed". Filler, decap and the macros are
# left out. A DEF without a COMPONENTS section or a cell without a LEF size
# stops the script with FAIL.

import argparse
import re

from def_cells import add_arguments, read_cells, read_regions, region_of


def unit_of(instance):
    if "." not in instance:
        return "unnamed"
    return re.sub(r"\\?\[.*", "", instance.split(".")[0])


def main():
    parser = argparse.ArgumentParser(description="cell area of each unit by floorplan region in a DEF")
    add_arguments(parser)
    args = parser.parse_args()

    regions = read_regions(args.region)
    names = [name for name, *_ in regions] + ["elsewhere"]
    area = {}
    for instance, _, centre_x, centre_y, cell_area in read_cells(args.def_file, args.lef, "unit_regions"):
        region = region_of(regions, centre_x, centre_y) or "elsewhere"
        unit = area.setdefault(unit_of(instance), {name: 0.0 for name in names})
        unit[region] += cell_area

    print(f"def {args.def_file}")
    print(f"{'unit':<24} {'um2':>9}  " + "  ".join(f"{name:>16}" for name in names))
    order = sorted(area, key=lambda unit: (unit == "unnamed", -sum(area[unit].values())))
    for unit in order + ["all"]:
        shares = ({name: sum(area[u][name] for u in area) for name in names} if unit == "all" else area[unit])
        total = sum(shares.values())
        print(f"{unit:<24} {total:>9.1f}  "
              + "  ".join(f"{shares[name]:>8.1f} {100.0 * shares[name] / total:>6.1f}%" for name in names))


if __name__ == "__main__":
    main()
