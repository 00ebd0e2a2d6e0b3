#!/usr/bin/env python3
# =============================================================================
# wire_classes.py  Routed wire of a DEF by net class, layer and region
# =============================================================================
#
# Reads the NETS section of a routed DEF and sums the length of every routed
# segment (vias count zero) by net class, by layer and by the region that
# holds the segment's midpoint. Each net's routed length is also set against
# the half perimeter of the box around its routed segments, which gives the
# detour of each class, and the nets of each class are binned by that half
# perimeter (their span), with the horizontal and vertical extents of their
# boxes. The classes, first match wins:
#
#   clock     USE CLOCK in the DEF
#   scan      every pin is a scan input (SI) but one output or port
#   macro     a pin on an SRAM macro
#   logic     every other signal net
#
# A net with no routed segment is counted apart; a DEF without a NETS section
# or with a line that cannot be read stops the script with FAIL.

import argparse
import re
import sys
from collections import defaultdict

NET_START = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE_WORDS = ("ROUTED", "NEW", "FIXED", "COVER")
SPAN_BINS = (0, 10, 25, 50, 100)
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def read_components(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit("wire_classes: FAIL, no COMPONENTS section")
    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        masters[match.group(1)] = match.group(2)
    return masters


def segments(route_text):
    """Yield (layer, x0, y0, x1, y1) for each wire segment of a routing statement."""
    for piece in re.split(r"\b(?:NEW|ROUTED|FIXED|COVER)\b", route_text):
        words = piece.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        rest = rest.split("RECT")[0].split("VIRTUAL")[0]
        points = POINT.findall(rest)
        last = None
        for x_word, y_word in points:
            if last is None:
                if "*" in (x_word, y_word):
                    raise ValueError(f"first point with '*': {piece.strip()[:80]}")
                point = (int(x_word), int(y_word))
            else:
                point = (last[0] if x_word == "*" else int(x_word),
                         last[1] if y_word == "*" else int(y_word))
                if point[0] != last[0] and point[1] != last[1]:
                    raise ValueError(f"diagonal segment: {piece.strip()[:80]}")
                yield layer, last[0], last[1], point[0], point[1]
            last = point


def main():
    parser = argparse.ArgumentParser(description="routed wire of a DEF by net class, layer and region")
    parser.add_argument("--region", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        default=[], help="a box in um; a segment counts by its midpoint, first match wins")
    parser.add_argument("def_file")
    args = parser.parse_args()

    text = open(args.def_file, errors="replace").read()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units_match is None:
        sys.exit("wire_classes: FAIL, no UNITS line")
    units = float(units_match.group(1))
    masters = read_components(text)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        sys.exit("wire_classes: FAIL, no NETS section")
    regions = [(name, *(float(value) * units for value in box)) for name, *box in args.region]

    length = defaultdict(float)          # (class, layer) -> dbu
    by_region = defaultdict(float)       # (class, region) -> dbu
    nets = defaultdict(int)
    perimeter = defaultdict(float)       # class -> sum of routed-box half perimeters, dbu
    unrouted = defaultdict(int)
    spans = defaultdict(float)           # (class, bin, "nets" | "wire" | "dx" | "dy") -> count or dbu
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        start = NET_START.match(entry)
        if start is None:
            sys.exit(f"wire_classes: FAIL, unreadable net entry: {entry.strip()[:80]}")
        head, _, route = entry.partition("+ ROUTED")
        route = "ROUTED" + route if route else ""
        pins = [pin for pin in PIN.findall(head.split("+")[0]) if pin[0] != start.group(1)]
        if "+ USE CLOCK" in entry:
            net_class = "clock"
        elif any(masters.get(instance, "").startswith("fakeram") for instance, _ in pins):
            net_class = "macro"
        elif (any(pin == "SI" for _, pin in pins)
              and all(pin == "SI" or pin in OUTPUT_PINS or instance == "PIN" for instance, pin in pins)
              and sum(pin in OUTPUT_PINS or instance == "PIN" for instance, pin in pins) <= 1):
            net_class = "scan"
        else:
            net_class = "logic"
        try:
            segs = list(segments(route))
        except ValueError as error:
            sys.exit(f"wire_classes: FAIL, net {start.group(1)}: {error}")
        nets[net_class] += 1
        if not segs:
            unrouted[net_class] += 1
            continue
        xs = [x for seg in segs for x in (seg[1], seg[3])]
        ys = [y for seg in segs for y in (seg[2], seg[4])]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
        perimeter[net_class] += width + height
        span_bin = max(edge for edge in SPAN_BINS if width + height >= edge * units)
        spans[net_class, span_bin, "nets"] += 1
        spans[net_class, span_bin, "dx"] += width
        spans[net_class, span_bin, "dy"] += height
        for layer, x0, y0, x1, y1 in segs:
            seg_length = abs(x1 - x0) + abs(y1 - y0)
            length[net_class, layer] += seg_length
            spans[net_class, span_bin, "wire"] += seg_length
            mid_x, mid_y = (x0 + x1) / 2.0, (y0 + y1) / 2.0
            for name, rx0, ry0, rx1, ry1 in regions:
                if rx0 <= mid_x < rx1 and ry0 <= mid_y < ry1:
                    by_region[net_class, name] += seg_length
                    break
            else:
                by_region[net_class, "elsewhere"] += seg_length

    classes = ["clock", "scan", "macro", "logic"]
    layers = sorted({layer for _, layer in length}, key=lambda name: (len(name), name))
    region_names = [name for name, *_ in regions] + ["elsewhere"]
    total = sum(length.values())
    print(f"def {args.def_file}")
    print(f"total routed wire {total / units:,.0f} um")
    print()
    print(f"{'class':<8} {'nets':>7} {'unrouted':>8} {'wire um':>11} {'box um':>11} {'detour':>7} "
          + " ".join(f"{layer:>9}" for layer in layers))
    for net_class in classes + ["all"]:
        members = classes if net_class == "all" else [net_class]
        wire = sum(length[c, layer] for c in members for layer in layers)
        box = sum(perimeter[c] for c in members)
        detour = wire / box if box else 0.0
        print(f"{net_class:<8} {sum(nets[c] for c in members):>7} {sum(unrouted[c] for c in members):>8} "
              f"{wire / units:>11,.0f} {box / units:>11,.0f} {detour:>7.3f} "
              + " ".join(f"{sum(length[c, layer] for c in members) / units:>9,.0f}" for layer in layers))
    print()
    print(f"{'class':<8} " + " ".join(f"{name:>12}" for name in region_names))
    for net_class in classes + ["all"]:
        members = classes if net_class == "all" else [net_class]
        print(f"{net_class:<8} "
              + " ".join(f"{sum(by_region[c, name] for c in members) / units:>12,.0f}" for name in region_names))
    print()
    print(f"{'class':<8} {'span um':<9} {'nets':>7} {'wire um':>11} {'width um':>11} {'height um':>11}")
    for net_class in classes:
        for index, edge in enumerate(SPAN_BINS):
            label = f"{edge}+" if index == len(SPAN_BINS) - 1 else f"{edge}-{SPAN_BINS[index + 1]}"
            print(f"{net_class:<8} {label:<9} {spans[net_class, edge, 'nets']:>7.0f} "
                  f"{spans[net_class, edge, 'wire'] / units:>11,.0f} {spans[net_class, edge, 'dx'] / units:>11,.0f} "
                  f"{spans[net_class, edge, 'dy'] / units:>11,.0f}")


if __name__ == "__main__":
    main()
