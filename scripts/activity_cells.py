#!/usr/bin/env python3
# ============================================================================
# activity_cells.py : Verilator cell models from the kit's Liberty
# ============================================================================
"""Usage: activity_cells.py NETLIST OUT LIBERTY...

Zero-delay models of the standard cells that NETLIST instantiates, from the
function, ff and clock-gating groups of the Liberty files. With the kit's
own Verilog models (UDP tables, flip-flops clocked through the undriven
nets of their timing checks) Verilator took 24 minutes to build the final
netlist of run 34, and its workload run failed the testbench.
"""
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\((.*?)\)\s*\{')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
KEPT = {'direction', 'function', 'state_function', 'clocked_on', 'next_state',
        'clear', 'preset', 'data_in', 'enable', 'clock_gating_integrated_cell',
        'clock_gate_enable_pin', 'clock_gate_test_pin'}


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith('.gz') else open
    stack = []
    with opener(path, 'rt') as handle:
        text = handle.read().replace('\\\n', ' ')
    for number, line in enumerate(text.split('\n'), 1):
        opened = line.count('{')
        closed = line.count('}')
        if opened:
            match = GROUP.match(line)
            if opened != 1 or not match:
                sys.exit(f'activity_cells: {path}:{number}: unexpected group line: {line.strip()[:80]}')
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == 'cell' and name in wanted:
                cells[name] = {'pins': {}, 'ff': None, 'latch': None, 'gate': None}
            elif kind in ('pin', 'ff', 'latch') and len(stack) == 3 and stack[1][1] in cells:
                cell = cells[stack[1][1]]
                if kind == 'pin':
                    cell['pins'][name] = {}
                else:
                    cell[kind] = {'vars': [v.strip() for v in name.split(',')]}
        else:
            match = SIMPLE.match(line)
            if match and match.group(1) in KEPT and len(stack) >= 2 and stack[1][1] in cells:
                cell = cells[stack[1][1]]
                key, value = match.group(1), match.group(2).strip()
                if len(stack) == 2 and key == 'clock_gating_integrated_cell':
                    cell['gate'] = value
                elif len(stack) == 3 and stack[2][0] == 'pin':
                    cell['pins'][stack[2][1]][key] = value
                elif len(stack) == 3 and stack[2][0] in ('ff', 'latch'):
                    cell[stack[2][0]][key] = value
        for _ in range(closed):
            if not stack:
                sys.exit(f'activity_cells: {path}:{number}: unbalanced braces')
            stack.pop()


TOKEN = re.compile(r'\s*([A-Za-z_]\w*|[01]|[!*&+|^()\'])')


def expression(text, names, cell):
    """A Liberty boolean function as a Verilog expression."""
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f'activity_cells: {cell}: cannot read function "{text}"')
        token = match.group(1)
        position = match.end()
        if token in ('0', '1'):
            out.append("1'b" + token)
        elif token[0].isalpha() or token[0] == '_':
            if token not in names:
                sys.exit(f'activity_cells: {cell}: function "{text}" names {token}')
            if out and (out[-1] not in ('~', '&', '|', '^', '(')):
                sys.exit(f'activity_cells: {cell}: implied AND in "{text}" not handled')
            out.append(token)
        elif token == '!':
            out.append('~')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token == "'":
            sys.exit(f'activity_cells: {cell}: postfix NOT in "{text}" not handled')
        else:
            out.append(token)
    return ' '.join(out).replace('( ', '(').replace(' )', ')').replace('~ ', '~')


def model(name, cell):
    pins = cell['pins']
    inputs = [p for p, a in pins.items() if a.get('direction') == 'input']
    outputs = [p for p, a in pins.items() if a.get('direction') == 'output']
    if not outputs:
        sys.exit(f'activity_cells: {name} has no output pin')
    names = set(inputs)
    lines = [f'module {name} ({", ".join(outputs + inputs)});']
    lines.append(f'    output {", ".join(outputs)};')
    if inputs:
        lines.append(f'    input  {", ".join(inputs)};')

    if cell['ff']:
        ff = cell['ff']
        if 'clear' in ff or 'preset' in ff:
            sys.exit(f'activity_cells: {name}: flip-flop with clear or preset not modelled')
        state, inverse = ff['vars']
        clock = ff['clocked_on'].strip()
        edge = 'posedge'
        if clock.startswith('!'):
            edge, clock = 'negedge', clock[1:].strip()
        if clock not in names:
            sys.exit(f'activity_cells: {name}: clocked_on "{ff["clocked_on"]}" not a pin')
        lines.append(f'    reg {state};')
        lines.append(f'    wire {inverse} = ~{state};')
        lines.append(f'    always @({edge} {clock}) {state} <= {expression(ff["next_state"], names, name)};')
        names |= {state, inverse}
    elif cell['latch']:
        latch = cell['latch']
        state, inverse = latch['vars']
        lines.append(f'    reg {state};')
        lines.append(f'    wire {inverse} = ~{state};')
        lines.append(f'    always_latch if ({expression(latch["enable"], names, name)}) '
                     f'{state} = {expression(latch["data_in"], names, name)};')
        names |= {state, inverse}
    elif cell['gate']:
        # The statetable is not read: the gating type fixes the latch
        if cell['gate'] != 'latch_posedge_precontrol':
            sys.exit(f'activity_cells: {name}: clock gate type {cell["gate"]} not modelled')
        clock = [p for p in inputs if p == 'CLK']
        enable = [p for p in inputs if pins[p].get('clock_gate_enable_pin') == 'true']
        test = [p for p in inputs if pins[p].get('clock_gate_test_pin') == 'true']
        if len(clock) != 1 or len(enable) != 1 or len(test) != 1:
            sys.exit(f'activity_cells: {name}: clock gate pins not found')
        lines.append('    reg IQ;')
        lines.append(f'    always_latch if (!{clock[0]}) IQ = {enable[0]} | {test[0]};')
        names.add('IQ')

    for pin in outputs:
        function = pins[pin].get('function') or pins[pin].get('state_function')
        if not function:
            sys.exit(f'activity_cells: {name}: output {pin} has no function')
        lines.append(f'    assign {pin} = {expression(function, names, name)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, out, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]

    masters = set()
    instance = re.compile(r'^\s+([A-Za-z]\w*_ASAP7_75t_[A-Z]+)\s')
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                masters.add(match.group(1))
    if not masters:
        sys.exit(f'activity_cells: no kit cells in {netlist}')

    cells = {}
    for library in libraries:
        read_liberty(library, masters, cells)
    missing = sorted(masters - set(cells))
    if missing:
        sys.exit(f'activity_cells: {len(missing)} cells not in the Liberty files, first {missing[0]}')

    with open(out, 'w') as handle:
        handle.write('// Generated by scripts/activity_cells.py, zero-delay cell models\n')
        for name in sorted(cells):
            handle.write(model(name, cells[name]) + '\n\n')
    print(f'activity_cells: {len(cells)} cell models written to {out}')


if __name__ == '__main__':
    main()
