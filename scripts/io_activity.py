#!/usr/bin/env python3
import argparse
import json
import re
import sys

GROUPS = [
    ("psram_dq_dqs", ("psram_dq", "psram_dqs")),
    ("psram_ck", ("psram_ck",)),
    ("psram_ce_n", ("psram_ce_n",)),
    ("panel_data", ("panel_data",)),
    ("panel_timing", ("panel_pclk", "panel_hsync", "panel_vsync", "panel_de")),
    ("host", ("host_io", "host_irq")),
    ("jtag", ("jtag_tdo",)),
]

PIN_LINE = re.compile(r"ACTIVITY pin (\S+) (enabled|plain) rises (\d+) falls (\d+) on (\d+) off (\d+) "
                      r"driven_ns ([\d.]+) unknown (\d+)$")
WINDOW_LINE = re.compile(r"ACTIVITY window start_ns ([\d.]+) end_ns ([\d.]+) counting (\d)$")
CLOCK_LINE = re.compile(r"ACTIVITY clock clk period_low_ns ([\d.]+) period_high_ns ([\d.]+) edges (\d+)$")
PSRAM_LINE = re.compile(r"ACTIVITY psram write_ns ([\d.]+) read_ns ([\d.]+) other_ns ([\d.]+) "
                        r"writes (\d+) reads (\d+) others (\d+)$")
