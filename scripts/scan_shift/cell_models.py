#!/usr/bin/env python3
"""usage: cell_models.py LIBERTY NETLIST OUTPUT"""
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*^\']+|[(){}:;,]')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    for match in TOKEN.finditer(text):
        yield match.group(0)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse(text):
    stream = list(tokens(text))
    position = 0
    root = Group('root', [])
    stack = [root]
    while position < len(stream):
        word = stream[position]
        if word == '}':
            stack.pop()
            position += 1
            continue
        following = stream[position + 1]
        if following == ':':
            value = stream[position + 2]
            stack[-1].attributes[word] = unquote(value)
            position += 3
            if stream[position] == ';':
                position += 1
            continue
        if following != '(':
            raise SystemExit(f'cell_models: cannot read Liberty near "{word} {following}"')
        end = stream.index(')', position)
        args = [unquote(item) for item in stream[position + 2:end] if item != ',']
        position = end + 1
        if position < len(stream) and stream[position] == '{':
            group = Group(word, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        elif position < len(stream) and stream[position] == ';':
            position += 1
    if len(stack) != 1:
        raise SystemExit('cell_models: unbalanced braces in Liberty')
    return root


def expression(function):
    text = function.strip()
    if text in ('0', '1'):
        return "1'b" + text
    text = text.replace('*', ' & ').replace('+', ' | ').replace('!', '~')
    text = re.sub(r'\s+', ' ', text).strip()
    # Liberty also allows a space for AND between two operands
    text = re.sub(r'([A-Za-z0-9_)]) (?=[A-Za-z_(~])', r'\1 & ', text)
    return text


def pin_lists(cell):
    inputs = []
    outputs = []
    for pin in cell.children('pin'):
        direction = pin.get('direction')
        for name in pin.args:
            if direction == 'input':
                inputs.append((name, pin))
            elif direction == 'output':
                outputs.append((name, pin))
    return inputs, outputs


def header(name, inputs, outputs):
    ports = [pin for pin, _ in outputs] + [pin for pin, _ in inputs]
    lines = [f'module {name} ({", ".join(ports)});']
    for pin, _ in outputs:
        lines.append(f'    output wire {pin};')
    for pin, _ in inputs:
        lines.append(f'    input wire {pin};')
    return lines


def clock_gate(cell, inputs, outputs):
    # the enable latch is transparent while the clock is low, so the gated clock never glitches
    pins = {attribute: pin for pin, group in inputs + outputs
            for attribute in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin')
            if group.get(attribute) == 'true'}
    kind = cell.get('clock_gating_integrated_cell')
    if kind not in ('latch_posedge', 'latch_posedge_precontrol'):
        raise SystemExit(f'cell_models: {cell.args[0]} is a clock gate of kind {kind}')
    enable = pins['clock_gate_enable_pin']
    if kind == 'latch_posedge_precontrol':
        enable = f'{enable} | {pins["clock_gate_test_pin"]}'
    clock = pins['clock_gate_clock_pin']
    return [
        '    reg enable_latched;',
        '    always_latch',
        f'        if (!{clock})',
        f'            enable_latched = {enable};',
        f'    assign {pins["clock_gate_out_pin"]} = {clock} & enable_latched;',
    ]


def storage(cell):
    flops = cell.children('ff')
    latches = cell.children('latch')
    if len(flops) + len(latches) != 1:
        raise SystemExit(f'cell_models: {cell.args[0]} has {len(flops)} ff and {len(latches)} latch groups')
    group = (flops + latches)[0]
    state, inverse = group.args
    clear = group.get('clear')
    preset = group.get('preset')
    lines = [f'    reg {state};', f'    wire {inverse} = ~{state};']
    if clear:
        lines.append(f'    wire clear = {expression(clear)};')
    if preset:
        lines.append(f'    wire preset = {expression(preset)};')
    both = {'L': "1'b0", 'H': "1'b1"}.get(group.get('clear_preset_var1', 'L'), "1'b0")

    branches = []
    if clear and preset:
        branches.append(('clear & preset', both))
    if clear:
        branches.append(('clear', "1'b0"))
    if preset:
        branches.append(('preset', "1'b1"))
    if flops:
        lines.append(f'    wire clocked_on = {expression(group.get("clocked_on"))};')
        lines.append(f'    wire next_state = {expression(group.get("next_state"))};')
        events = ['posedge clocked_on'] + ['posedge clear'] * bool(clear) + ['posedge preset'] * bool(preset)
        lines.append(f'    always @({" or ".join(events)})')
        branches.append((None, 'next_state'))
        assign = '<='
    else:
        lines.append(f'    wire enable = {expression(group.get("enable"))};')
        lines.append(f'    wire data_in = {expression(group.get("data_in"))};')
        lines.append('    always_latch')
        branches.append(('enable', 'data_in'))
        assign = '='
    for index, (condition, value) in enumerate(branches):
        prefix = 'else ' if index else ''
        test = f'if ({condition}) ' if condition else ''
        lines.append(f'        {prefix}{test}{state} {assign} {value};')

    # a scan flop must take SCD while SCE is high and D otherwise
    pins = {pin for pin, _ in pin_lists(cell)[0]}
    if flops and 'SCD' in pins:
        rule = group.get('next_state').replace(' ', '')
        if rule not in ('(SCE*SCD)+(!SCE*D)', '(!SCE*D)+(SCE*SCD)'):
            raise SystemExit(f'cell_models: unexpected scan function {rule} in {cell.args[0]}')
    return lines


def model(cell):
    name = cell.args[0]
    inputs, outputs = pin_lists(cell)
    lines = header(name, inputs, outputs)
    if cell.get('clock_gating_integrated_cell'):
        lines += clock_gate(cell, inputs, outputs)
    else:
        if cell.children('ff') or cell.children('latch'):
            lines += storage(cell)
        for pin, group in outputs:
            function = group.get('function')
            if function is None:
                raise SystemExit(f'cell_models: output {pin} of {name} has no function')
            if group.get('three_state'):
                raise SystemExit(f'cell_models: {name} has a three-state output')
            lines.append(f'    assign {pin} = {expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    liberty, netlist, output = sys.argv[1:]
    with open(liberty) as source:
        library = parse(source.read())
    libraries = library.children('library')
    if len(libraries) != 1:
        raise SystemExit(f'cell_models: no library group in {liberty}')
    cells = {cell.args[0]: cell for cell in libraries[0].children('cell')}

    used = set()
    with open(netlist) as source:
        for line in source:
            match = re.match(r'\s*(sg13g2_\w+)\s', line)
            if match:
                used.add(match.group(1))
    if not used:
        raise SystemExit(f'cell_models: no kit cell in {netlist}')
    missing = sorted(used - cells.keys())
    if missing:
        raise SystemExit(f'cell_models: not in {liberty}: {" ".join(missing)}')

    with open(output, 'w') as target:
        for name in sorted(used):
            target.write(model(cells[name]))
    print(f'cell_models: {len(used)} cell models written to {output}')


if __name__ == '__main__':
    main()
