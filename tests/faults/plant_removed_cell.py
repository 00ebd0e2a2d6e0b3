#!/usr/bin/env python3
# =============================================================================
# plant_removed_cell.py  Deliberate test bug: one flip-flop turned SLVT
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="swap the first instance of a cell in a netlist for another cell")
parser.add_argument("netlist")
parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_R")
parser.add_argument("--to", default="SDFHx1_ASAP7_75t_SL")
arguments = parser.parse_args()

# A timing repair that swaps a scan flip-flop to SLVT in place, same pins
path = Path(arguments.netlist)
text = path.read_text()
instance = re.compile(r"^(\s*)" + re.escape(arguments.cell) + r"(\s+)(\S+)", re.MULTILINE)
match = instance.search(text)
if not match:
    print(f"plant_removed_cell: FAIL, no {arguments.cell} in {path}")
    sys.exit(1)

text = text[:match.start()] + match.group(1) + arguments.to + match.group(2) + match.group(3) + text[match.end():]
path.write_text(text)
print(f"plant_removed_cell: {path}: {match.group(3)} is now {arguments.to}")
