#!/usr/bin/env python3
"""Simultaneous switching of the pad ring in the circuit simulator, one deck per switching group."""

import argparse
import concurrent.futures
import fnmatch
import itertools
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
from pathlib import Path

RAILS = ("iovdd", "iovss", "vdd", "vss")
SUPPLY_MASTERS = {
    "sg13g2_IOPadIOVdd": "iovdd",
    "sg13g2_IOPadIOVss": "iovss",
    "sg13g2_IOPadVdd": "vdd",
    "sg13g2_IOPadVss": "vss",
}
LAYER_OHM_PER_SQUARE = {}


def fail(message):
    print(f"SSO FAIL {message}")
    sys.exit(1)


# kit views
def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2"
    paths = {
        "io_spice": kit / "libs.ref/sg13g2_io/spice/sg13g2_io.spi",
        "io_lef": kit / "libs.ref/sg13g2_io/lef/sg13g2_io.lef",
        "tech_lef": kit / "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
        "spiceinit": kit / "libs.tech/ngspice/.spiceinit",
        "models": kit / "libs.tech/ngspice/models",
    }
    for name, path in paths.items():
        if not path.exists():
            fail(f"kit file missing: {path}")
    return paths


def sheet_resistance(tech_lef):
    values = {}
    layer = None
    for line in tech_lef.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            layer = fields[1]
        elif fields[:2] == ["RESISTANCE", "RPERSQ"] and layer:
            values[layer] = float(fields[2])
    return values


# rail strips of each ring cell, as (layer, width) of the strips that cross the whole cell
def rail_strips(io_lef):
    text = io_lef.read_text()
    cells = {}
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M):
        name, body = macro.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if not size:
            continue
        width, height = float(size.group(1)), float(size.group(2))
        rails = {}
        for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", body, re.S):
            if pin.group(1) not in RAILS:
                continue
            strips, layer = [], None
            for line in pin.group(2).splitlines():
                fields = line.split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    x1, y1, x2, y2 = map(float, fields[1:5])
                    if x2 - x1 >= width - 1e-3:
                        strips.append((layer, y2 - y1, (y1 + y2) / 2))
            rails[pin.group(1)] = strips
        cells[name] = {"width": width, "height": height, "rails": rails}
    return cells


def ohm_per_um(strips, sheet):
    conductance = sum(width / sheet[layer] for layer, width, _ in strips)
    return 1.0 / conductance if conductance else None


