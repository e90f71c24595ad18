#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import chains as description_format  # noqa: E402

HEADER = re.compile(r'chain (\d+) group (\d+) length (\d+) from (scan_in\[\d+\]) to (scan_out\[\d+\])$')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;', re.M)
INPUT = re.compile(r'^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
CASE_ANALYSIS = re.compile(r'^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]\s*$', re.M)

# Evaluates the shift clock constraints with the few SDC commands they use
# stubbed out, so that the edges come from the same loop that STA reads.
SDC_STUBS = r'''
proc get_ports {args} {return [lindex $args end]}
proc get_pins {args} {return [lindex $args end]}
proc get_clocks {args} {return [lindex $args end]}
proc set_clock_uncertainty {args} {}
proc create_generated_clock {args} {
    array set option {-name {} -source {} -edges {}}
    foreach {key value} [lrange $args 0 end-1] {
        set option($key) $value
    }
    puts [list clock $option(-name) $option(-source) $option(-edges)]
}
source $env(SHIFT_CLOCKS_SDC)
'''


def fail(message):
    raise SystemExit(f'chain_view: {message}')


def read_chains(path):
    chains = []
    current = None
    with open(path) as source:
        for number, line in enumerate(source.read().splitlines(), 1):
            header = HEADER.match(line)
            if header:
                chain, group, length = map(int, header.groups()[:3])
                current = {'chain': chain, 'group': group, 'length': length,
                           'scan_in': header.group(4), 'scan_out': header.group(5), 'flops': []}
                chains.append(current)
            elif not line.strip():
                current = None
            elif current is not None and ' ' not in line.strip():
                current['flops'].append(line.strip())
            else:
                fail(f'{path}:{number}: cannot read "{line}"')
    for entry in chains:
        if len(entry['flops']) != entry['length']:
            fail(f'{path}: chain {entry["chain"]} lists {len(entry["flops"])} flops but states {entry["length"]}')
    return chains


def shift_edges(constraints):
    sdc = os.path.join(constraints, 'shift_clocks.sdc')
    try:
        result = subprocess.run(['tclsh'], input=SDC_STUBS, capture_output=True, text=True, timeout=60,
                                env=dict(os.environ, SHIFT_CLOCKS_SDC=sdc))
    except FileNotFoundError:
        fail('tclsh is not installed')
    if result.returncode != 0:
        fail(f'cannot evaluate {sdc}: {result.stderr.strip()}')

    edges = {}
    test_clock = None
    for line in result.stdout.splitlines():
        words = line.split(maxsplit=3)
        match = re.fullmatch(r'shift_clk(\d+)', words[1]) if len(words) == 4 else None
        if not match:
            fail(f'{sdc}: unexpected clock "{line}"')
        group = int(match.group(1))
        source = words[2]
        numbers = words[3].strip('{}').split()
        if test_clock not in (None, source):
            fail(f'{sdc}: shift clocks generated from both {test_clock} and {source}')
        test_clock = source
        # SDC edges count rising and falling edges of the master from 1
        if len(numbers) != 3 or not all(number.isdigit() for number in numbers):
            fail(f'{sdc}: shift_clk{group} has edges {numbers}')
        rise, fall, next_rise = map(int, numbers)
        if rise % 2 != 1 or fall != rise + 1 or (next_rise - rise) % 2:
            fail(f'{sdc}: shift_clk{group} edges {numbers} are not a pulse on one rising edge of {source}')
        edges[group] = ((next_rise - rise) // 2, (rise + 1) // 2)
    if not edges:
        fail(f'{sdc}: no shift clock')
    return test_clock, edges


def mode_settings(constraints):
    modes = {}
    for mode in description_format.MODES:
        sdc = os.path.join(constraints, f'{mode}.sdc')
        with open(sdc) as source:
            found = CASE_ANALYSIS.findall(source.read())
        settings = {}
        for value, port in found:
            if port in settings:
                fail(f'{sdc}: {port} is set twice')
            settings[port] = int(value)
        for port in ('test_mode', 'scan_en'):
            if port not in settings:
                fail(f'{sdc}: no case analysis on {port}')
        modes[mode] = settings
    return modes


def net_name(token):
    # escaped names keep their backslash, so that they never meet a bus bit
    return token.rstrip() if token.startswith('\\') else token


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
        instances[name[1:] if name.startswith('\\') else name] = (cell, pins)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
    inputs = set()
    for high, low, name in INPUT.findall(text):
        if high:
            step = 1 if int(high) >= int(low) else -1
            inputs.update(f'{name}[{bit}]' for bit in range(int(low), int(high) + step, step))
        else:
            inputs.add(net_name(name))
    if not instances:
        fail(f'no instances in {path}')
    return instances, aliases, inputs


def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        inputs, outputs = cell_models.pin_lists(cell)
        functions = {pin: group.get('function', '').replace(' ', '') for pin, group in outputs}
        kind = {'outputs': set(functions), 'scan': {'SCD', 'SCE'} <= {pin for pin, _ in inputs}}
        storage = cell.children('ff') + cell.children('latch')
        if storage:
            # only the true output of the state passes scan data
            state = storage[0].args[0]
            kind['kind'] = 'latch' if cell.children('latch') else 'flop'
            kind['through'] = {pin for pin, function in functions.items() if function == state}
            kind['data'] = storage[0].get('data_in')
        elif len(inputs) == 1 and len(outputs) == 1 and functions[outputs[0][0]] in (inputs[0][0], f'({inputs[0][0]})'):
            kind['kind'] = 'buffer'
            kind['through'] = {outputs[0][0]}
            kind['data'] = inputs[0][0]
        else:
            kind['kind'] = 'logic'
            kind['through'] = set()
            kind['data'] = None
        kinds[name] = kind
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chains', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--constraints', default='constraints')
    parser.add_argument('--liberty')
    args = parser.parse_args()

    liberty = args.liberty
    if not liberty:
        if not os.environ.get('PDK_ROOT'):
            fail('PDK_ROOT is not set')
        liberty = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib')
    for path in (args.chains, args.netlist, liberty):
        if not os.path.isfile(path):
            fail(f'missing {path}')

    chains = read_chains(args.chains)
    test_clock, edges = shift_edges(args.constraints)
    modes = mode_settings(args.constraints)

    with open(liberty) as source:
        library = cell_models.parse(source.read()).children('library')
    if len(library) != 1:
        fail(f'no library group in {liberty}')
    kinds = classify({cell.args[0]: cell for cell in library[0].children('cell')})
    instances, aliases, inputs = read_netlist(args.netlist)

    # drivers of every net, from kit cell outputs and assignments
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in kinds:
            continue
        for pin in kinds[cell]['outputs']:
            if pin in pins:
                drivers.setdefault(pins[pin], []).append((name, pin))

    def source_of(net, chain):
        # walks back through buffers and lockup latches to a flop or a port
        latches = []
        visited = set()
        while True:
            if net in visited:
                fail(f'chain {chain}: the scan path loops at net {net}')
            visited.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            found = drivers.get(net, [])
            if len(found) > 1:
                fail(f'chain {chain}: net {net} has {len(found)} drivers')
            if not found:
                if net in inputs:
                    return net, latches
                fail(f'chain {chain}: no driver found for net {net}')
            name, pin = found[0]
            cell, pins = instances[name]
            kind = kinds[cell]
            if pin not in kind['through']:
                fail(f'chain {chain}: {cell} {name} drives the scan path from pin {pin}')
            if kind['kind'] == 'flop':
                return name, latches
            if kind['kind'] == 'latch':
                latches.insert(0, name)
            net = pins.get(kind['data'])
            if net is None:
                fail(f'chain {chain}: {cell} {name} has no input connected')

    # every scan flop of the netlist on exactly one chain
    listed = {}
    for entry in chains:
        for name in entry['flops']:
            if name in listed:
                fail(f'{name} is on chains {listed[name]} and {entry["chain"]}')
            listed[name] = entry['chain']
            if name not in instances:
                fail(f'chain {entry["chain"]}: {name} is not in {args.netlist}')
            cell = instances[name][0]
            if cell not in kinds or kinds[cell]['kind'] != 'flop' or not kinds[cell]['scan']:
                fail(f'chain {entry["chain"]}: {name} is a {cell}, not a scan flop')
    unlisted = sorted(name for name, (cell, _) in instances.items()
                      if cell in kinds and kinds[cell]['kind'] == 'flop' and kinds[cell]['scan'] and name not in listed)
    if unlisted:
        fail(f'{len(unlisted)} scan flops are on no chain, first {unlisted[0]}')

    # scan path of each chain, confirmed in the netlist
    for entry in chains:
        chain = entry['chain']
        if entry['group'] not in edges:
            fail(f'chain {chain}: group {entry["group"]} has no shift clock')
        entry['latches'] = []
        previous = entry['scan_in']
        for position, name in enumerate(entry['flops'] + [None]):
            if name is None:
                net = entry['scan_out']
                if net in inputs or not (net in aliases or net in drivers):
                    fail(f'chain {chain}: {net} is not driven in {args.netlist}')
            else:
                net = instances[name][1].get('SCD')
                if net is None:
                    fail(f'chain {chain}: {name} has no scan input connected')
            source, latches = source_of(net, chain)
            if source != previous:
                where = entry['scan_out'] if name is None else name
                fail(f'chain {chain}: {where} is fed from {source}, but the chain record puts {previous} ahead of it')
            entry['latches'] += [(latch, position) for latch in latches]
            previous = name

    lines = [f'# generated by scripts/scan_shift/chain_view.py from {args.chains} and {args.netlist}',
             f'format {description_format.FORMAT}',
             f'design {description_format.DESIGN}',
             f'test_clock {test_clock}']
    for mode in description_format.MODES:
        lines.append(f'mode {mode} test_mode {modes[mode]["test_mode"]} scan_en {modes[mode]["scan_en"]}')
    lines.append(f'chains {len(chains)}')
    for entry in chains:
        period, first = edges[entry['group']]
        lines += ['', f'chain {entry["chain"]}', f'group {entry["group"]}',
                  f'scan_in {entry["scan_in"]}', f'scan_out {entry["scan_out"]}',
                  f'shift_edges {period}k+{first}', f'length {entry["length"]}',
                  f'lockup_latches {len(entry["latches"])}']
        latches = {}
        for latch, position in entry['latches']:
            latches.setdefault(position, []).append(latch)
        for position, name in enumerate(entry['flops']):
            lines += [f'latch {latch}' for latch in latches.get(position, [])]
            lines.append(f'flop {name}')
        lines += [f'latch {latch}' for latch in latches.get(len(entry['flops']), [])]
        lines.append('end')

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    temporary = args.output + '.new'
    with open(temporary, 'w') as target:
        target.write('\n'.join(lines) + '\n')

    # the view must read back under the format's own rules
    try:
        description_format.read(temporary)
    except description_format.DescriptionError as error:
        os.remove(temporary)
        fail(f'the written view does not read back: {error}')
    os.replace(temporary, args.output)
    lengths = [entry['length'] for entry in chains]
    print(f'chain_view: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, '
          f'{sum(len(entry["latches"]) for entry in chains)} lockup latches, written to {args.output}')


if __name__ == '__main__':
    main()
