#!/usr/bin/env python3
# =============================================================================
# slvt_share.py  SLVT share of the instances of a netlist or DEF
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


# =============================================================================
# Masters of every instance
# =============================================================================

def def_masters(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section is None:
        return None
    return [match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.MULTILINE)]


def netlist_masters(text):
    masters = []
    for line in text.splitlines():
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in KEYWORDS:
            masters.append(instance.group(1))
    return masters


# =============================================================================
# Share of one file
# =============================================================================

def share(path, limit, target):
    text = Path(path).read_text(errors="replace")
    masters = def_masters(text) if path.endswith(".def") else netlist_masters(text)
    if masters is None:
        print(f"slvt: FAIL, {path} has no COMPONENTS section")
        return False

    logic = Counter()
    physical = Counter()
    macros = 0
    for master in masters:
        suffix = VT_SUFFIX.search(master)
        if suffix is None:
            macros += 1
        elif PHYSICAL.match(master):
            physical[VT_NAMES[suffix.group(1)]] += 1
        else:
            logic[VT_NAMES[suffix.group(1)]] += 1

    cells = sum(logic.values())
    if cells == 0:
        print(f"slvt: FAIL, {path} holds no standard-cell instance")
        return False

    # Result table
    print(f"slvt: {path}")
    print(f"  {'vt':<5}  {'cells':>7}  {'share':>7}  {'physical':>8}")
    for vt in ("SLVT", "LVT", "RVT"):
        print(f"  {vt:<5}  {logic[vt]:>7}  {100.0 * logic[vt] / cells:>6.2f}%  {physical[vt]:>8}")
    print(f"  {'all':<5}  {cells:>7}  {100.0:>6.2f}%  {sum(physical.values()):>8}")
    print(f"  {macros} macros left out; filler, decap and tap cells are counted apart as physical")

    slvt = 100.0 * logic["SLVT"] / cells
    if slvt > limit:
        print(f"slvt: FAIL, {slvt:.2f}% SLVT in {path}, above the limit of {limit:g}%")
        return False
    margin = "within" if slvt <= target else "above"
    print(f"slvt: PASS, {slvt:.2f}% SLVT in {path}, limit {limit:g}%, {margin} the working target of {target:g}%")
    return True


parser = argparse.ArgumentParser(description="SLVT share of the instances of netlists or DEFs")
parser.add_argument("--limit", type=float, default=32.0)
parser.add_argument("--target", type=float, default=28.0)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()

results = [share(path, arguments.limit, arguments.target) for path in arguments.files]
sys.exit(0 if all(results) else 1)
