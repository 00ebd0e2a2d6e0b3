#!/usr/bin/env python3
# =============================================================================
# eco_design.py  Design description of a patched source copy
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
root = Path(args.root)


# Sources that the copy holds move into it; the rest (cases, macro models,
# the specification) stay where the project keeps them.
def moved(path):
    copy = root / path
    if path.split("/")[0] in ("rtl", "tb", "model"):
        if not copy.exists():
            sys.exit(f"eco_design: FAIL, {copy} is missing from the patched copy")
        return str(copy)
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: wrote {args.out}")
