#!/usr/bin/env python3
"""Design description of the patched sources, with paths from the project's root."""

import json
import os
import sys

copy = sys.argv[1]
with open(os.path.join(copy, "design.json")) as handle:
    design = json.load(handle)
design["files"] = [os.path.join(copy, path) for path in design["files"]]
design["bench"]["files"] = [os.path.join(copy, path) for path in design["bench"]["files"]]
design["model"] = os.path.join(copy, design["model"])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
