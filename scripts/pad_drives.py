#!/usr/bin/env python3
import json
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: pad_drives.py SOURCE DRIVES")
source, drives_path = sys.argv[1], sys.argv[2]
design_path = os.path.join(source, "design.json")
design = json.load(open(design_path))


def fail(text):
    sys.exit(f"pad_drives: {text}")


# new wrapper of each pad instance, as listed
drives = {}
for number, line in enumerate(open(drives_path), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) != 2:
        fail(f"{drives_path} line {number} is not 'instance wrapper'")
    instance, wrapper = fields
    if instance in drives:
        fail(f"{instance} is listed twice in {drives_path}")
    drives[instance] = wrapper
if not drives:
    fail(f"no pad listed in {drives_path}")

# module of each file of the design
defined = {}
for name in design["files"]:
    for module in re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.M):
        defined[module] = name
if design["top"] not in defined:
    fail(f"no file of {design_path} holds the top module {design['top']}")
top_path = defined[design["top"]]


def ports(module):
    text = dict(written).get(defined[module]) or open(defined[module]).read()
    header = re.search(rf"^\s*module\s+{module}\b\s*(\((.*?)\))?\s*;", text, re.M | re.S)
    if not header.group(2):
        return []
    return [" ".join(re.findall(r"\b(input|output|inout)\b", part) + part.split()[-1:])
            for part in header.group(2).split(",")]


# A wrapper that the design lacks is written like another of its kind (g2d_pad_inout4 like
# g2d_pad_inout16), on the kit's cell of that drive.
kit_models = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v")
if not os.path.isfile(kit_models):
    fail(f"no pad models at {kit_models} (PDK_ROOT)")
kit_cells = set(re.findall(r"^\s*module\s+(sg13g2_IOPad\w+)", open(kit_models).read(), re.M))
written = []
for wrapper in sorted(set(drives.values()) - set(defined)):
    kind = re.fullmatch(r"(g2d_pad_[a-z]+?)(\d+)", wrapper)
    like = [module for module in defined if kind and re.fullmatch(rf"{kind.group(1)}\d+", module)]
    if not like:
        fail(f"no wrapper {wrapper} in the design, and none of its kind to write it from")
    model = sorted(like)[0]
    text = open(defined[model]).read()
    text = re.sub(rf"\bmodule\s+{model}\b", f"module {wrapper}", text)
    text, cells = re.subn(r"\b(sg13g2_IOPad[A-Za-z]+?)\d+mA\b", rf"\g<1>{kind.group(2)}mA", text)
    cell = re.search(r"\bsg13g2_IOPad\w+", text).group(0)
    if cells != 1 or cell not in kit_cells:
        fail(f"{wrapper} would need the pad cell {cell}, which the kit does not have")
    path = os.path.join(os.path.dirname(defined[model]), f"{wrapper}.sv")
    design["files"].insert(design["files"].index(defined[model]) + 1, path)
    defined[wrapper] = path
    written.append((path, text))

# instances of the top, with the paths of their copies in generate loops
lines = open(top_path).read().split("\n")
loops = []
statements = []
for index, line in enumerate(lines):
    loop = re.match(r"\s*for \(genvar (\w+) = (\d+); \1 < (\d+); \1\+\+\) begin : (\w+)", line)
    if loop:
        loops.append((loop.group(4), range(int(loop.group(2)), int(loop.group(3)))))
        continue
    if re.search(r"\bbegin\b", line):
        loops.append(None)
        continue
    if re.match(r"\s*end\b", line) and loops:
        loops.pop()
        continue
    instance = re.match(r"\s*(\w+)\s+(\w+)\s*\(", line)
    if not instance or instance.group(1) not in defined:
        continue
    paths = [instance.group(2)]
    for label, indices in reversed([loop for loop in loops if loop]):
        paths = [f"{label}[{number}].{path}" for number in indices for path in paths]
    statements.append((index, instance.group(1), paths))

# Every copy of a loop shares one statement, so a loop takes one wrapper for all its pads.
changed = 0
found = set()
for index, module, paths in statements:
    listed = [path for path in paths if path in drives]
    if not listed:
        continue
    found.update(listed)
    wrappers = {drives[path] for path in listed}
    if len(listed) != len(paths) or len(wrappers) != 1:
        fail(f"the {len(paths)} pads of {paths[0].split('[')[0]} share one statement and need one wrapper for all")
    wrapper = wrappers.pop()
    if ports(wrapper) != ports(module):
        fail(f"{wrapper} has other ports than {module}, which {paths[0]} is now")
    lines[index] = re.sub(rf"\b{module}\b", wrapper, lines[index], count=1)
    changed += len(paths) if wrapper != module else 0
unknown = sorted(set(drives) - found)
if unknown:
    fail(f"no pad instance {', '.join(unknown)} in {top_path}")

for path, text in written:
    open(path, "w").write(text)
open(top_path, "w").write("\n".join(lines))
with open(design_path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"pad_drives: {changed} pads on new wrappers in {top_path}"
      + "".join(f", {path} written" for path, text in written))
