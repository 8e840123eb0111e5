#!/usr/bin/env python3
# Register bank probes and counts

import json
import re
import sys

FLOPS = {'$dffe', '$sdffe', '$sdffce', '$dff', '$sdff'}
ENABLED = {'$dffe', '$sdffe', '$sdffce'}
MACRO_ENABLES = {
    'fakeram7_2048x39': [('clk', 'ce_in', 'we_in')],
    'fakeram7_256x256': [('clk', 'ce_in', 'we_in')],
    'fakeram_256x128': [('clk', 'ce_in', 'we_in')],
    'fakeregfile_128x64': [('rclk', 'ren_in', None), ('wclk', 'wen_in', None)],
}
MIN_WIDTH = 8


def fail(message):
    print(f'power banks: FAIL, {message}')
    sys.exit(1)


def parameter(cell, name):
    value = cell['parameters'][name]
    if not re.fullmatch(r'[01]+', value):
        fail(f'unparsed parameter {name}={value}')
    return int(value, 2)


def bit_names(module, deepest):
    public = {}
    hidden = {}
    for name, net in module['netnames'].items():
        table = hidden if net.get('hide_name') else public
        depth = name.count('.')
        rank = (-depth if deepest else depth, len(name))
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                old = table.get(bit)
                if old is None or rank < old[3]:
                    table[bit] = (name, index, len(net['bits']), rank)
    return public, hidden


def owner(cell_name):
    if not cell_name.startswith('$flatten'):
        return ''
    name = cell_name[len('$flatten'):].replace('\\', '')
    return name[:name.index('$')].rstrip('.')


def signal(bit):
    if isinstance(bit, int):
        return bit
    if bit in ('0', '1'):
        return bit
    fail(f'unparsed signal bit {bit}')


# Find the banks and add a named probe for each control bit
def probe(json_in, json_out, banks_out):
    print(f'power banks: reading {json_in}')
    design = json.load(open(json_in))
    if 'adec' not in design['modules']:
        fail('no adec module in the flat design')
    module = design['modules']['adec']
    # Clocks take the top-level name, registers the name in their own unit
    public, hidden = bit_names(module, False)
    aliases = {}
    for name, net in module['netnames'].items():
        if not net.get('hide_name'):
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    aliases.setdefault(bit, []).append(name)

    groups = {}
    totals = {}
    for cell_name, cell in module['cells'].items():
        kind = cell['type']
        if kind not in FLOPS:
            continue
        width = parameter(cell, 'WIDTH')
        totals.setdefault(kind, [0, 0])
        totals[kind][0] += 1
        totals[kind][1] += width
        if kind not in ENABLED:
            continue
        if parameter(cell, 'CLK_POLARITY') != 1:
            fail(f'{cell_name} has a falling clock edge')
        connections = cell['connections']
        path = owner(cell_name)
        # Name the register after the tightest wire of its own unit that holds all its bits
        # A wire's hdlname gives one word per instance level, so a child's port has one too many.
        register = None
        bits = set(connections['Q'])
        depth = cell_name.count('.\\') + 1 if path else 0
        inside = [name for name in aliases.get(connections['Q'][0], [])
                  if (not path or name.startswith(path + '.'))
                  and len(module['netnames'][name]['attributes'].get('hdlname', name).split()) == depth + 1
                  and bits <= set(module['netnames'][name]['bits'])]
        if inside:
            register = (min(inside, key=lambda name: (len(module['netnames'][name]['bits']), name.count('.'),
                                                      len(name))),)
        if register is None:
            fail(f'{cell_name} drives no register named in {path or "the top"}')
        key = (register[0], kind, signal(connections['CLK'][0]), signal(connections['EN'][0]),
               parameter(cell, 'EN_POLARITY'),
               signal(connections['SRST'][0]) if 'SRST' in connections else None,
               parameter(cell, 'SRST_POLARITY') if 'SRST' in connections else None)
        groups.setdefault(key, []).append((cell_name, width))

    for kind, (cells, bits) in sorted(totals.items()):
        print(f'power banks: {kind} {cells} cells, {bits} bits')

    banks = []
    clocks = {}
    probes = {}

    def register_range(register, bits):
        net = module['netnames'][register]['bits']
        if len(net) == len(bits) and set(net) == set(bits):
            return register
        where = [net.index(bit) for bit in bits if bit in net]
        if len(where) != len(bits):
            return f'{register}+'
        return f'{register}[{max(where)}:{min(where)}]'

    def add_probe(name, bit):
        # A control tied off in the parent stays a constant in the counters
        if not isinstance(bit, int):
            return f"1'b{bit}"
        probes[name] = bit
        return name

    def clock_probe(bit):
        if bit not in clocks:
            name, index, width, _ = public.get(bit, hidden.get(bit, ('?', 0, 1, 0)))
            if width > 1:
                name = f'{name}[{index}]'
            clocks[bit] = (add_probe(f'power_clock_{len(clocks)}', bit), name)
        return clocks[bit][0]

    for key, cells in sorted(groups.items()):
        register, kind, clock, enable, enable_polarity, clear, clear_polarity = key
        width = sum(width for _, width in cells)
        if width < MIN_WIDTH:
            continue
        index = len(banks)
        bank = {'name': register_range(register, [bit for name, _ in cells
                                                   for bit in module['cells'][name]['connections']['Q']]), 'kind': kind, 'width': width, 'cells': len(cells),
                'clock': clock_probe(clock),
                'enable': add_probe(f'power_enable_{index}', enable), 'enable_polarity': enable_polarity}
        if clear is not None:
            bank['clear'] = add_probe(f'power_clear_{index}', clear)
            bank['clear_polarity'] = clear_polarity
        banks.append(bank)

    for cell_name, cell in sorted(module['cells'].items()):
        ports = MACRO_ENABLES.get(cell['type'])
        if ports is None:
            continue
        for clock_pin, enable_pin, write_pin in ports:
            index = len(banks)
            connections = cell['connections']
            bank = {'name': f'{cell_name}.{clock_pin}', 'kind': cell['type'], 'width': 0, 'cells': 1,
                    'clock': clock_probe(connections[clock_pin][0]),
                    'enable': add_probe(f'power_enable_{index}', connections[enable_pin][0]),
                    'enable_polarity': 1}
            if write_pin:
                bank['write'] = add_probe(f'power_write_{index}', connections[write_pin][0])
            banks.append(bank)

    for name, bit in probes.items():
        module['netnames'][name] = {'hide_name': 0, 'bits': [bit], 'attributes': {'keep': '1'}}
    json.dump(design, open(json_out, 'w'))
    json.dump({'banks': banks, 'clocks': {probe_name: name for probe_name, name in clocks.values()}},
              open(banks_out, 'w'), indent=1)
    print(f'power banks: {len(banks)} banks of at least {MIN_WIDTH} bits or macro clock pins, '
          f'{len(clocks)} clocks, {len(probes)} probes')


