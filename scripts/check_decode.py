#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from functional_eco import read_liberty, read_netlist  # noqa: E402


def single_input(cells, cell):
    """the input pin of a buffer or an inverter, else None"""
    view = cells[cell]
    if view["sequential"] or len(view["inputs"]) != 1 or len(view["outputs"]) != 1:
        return None
    (input_pin,) = view["inputs"]
    (output_pin,) = view["outputs"]
    function = re.sub(r"\s+", "", view["functions"].get(output_pin, ""))
    if function in (input_pin, f"!{input_pin}", f"!({input_pin})", f"({input_pin})'", f"{input_pin}'"):
        return input_pin
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--net", action="append", required=True,
                        help="INSTANCE/PIN whose net must come from one flop through buffers and inverters")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    _, instances = read_netlist(arguments.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            sys.exit(f"decode: cell {cell} of {name} has no Liberty view")
        for pin, net in pins.items():
            if pin.split("[")[0] in cells[cell]["outputs"]:
                drivers.setdefault(net, []).append((name, pin))

    failures = 0
    for target in arguments.net:
        instance, _, pin = target.rpartition("/")
        if instance not in instances or pin not in instances[instance][1]:
            sys.exit(f"decode: {target} is not in {arguments.netlist}")
        net = instances[instance][1][pin]
        path = [target]
        verdict = None
        while verdict is None:
            sources = drivers.get(net, [])
            if len(sources) != 1:
                verdict = f"FAIL net {net} has {len(sources)} drivers"
                break
            name, output = sources[0]
            cell = instances[name][0]
            path.append(f"{name} ({cell})")
            if cells[cell]["sequential"] and not cell.startswith(("sg13g2_IOPad", "RM_")):
                verdict = f"PASS one flop {name}"
                break
            input_pin = single_input(cells, cell)
            if input_pin is None:
                verdict = f"FAIL gate {name} ({cell}) in front of {target}"
                break
            net = instances[name][1][input_pin]
        print(f"decode {target}: {verdict}")
        print("  " + " <- ".join(path))
        if not verdict.startswith("PASS"):
            failures += 1

    print("DECODE PASS" if not failures else f"DECODE FAIL {failures} of {len(arguments.net)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
