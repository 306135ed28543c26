#!/usr/bin/env python3
"""Design description of an ECO: the base one with its sources in the ECO's copy."""
import json
import sys

base_file, source_dir, out_file = sys.argv[1:4]
with open(base_file) as handle:
    design = json.load(handle)


def moved(path):
    return f"{source_dir}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["model"] = moved(design["model"])

with open(out_file, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