PORT_LINE = re.compile(r"^\s*(output|inout)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class Failure(Exception):
    pass


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        high, low = int(match[2]), int(match[3])
        step = -1 if high >= low else 1
        return [f"{match[1]}[{bit}]" for bit in range(high, low + step, step)]
    if re.fullmatch(r"\w+(\[\d+\])?", name):
        return [name]
    raise Failure(f"pin name {name} cannot be read")


def chip_pins(path):
    pins = {}
    header = open(path).read().split(");", 1)[0]
    for line in header.splitlines():
        match = PORT_LINE.match(line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            pins[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                pins[f"{name}[{bit}]"] = direction
    if not pins:
        raise Failure(f"no output or inout ports in {path}")
    return pins


def base_name(pin):
    return pin.split("[", 1)[0]


def group_of(pin):
    for group, names in GROUPS:
        if base_name(pin) in names:
            return group
    raise Failure(f"pin {pin} belongs to no group")


def read_lines(path):
    try:
        return open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error.strerror}")


def read_run(log, report):
    lines = read_lines(log)
    if "BENCH PASS" not in lines:
        raise Failure(f"no BENCH PASS in {log}")
    for line in lines:
        if line.startswith(("BENCH FAIL", "ERROR ", "%Error")) or " FAILED" in line:
            raise Failure(f"simulation failed: {line}")

    pins, window, clock, psram = {}, None, None, None
    for line in read_lines(report):
        if match := PIN_LINE.match(line):
            if match[1] in pins:
                raise Failure(f"pin {match[1]} reported twice")
            pins[match[1]] = {
                "enabled": match[2] == "enabled",
                "rises": int(match[3]),
                "falls": int(match[4]),
                "enable_on": int(match[5]),
                "enable_off": int(match[6]),
                "driven_ns": float(match[7]),
                "unknown": int(match[8]),
            }
        elif match := WINDOW_LINE.match(line):
            window = (float(match[1]), float(match[2]), int(match[3]))
        elif match := CLOCK_LINE.match(line):
            clock = (float(match[1]), float(match[2]), int(match[3]))
        elif match := PSRAM_LINE.match(line):
            psram = [float(value) for value in match.groups()[:3]] + [int(value) for value in match.groups()[3:]]
        else:
            raise Failure(f"line not understood: {line}")

    if window is None or clock is None or psram is None:
        raise Failure(f"monitor summary missing from {report}")
    if not window[2]:
        raise Failure("rst_n was never released, nothing counted")
    return pins, window, clock, psram


def activity(arguments):
    pins, (start_ns, end_ns, _), (period_low, period_high, edges), psram = read_run(arguments.log, arguments.report)
    chip = chip_pins(arguments.chip)

    wanted = [pin for name in arguments.pins for pin in expand(name)]
    for pin in wanted:
        if pin not in chip:
            raise Failure(f"{pin} is not an output or inout pin of {arguments.chip}")
        if pin not in pins:
            raise Failure(f"{pin} not reported by the monitor")
    for pin in chip:
        if pin not in wanted:
            raise Failure(f"chip pin {pin} not in the pin list")

    window_ns = end_ns - start_ns
    if window_ns <= 0:
        raise Failure(f"empty window {start_ns} to {end_ns} ns")
    if edges == 0 or period_high - period_low > 0.002 or abs(period_low - arguments.period) > 0.002:
        raise Failure(f"clk period {period_low} to {period_high} ns over {edges} edges, "
                      f"bench period {arguments.period} ns")

    unknown = [pin for pin in wanted if pins[pin]["unknown"]]
    if unknown:
        raise Failure(f"unknown levels driven on {', '.join(unknown)}")

    seconds = window_ns * 1e-9
    table = {}
    for pin in wanted:
        counts = pins[pin]
        transitions = counts["rises"] + counts["falls"]
        entry = {
            "group": group_of(pin),
            "direction": chip[pin],
            "rises": counts["rises"],
            "falls": counts["falls"],
            "transitions": transitions,
            "transitions_per_s": transitions / seconds,
        }
        if counts["enabled"]:
            entry["enable_on"] = counts["enable_on"]
            entry["enable_off"] = counts["enable_off"]
            entry["enable_edges_per_s"] = (counts["enable_on"] + counts["enable_off"]) / seconds
            entry["driven_fraction"] = counts["driven_ns"] / window_ns
        table[pin] = entry

    total = sum(entry["transitions"] for entry in table.values())
    if total == 0:
        raise Failure("no driven transition on any pin")

    groups = {}
    for group, _ in GROUPS:
        members = [entry for entry in table.values() if entry["group"] == group]
        if not members:
            continue
        transitions = sum(entry["transitions"] for entry in members)
        groups[group] = {
            "pins": len(members),
            "transitions": transitions,
            "transitions_per_s": transitions / seconds,
            "enable_edges": sum(entry.get("enable_on", 0) + entry.get("enable_off", 0) for entry in members),
        }

    write_ns, read_ns, other_ns, writes, reads, others = psram
    result = {
        "run": arguments.run,
        "chip": arguments.chip,
        "window_ns": {"start": start_ns, "end": end_ns, "length": window_ns},
        "clock": {"pin": "clk", "period_ns": period_low, "edges": edges},
        "psram_bus": {
            "write_fraction": write_ns / window_ns,
            "read_fraction": read_ns / window_ns,
            "other_fraction": other_ns / window_ns,
            "idle_fraction": 1.0 - (write_ns + read_ns + other_ns) / window_ns,
            "write_bursts": writes,
            "read_bursts": reads,
            "other_bursts": others,
        },
        "groups": groups,
        "pins": table,
    }
    return result


def summary(result):
    window = result["window_ns"]
    bus = result["psram_bus"]
    print(f"io-activity: {result['run']}, {window['length'] / 1000:.3f} us from {window['start']:.3f} ns, "
          f"clk {result['clock']['period_ns']:.3f} ns")
    print(f"{'group':<14} {'pins':>4} {'transitions':>12} {'per second':>12} {'enable edges':>13}")
    for name, group in result["groups"].items():
        print(f"{name:<14} {group['pins']:>4} {group['transitions']:>12} {group['transitions_per_s']:>12.4g} "
              f"{group['enable_edges']:>13}")
    print(f"psram bus: write {bus['write_fraction']:.4f} ({bus['write_bursts']} bursts), "
          f"read {bus['read_fraction']:.4f} ({bus['read_bursts']} bursts), idle {bus['idle_fraction']:.4f}")


def main():
    parser = argparse.ArgumentParser(description="driven transitions of the chip's output pads from the activity monitor")
    parser.add_argument("--log", required=True, help="bench log of the run")
    parser.add_argument("--report", required=True, help="the monitor's ACTIVITY lines")
    parser.add_argument("--run", required=True, help="bench run name")
    parser.add_argument("--chip", required=True, help="chip RTL, for its output and inout ports")
    parser.add_argument("--period", type=float, required=True, help="bench clk period in ns")
    parser.add_argument("--out", required=True, help="JSON file to write")
    parser.add_argument("pins", nargs="+", help="pins, buses as name[high:low]")
    arguments = parser.parse_args()

    try:
        result = activity(arguments)
    except Failure as failure:
        print(f"io-activity FAIL: {failure}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as out:
        json.dump(result, out, indent=2)
        out.write("\n")
    summary(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
