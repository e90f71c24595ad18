#!/usr/bin/env python3
"""usage: chains.py DESCRIPTION OUTPUT_DIR"""
import os
import re
import sys

FORMAT = 'scan_chains 1'
DESIGN = 'halmahera_dmc'
TEST_CLOCK = 'test_clk'
CHAINS = 16
MODES = ('func', 'shift', 'capture')
MAX_LENGTH = 4096 - 128

NAME = r'[!-~]+'
BLOCK_LINES = [
    ('format', re.compile(r'format (\S+ \d+)$')),
    ('design', re.compile(rf'design ({NAME})$')),
    ('test_clock', re.compile(rf'test_clock ({NAME})$')),
]
MODE = re.compile(r'mode (\w+) test_mode ([01]) scan_en ([01])$')
COUNT = re.compile(r'chains (\d+)$')
CHAIN = re.compile(r'chain (\d+)$')
CHAIN_LINES = [
    ('group', re.compile(r'group (\d+)$')),
    ('scan_in', re.compile(r'scan_in scan_in\[(\d+)\]$')),
    ('scan_out', re.compile(r'scan_out scan_out\[(\d+)\]$')),
    ('shift_edges', re.compile(r'shift_edges (\d+)k\+(\d+)$')),
    ('length', re.compile(r'length (\d+)$')),
    ('lockup_latches', re.compile(r'lockup_latches (\d+)$')),
]
ELEMENT = re.compile(rf'(flop|latch) ({NAME})$')


class DescriptionError(Exception):
    pass


class Chain:
    def __init__(self, number):
        self.number = number
        self.fields = {}
        self.flops = []
        # (latch, number of flops ahead of it on the chain)
        self.latches = []


class Description:
    def __init__(self):
        self.fields = {}
        self.modes = {}
        self.count = None
        self.chains = []


