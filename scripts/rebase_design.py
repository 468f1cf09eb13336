#!/usr/bin/env python3
import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: rebase_design.py SOURCE ORIGIN")
source, origin = sys.argv[1], sys.argv[2]
prefix = os.path.relpath(source)
old = os.path.relpath(origin)
path = os.path.join(source, "design.json")
design = json.load(open(path))


# A copied source folder still names the files of the folder that it was copied from.
def moved(name):
    if os.path.commonpath([name, old]) != old:
        sys.exit(f"rebase_design: {name} in {path} lies outside {old}")
    return os.path.join(prefix, os.path.relpath(name, old))


def moved_cases(run):
    marker = f" +cases={old}/"
    if marker not in run:
        sys.exit(f"rebase_design: the run '{run}' in {path} takes no cases from {old}")
    return run.replace(marker, f" +cases={prefix}/")


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["bench"]["plusargs"] = [moved_cases(run) for run in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
