#!/usr/bin/env python3
"""Design file of an ECO's patched copy: the level's design file with its RTL, bench and model taken from
the copy wherever the copy holds them."""
import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_design.py DESIGN_JSON COPY OUT_JSON")
design_path, copy, out_path = sys.argv[1:]
design = json.load(open(design_path))


def moved(path):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
if "bench" in design:
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]
if "model" in design:
    design["model"] = moved(design["model"])
with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {out_path} from {design_path} and {copy}")