def read(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise DescriptionError(f'cannot read the chain description: {error}')

    description = Description()
    chain = None
    expected = 0
    names = {}

    def error(number, message):
        raise DescriptionError(f'{path}:{number}: {message}')

    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith('#'):
            continue

        # block lines, ahead of the first chain
        if chain is None and not description.chains:
            matched = False
            for field, pattern in BLOCK_LINES:
                match = pattern.match(line)
                if match:
                    if field in description.fields:
                        error(number, f'{field} given twice')
                    description.fields[field] = match.group(1)
                    matched = True
            match = MODE.match(line)
            if match:
                mode, test_mode, scan_en = match.groups()
                if mode not in MODES or mode in description.modes:
                    error(number, f'mode {mode} is unknown or given twice')
                description.modes[mode] = (int(test_mode), int(scan_en))
                matched = True
            match = COUNT.match(line)
            if match:
                if description.count is not None:
                    error(number, 'chains given twice')
                description.count = int(match.group(1))
                matched = True
            if matched:
                continue

        # chain blocks
        if chain is None:
            match = CHAIN.match(line)
            if not match:
                error(number, f'cannot read "{line}"')
            if int(match.group(1)) != expected:
                error(number, f'chain {match.group(1)} where chain {expected} was expected')
            chain = Chain(expected)
            expected += 1
            continue
        if len(chain.fields) < len(CHAIN_LINES):
            field, pattern = CHAIN_LINES[len(chain.fields)]
            match = pattern.match(line)
            if not match:
                error(number, f'chain {chain.number}: "{field}" line expected, found "{line}"')
            values = tuple(map(int, match.groups()))
            chain.fields[field] = values if len(values) > 1 else values[0]
            continue
        if line == 'end':
            description.chains.append(chain)
            chain = None
            continue
        match = ELEMENT.match(line)
        if not match:
            error(number, f'chain {chain.number}: cannot read "{line}"')
        kind, name = match.groups()
        if name in names:
            error(number, f'{name} is also on line {names[name]}')
        names[name] = number
        if kind == 'flop':
            chain.flops.append(name)
        else:
            chain.latches.append((name, len(chain.flops)))

    if chain is not None:
        raise DescriptionError(f'{path}: chain {chain.number} has no "end" line')
    check(path, description)
    return description


def check(path, description):
    def error(message):
        raise DescriptionError(f'{path}: {message}')

    fields = description.fields
    if fields.get('format') != FORMAT:
        error(f'format is "{fields.get("format")}", expected "{FORMAT}"')
    if fields.get('design') != DESIGN:
        error(f'design is "{fields.get("design")}", expected "{DESIGN}"')
    if fields.get('test_clock') != TEST_CLOCK:
        error(f'test clock is "{fields.get("test_clock")}", expected "{TEST_CLOCK}"')
    missing = [mode for mode in MODES if mode not in description.modes]
    if missing:
        error(f'no settings for mode {" ".join(missing)}')
    if description.count != CHAINS or len(description.chains) != CHAINS:
        error(f'{len(description.chains)} chains described and {description.count} stated, expected {CHAINS}')

    edges = {}
    inputs = {}
    outputs = {}
    for chain in description.chains:
        number = chain.number
        group = chain.fields['group']
        period, first = chain.fields['shift_edges']
        if period == 0 or not 1 <= first <= period:
            error(f'chain {number}: shift edges {period}k+{first}')
        if edges.setdefault(group, (period, first)) != (period, first):
            error(f'chain {number}: group {group} with shift edges {period}k+{first} and {edges[group][0]}k+{edges[group][1]}')
        for port, used in (('scan_in', inputs), ('scan_out', outputs)):
            bit = chain.fields[port]
            if bit >= CHAINS:
                error(f'chain {number}: no port {port}[{bit}]')
            if bit in used:
                error(f'chain {number}: {port}[{bit}] is also on chain {used[bit]}')
            used[bit] = number
        if len(chain.flops) != chain.fields['length']:
            error(f'chain {number} lists {len(chain.flops)} flops but states {chain.fields["length"]}')
        if not 0 < len(chain.flops) <= MAX_LENGTH:
            error(f'chain {number} has length {len(chain.flops)}, expected 1 to {MAX_LENGTH}')
        if len(chain.latches) != chain.fields['lockup_latches']:
            error(f'chain {number} lists {len(chain.latches)} lockup latches but states {chain.fields["lockup_latches"]}')


def escaped(name):
    return f'dut.\\{name} .Q'


def write(description, output):
    os.makedirs(output, exist_ok=True)
    chains = description.chains
    flops = sorted(name for chain in chains for name in chain.flops)
    latches = sorted(name for chain in chains for name, _ in chain.latches)
    flop_index = {name: index for index, name in enumerate(flops)}
    latch_index = {name: index for index, name in enumerate(latches)}

    # Observed state, by name so that a new order within the same set of
    # flops needs no new build of the simulation.
    with open(f'{output}/flops.svh', 'w') as target:
        target.write('// generated by scripts/scan_shift/chains.py\n')
        target.write(f'localparam int FLOPS = {len(flops)};\n')
        target.write(f'localparam int LATCHES = {len(latches)};\n')
        target.write('wire flop_state [FLOPS];\n')
        target.write('wire latch_state [LATCHES > 0 ? LATCHES : 1];\n')
        for index, name in enumerate(flops):
            target.write(f'assign flop_state[{index}] = {escaped(name)};\n')
        for index, name in enumerate(latches):
            target.write(f'assign latch_state[{index}] = {escaped(name)};\n')
        if not latches:
            target.write("assign latch_state[0] = 1'b0;\n")

    # eight words a chain
    with open(f'{output}/chains.hex', 'w') as target:
        for chain in chains:
            period, first = chain.fields['shift_edges']
            words = [chain.fields['group'], len(chain.flops), chain.fields['scan_in'], chain.fields['scan_out'],
                     period, first, len(chain.latches), 0]
            target.write(' '.join(f'{word:08x}' for word in words) + '\n')

    with open(f'{output}/order.hex', 'w') as target:
        for chain in chains:
            target.write('\n'.join(f'{flop_index[name]:08x}' for name in chain.flops) + '\n')

    # chain, flops ahead and state index for every latch
    with open(f'{output}/latches.hex', 'w') as target:
        target.write('// chain, flops ahead, latch\n')
        for chain in chains:
            for name, ahead in chain.latches:
                target.write(f'{chain.number:08x} {ahead:08x} {latch_index[name]:08x}\n')

    with open(f'{output}/modes.hex', 'w') as target:
        for mode in MODES:
            test_mode, scan_en = description.modes[mode]
            target.write(f'{2 * test_mode + scan_en:x}\n')

    with open(f'{output}/names.txt', 'w') as target:
        target.write(''.join(f'{name}\n' for name in flops + latches))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    path, output = sys.argv[1:]
    try:
        description = read(path)
    except DescriptionError as error:
        raise SystemExit(f'SCAN SHIFT FAIL: {error}')
    write(description, output)
    lengths = [len(chain.flops) for chain in description.chains]
    latches = sum(len(chain.latches) for chain in description.chains)
    print(f'chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, '
          f'{latches} lockup latches')


if __name__ == '__main__':
    main()
