#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIDES = ["north", "east", "south", "west"]

NOT_STROBED = "not strobed"
HELD_INPUT = "input, not driven by the chip"
TESTER_INPUT = "input, may be driven by the tester"
SUPPLY = "supply"


# functional, shift, capture and MBIST use of each signal pin
def signal_functions(port):
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    name, index = (bit.group(1), int(bit.group(2))) if bit else (port, None)
    if name == "panel_data" and index < 8:
        return (f"pixel bit {index}", f"scan in, chain {index}", f"scan in, chain {index} (ignored)",
                "low (panel disabled)")
    if name == "panel_data":
        return (f"pixel bit {index}", f"scan out, chain {index - 8}", f"scan out, chain {index - 8}",
                "low (panel disabled)")
    table = {
        "host_sclk": ("SPI clock, up to 50 MHz", "low", "low", "low"),
        "host_cs_n": ("SPI select, active low", "scan enable, high", "scan enable, low", "high"),
        "host_io": ("SPI data", HELD_INPUT, TESTER_INPUT, "idle"),
        "host_irq": ("interrupt, active high", NOT_STROBED, NOT_STROBED, "low"),
        "clk": ("core clock, 133 MHz", "scan clock, 25 MHz", "capture clock, 25 MHz", "core clock, 133 MHz"),
        "rst_n": ("reset, active low", "high", "high", "high"),
        "psram_ck": ("PSRAM clock, CLK/4", "low", "low", "low"),
        "psram_ce_n": ("PSRAM chip enable, active low", "high", "high", "high"),
        "psram_dq": ("PSRAM data", HELD_INPUT, TESTER_INPUT, "idle"),
        "psram_dqs": ("PSRAM write mask", HELD_INPUT, TESTER_INPUT, "idle"),
        "panel_pclk": ("pixel clock, CLK/4", NOT_STROBED, NOT_STROBED, "CLK/4"),
        "panel_hsync": ("horizontal sync", NOT_STROBED, NOT_STROBED, "inactive level"),
        "panel_vsync": ("vertical sync", NOT_STROBED, NOT_STROBED, "inactive level"),
        "panel_de": ("data enable, active high", NOT_STROBED, NOT_STROBED, "low"),
        "jtag_tck": ("test clock, up to 20 MHz", "low (stopped)", "low (stopped)", "test clock"),
        "jtag_tms": ("test mode select", "low", "low", "test mode select"),
        "jtag_tdi": ("test data in", "fixed level", "fixed level", "test data in"),
        "jtag_tdo": ("test data out", "high impedance", "high impedance", "test data out"),
        "jtag_trst_n": ("test reset, active low", "high", "high", "high after the TAP reset"),
    }
    if name not in table:
        sys.exit(f"pinout: no mode functions for {port}")
    return table[name]


def supply_functions(master):
    if master.endswith("IOVdd") or master.endswith("IOVss"):
        return ("I/O supply, 3.3 V" if master.endswith("IOVdd") else "I/O ground",) + (SUPPLY,) * 3
    return ("core supply, 1.2 V" if master.endswith("Vdd") else "core ground",) + (SUPPLY,) * 3


def pad_sides(settings):
    text = open(settings).read()
    opening = "set pad_sides {"
    start = text.find(opening)
    if start < 0:
        sys.exit(f"pinout: no pad_sides in {settings}")
    depth = 1
    for end in range(start + len(opening), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start + len(opening):end]
    sides = dict((side, names.split()) for side, names in re.findall(r"(\w+)\s*\{([^}]*)\}", body))
    if sorted(sides) != sorted(SIDES) or any(len(names) != 20 for names in sides.values()):
        sys.exit(f"pinout: pad_sides in {settings} does not list 20 slots on each of the four sides")
    return sides


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"pinout: no {name} section")
    return match.group(1)


def connections(block):
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", block, re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return nets


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    directions = dict(re.findall(r"^\s*- (\S+) .*?\+ DIRECTION (\w+)", section(text, "PINS"), re.M | re.S))
    nets = connections(section(text, "NETS"))
    supplies = connections(section(text, "SPECIALNETS"))
    return die, components, directions, nets, supplies