# ring cells and pad ports of the layout
def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (sg13g2_\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        name, master, x, y, orient = match.groups()
        if master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
            cells.append({"name": name.replace("\\", ""), "master": master,
                          "x": int(x) / units, "y": int(y) / units, "orient": orient})
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    ports = {}
    for match in re.finditer(r"- \S+ \( PIN (\S+) \) \( (\S+) pad \)", special):
        ports[match.group(1).replace("\\", "")] = match.group(2).replace("\\", "")
    if not cells or not ports:
        fail(f"no pad ring or no pad ports in {path}")
    return die[2] / units, cells, ports


# position of every ring cell along the ring, counter-clockwise from the south-west corner
def ring_order(die, cells, lef):
    sides = {"south": [], "east": [], "north": [], "west": []}
    corners = []
    for cell in cells:
        info = lef[cell["master"]]
        if cell["master"] == "sg13g2_Corner":
            corners.append(cell)
            continue
        low = min(cell["x"], cell["y"])
        if cell["orient"] in ("N", "FN") and cell["y"] < die / 2:
            sides["south"].append((cell["x"], cell["x"] + info["width"], cell))
        elif cell["orient"] in ("W", "FW") and cell["x"] > die / 2:
            sides["east"].append((cell["y"], cell["y"] + info["width"], cell))
        elif cell["orient"] in ("S", "FS") and cell["y"] > die / 2:
            sides["north"].append((die - cell["x"] - info["width"], die - cell["x"], cell))
        elif cell["orient"] in ("E", "FE", "FW", "W") and cell["x"] < die / 2:
            sides["west"].append((die - cell["y"] - info["width"], die - cell["y"], cell))
        else:
            fail(f"ring cell {cell['name']} at {low} with orientation {cell['orient']} fits no side")
    if len(corners) != 4:
        fail(f"{len(corners)} corner cells in the ring")
    return sides


def build_ring(die, cells, lef, sheet):
    sides = ring_order(die, cells, lef)
    nodes, segments = [], []
    position = 0.0
    corner_size = 180.0
    for side in ("south", "east", "north", "west"):
        row = sorted(sides[side], key=lambda item: item[0])
        start = row[0][0]
        expected = start
        for low, high, cell in row:
            if low - expected > 1e-3:
                fail(f"gap of {low - expected:.3f} um in the {side} side of the ring before {cell['name']}")
            expected = high
        for low, high, cell in row:
            info = lef[cell["master"]]
            per_um = {}
            for rail in RAILS:
                strips = info["rails"].get(rail, [])
                value = ohm_per_um(strips, sheet)
                if value is None:
                    fail(f"{cell['master']} carries no {rail} rail across its width")
                per_um[rail] = value
            segments.append((position + low - start, position + high - start, per_um))
            if cell["master"].startswith("sg13g2_IOPad"):
                nodes.append({"cell": cell["name"], "master": cell["master"], "side": side,
                              "at": position + (low + high) / 2 - start,
                              "slot_offset": (low + high) / 2, "x": cell["x"], "y": cell["y"]})
        position += expected - start

        # corner: each rail turns at its own depth, taken with the cross-section of a filler
        filler = lef["sg13g2_Filler2000"]["rails"]
        per_um, length = {}, {}
        for rail in RAILS:
            per_um[rail] = ohm_per_um(filler[rail], sheet)
            centre = sum(width * middle for _, width, middle in filler[rail]) / sum(width for _, width, _ in filler[rail])
            length[rail] = 2 * (corner_size - centre)
        segments.append((position, position + corner_size * 2, {"corner": (per_um, length)}))
        position += corner_size * 2
    return nodes, segments, position


def ring_resistance(segments, start, end, rail, circumference):
    if end < start:
        return ring_resistance(segments, start, circumference, rail, circumference) + \
            ring_resistance(segments, 0.0, end, rail, circumference)
    total = 0.0
    for low, high, per_um in segments:
        overlap = min(high, end) - max(low, start)
        if overlap <= 0:
            continue
        if "corner" in per_um:
            ohm, length = per_um["corner"]
            total += ohm[rail] * length[rail] * overlap / (high - low)
        else:
            total += per_um[rail] * overlap
    return total


# bond wire and lead of one slot
def bond(node, die, package):
    pitch = package["lead_pitch_mm"]
    leads = package["leads_per_side"]
    centre = die / 2000.0
    along = node["slot_offset"] / 1000.0 - centre
    lead_along = (round((node["slot_offset"] - 320.0 - 45.0) / 90.0) - (leads - 1) / 2) * pitch
    bond_from_centre = centre - 0.105
    radial = package["lead_tip_from_centre_mm"] - bond_from_centre
    length = math.hypot(radial, lead_along - along) * package["loop_factor"]
    radius = package["wire_diameter_mm"] / 2
    inductance = 0.2 * length * (math.log(2 * length / radius) - 0.75)
    area = math.pi * (radius * 1e-3) ** 2
    resistance = package["wire_resistivity_ohm_m"] * length * 1e-3 / area
    return {"length_mm": length, "self_nh": inductance + package["lead_inductance_nh"],
            "ohm": resistance + package["lead_resistance_ohm"],
            "spacing_mm": (0.09 + pitch) / 2, "wire_nh": inductance, "wire_mm": length}


def mutual(first, second, slots):
    length = (first["wire_mm"] + second["wire_mm"]) / 2
    spacing = (first["spacing_mm"] + second["spacing_mm"]) / 2 * max(slots, 1.0)
    value = 0.2 * length * (math.log(2 * length / spacing) - 1 + spacing / length)
    return min(0.95, value / math.sqrt(first["self_nh"] * second["self_nh"]))


def expand(patterns, ports):
    names = []
    for pattern in patterns:
        if pattern in ports:
            names.append(pattern)
            continue
        found = sorted((name for name in ports if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        if not found:
            fail(f"no pad port matches {pattern}")
        names += found
    return names


def spice_name(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


# one deck: the whole ring's rails, every supply pad, the group's drivers, quiet pins and inputs
def write_deck(path, group, config, kit, die, nodes, segments, circumference, ports, inductance_scale,
               analysis="tran", nodeset=()):
    corner, package, board = config["corner"], config["package"], config["board"]
    core, sim = config["core"], config["simulation"]
    by_cell = {node["cell"]: node for node in nodes}
    pad_of = {port: by_cell[cell] for port, cell in ports.items() if cell in by_cell}
    drivers = expand(group["drivers"], pad_of)
    quiet_low, quiet_high = group["quiet_low"], group["quiet_high"]
    stop_ns = group.get("stop_ns", sim["stop_ns"])
    switching = [name for name in drivers if name not in quiet_low + quiet_high]
    inputs = sorted(port for port, node in pad_of.items() if node["master"] == "sg13g2_IOPadIn")

    lines = [f"* pad ring, {group['name']} group, {corner['name']}"]
    for library in corner["libraries"]:
        lines.append(f".lib {library}")
    lines += [f".include {kit['io_spice']}", f".temp {corner['temperature']}", ".global sub!",
              f".option {'klu ' if analysis == 'op' else ''}{sim['options']}",
              f"vboard_iovdd board_iovdd 0 {corner['iovdd']}", f"vboard_vdd board_vdd 0 {corner['vdd']}"]

    # ring rails between neighbouring pads
    ordered = sorted(nodes, key=lambda node: node["at"])
    for index, node in enumerate(ordered):
        following = ordered[(index + 1) % len(ordered)]
        for rail in RAILS:
            ohm = ring_resistance(segments, node["at"], following["at"], rail, circumference)
            lines.append(f"rring_{rail}_{index} {rail}_{index} {rail}_{(index + 1) % len(ordered)} {ohm:.6g}")
        node["index"] = index
    lines.append("rsub sub! 0 1meg")

    # supply pads, bond wires and the core behind the core supply pads
    inductors, currents = [], []
    core_pads = 0
    for node in ordered:
        rail = SUPPLY_MASTERS.get(node["master"])
        if not rail:
            continue
        index = node["index"]
        if node.get("unbonded"):
            lines.append(f"x{spice_name(node['cell'])} vss_{index} vdd_{index} iovss_{index} iovdd_{index} {node['master']}")
            continue
        wire = bond(node, die, package)
        board_node = {"iovdd": "board_iovdd", "iovss": "0", "vdd": "board_vdd", "vss": "0"}[rail]
        lines.append(f"x{spice_name(node['cell'])} vss_{index} vdd_{index} iovss_{index} iovdd_{index} {node['master']}")
        lines.append(f"rwire_{index} {rail}_{index} wire_{index} {wire['ohm']:.4g}")
        lines.append(f"lwire_{index} wire_{index} {board_node} {wire['self_nh'] * inductance_scale:.4g}n")
        inductors.append((node, f"lwire_{index}", wire))
        if rail == "iovdd":
            currents.append(f"lwire_{index}#branch")
        if rail in ("vdd", "vss"):
            lines.append(f"rstrap_{index} {rail}_{index} core_{rail} {core['strap_ohm']}")
            core_pads += 1
    if not core_pads:
        fail("no core supply pad in the ring")
    lines += [f"ccore core_vdd core_vss {core['capacitance_pf']}p",
              f"icore core_vdd core_vss {core['current_ma']}m"]

    # drivers, quiet pins and their board loads
    stimulus = (f"pulse(0 {corner['vdd']} {sim['rise_ns']}n {sim['edge_ns']}n {sim['edge_ns']}n "
                f"{sim['fall_ns'] - sim['rise_ns'] - sim['edge_ns']}n {2 * stop_ns}n)")
    lines += [f"vswitch switch 0 {stimulus}", f"venable enable 0 {corner['vdd']}"]
    # drivers of a lane switch a fixed time after the others, on both edges
    lane_of = {}
    for number, lane in enumerate(group.get("lane", [])):
        late = (f"pulse(0 {corner['vdd']} {sim['rise_ns'] + lane['delay_ns']}n {sim['edge_ns']}n {sim['edge_ns']}n "
                f"{sim['fall_ns'] - sim['rise_ns'] - sim['edge_ns']}n {2 * stop_ns}n)")
        lines.append(f"vswitch_lane{number} switch_lane{number} 0 {late}")
        for name in expand(lane["drivers"], pad_of):
            lane_of[name] = f"switch_lane{number}"
    probes = []
    for name in drivers:
        node = pad_of[name]
        index, cell = node["index"], spice_name(name)
        data = lane_of.get(name, "switch") if name in switching else ("0" if name in quiet_low else "enable")
        supplies = f"vss_{index} vdd_{index} iovss_{index} iovdd_{index}"
        master = node["master"]
        if "InOut" in master:
            lines.append(f"x{cell} {supplies} p2c_{cell} {data} enable pad_{cell} {master}")
            lines.append(f"cp2c_{cell} p2c_{cell} 0 10f")
        elif "TriOut" in master:
            lines.append(f"x{cell} {supplies} {data} enable pad_{cell} {master}")
        elif "Out" in master:
            lines.append(f"x{cell} {supplies} {data} pad_{cell} {master}")
        else:
            fail(f"{name} is on {master}, which cannot drive")
        wire = bond(node, die, package)
        lines.append(f"rwire_{cell} pad_{cell} wirepad_{cell} {wire['ohm']:.4g}")
        lines.append(f"lwire_{cell} wirepad_{cell} pin_{cell} {wire['self_nh'] * inductance_scale:.4g}n")
        lines.append(f"cload_{cell} pin_{cell} 0 {board['load_pf']}p")
        inductors.append((node, f"lwire_{cell}", wire))
        if name in quiet_low + quiet_high:
            probes.append(f"v(pin_{cell})")

    # every input of the ring, held low by the board: a held-high input sits 3 V above the threshold
    for name in inputs:
        node = pad_of[name]
        index, cell = node["index"], spice_name(name)
        supplies = f"vss_{index} vdd_{index} iovss_{index} iovdd_{index}"
        wire = bond(node, die, package)
        lines.append(f"x{cell} {supplies} p2c_{cell} pad_{cell} sg13g2_IOPadIn")
        lines.append(f"cp2c_{cell} p2c_{cell} 0 10f")
        lines.append(f"rwire_{cell} pad_{cell} wirepad_{cell} {wire['ohm']:.4g}")
        lines.append(f"lwire_{cell} wirepad_{cell} pin_{cell} {wire['self_nh'] * inductance_scale:.4g}n")
        lines.append(f"rdrive_{cell} pin_{cell} 0 {board['driver_ohm']}")
        inductors.append((node, f"lwire_{cell}", wire))
        probes += [f"v(p2c_{cell})", f"v(pad_{cell})"]
        for rail in RAILS:
            probes.append(f"v({rail}_{index})")

    # mutual inductance of every pair of wires on a side
    couplings = 0
    for first_position, (first_node, first, first_wire) in enumerate(inductors):
        for second_node, second, second_wire in inductors[first_position + 1:]:
            if first_node["side"] != second_node["side"]:
                continue
            slots = abs(first_node["at"] - second_node["at"]) / 90.0
            lines.append(f"k{couplings} {first} {second} {mutual(first_wire, second_wire, slots):.4f}")
            couplings += 1

    for node in ordered:
        for rail in RAILS:
            probes.append(f"v({rail}_{node['index']})")
    probes = list(dict.fromkeys(probes)) + currents
    if analysis == "op":
        # a first guess for the operating point: the rails at their supplies, every pin at its level
        guess = {f"{rail}_{node['index']}": (corner[rail] if rail in ("iovdd", "vdd") else 0.0)
                 for node in ordered for rail in RAILS}
        guess.update({"core_vdd": corner["vdd"], "core_vss": 0.0})
        for name in drivers:
            guess[f"pin_{spice_name(name)}"] = corner["iovdd"] if name in quiet_high else 0.0
        nodeset = list(guess.items())
    for start in range(0, len(nodeset), 8):
        lines.append((".nodeset " if not start else "+ ")
                     + " ".join(f"v({node})={value:.7g}" for node, value in nodeset[start:start + 8]))
    if analysis == "op":
        lines += [".control", "set width=400", "op", f"print all > {path.with_suffix('.op').name}", ".endc", ".end"]
    else:
        lines += [f".tran {sim['step_ps']}p {stop_ns}n 0 {sim['step_ps']}p",
                  ".control", "set wr_singlescale", "set wr_vecnames"]
        lines += [f"altermod {change}" for change in sim.get("model_changes", [])]
        lines += ["run",
                  f"wrdata {path.with_suffix('.dat').name} {' '.join(probes)}", ".endc", ".end"]
    path.write_text("\n".join(lines) + "\n")
    return {"drivers": drivers, "switching": switching, "inputs": inputs, "currents": currents,
            "index": {name: pad_of[name]["index"] for name in pad_of}, "nodes": len(ordered), "stop_ns": stop_ns}


# A run given a stop event ends early when another run has decided its trial, and says so.
STOPPED = "stopped, its trial already decided"


def run_deck(path, timeout, output=".dat", stop=None):
    env = dict(os.environ, PDK="ihp-sg13g2", HOME=str(path.parent))
    if stop is not None and stop.is_set():
        return STOPPED
    try:
        process = subprocess.Popen(["ngspice", "-b", path.name], cwd=path.parent, env=env,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        return "the circuit simulator is not installed"
    started = time.monotonic()
    while True:
        try:
            text, _ = process.communicate(timeout=5)
            break
        except subprocess.TimeoutExpired:
            timed_out = time.monotonic() - started > timeout
            if not timed_out and (stop is None or not stop.is_set()):
                continue
            process.kill()
            # keep what the simulator wrote, for the time it reached
            text, _ = process.communicate()
            text = text or ""
            path.with_suffix(".log").write_text(text)
            if not timed_out:
                return STOPPED
            reached = re.findall(r"Reference value :\s+(\S+)", text)
            return f"no result after {timeout} s" + (f" (at {float(reached[-1]) * 1e9:.3f} ns)" if reached else "")
    log = "\n".join(line for line in text.splitlines() if "m=xx" not in line)
    path.with_suffix(".log").write_text(log + "\n")
    if "Timestep too small" in log or "simulation(s) aborted" in log or "Transient solution failed" in log:
        return "did not converge"
    if process.returncode != 0:
        return f"simulator exit {process.returncode}"
    if not path.with_suffix(output).exists():
        return f"no {output[1:]} output written"
    return None


def read_waves(path, stop_ns):
    rows = path.read_text().split("\n")
    names = rows[0].split()
    columns = {name: [] for name in names}
    for row in rows[1:]:
        fields = row.split()
        if not fields:
            continue
        if len(fields) != len(names):
            fail(f"unparsed line in {path}: {row[:80]}")
        for name, value in zip(names, fields):
            columns[name].append(float(value))
    if not columns[names[0]] or columns[names[0]][-1] < stop_ns * 1e-9 * 0.999:
        fail(f"{path} ends before {stop_ns} ns")
    return columns


# input threshold against each local rail, from DC sweeps of one input pad
def threshold_sensitivity(workdir, config, kit):
    corner = config["corner"]
    deck = workdir / "threshold.sp"
    shifts = {"base": (0, 0, 0, 0), "vss": (0.1, 0, 0, 0), "vdd": (0, 0.1, 0, 0),
              "iovss": (0, 0, 0.1, 0), "iovdd": (0, 0, 0, 0.1)}
    lines = ["* input pad threshold against its rails"]
    lines += [f".lib {library}" for library in corner["libraries"]]
    lines += [f".include {kit['io_spice']}", f".temp {corner['temperature']}", ".global sub!",
              f".option {config['simulation']['options']}", "rsub sub! 0 1", "vpad pad 0 0"]
    for name, (vss, vdd, iovss, iovdd) in shifts.items():
        lines += [f"vvss_{name} vss_{name} 0 {vss}", f"vvdd_{name} vdd_{name} 0 {corner['vdd'] + vdd}",
                  f"vvioss_{name} iovss_{name} 0 {iovss}", f"vviodd_{name} iovdd_{name} 0 {corner['iovdd'] + iovdd}",
                  f"x{name} vss_{name} vdd_{name} iovss_{name} iovdd_{name} p2c_{name} pad sg13g2_IOPadIn"]
    lines += [f".dc vpad 0 {corner['iovdd']} 0.001", ".control", "set wr_singlescale", "set wr_vecnames", "run",
              "wrdata threshold.dat " + " ".join(f"v(p2c_{name})" for name in shifts), ".endc", ".end"]
    deck.write_text("\n".join(lines) + "\n")
    problem = run_deck(deck, 300)
    if problem:
        fail(f"input threshold sweep: {problem}")
    rows = [row.split() for row in (workdir / "threshold.dat").read_text().split("\n")[1:] if row.split()]
    trip = {}
    for column, (name, (vss, vdd, _, _)) in enumerate(shifts.items(), start=1):
        half = (vss + corner["vdd"] + vdd) / 2
        for previous, row in zip(rows, rows[1:]):
            if float(previous[column]) < half <= float(row[column]):
                trip[name] = float(row[0])
                break
        else:
            fail(f"input pad output never crosses half its supply ({name})")
    sensitivity = {rail: (trip[rail] - trip["base"]) / 0.1 for rail in RAILS}
    return trip["base"], sensitivity


def shift_trace(name, info, waves, sensitivity, nominal):
    cell, index = spice_name(name), info["index"][name]
    pad = waves[f"v(pad_{cell})"]
    return [sum(sensitivity[rail] * (waves[f"v({rail}_{index})"][step] - nominal[rail]) for rail in RAILS)
            - pad[step] for step in range(len(pad))]


def held_variant(group):
    """The group with the drivers that a clock launches held low, for that clock's own edge."""
    held = [name for entry in group.get("launched", []) for name in entry["drivers"]]
    return dict(group, name=f"{group['name']}_held", quiet_low=group["quiet_low"] + held, clocks=[], launched=[])


def evaluate(group, info, waves, config, threshold, sensitivity, held=None):
    corner, budget, board = config["corner"], config["budget"], config["board"]
    results = []
    nominal = {"iovdd": corner["iovdd"], "iovss": 0.0, "vdd": corner["vdd"], "vss": 0.0}

    # The ring must rest at its supplies in the half nanosecond before the first edge. Where the
    # operating point fails, the simulator starts from a transient one that settles in the pre-roll.
    time = waves[next(iter(waves))]
    rise = config["simulation"]["rise_ns"] * 1e-9
    before = [step for step, value in enumerate(time) if rise - 0.5e-9 <= value < rise - 0.1e-9]
    offset = max(abs(waves[key][step] - nominal[key[2:].split("_")[0]]) for key in waves
                 if key[2:].split("_")[0] in nominal and key.startswith("v(") for step in before)
    results.append(("rails at rest before the first edge, largest offset", "max", offset,
                    config["budget"]["rest_offset_v"], "V", offset <= config["budget"]["rest_offset_v"]))

    for name in group["quiet_low"]:
        value = max(waves[f"v(pin_{spice_name(name)})"])
        results.append((f"quiet-low {name}", "max", value, budget["quiet_low_v"], "V", value <= budget["quiet_low_v"]))
    for name in group["quiet_high"]:
        value = min(waves[f"v(pin_{spice_name(name)})"])
        results.append((f"quiet-high {name}", "min", value, budget["quiet_high_v"], "V", value >= budget["quiet_high_v"]))

    # an input flips where its core-side output crosses half its local core supply
    worst = (None, -9.0, 0.0)
    for name in info["inputs"]:
        cell, index = spice_name(name), info["index"][name]
        output, vss, vdd = waves[f"v(p2c_{cell})"], waves[f"v(vss_{index})"], waves[f"v(vdd_{index})"]
        for step in range(len(output)):
            excess = (output[step] - vss[step]) - budget["input_flip_fraction"] * (vdd[step] - vss[step])
            if excess > worst[1]:
                worst = (name, excess, output[step] - vss[step])
    results.append((f"inputs held low, worst {worst[0]} above half its supply", "max", worst[1], 0.0, "V",
                    worst[1] < 0))

    # threshold shift seen from the board: the rails move the trip point and the pad's own bounce and
    # crosstalk move the input, and its spread is the time that one period can lose at the board edge
    slope = board["input_slew_fraction"] * board["swing_v"] / board["input_slew_ns"]
    shifts = {}
    for name in info["inputs"]:
        trace = shift_trace(name, info, waves, sensitivity, nominal)
        shifts[name] = max(trace) - min(trace)
    launched = {entry["clock"]: entry for entry in group.get("launched", [])}
    sim = config["simulation"]
    for name in info["inputs"]:
        jitter = shifts[name] / slope * 1000.0
        if name not in group["clocks"]:
            continue
        if name not in launched:
            results.append((f"threshold shift {name}, peak to peak", "max", jitter, budget["clock_jitter_ps"], "ps",
                            jitter <= budget["clock_jitter_ps"]))
            continue
        # Drivers that this clock's own edge launches switch only after that edge, and the next one
        # comes no earlier than opens_ns after them: the clock's edge meets the other drivers'
        # fresh noise (the held run, whole) and only the tail of its own drivers' noise (this run,
        # from opens_ns after each edge of the stimulus). The two add.
        entry, opens = launched[name], launched[name]["opens_ns"]
        if held is None:
            fail(f"{group['name']}: no run with {' '.join(entry['drivers'])} held for {name}")
        windows = [(sim["rise_ns"] + opens, sim["fall_ns"]), (sim["fall_ns"] + opens, info["stop_ns"])]
        if any(stop - start < 1.0 for start, stop in windows):
            fail(f"{group['name']}: the run ends less than 1 ns after {name}'s window opens")
        trace = shift_trace(name, info, waves, sensitivity, nominal)
        tail = [trace[step] for step, value in enumerate(time)
                if any(start * 1e-9 <= value < stop * 1e-9 for start, stop in windows)]
        held_trace = shift_trace(name, held[0], held[1], sensitivity, nominal)
        fresh = (max(held_trace) - min(held_trace)) / slope * 1000.0
        residue = (max(tail) - min(tail)) / slope * 1000.0
        results.append((f"threshold shift {name} at its own edge ({' '.join(entry['drivers'])} held {fresh:.1f} ps "
                        f"+ their tail from {opens:g} ns {residue:.1f} ps; all on one edge {jitter:.1f} ps)",
                        "max", fresh + residue, budget["clock_jitter_ps"], "ps",
                        fresh + residue <= budget["clock_jitter_ps"]))
    rails = {}
    for rail in RAILS:
        columns = [key for key in waves if key.startswith(f"v({rail}_")]
        rails[rail] = max(max(abs(value - nominal[rail]) for value in waves[key]) for key in columns)
    return results, shifts, rails, slope


# charge that each switching driver draws from the I/O supply on a rising and on a falling edge
def edge_charge(info, waves, config):
    sim = config["simulation"]
    time = waves[next(iter(waves))]
    if not info["supply_currents"]:
        fail("no I/O supply pad current in the waveforms")
    supply = [-sum(waves[name][step] for name in info["supply_currents"]) for step in range(len(time))]
    def integral(start, stop):
        total = 0.0
        for step in range(1, len(time)):
            if time[step - 1] >= start and time[step] <= stop:
                total += (supply[step] + supply[step - 1]) / 2 * (time[step] - time[step - 1])
        return total
    settle = sim["rise_ns"] * 1e-9
    baseline = integral(settle - 0.5e-9, settle - 0.1e-9) / 0.4e-9
    rise = (sim["rise_ns"] * 1e-9, sim["fall_ns"] * 1e-9)
    fall = (sim["fall_ns"] * 1e-9, info["stop_ns"] * 1e-9)
    count = len(info["switching"])
    return ((integral(*rise) - baseline * (rise[1] - rise[0])) / count,
            (integral(*fall) - baseline * (fall[1] - fall[0])) / count)


# average I/O supply current of a bench run, its share on each I/O supply pad and the ring's drop
def static_supply(activity, charges, group_of, ports, nodes, segments, circumference, die, config, lef, level):
    import numpy
    window = activity["window_ns"]["length"] * 1e-9
    pin_current = {}
    for name, pin in activity["pins"].items():
        rises = pin["rises"] + pin.get("enable_on", 0)
        if not rises and not pin["falls"]:
            continue
        if name not in group_of:
            fail(f"{name} switches in the bench run but is in no switching group")
        rise, fall = charges[group_of[name]]
        pin_current[name] = (rises * rise + pin["falls"] * fall) / window
    total = sum(pin_current.values())

    # direct current through the ring's I/O supply rail
    ordered = sorted(nodes, key=lambda node: node["at"])
    index = {node["cell"]: position for position, node in enumerate(ordered)}
    size = len(ordered)
    matrix = numpy.zeros((size, size))
    injected = numpy.zeros(size)
    rail_ohm = []
    for position, node in enumerate(ordered):
        following = (position + 1) % size
        ohm = ring_resistance(segments, node["at"], ordered[following]["at"], "iovdd", circumference)
        rail_ohm.append(ohm)
        for a, b in ((position, following), (following, position)):
            matrix[a][a] += 1 / ohm
            matrix[a][b] -= 1 / ohm
    pads = []
    for position, node in enumerate(ordered):
        if node["master"] == "sg13g2_IOPadIOVdd" and not node.get("unbonded"):
            wire = bond(node, die, config["package"])
            matrix[position][position] += 1 / wire["ohm"]
            pads.append((node["cell"], position, wire["ohm"]))
    for name, current in pin_current.items():
        injected[index[ports[name]]] -= current
    drop = -numpy.linalg.solve(matrix, injected)
    pad_current = {cell: drop[position] / ohm for cell, position, ohm in pads}
    segment_current = [abs(drop[position] - drop[(position + 1) % size]) / rail_ohm[position] for position in range(size)]

    # the kit's direct current density limits of the rail's metal
    limit_per_um = {}
    layer = None
    for line in kit_paths()["tech_lef"].read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 2:
            layer = fields[1]
        elif fields[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
            limit_per_um[layer] = float(fields[2].rstrip(";"))
    limit = min(sum(width * limit_per_um[layer] for layer, width, _ in info["rails"]["iovdd"]) / 1000.0
                for info in (lef[node["master"]] for node in ordered))
    worst = max(segment_current)
    print(f"SSO {level} static: I/O supply current {total * 1000:.2f} mA averaged over the bench run "
          f"{activity['run']} ({activity['window_ns']['length'] / 1000:.1f} us), "
          + ", ".join(f"{cell.split('.')[0]} {current * 1000:.2f} mA" for cell, current in sorted(pad_current.items())))
    print(f"SSO {level} static: ring and wire drop {max(drop) * 1000:.2f} mV, largest rail current "
          f"{worst * 1000:.2f} mA (budget <= {limit * 1000:.0f} mA, the metal's direct current limit) "
          f"{'pass' if worst <= limit else 'FAIL'}")
    return {"current_a": total, "pins_a": pin_current, "pads_a": pad_current, "drop_v": float(max(drop)),
            "rail_current_a": worst, "rail_limit_a": limit}, worst <= limit


def margin(results):
    worst = math.inf
    for _, sense, value, limit, unit, _ in results:
        scale = abs(limit) if limit else 1.0
        worst = min(worst, ((limit - value) if sense == "max" else (value - limit)) / scale)
    return worst


# The ring's clamps leave the simulator's own operating-point search (gmin and source stepping)
# taking up to half an hour, and on some rings not finishing. The sparse KLU solver finds the
# operating point in about a minute from a guess of the rails; its node voltages are then only
# the starting guess (.nodeset) of the transient's own operating point, which the default solver
# still solves to its tolerances. KLU is not used for the transient itself.
def seed_operating_point(group, config, kit, die, nodes, segments, circumference, ports, workdir, scale, tag,
                         stop=None):
    deck = workdir / f"{group['name']}{tag}_op.sp"
    write_deck(deck, group, config, kit, die, nodes, segments, circumference, ports, scale, analysis="op")
    problem = run_deck(deck, config["simulation"]["timeout_s"], output=".op", stop=stop)
    if problem == STOPPED:
        return [], problem
    if problem:
        return [], f"seed operating point: {problem}"
    seed = []
    for line in deck.with_suffix(".op").read_text().splitlines():
        name, equals, value = line.partition(" = ")
        name = name.strip()
        if not equals or "#" in name or name in ("board_iovdd", "board_vdd", "enable", "switch"):
            continue
        try:
            seed.append((name, float(value)))
        except ValueError:
            return [], f"seed operating point: unparsed line {line[:80]}"
    if not seed:
        return [], "seed operating point: no node voltages"
    return seed, None


# A lane table holds for the levels that it names. A lane whose delay is a list is simulated at
# each of its delays, as a group of its own. Several lanes of one group must have names, and the
# group is then simulated at every combination of their delays. A lane may be timed before or
# after another lane of the group, and its delays then count from that lane's.
def lane_points(group, level, joins):
    lanes = [lane for lane in group.get("lane", []) if level in lane["levels"]]
    for name, *patterns in joins or []:
        lanes = [dict(lane, drivers=lane["drivers"] + patterns) if lane.get("name") == name else lane
                 for lane in lanes]
    if not lanes:
        return [("", [])]
    if len(lanes) == 1 and "name" not in lanes[0]:
        delays = lanes[0]["delay_ns"]
        if isinstance(delays, list):
            return [(f"_lane{delay:g}ns", [dict(lanes[0], delay_ns=delay)]) for delay in delays]
        return [("", lanes)]

    names = [lane.get("name") for lane in lanes]
    if None in names or len(set(names)) != len(names):
        fail(f"group {group['name']} has several lanes for {level} without a name of their own")
    by_name = dict(zip(names, lanes))
    for lane in lanes:
        reference = lane.get("after", lane.get("before"))
        if reference is not None and reference not in by_name:
            fail(f"lane {lane['name']} of group {group['name']} is timed from {reference}, which it does not hold")
    choices = [lane["delay_ns"] if isinstance(lane["delay_ns"], list) else [lane["delay_ns"]] for lane in lanes]
    points = []
    for combination in itertools.product(*choices):
        own = dict(zip(names, combination))
        resolved = {}

        def start(name, chain=()):
            if name in chain:
                fail(f"the lanes of group {group['name']} are timed from each other in a loop")
            if name not in resolved:
                lane = by_name[name]
                if "after" in lane:
                    resolved[name] = start(lane["after"], chain + (name,)) + own[name]
                elif "before" in lane:
                    resolved[name] = start(lane["before"], chain + (name,)) - own[name]
                else:
                    resolved[name] = own[name]
            return resolved[name]

        timed = []
        for name in names:
            delay = round(start(name), 6)
            if delay < 0:
                fail(f"lane {name} of group {group['name']} would switch {-delay:g} ns before the group's edge")
            timed.append(dict(by_name[name], delay_ns=delay))
        points.append(("_" + "_".join(f"{name}{own[name]:g}" for name in names) + "ns", timed))
    return points


def simulate(group, config, kit, die, nodes, segments, circumference, ports, workdir, scale, tag, stop=None):
    seed, note = seed_operating_point(group, config, kit, die, nodes, segments, circumference, ports, workdir,
                                      scale, tag, stop)
    if note == STOPPED:
        return {"seed": note}, None, STOPPED
    deck = workdir / f"{group['name']}{tag}.sp"
    info = write_deck(deck, group, config, kit, die, nodes, segments, circumference, ports, scale, nodeset=seed)
    info["supply_currents"] = info["currents"]
    info["seed"] = note or f"seeded from the KLU operating point ({len(seed)} nodes)"
    problem = run_deck(deck, config["simulation"]["timeout_s"], stop=stop)
    if problem:
        return info, None, problem
    return info, read_waves(deck.with_suffix(".dat"), info["stop_ns"]), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", default="sso/ring.toml")
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--solve", action="store_true", help="largest package inductance that meets every budget")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--solve-jobs", type=int, default=8, help="simulations at once while solving")
    parser.add_argument("--drop-pad", action="append", default=[], help="leave a supply pad out of the ring")
    parser.add_argument("--swap", help="file of pad instances and the masters that replace theirs")
    parser.add_argument("--activity", help="pin activity of a bench run, for the average I/O supply current")
    parser.add_argument("--groups", nargs="+", help="simulate only these switching groups")
    parser.add_argument("--join-lane", nargs="+", action="append", metavar=("LANE", "PORT"),
                        help="switch these drivers with the named lane of their group")
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    # A group holds for the levels that it names, or for every level when it names none.
    expanded = []
    for group in config["group"]:
        if args.level not in group.get("levels", [args.level]):
            continue
        for suffix, lanes in lane_points(group, args.level, args.join_lane):
            expanded.append(dict(group, name=group["name"] + suffix, base=group["name"], lane=lanes))
    config["group"] = expanded
    if args.groups:
        known = {group["name"] for group in config["group"]} | {group["base"] for group in config["group"]}
        unknown = set(args.groups) - known
        if unknown:
            fail(f"no switching group {' '.join(sorted(unknown))} in {args.config}")
        config["group"] = [group for group in config["group"]
                           if group["name"] in args.groups or group["base"] in args.groups]
    for name, *_ in args.join_lane or []:
        if not any(lane.get("name") == name for group in config["group"] for lane in group["lane"]):
            fail(f"no group simulated for {args.level} has a lane named {name}")
    kit = kit_paths()
    workdir = Path(args.work).resolve()
    if workdir.exists():
        shutil.rmtree(workdir)
    workdir.mkdir(parents=True)
    shutil.copy(kit["spiceinit"], workdir / ".spiceinit")

    global LAYER_OHM_PER_SQUARE
    LAYER_OHM_PER_SQUARE = sheet_resistance(kit["tech_lef"])
    lef = rail_strips(kit["io_lef"])
    die, cells, ports = read_def(args.layout)
    if args.swap:
        masters = dict(line.split()[:2] for line in Path(args.swap).read_text().splitlines() if line.split())
        for cell in cells:
            if cell["name"] in masters:
                cell["master"] = masters.pop(cell["name"])
        if masters:
            fail(f"{args.swap} names pads that the ring does not hold: {' '.join(sorted(masters))}")
    nodes, segments, circumference = build_ring(die, cells, lef, LAYER_OHM_PER_SQUARE)
    for name in args.drop_pad:
        dropped = [node for node in nodes if node["cell"] == name and node["master"] in SUPPLY_MASTERS]
        if not dropped:
            fail(f"{name} is no supply pad of the ring")
        dropped[0]["unbonded"] = True

    threshold, sensitivity = threshold_sensitivity(workdir, config, kit)
    supplies = [node for node in nodes if node["master"] in SUPPLY_MASTERS and not node.get("unbonded")]
    wires = {node["cell"]: bond(node, die, config["package"]) for node in supplies}
    longest = max(wire["self_nh"] for wire in wires.values())
    summary = {"level": args.level, "layout": str(args.layout), "corner": config["corner"]["name"],
               "threshold_v": threshold, "sensitivity": sensitivity, "groups": {},
               "supply_pads": {cell: {"length_mm": round(w["length_mm"], 3), "self_nh": round(w["self_nh"], 3),
                                      "ohm": round(w["ohm"], 4)} for cell, w in wires.items()}}
    print(f"SSO {args.level}: {len(nodes)} pads in the ring, {len(supplies)} supply pads, corner "
          f"{config['corner']['name']}, input threshold {threshold:.3f} V (sensitivity "
          + ", ".join(f"{rail} {value:+.2f}" for rail, value in sensitivity.items()) + ")")
    print(f"SSO {args.level}: supply-pad wire and lead {min(w['self_nh'] for w in wires.values()):.2f} to "
          f"{longest:.2f} nH, {min(w['ohm'] for w in wires.values()):.3f} to {max(w['ohm'] for w in wires.values()):.3f} ohm")

    # every group's run, and for a group whose clock launches some of its drivers, a second run with
    # those held
    def runs_of(groups):
        return [run for group in groups for run in ([group, held_variant(group)] if group.get("launched") else [group])]

    def held_of(group, outcomes, tag=""):
        if not group.get("launched"):
            return None
        info, waves, _ = outcomes[held_variant(group)["name"] + tag]
        return (info, waves) if waves is not None else None

    # a group's results, with those of its held run, whose quiet pins are the held drivers
    def judge(group, outcomes, tag=""):
        info, waves, _ = outcomes[group["name"] + tag]
        results, shifts, rails, slope = evaluate(group, info, waves, config, threshold, sensitivity,
                                                 held_of(group, outcomes, tag))
        if group.get("launched"):
            held_group = held_variant(group)
            held_info, held_waves, _ = outcomes[held_group["name"] + tag]
            results += [(f"{label} ({held_group['name']})",) + tuple(rest) for label, *rest in
                        evaluate(held_group, held_info, held_waves, config, threshold, sensitivity)[0]]
        return results, shifts, rails, slope

    status = 0
    charges, group_of = {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(simulate, run, config, kit, die, nodes, segments, circumference, ports,
                               workdir, 1.0, ""): run for run in runs_of(config["group"])}
        outcomes = {futures[future]["name"]: future.result() for future in concurrent.futures.as_completed(futures)}
    for group in config["group"]:
        for run in runs_of([group]):
            print(f"SSO {args.level} {run['name']}: operating point {outcomes[run['name']][0]['seed']}")
        problems = [f"{run['name']} {outcomes[run['name']][2]}" for run in runs_of([group]) if outcomes[run["name"]][2]]
        if problems:
            print(f"SSO {args.level} {group['name']}: FAIL simulation {'; '.join(problems)}")
            status = 1
            continue
        info, waves, _ = outcomes[group["name"]]
        results, shifts, rails, slope = judge(group, outcomes)
        for label, sense, value, limit, unit, passed in results:
            bound = "<=" if sense == "max" else ">="
            print(f"SSO {args.level} {group['name']}: {label} {value:.3f} {unit} (budget {bound} {limit:g} {unit}) "
                  f"{'pass' if passed else 'FAIL'}")
            status |= 0 if passed else 1
        print(f"SSO {args.level} {group['name']}: {len(info['switching'])} drivers switching, rail bounce "
              + ", ".join(f"{rail} {value:.3f} V" for rail, value in rails.items())
              + ", threshold shift peak to peak " + ", ".join(f"{name} {value * 1000:.0f} mV"
                                                 for name, value in sorted(shifts.items())))
        charges[group["name"]] = edge_charge(info, waves, config)
        # a group marked charge = false lends its drivers no charge for the average current
        for name in info["drivers"] if group.get("charge", True) else []:
            group_of[name] = group["name"]
        print(f"SSO {args.level} {group['name']}: charge from the I/O supply per driver {charges[group['name']][0] * 1e12:.1f} pC "
              f"rising, {charges[group['name']][1] * 1e12:.1f} pC falling")
        summary["groups"][group["name"]] = {
            "switching": info["switching"], "results": [list(item) for item in results],
            "margin": margin(results), "rails_v": rails, "threshold_shift_v": shifts, "slope_v_per_ns": slope}

    if args.activity:
        if len(charges) != len(config["group"]):
            print(f"SSO {args.level} static: FAIL no charge figures, a group did not simulate")
            status = 1
        else:
            activity = json.loads(Path(args.activity).read_text())
            summary["static"], passed = static_supply(activity, charges, group_of, ports, nodes, segments, circumference,
                                                      die, config, lef, args.level)
            status |= 0 if passed else 1

    # Largest scale of every package inductance at which every group still meets every budget.
    # Bounce grows with the inductance, so a group that meets its budgets at one scale meets them at
    # every lower one, and one that misses at one scale misses at every higher one. The scale is
    # bisected four times, from 1 to 2 when the chip passes at the assumed package and from 0.25 to
    # 1 when it fails, which brackets the limit to a sixteenth of that range. A trial simulates only
    # the groups that have not met at a higher scale, the smallest margin first, and once one group
    # misses, the trial is decided: its other runs stop and are printed as stopped. A run that gives
    # no result shows nothing met at its scale, so it counts as a miss there, and is printed as such.
    if args.solve and all(outcomes[run["name"]][1] is not None for run in runs_of(config["group"])):
        margins = {group["name"]: summary["groups"][group["name"]]["margin"] for group in config["group"]}
        at_package = min(margins.values())
        low, high = (1.0, 2.0) if at_package >= 0 else (0.25, 1.0)
        known = {1.0: (at_package, min(margins, key=margins.get))}
        met_at = {name: 1.0 for name, value in margins.items() if value >= 0}
        for trial in range(1, 5):
            scale = (low + high) / 2
            tag = f"_solve{trial}_{scale:.4f}"
            todo = sorted((group for group in config["group"] if met_at.get(group["name"], 0.0) < scale),
                          key=lambda group: margins[group["name"]])
            stop = threading.Event()
            found, missed, judged = {}, [], {}
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.solve_jobs) as pool:
                futures = {pool.submit(simulate, run, config, kit, die, nodes, segments, circumference, ports,
                                       workdir, scale, tag, stop): run["name"] + tag for run in runs_of(todo)}
                for future in concurrent.futures.as_completed(futures):
                    if future.cancelled():
                        continue
                    found[futures[future]] = future.result()
                    for group in todo:
                        names = [run["name"] + tag for run in runs_of([group])]
                        if group["name"] in judged or not all(name in found for name in names):
                            continue
                        problems = [found[name][2] for name in names if found[name][2]]
                        if STOPPED in problems:
                            continue
                        if problems:
                            print(f"SSO {args.level} {group['name']}: inductance solve, no result at {scale:.3f} times "
                                  f"({'; '.join(problems)}), counted as a miss there")
                            judged[group["name"]] = -math.inf
                        else:
                            judged[group["name"]] = margin(judge(group, found, tag)[0])
                        margins[group["name"]] = judged[group["name"]]
                        if judged[group["name"]] < 0:
                            missed.append(group["name"])
                            if not stop.is_set():
                                stop.set()
                                for other in futures:
                                    other.cancel()
            for name, value in judged.items():
                if value >= 0:
                    met_at[name] = max(met_at.get(name, 0.0), scale)
            untried = len(config["group"]) - len(todo)
            stopped = len(todo) - len(judged)
            if missed:
                worst = (min(judged[name] for name in missed), min(missed, key=judged.get))
                low, high = low, scale
            else:
                worst = ((min(judged.values()), min(judged, key=judged.get)) if judged
                         else (math.inf, "no group left to run"))
                low, high = scale, high
            known[scale] = worst
            print(f"SSO {args.level}: inductance solve at {scale:.3f} times: "
                  + (f"missed ({worst[1]} first, margin {worst[0]:+.3f})" if missed else
                     f"met, worst margin {worst[0]:+.3f} ({worst[1]}) of the groups run")
                  + f"; {len(judged)} groups judged, {stopped} stopped, {untried} met at a higher scale")
        passing = [scale for scale, (value, _) in known.items() if value >= 0]
        met = max(passing) if passing else None
        missed = min((scale for scale, (value, _) in known.items() if value < 0 and (met is None or scale > met)),
                     default=None)
        text_met = ("no scale down to 0.25" if met is None
                    else f"{met:.3f} times ({longest * met:.2f} nH on the longest supply pad)")
        text_missed = ("none up to 2" if missed is None
                       else f"{missed:.3f} times ({known[missed][1]} first)")
        print(f"SSO {args.level}: every budget met up to {text_met}, first miss at {text_missed}")
        summary["inductance_limit"] = {"scale_met": met, "scale_missed": missed,
                                       "limiting_group": None if missed is None else known[missed][1],
                                       "longest_supply_nh": None if met is None else longest * met,
                                       "trials": {f"{scale:.4f}": (value if math.isfinite(value) else None) for scale, (value, _) in known.items()}}

    (workdir / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"SSO {args.level}: {'PASS' if not status else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
