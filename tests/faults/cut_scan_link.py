#!/usr/bin/env python3
# =============================================================================
# cut_scan_link.py  Deliberate test bug: one scan link bypassed
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SCAN_INPUT = re.compile(r"\.SI\(([^)]*)\)")


def fail(message):
    print(f"cut_scan_link: FAIL, {message}")
    sys.exit(1)


def chain_flops(path, index):
    flops = []
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"^chain\s+(\d+)\s", line)
        if header:
            current = int(header.group(1))
        elif current == index and line.strip():
            flops.append(re.sub(r"\\(.)", r"\1", line.strip()))
    return flops


def scan_input_line(lines, name):
    for number, line in enumerate(lines):
        instance = INSTANCE.match(line)
        if instance and instance.group(1).lstrip("\\") == name:
            for pin_line in range(number, len(lines)):
                if SCAN_INPUT.search(lines[pin_line]):
                    return pin_line
                if lines[pin_line].rstrip().endswith(");"):
                    break
            fail(f"{name} has no SI pin")
    fail(f"{name} is not in the netlist")


parser = argparse.ArgumentParser(description="bypass one register of a scan chain in the netlist that scan-shift reads")
parser.add_argument("pnr", help="layout folder holding the netlists and chain lists")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=600)
parser.add_argument("--netlist", help="netlist in the folder, where scan-shift is given one")
parser.add_argument("--chains", help="chain list in the folder, with --netlist")
arguments = parser.parse_args()

# The same pair as scan-shift takes: the one it is given, else the routed
# netlist while it is newer than the chain list after the clock tree, else
# the placed one
folder = Path(arguments.pnr)
routed = folder / "4_route.v"
routed_chains = folder / "scan_chains_cts.txt"
if arguments.netlist and arguments.chains:
    netlist, chains = folder / arguments.netlist, folder / arguments.chains
elif routed.is_file() and routed_chains.is_file() and routed.stat().st_mtime_ns > routed_chains.stat().st_mtime_ns:
    netlist, chains = routed, routed_chains
else:
    netlist, chains = folder / "2_place.v", folder / "scan_chains.txt"

flops = chain_flops(chains, arguments.chain)
if not 0 < arguments.position < len(flops):
    fail(f"chain {arguments.chain} of {chains} has no position {arguments.position}")
lines = netlist.read_text().splitlines()

# The register takes the scan input of the one before it, so both capture
# the same bit and the chain is one register shorter
before = scan_input_line(lines, flops[arguments.position - 1])
after = scan_input_line(lines, flops[arguments.position])
net = SCAN_INPUT.search(lines[before]).group(1)
lines[after] = SCAN_INPUT.sub(lambda match: f".SI({net})", lines[after], count=1)

netlist.write_text("\n".join(lines) + "\n")
print(f"cut_scan_link: {netlist}, chain {arguments.chain} position {arguments.position} "
      f"({flops[arguments.position]}) now takes {net}")
