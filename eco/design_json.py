#!/usr/bin/env python3
# usage: eco/design_json.py SOURCE_JSON PATCHED_ROOT OUTPUT_JSON
# The patched copy's design description: release 5.2's, with every source, bench and model
# path moved into the patched copy. The bench reads its cases from tests/cases, which the ECO
# leaves as they are, so the data path stays.

import json
import sys
from pathlib import Path

source, root, output = sys.argv[1:4]
design = json.loads(Path(source).read_text())


def moved(path):
    copy = Path(root) / path
    if not copy.exists():
        sys.exit(f"design_json: {copy} is not in the patched copy")
    return str(copy)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

# The run list is full, so the swath-start run follows the chain runs in their simulation.
runs = design["bench"]["plusargs"]
chain_runs = [index for index, run in enumerate(runs) if run == "+test=chain,clamped"]
if len(chain_runs) != 1:
    sys.exit("design_json: release 5.2's run list has no single '+test=chain,clamped' run")
runs[chain_runs[0]] = "+test=chain,clamped,swath_drop"
Path(output).write_text(json.dumps(design, indent=2) + "\n")
