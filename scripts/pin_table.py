#!/usr/bin/env python3
# =============================================================================
# pin_table.py  Pin table of the integration notes from the routed DEF
# =============================================================================

import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path

EDGE_ORDER = ("top", "left", "bottom", "right")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


# =============================================================================
# Reader
# =============================================================================

def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        sys.exit(f"pin_table: FAIL, {path} has no PINS section")

    pins = []
    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+ NET\s+\S+.*?\+ DIRECTION (\w+)\s+\+ USE (\w+)", entry, re.S)
        if head is None:
            continue
        name, direction, use = head.groups()
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if place is None:
                sys.exit(f"pin_table: FAIL, {name} has a port without a place")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation != "N":
                sys.exit(f"pin_table: FAIL, {name} is placed {orientation}")
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in box)
                shapes.append((layer, (x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units))
        pins.append({"name": name, "direction": direction.lower(), "use": use.lower(), "shapes": shapes})
    return units, die, pins


# =============================================================================
# Signal pins: edge, layer and centre
# =============================================================================

def signal_rows(units, die, pins):
    left_edge, bottom_edge, right_edge, top_edge = (value / units for value in die)
    rows = []
    for pin in pins:
        if pin["use"] != "signal":
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_table: FAIL, {pin['name']} has {len(pin['shapes'])} shapes")
        layer, left, bottom, right, top = pin["shapes"][0]
        if left <= left_edge:
            edge = "left"
        elif right >= right_edge:
            edge = "right"
        elif bottom <= bottom_edge:
            edge = "bottom"
        elif top >= top_edge:
            edge = "top"
        else:
            sys.exit(f"pin_table: FAIL, {pin['name']} touches no edge of the die")
        rows.append({"name": pin["name"], "direction": pin["direction"], "edge": edge, "layer": layer,
                     "x": (left + right) / 2, "y": (bottom + top) / 2})
    return rows


def along(row):
    return row["x"] if row["edge"] in ("top", "bottom") else row["y"]


def ports(rows):
    """Ports in edge order, each with the stretch of its edge that its bits take."""
    grouped = OrderedDict()
    for row in rows:
        bit = BIT.match(row["name"])
        grouped.setdefault(bit.group(1) if bit else row["name"], []).append(row)
    result = []
    for port, bits in grouped.items():
        edges = {row["edge"] for row in bits}
        layers = {row["layer"] for row in bits}
        if len(edges) != 1 or len(layers) != 1:
            sys.exit(f"pin_table: FAIL, {port} spans edges {sorted(edges)} and layers {sorted(layers)}")
        positions = [along(row) for row in bits]
        result.append({
            "port": port, "direction": bits[0]["direction"], "bits": len(bits),
            "edge": bits[0]["edge"], "layer": bits[0]["layer"],
            "low": min(positions), "high": max(positions),
        })
    result.sort(key=lambda item: (EDGE_ORDER.index(item["edge"]), item["low"], item["port"]))
    return result


# =============================================================================
# Supply pins
# =============================================================================

def supply_rows(pins):
    return [{"name": pin["name"], "layer": layer, "x1": left, "y1": bottom, "x2": right, "y2": top}
            for pin in pins if pin["use"] in ("power", "ground")
            for layer, left, bottom, right, top in pin["shapes"]]


def supply_summary(rows):
    summary = []
    for name in sorted({row["name"] for row in rows}):
        straps = sorted((row for row in rows if row["name"] == name), key=lambda row: row["x1"])
        centres = [(row["x1"] + row["x2"]) / 2 for row in straps]
        steps = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
        summary.append({
            "name": name, "layer": straps[0]["layer"], "count": len(straps),
            "width": straps[0]["x2"] - straps[0]["x1"], "first": centres[0], "last": centres[-1],
            "pitch": f"{steps.pop():.2f}" if len(steps) == 1 else "varies",
            "y1": min(row["y1"] for row in straps), "y2": max(row["y2"] for row in straps),
        })
    return summary


# =============================================================================
# Writers
# =============================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_rst(path, source, buses, supplies):
    lines = [f".. Generated by scripts/pin_table.py from {Path(source).name}; rerun it rather than edit.", ""]
    lines += table(
        ("Port", "Dir", "Bits", "Edge", "Layer", "From (um)", "To (um)"),
        [(f"``{bus['port']}``", {"input": "in", "output": "out"}.get(bus["direction"], "inout"), bus["bits"],
          bus["edge"], bus["layer"], f"{bus['low']:.3f}", f"{bus['high']:.3f}" if bus["bits"] > 1 else "")
         for bus in buses])
    lines.append("")
    lines += table(
        ("Net", "Layer", "Straps", "Width (um)", "First x (um)", "Last x (um)", "Pitch (um)", "y (um)"),
        [(supply["name"], supply["layer"], supply["count"], f"{supply['width']:.2f}", f"{supply['first']:.2f}",
          f"{supply['last']:.2f}", supply["pitch"], f"{supply['y1']:.3f} to {supply['y2']:.3f}") for supply in supplies])
    Path(path).write_text("\n".join(lines) + "\n")


def write_csv(path, rows):
    lines = ["pin,direction,edge,layer,x_um,y_um"]
    for row in sorted(rows, key=lambda row: (EDGE_ORDER.index(row["edge"]), along(row), row["name"])):
        lines.append(f"{row['name']},{row['direction']},{row['edge']},{row['layer']},{row['x']:.3f},{row['y']:.3f}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    units, die, pins = read_def(arguments.def_file)
    rows = signal_rows(units, die, pins)
    if not rows:
        sys.exit(f"pin_table: FAIL, no signal pin in {arguments.def_file}")
    buses = ports(rows)
    supplies = supply_summary(supply_rows(pins))
    write_rst(arguments.rst, arguments.def_file, buses, supplies)
    write_csv(arguments.csv, rows)
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGE_ORDER}
    print(f"pin_table: {len(rows)} signal pins ({', '.join(f'{edge} {count}' for edge, count in counts.items() if count)}), "
          f"{len(buses)} ports, {sum(supply['count'] for supply in supplies)} supply straps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
