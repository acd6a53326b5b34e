#!/usr/bin/env python3
"""Design description of the small-triangle cull sources"""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json", help="design description of the released sources")
parser.add_argument("--source", required=True, help="folder of the patched copy, relative to the repository root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

# Point the RTL, the bench, its cases and the model at the patched copy
def patched(path):
    if not path.startswith(("rtl/", "tb/", "model/", "tests/")):
        sys.exit(f"design_json: {path} is not a file of the patched copy")
    return f"{args.source}/{path}"

design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [patched(path) for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{run} +cases={args.source}/tests/cases" for run in design["bench"]["plusargs"]]
design["model"] = patched(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_json: {args.out}, {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs from {args.source}")
