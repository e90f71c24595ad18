#!/usr/bin/env python3
"""usage: chains.py CHAINS_FILE HEX_FILE"""
import re
import sys

CHAINS = 16
GROUPS = 4
HEADER = re.compile(r'chain (\d+) group (\d+) length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]$')


def fail(message):
    raise SystemExit(f'SCAN SHIFT FAIL: {message}')


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    description, output = sys.argv[1:]
    try:
        with open(description) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f'cannot read the chains description: {error}')

    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        header = HEADER.match(line)
        if header:
            chain, group, length, first, last = map(int, header.groups())
            if chain in chains:
                fail(f'{description}:{number}: chain {chain} is described twice')
            if first != chain or last != chain:
                fail(f'{description}:{number}: chain {chain} runs from scan_in[{first}] to scan_out[{last}]')
            if chain >= CHAINS or group != chain // (CHAINS // GROUPS):
                fail(f'{description}:{number}: chain {chain} in group {group}')
            chains[chain] = {'group': group, 'length': length, 'flops': []}
            current = chains[chain]
        elif not line:
            current = None
        elif current is not None and ' ' not in line:
            current['flops'].append(line)
        else:
            fail(f'{description}:{number}: cannot read "{line}"')

    missing = sorted(set(range(CHAINS)) - chains.keys())
    if missing:
        fail(f'{description}: no entry for chains {" ".join(map(str, missing))}')
    for chain, entry in sorted(chains.items()):
        if len(entry['flops']) != entry['length']:
            fail(f'{description}: chain {chain} lists {len(entry["flops"])} flops but states {entry["length"]}')
        if entry['length'] == 0 or entry['length'] > 0xffff:
            fail(f'{description}: chain {chain} has length {entry["length"]}')

    with open(output, 'w') as target:
        for chain in range(CHAINS):
            target.write(f'{chains[chain]["group"]:04x}{chains[chain]["length"]:04x}\n')
    lengths = [chains[chain]['length'] for chain in range(CHAINS)]
    print(f'chains: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all')


if __name__ == '__main__':
    main()
