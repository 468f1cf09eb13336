#!/usr/bin/env python3
import json
import os
import sys

source = sys.argv[1]
prefix = os.path.relpath(source)
path = os.path.join(source, "design.json")
design = json.load(open(path))

design["files"] = [os.path.join(prefix, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(prefix, name) for name in design["bench"]["files"]]
design["bench"]["data"] = [os.path.join(prefix, name) for name in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{run} +cases={prefix}/tests/cases/" for run in design["bench"]["plusargs"]]
design["model"] = os.path.join(prefix, design["model"])

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
