#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

WRAPPER = 'wrapped'


def run(command, log, folder=None):
    with open(log, 'w') as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=folder).returncode


def top_ports(top, files, log):
    result = subprocess.run(['gatesyn', 'ports', '--top', top, *files], capture_output=True, text=True)
    with open(log, 'w') as out:
        out.write(result.stderr)
    if result.returncode:
        sys.exit(f'equivalence: no port list of {top} (see {log})')
    return json.loads(result.stdout)['modules'][top]['ports']


# gatesyn ref refuses an inout bus whose bits reach pads of their own (UTIL-011), so the
# reference is taken from a wrapper with one port a bit. Bits that only an output pad drives
# are declared as outputs there, because an inout bit loses that driver.
def write_wrapper(path, top, ports, outputs):
    declarations = []
    connections = []
    for name, port in ports.items():
        width = len(port['bits'])
        if port['direction'] == 'inout' and width > 1:
            bits = [f'\\{name}[{index}] ' for index in range(width)]
            for index, bit in enumerate(bits):
                direction = 'output' if (name, index) in outputs else 'inout'
                declarations.append(f'{direction} wire {bit}')
            connections.append(f'.{name}({{{", ".join(reversed(bits))}}})')
        else:
            bus = f'[{width - 1}:0] ' if width > 1 else ''
            declarations.append(f'{port["direction"]} wire {bus}{name}')
            connections.append(f'.{name}({name})')
    with open(path, 'w') as out:
        out.write(f'module {top}_{WRAPPER} (\n  ' + ',\n  '.join(declarations) + '\n);\n\n')
        out.write(f'  {top} {WRAPPER} (\n    ' + ',\n    '.join(connections) + '\n  );\n\nendmodule\n')


def split_buses(ports):
    return {name: len(port['bits']) for name, port in ports.items()
            if port['direction'] == 'inout' and len(port['bits']) > 1}


def unused_bits(text, buses):
    body = text[text.index(');') + 2:]
    found = set()
    for name, width in buses.items():
        for index in range(width):
            bit = f'\\{name}[{index}] '
            uses = body.count(bit) - len(re.findall(r'^\s*(inout|output|wire) ' + re.escape(bit) + ';', body, re.M))
            if uses == 0:
                found.add((name, index))
    return found


def reference(args, ports, work):
    buses = split_buses(ports)
    wrapper = f'{work}/{args.top}_{WRAPPER}.v'
    raw = f'{work}/raw.v'
    command = ['gatesyn', 'ref', '--top', f'{args.top}_{WRAPPER}', '--three-state', '-o', raw,
               '--findings', f'{work}/findings.txt']
    for lib in args.lib:
        command += ['--lib', lib]

    outputs = set()
    for attempt in range(2):
        write_wrapper(wrapper, args.top, ports, outputs)
        if run(command + [wrapper, *args.files], f'{work}/reference.log'):
            sys.exit(f'equivalence: no reference (see {work}/reference.log)')
        text = open(raw).read()
        missing = unused_bits(text, buses)
        if not missing:
            break
        if attempt or not missing.isdisjoint(outputs):
            sys.exit(f'equivalence: port bits without a driver in the reference: {sorted(missing)}')
        outputs = missing

    # buses back as the netlist has them, output bits straight on the pad pin
    for name, width in buses.items():
        for index in range(width):
            bit = f'\\{name}[{index}] '
            text = re.sub(r'^\s*(inout|output|wire) ' + re.escape(bit) + ';\n', '', text, flags=re.M)
            alias = re.search(r'^  assign ' + re.escape(bit) + r' = (\\\S+ );\n', text, re.M)
            if alias:
                text = text.replace(alias.group(0), '')
                text = re.sub(r'^\s*wire ' + re.escape(alias.group(1)) + ';\n', '', text, flags=re.M)
                text = text.replace(alias.group(1), bit)
            text = text.replace(bit, f'{name}[{index}]')
    header = re.search(rf'module {args.top}_{WRAPPER}\((.*?)\);', text, re.S)
    names = []
    for item in header.group(1).split(','):
        item = re.sub(r'\[\d+\]$', '', item.strip())
        if item not in names:
            names.append(item)
    text = text[:header.start(1)] + ', '.join(names) + text[header.end(1):]
    end = text.index(');', header.start()) + 2
    for name, width in buses.items():
        text = text[:end] + f'\n  inout [{width - 1}:0] {name};\n  wire [{width - 1}:0] {name};' + text[end:]
    text = text.replace(f'module {args.top}_{WRAPPER}(', f'module {args.top}(', 1)
    text = text.replace(f'\\{WRAPPER}.', '\\')
    return text


