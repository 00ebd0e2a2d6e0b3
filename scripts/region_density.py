#!/usr/bin/env python3
# =============================================================================
# region_density.py  Standard-cell density of floorplan regions in a DEF
# =============================================================================

import argparse

from def_cells import add_arguments, read_cells, read_regions, region_of


def main():
    parser = argparse.ArgumentParser(description="cell area over free area of each region of a placed DEF")
    add_arguments(parser)
    args = parser.parse_args()

    regions = read_regions(args.region)
    area = {name: 0.0 for name, *box in regions}
    outside = 0.0
    for _, _, centre_x, centre_y, cell_area in read_cells(args.def_file, args.lef, "region_density"):
        region = region_of(regions, centre_x, centre_y)
        if region is None:
            outside += cell_area
        else:
            area[region] += cell_area

    print(f"{'region':<16} {'box (um)':<34} {'free um2':>9} {'cells um2':>10} {'density':>8}")
    for region, x0, y0, x1, y1 in regions:
        free = (x1 - x0) * (y1 - y0)
        print(f"{region:<16} {f'{x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}':<34} {free:>9.0f} {area[region]:>10.1f} "
              f"{100.0 * area[region] / free:>7.1f}%")
    print(f"{'elsewhere':<16} {'':<34} {'':>9} {outside:>10.1f}")


if __name__ == "__main__":
    main()
