#!/usr/bin/env python3
"""Point a copied design.json at the copied RTL and bench files."""

import json
import os
import sys

path, folder = sys.argv[1], sys.argv[2]
prefix = os.path.relpath(folder)
with open(path) as handle:
    design = json.load(handle)

# Prefix the sources that the copy holds
design["files"] = [os.path.join(prefix, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_copy: {path} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {prefix}")