# The scan enable anchor is cut in both designs and its net driven from a new input, which the
# job holds at 0. Flops whose scan data input is still open get a 0 there.
def cut_scan_enable(text, top, anchor, port):
    instance, pin = anchor.rsplit('/', 1)
    cell = re.search(r'\\' + re.escape(instance) + r' \s*\((.*?)\);', text, re.S)
    if not cell:
        sys.exit(f'equivalence: no scan enable anchor {instance}')
    connection = re.search(r'\.' + pin + r'\(([^()]*)\)', cell.group(1))
    net = connection.group(1).strip() if connection else ''
    if connection:
        pins = cell.group(1)[:connection.start()] + f'.{pin}()' + cell.group(1)[connection.end():]
        text = text[:cell.start(1)] + pins + text[cell.end(1):]
    text = re.sub(rf'module {top}\s*\(', f'module {top} ({port}, ', text, count=1)
    end = text.index(');', text.index(f'module {top}')) + 2
    text = text[:end] + f'\n  input {port};' + text[end:]
    if net:
        text = text[:text.rindex('endmodule')] + f'  assign {net} = {port};\n' + text[text.rindex('endmodule'):]
    return text


def tie_scan_data(text):
    def tie(match):
        if '.SCD(' in match.group(0):
            return match.group(0)
        return match.group(0)[:-2] + ",\n    .SCD(1'b0));"
    return re.sub(r'sg13g2_sdf\w+ \\?\S+\s+\([^;]*?\);', tie, text)


# A pin that the layout wired after synthesis, such as a scan-out mux input that the RTL ties low,
# is tied low again in the netlist copy.
def tie_pin(text, anchor):
    instance, pin = anchor.rsplit('/', 1)
    cell = re.search(r'\\' + re.escape(instance) + r' \s*\((.*?)\);', text, re.S)
    if not cell:
        sys.exit(f'equivalence: no instance {instance} to tie')
    connection = re.search(r'\.' + pin + r'\(([^()]*)\)', cell.group(1))
    if not connection:
        sys.exit(f'equivalence: no pin {anchor} to tie')
    pins = cell.group(1)[:connection.start()] + f".{pin}(1'b0)" + cell.group(1)[connection.end():]
    return text[:cell.start(1)] + pins + text[cell.end(1):]


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--reset-cycles', type=int, default=4)
    parser.add_argument('--scan-enable', required=True)
    parser.add_argument('--tie', action='append', default=[],
                        help='a netlist pin tied low again, as the RTL ties it')
    parser.add_argument('--hold', action='append', default=[],
                        help='another anchor pin whose net is held at 0, in both designs')
    parser.add_argument('--hints')
    parser.add_argument('--wall', type=int, default=600)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its working folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(f'{work}/in')

    ports = top_ports(args.top, args.files, f'{work}/ports.log')
    golden = reference(args, ports, work)
    golden = cut_scan_enable(golden, args.top, args.scan_enable, 'scan_en')
    held = [f'held_{index}' for index in range(len(args.hold))]
    for anchor, port in zip(args.hold, held):
        golden = cut_scan_enable(golden, args.top, anchor, port)
    with open(f'{work}/in/reference.v', 'w') as out:
        out.write(golden)
    shutil.copy(f'{work}/raw.v.boxes', f'{work}/in/reference.v.boxes')

    candidate = open(args.netlist).read()
    candidate = tie_scan_data(cut_scan_enable(candidate, args.top, args.scan_enable, 'scan_en'))
    for anchor, port in zip(args.hold, held):
        candidate = cut_scan_enable(candidate, args.top, anchor, port)
    for anchor in args.tie:
        candidate = tie_pin(candidate, anchor)
    with open(f'{work}/in/netlist.v', 'w') as out:
        out.write(candidate)

    design = json.load(open(args.design))
    clocks = [clock['port'] for clock in design['clocks']]
    resets = {reset['port']: 0 if reset['active'] == 'low' else 1
              for reset in [design['reset'], *design.get('more_resets', [])]}
    job = [
        'input_paths:',
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f'liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}',
        'mode: replace',
        'golden_x: free',
        'coarse_cells: true',
        'three_state: logic',
        f'clock: {quoted(clocks)}',
        'control_rule: off',
        'constants: {' + ', '.join(f'{port}: 0' for port in ['scan_en', *held]) + '}',
        f'threads: {args.threads}',
        f'budget_wall_s: {args.wall}',
        "report_json: 'report.json'",
    ]
    job.append('reset: {' + ', '.join(f'{port}: {level}' for port, level in resets.items()) + '}')
    job.append(f'reset_cycles: {args.reset_cycles}')
    if args.hints:
        job.append(f"hints: ['{os.path.realpath(args.hints)}']")
    with open(f'{work}/job.yaml', 'w') as out:
        out.write('\n'.join(job) + '\n')

    status = run(['eqcheck', '--config', 'job.yaml'], f'{work}/eqcheck.log', work)
    verdict = [line for line in open(f'{work}/eqcheck.log') if 'Verdict:' in line]
    print(verdict[-1].split('[eqcheck] ', 1)[-1].rstrip() if verdict else f'eqcheck ended with {status}')
    return status


if __name__ == '__main__':
    sys.exit(main())
