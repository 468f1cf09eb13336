import sys
from pathlib import Path

build = Path(sys.argv[1])
modes = ["func", "shift", "capture", "mbist"]
corners = ["slow", "fast"]


# worst setup and hold slack over the path groups of a stage's timing report
def worst(stage, mode, corner):
    name = f"{stage}_timing_{corner}.rpt" if mode == "func" else f"{stage}_{mode}_timing_{corner}.rpt"
    setup, hold = [], []
    for line in (build / name).read_text().splitlines()[3:]:
        fields = line.split()
        if len(fields) < 7:
            continue
        if fields[-6] != "-":
            setup.append(float(fields[-6]))
        if fields[-3] != "-":
            hold.append(float(fields[-3]))
    if not setup or not hold:
        sys.exit(f"eco_summary: no slack in {build / name}")
    return min(setup), min(hold)


changes = (build / "eco_changes.rpt").read_text().split("\n\n")[1]
lines = [f"ECO of the routed design, written by flow/eco_summary.py from {build}", "", changes, ""]
lines.append("worst slack (ns)           setup               hold")
lines.append("mode      corner      route      eco      route      eco")
for mode in modes:
    for corner in corners:
        before = worst("route", mode, corner)
        after = worst("eco", mode, corner)
        lines.append(f"{mode:9} {corner:6} {before[0]:10.3f} {after[0]:8.3f} {before[1]:10.3f} {after[1]:8.3f}")
text = "\n".join(lines) + "\n"
(build / "eco_summary.rpt").write_text(text)
print(text, end="")