# Add the counters to the written netlist
def counters(verilog, banks_json, output):
    text = open(verilog).read()
    info = json.load(open(banks_json))
    match = re.search(r'^module adec\b.*?^endmodule', text, re.S | re.M)
    if not match:
        fail(f'no adec module in {verilog}')
    lines = ['', '  // Power probe counters']
    for clock in info['clocks']:
        lines.append(f'  integer {clock}_count = 0;')
        lines.append(f'  always @(posedge {clock}) {clock}_count <= {clock}_count + 1;')
    for index, bank in enumerate(info['banks']):
        lines.append(f'  integer count_load_{index} = 0, count_clear_{index} = 0, count_take_{index} = 0;')
        enable = bank['enable'] if bank['enable_polarity'] else f'!{bank["enable"]}'
        clear = '1\'b0'
        if 'clear' in bank:
            clear = bank['clear'] if bank['clear_polarity'] else f'!{bank["clear"]}'
            if bank['kind'] == '$sdffce':
                clear = f'({clear} && {enable})'
        elif 'write' in bank:
            clear = f'({bank["write"]} && {enable})'
        take = f'({enable} || {clear})'
        lines.append(f'  always @(posedge {bank["clock"]}) begin')
        lines.append(f'    if ({enable}) count_load_{index} <= count_load_{index} + 1;')
        lines.append(f'    if ({clear}) count_clear_{index} <= count_clear_{index} + 1;')
        lines.append(f'    if ({take}) count_take_{index} <= count_take_{index} + 1;')
        lines.append('  end')
    lines.append('  final begin')
    for clock in info['clocks']:
        lines.append(f'    $display("POWER clock {clock} %0d", {clock}_count);')
    for index in range(len(info['banks'])):
        lines.append(f'    $display("POWER bank {index} %0d %0d %0d", count_load_{index}, '
                     f'count_clear_{index}, count_take_{index});')
    lines.append('  end')
    body = match.group(0)
    body = body[:-len('endmodule')] + '\n'.join(lines) + '\nendmodule'
    open(output, 'w').write(text[:match.start()] + body + text[match.end():])
    print(f'power banks: counters for {len(info["banks"])} banks written to {output}')


if __name__ == '__main__':
    if len(sys.argv) == 5 and sys.argv[1] == 'probe':
        probe(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'counters':
        counters(*sys.argv[2:])
    else:
        fail('usage: power_banks.py probe FLAT.json PROBED.json BANKS.json | '
             'counters FLAT.v BANKS.json COUNTED.v')
