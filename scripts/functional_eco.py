#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict

VECTORS = 8192
# a net is reused only if random stimulus shows it both ways often enough to tell it apart
MIN_ONES = 8

LIBERTY_OPERATORS = str.maketrans({"!": "~", "*": "&", "+": "|"})


def read_liberty(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        direction = None
        sequential = False
        text = open(path).read()
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                cells[name] = {"functions": {}, "inputs": set(), "outputs": set(), "sequential": False}
                continue
            if name is None:
                continue
            if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", line) or \
                    re.match(r"(ff|latch|statetable)\s*\(", line):
                cells[name]["sequential"] = True
            if line.startswith("clock_gating_integrated_cell"):
                cells[name]["sequential"] = True
            match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w$]+)(?:\[\d+\])?"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                direction = match.group(1)
                if direction == "input":
                    cells[name]["inputs"].add(pin)
                elif direction in ("output", "inout"):
                    cells[name]["outputs"].add(pin)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cells[name]["functions"][pin] = match.group(1)
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile(f"{text.strip()} and -1", text, "eval"), []
    expression = text.translate(LIBERTY_OPERATORS)
    if re.search(r"[^\w\s~&|^()]", expression):
        raise ValueError(f"unread Liberty function {text!r}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return compile(expression, text, "eval"), names


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    """ports and instances of a flat gate-level netlist"""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    instances = {}
    for statement in re.split(r";", text):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if match:
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = net_key(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if re.match(r"(module|endmodule|wire|assign)\b", statement):
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unread statement {statement[:120]!r}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [net_key(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            net = net_key(net)
            if net:
                pins[pin] = net
        instances[net_key(name)] = (cell, pins)
    return ports, instances


def base_name(instance):
    return instance.split("$_")[0]


def inverted_register(instance):
    """a register that resets to 1 is a reset flop with its data and output inverted"""
    match = re.search(r"\$_(?:DFF|DFFE|SDFF|SDFFE|DFFSR|DFFSRE)_[PN]{2}([01])", instance)
    return bool(match and match.group(1) == "1")


class Design:
    anchors = set()

    def __init__(self, path, cells, leaf_values, polarity):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                raise ValueError(f"{path}: cell {cell} of {name} has no Liberty view")
            outputs = cells[cell]["outputs"]
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.leaf_values = leaf_values
        self.polarity = polarity
        self.values = {}
        self.functions = {}

    def is_leaf_cell(self, cell, instance=None):
        view = self.cells[cell]
        return view["sequential"] or not view["functions"] or cell.startswith(("sg13g2_IOPad", "RM_")) \
            or instance in self.anchors

    def fanin(self, nets):
        """nets behind the given ones, up to registers, pads, macros and anchors"""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            instance, _ = self.driver[net]
            cell, pins = self.instances[instance]
            if self.is_leaf_cell(cell, instance):
                continue
            stack.extend(pins[pin] for pin in self.cells[cell]["inputs"] if pin in pins)
        return seen

    def leaf(self, key):
        if key not in self.leaf_values:
            self.leaf_values[key] = random.getrandbits(VECTORS)
        return self.leaf_values[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        mask = (1 << VECTORS) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.ports:
                    self.values[current] = self.leaf(("port", current))
                else:
                    raise ValueError(f"{self.path}: net {current} has no driver")
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.instances[instance]
            if self.is_leaf_cell(cell, instance):
                base = base_name(instance)
                value = self.leaf(("cell", base, pin))
                if self.polarity.get(base, inverted_register(instance)):
                    value ^= mask
                self.values[current] = value
                stack.pop()
                continue
            function = self.cells[cell]["functions"][pin]
            if function not in self.functions:
                self.functions[function] = compile_function(function)
            code, names = self.functions[function]
            pending = [pins[name] for name in names if pins.get(name) not in self.values]
            missing = [name for name in names if name not in pins]
            if missing:
                raise ValueError(f"{self.path}: {instance} leaves {missing} unconnected")
            if pending:
                stack.extend(pending)
                continue
            scope = {name: self.values[pins[name]] for name in names}
            self.values[current] = eval(code, {}, scope) & mask
            stack.pop()
        return self.values[net]


def endpoints(design):
    """input pins of registers, latches, clock gates, pads and macros, by base name"""
    result = {}
    for name, (cell, pins) in design.instances.items():
        if not design.is_leaf_cell(cell, name):
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] in design.cells[cell]["inputs"]:
                result[(base_name(name), pin)] = (name, net)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--original", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--anchor", action="append", default=[],
                        help="a kept cell that the constraints set a mode at: its output is taken as it is, "
                             "and no net ahead of it is reused")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    cells = read_liberty(arguments.lib)
    leaf_values = {}
    Design.anchors = set(arguments.anchor)

    # the database follows the changed netlist's register polarity once its cones are rebuilt
    changed_design = Design(arguments.changed, cells, leaf_values, {})
    polarity = {}
    for name, (cell, _) in changed_design.instances.items():
        if changed_design.is_leaf_cell(cell, name):
            polarity[base_name(name)] = inverted_register(name)
    changed_design.polarity = polarity
    database = Design(arguments.database, cells, leaf_values, polarity)
    original = Design(arguments.original, cells, leaf_values, polarity)
    flipped = sorted(base for base, inverted in polarity.items()
                     if any(base_name(name) == base and inverted_register(name) != inverted
                            for name in database.instances if base_name(name) == base))

    # Changes are found between the two synthesized netlists, since scan, the clock tree and
    # repair make the database differ from either, and then rebuilt in the database.
    old_points = endpoints(original)
    new_points = endpoints(changed_design)
    database_points = endpoints(database)
    missing = sorted((set(new_points) ^ set(old_points)) | (set(new_points) - set(database_points)))
    if missing:
        raise SystemExit(f"endpoints that the netlists do not share: {missing[:10]}")

    changed = []
    for key in sorted(new_points):
        if original.value(old_points[key][1]) != changed_design.value(new_points[key][1]):
            database_instance, database_net = database_points[key]
            changed.append((key, database_instance, database_net, new_points[key][1]))

    # every database net by function, to be reused where the changed cones need it, apart from
    # those ahead of an anchor, which would bypass the mode that the constraints set there
    missing_anchors = [name for name in Design.anchors if name not in database.instances]
    if missing_anchors:
        raise SystemExit(f"anchors not in the database: {missing_anchors}")
    hidden = database.fanin(net for name in Design.anchors
                            for pin, net in database.instances[name][1].items()
                            if pin in cells[database.instances[name][0]]["inputs"])
    by_value = {}
    for net in list(database.driver) + [port for port, direction in database.ports.items() if direction != "output"]:
        if net in hidden:
            continue
        try:
            value = database.value(net)
        except ValueError:
            continue
        ones = value.bit_count()
        if MIN_ONES <= ones <= VECTORS - MIN_ONES and value not in by_value:
            by_value[value] = net

    created = []
    new_nets = {}
    reused = set()
    counter = [0]

    # database instances by base name, for the leaves of the changed cones
    database_leaves = {base_name(name): name for name, (cell, _) in database.instances.items()
                       if database.is_leaf_cell(cell, name)}

    def realize(net):
        if net in new_nets:
            return new_nets[net]
        if net in changed_design.driver:
            instance, pin = changed_design.driver[net]
            cell, _ = changed_design.instances[instance]
            if changed_design.is_leaf_cell(cell, instance):
                leaf = database_leaves.get(base_name(instance))
                if leaf is None or pin not in database.instances[leaf][1]:
                    raise SystemExit(f"the leaf {instance}/{pin} of the changed netlist has no database net")
                new_nets[net] = database.instances[leaf][1][pin]
                reused.add(new_nets[net])
                return new_nets[net]
        elif net in changed_design.ports:
            new_nets[net] = net
            return net
        value = changed_design.value(net)
        if value in by_value:
            reused.add(by_value[value])
            new_nets[net] = by_value[value]
            return by_value[value]
        if net in ("1'b0", "1'b1") or net not in changed_design.driver:
            raise SystemExit(f"no database net carries {net} of the changed netlist")
        instance, pin = changed_design.driver[net]
        cell, pins = changed_design.instances[instance]
        name = f"{arguments.prefix}{counter[0]}"
        output = f"{arguments.prefix}net{counter[0]}"
        counter[0] += 1
        new_nets[net] = output
        inputs = {}
        for input_pin in cells[cell]["inputs"]:
            if input_pin in pins:
                inputs[input_pin] = realize(pins[input_pin])
        created.append((name, cell, pin, output, inputs))
        return output

    edits = []
    for key, old_instance, old_net, new_net in changed:
        edits.append((old_instance, key[1], old_net, realize(new_net)))

    # cells that drove only the rewired pins, up to the first shared net
    loads = {net: set(pins) for net, pins in database.loads.items()}
    for instance, pin, old_net, _ in edits:
        loads[old_net].discard((instance, pin))
    for _, _, _, _, inputs in created:
        for net in inputs.values():
            loads.setdefault(net, set()).add(("new", net))
    removed = []
    queue = [old_net for _, _, old_net, _ in edits]
    while queue:
        net = queue.pop()
        if loads.get(net) or net not in database.driver or net in database.ports:
            continue
        instance, _ = database.driver[net]
        cell, pins = database.instances[instance]
        if database.is_leaf_cell(cell, instance) or instance in removed:
            continue
        outputs = [pins[pin] for pin in cells[cell]["outputs"] if pin in pins]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(instance)
        for input_pin in cells[cell]["inputs"]:
            if input_pin in pins:
                loads[pins[input_pin]].discard((instance, input_pin))
                queue.append(pins[input_pin])

    with open(arguments.tcl, "w") as tcl:
        tcl.write("# generated by scripts/functional_eco.py\n")
        tcl.write("set block [ord::get_db_block]\n")
        for name, cell, pin, output, inputs in created:
            tcl.write(f"eco_create_cell {name} {cell} {pin} {output} {{{' '.join(f'{p} {{{n}}}' for p, n in sorted(inputs.items()))}}}\n")
        for instance, pin, old_net, new_net in edits:
            tcl.write(f"eco_rewire {{{instance}}} {pin} {{{new_net}}}\n")
        for instance in removed:
            tcl.write(f"eco_dead_cell {{{instance}}}\n")

    with open(arguments.report, "w") as report:
        report.write("functional ECO plan, written by scripts/functional_eco.py\n\n")
        report.write(f"random vectors          {VECTORS}\n")
        report.write(f"endpoints compared      {len(new_points)}\n")
        report.write(f"endpoints changed       {len(changed)}\n")
        report.write(f"registers inverted      {len(flipped)}\n")
        report.write(f"cells added             {len(created)}\n")
        report.write(f"cells without loads     {len(removed)}\n")
        report.write(f"database nets reused    {len(reused)}\n\n")
        for base in flipped:
            report.write(f"inverted {base}\n")
        for key, old_instance, old_net, new_net in changed:
            report.write(f"changed {old_instance}/{key[1]} was {old_net} now {new_nets[new_net]}\n")
        for name, cell, pin, output, inputs in created:
            report.write(f"added {name} {cell} {pin}={output} " +
                         " ".join(f"{p}={n}" for p, n in sorted(inputs.items())) + "\n")
        for instance in removed:
            report.write(f"without loads {instance}\n")
    print(f"{len(changed)} endpoints changed, {len(created)} cells added, {len(removed)} left without loads, "
          f"{len(reused)} database nets reused")


if __name__ == "__main__":
    sys.exit(main())
