import sys
from pathlib import Path

start = Path(sys.argv[1])
build = Path(sys.argv[2])
modes = ["func", "shift", "capture", "mbist"]
corners = ["slow", "fast"]


# worst setup and hold slack over the path groups of a stage's timing report
def worst(folder, stage, mode, corner):
    name = f"{stage}_timing_{corner}.rpt" if mode == "func" else f"{stage}_{mode}_timing_{corner}.rpt"
    setup, hold = [], []
    for line in (folder / name).read_text().splitlines()[3:]:
        fields = line.split()
        if len(fields) < 7:
            continue
        if fields[-6] != "-":
            setup.append(float(fields[-6]))
        if fields[-3] != "-":
            hold.append(float(fields[-3]))
    if not setup or not hold:
        sys.exit(f"patch_summary: no slack in {folder / name}")
    return min(setup), min(hold)


changes = (build / "patch_changes.rpt").read_text().split("\n\n")[1]
plan = (build / "patch_plan.rpt").read_text().split("\n\n")[1]
lines = [f"functional ECO of the released database, written by flow/patch_summary.py from {build}", "",
         plan, "", changes, ""]
lines.append("worst slack (ns)           setup               hold")
lines.append("mode      corner    release    patch    release    patch")
for mode in modes:
    for corner in corners:
        before = worst(start, "eco", mode, corner)
        after = worst(build, "patch", mode, corner)
        lines.append(f"{mode:9} {corner:6} {before[0]:10.3f} {after[0]:8.3f} {before[1]:10.3f} {after[1]:8.3f}")
text = "\n".join(lines) + "\n"
(build / "patch_summary.rpt").write_text(text)
print(text, end="")