def bondpad_size(path):
    match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M)
    if not match:
        sys.exit(f"pinout: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bondpad-lef", required=True)
    parser.add_argument("--settings", default=os.path.join(root, "flow", "settings.tcl"))
    parser.add_argument("--output", default=os.path.join(root, "doc", "pinout.rst"))
    args = parser.parse_args()

    sides = pad_sides(args.settings)
    die, components, directions, nets, supplies = read_def(args.def_file)
    width, height = bondpad_size(args.bondpad_lef)

    # pad of each port, from the nets of the routed design (ports on pads are special nets)
    pad_of = {}
    for net, pins in list(nets.items()) + list(supplies.items()):
        ports = [pin for inst, pin in pins if inst == "PIN"]
        pads = [inst.replace("\\", "") for inst, pin in pins
                if pin == "pad" and components.get(inst.replace("\\", ""), ("",))[0].startswith("sg13g2_IOPad")]
        if ports and pads:
            pad_of[ports[0]] = pads[0]
    supply_net = {}
    for net, pins in supplies.items():
        for inst, pin in pins:
            if inst.startswith("IO_BOND_"):
                supply_net[inst[len("IO_BOND_"):].replace("\\", "")] = net

    def centre(inst):
        bond = components.get("IO_BOND_" + inst)
        if not bond:
            sys.exit(f"pinout: no bond pad for {inst}")
        master, x, y, orient = bond
        across, along = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        return x + across / 2, y + along / 2

    rows = {}
    placed = set()
    for side in SIDES:
        rows[side] = []
        last = None
        for slot, name in enumerate(sides[side], 1):
            if name == "-":
                rows[side].append([str(slot), "empty", "I/O filler", "", "", "", "", "", "", ""])
                continue
            if name in pad_of:
                inst = pad_of[name]
                master = components[inst][0]
                kind = re.match(r"sg13g2_IOPad(InOut|TriOut|In|Out)", master)
                direction = {"In": "in", "Out": "out", "TriOut": "three-state", "InOut": "inout"}[kind.group(1)]
                expected = {"in": "INPUT", "out": "OUTPUT", "three-state": "OUTPUT", "inout": "INOUT"}[direction]
                # panel_data is one inout bus, although its upper byte has output pads
                if directions.get(name) not in (expected, "INOUT"):
                    sys.exit(f"pinout: port {name} is {directions.get(name)} in the DEF, its pad {master}")
                drive = re.search(r"(\d+)mA", master)
                functions = signal_functions(name)
                label = f"``{name}``"
            else:
                inst = f"u_pad_{name}.u_cell"
                if inst not in components:
                    sys.exit(f"pinout: {name} in pad_sides has neither a port nor a supply pad in the DEF")
                master = components[inst][0]
                direction, drive = "supply", None
                functions = supply_functions(master)
                label = f"{supply_net.get(inst, '?')} (``u_pad_{name}``)"
            placed.add(inst)
            x, y = centre(inst)
            rows[side].append([str(slot), label, master, direction, f"{drive.group(1)} mA" if drive else "",
                               *functions, f"{x:.1f}, {y:.1f}"])

            # slots run west to east on the north and south sides, south to north on the others
            along = x if side in ("north", "south") else y
            if last is not None and along <= last:
                sys.exit(f"pinout: {name} in {side} slot {slot} does not lie past the slot before it")
            last = along

    unlisted = sorted(name for name, (master, *_) in components.items()
                      if master.startswith("sg13g2_IOPad") and name not in placed)
    if unlisted:
        sys.exit(f"pinout: pads in the DEF but not in pad_sides: {', '.join(unlisted)}")

    signal_count = sum(1 for side in SIDES for row in rows[side] if row[3] not in ("", "supply"))
    supply_count = sum(1 for side in SIDES for row in rows[side] if row[3] == "supply")
    empty_count = sum(1 for side in SIDES for row in rows[side] if row[1] == "empty")
    source = os.path.basename(args.def_file)

    header = ["Slot", "Signal or supply", "Pad cell", "Direction", "Drive", "Functional", "Shift",
              "Capture", "MBIST", "Bond pad centre (um)"]
    lines = [
        f".. generated by make pinout (scripts/pinout.py) from {source}, not edited by hand",
        "",
        "=================",
        "Veneer-G2D pinout",
        "=================",
        "",
        f"Veneer-G2D has {signal_count} signal pads and {supply_count} supply pads in 80 slots, twenty on",
        f"each side, and {empty_count} slots are empty. This page is generated by ``make pinout``",
        f"(scripts/pinout.py) from the pad ring of the routed DEF ({source}) and the slot order",
        "of the flow settings. Slots are numbered as in the Veneer-G2D interface specification,",
        "section Pads. Bond pad centres are die coordinates in um, with the origin at the lower left",
        f"corner of the {die[2] - die[0]:,.0f} um die, seal ring included.",
        "",
        "Shift and capture are the scan modes, which the TAP instruction SCAN selects, and MBIST is",
        "the memory test through the TAP with the chip otherwise idle. Levels given for inputs are",
        "held by the tester or the board. In the scan modes, outputs that are not strobed can toggle",
        "with the scan data. From revision 1.1 on, test mode holds the host and PSRAM data pads as",
        "inputs, psram_ce_n high and psram_ck low, so the tester may drive those pins in capture. In",
        "release 1.0 their output enables came from scan flops, and the tester had to leave them open.",
        "Idle bidirectional pins are driven by neither side and take the board's pull resistors.",
    ]
    for side in SIDES:
        lines += ["", side.capitalize(), "=" * len(side), "", ".. list-table::", "   :header-rows: 1",
                  "   :widths: 5 17 15 8 6 12 11 11 9 12", ""]
        for row in [header] + rows[side]:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"pinout: {signal_count} signal pads, {supply_count} supply pads, {empty_count} empty slots "
          f"from {args.def_file} into {args.output}")


if __name__ == "__main__":
    main()
