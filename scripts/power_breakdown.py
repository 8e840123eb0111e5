#!/usr/bin/env python3
# Power by group, unit and clock gate

import argparse
import collections
import json
import re
import statistics
import sys

CLOCK_BUFFERS = ('BUF', 'INV', 'CKINV', 'HB')
GATE = 'ICGx2_ASAP7_75t_R'
MACROS = ('fakeram', 'fakeregfile')
MACRO_CLOCKS = {'clk', 'rclk', 'wclk'}
MACRO_ACCESS = {'fakeram7_2048x39': ['ce_in', 'we_in'], 'fakeram7_256x256': ['ce_in', 'we_in'],
                'fakeram_256x128': ['ce_in', 'we_in'], 'fakeregfile_128x64': ['ren_in', 'wen_in']}

# Unit of a hierarchical name, first match wins
UNITS = [
    ('stream_in.', 'stream input and configuration'),
    ('configuration.', 'stream input and configuration'),
    ('frame_buffer.', 'frame buffer and unpacker'),
    ('unpacker.', 'frame buffer and unpacker'),
    ('side_info.', 'side information'),
    ('exponent.', 'exponent'),
    ('bit_alloc.', 'bit allocation'),
    ('dequant.idct.', 'six-point IDCT'),
    ('dequant.', 'dequantizer'),
    ('sweep.', 'coupling and spectral extension'),
    ('transform.lanes[0].', 'transform lane 0'),
    ('transform.lanes[1].', 'transform lane 1'),
    ('transform.window.', 'window and output'),
    ('transform.', 'transform sequencer'),
    ('frame_ctrl.', 'frame control'),
]
UNIT_ORDER = list(dict.fromkeys(name for _, name in UNITS)) + ['top']

# Lines of the activity file's own loop
ACTIVITY_CODE = {
    'foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity '
    '[get_ports *] sta::set_power_input_port_activity] {',
    'foreach object $objects {',
    'set name [string map {\\\\ {} / .} [get_full_name $object]]',
    'if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }',
    '}',
}


# Name in progress and failure lines, which the estimate script replaces
PREFIX = 'power breakdown'


def fail(message):
    print(f'{PREFIX}: FAIL, {message}')
    sys.exit(1)


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return 'top'


def named(name):
    return not re.fullmatch(r'_\d+_', name)


def read_netlist(path):
    masters = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    driver = {}
    sinks = collections.defaultdict(list)
    ports = {}
    try:
        lines = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    for number, line in enumerate(lines, 1):
        fields = line.rstrip('\n').replace('\\', '').split('\t')
        if fields[0] == 'P' and len(fields) == 7:
            _, inst, master, pin, direction, net, _ = fields
            masters[inst] = master
            if direction == 'OUTPUT':
                outputs[inst].append((pin, net))
                driver[net] = (inst, pin)
            elif direction in ('INPUT', 'INOUT'):
                inputs[inst].append((pin, net))
                sinks[net].append((inst, pin))
            else:
                fail(f'{path}:{number}: unknown direction {direction}')
        elif fields[0] == 'T' and len(fields) == 5:
            _, name, direction, net, _ = fields
            ports[name] = (direction, net)
            if direction == 'INPUT':
                driver[net] = ('PORT', name)
            else:
                sinks[net].append(('PORT', name))
        else:
            fail(f'{path}:{number}: unparsed line')
    print(f'{PREFIX}: {len(masters)} instances, {len(driver)} driven nets')
    return masters, inputs, outputs, driver, sinks, ports


def read_instances(path):
    power = {}
    try:
        lines = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    header = next(lines).rstrip('\n').split('\t')
    if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        fail(f'{path}: unexpected header {header}')
    for number, line in enumerate(lines, 2):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 6:
            fail(f'{path}:{number}: unparsed line')
        try:
            power[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
        except ValueError:
            fail(f'{path}:{number}: unparsed number')
    print(f'{PREFIX}: {len(power)} instances in the power table')
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    try:
        lines = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    for number, line in enumerate(lines, 1):
        match = pattern.match(line.strip())
        if match:
            name = re.sub(r'\\(.)', r'\1', match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
        elif line.strip() not in ACTIVITY_CODE:
            fail(f'{path}:{number}: unparsed line')
    if 'clk' not in activity:
        fail(f'{path}: no activity on clk')
    print(f'{PREFIX}: {len(activity)} pins and ports with activity')
    return activity


def read_macro_figures(path):
    figures = {}
    section = None
    for number, line in enumerate(open(path), 1):
        text = line.split('#')[0].strip()
        if text.startswith('['):
            section = text
        elif section == '[power]' and text.startswith('macro_mw.'):
            match = re.fullmatch(r'macro_mw\.(\w+)\s*=\s*([\d.]+)', text)
            if not match:
                fail(f'{path}:{number}: unparsed line')
            figures[match.group(1)] = float(match.group(2))
    if not figures:
        fail(f'{path}: no [power] macro_mw table')
    return figures


def read_spef_caps(path, wanted):
    names = {}
    caps = {}
    unit = None
    scale = {'PF': 1e-12, 'FF': 1e-15}
    print(f'power breakdown: reading {path}')
    try:
        lines = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    for line in lines:
        if line.startswith('*C_UNIT'):
            fields = line.split()
            if len(fields) != 3 or fields[2] not in scale:
                fail(f'{path}: unparsed line {line.strip()}')
            unit = float(fields[1]) * scale[fields[2]]
        elif line.startswith('*') and line[1:2].isdigit():
            index, name = line.split(maxsplit=1)
            name = name.strip().replace('\\', '')
            if name in wanted:
                names[index] = name
        elif line.startswith('*D_NET'):
            fields = line.split()
            if len(fields) != 3:
                fail(f'{path}: unparsed line {line.strip()}')
            name = names.get(fields[1], fields[1].replace('\\', ''))
            if name in wanted:
                if unit is None:
                    fail(f'{path}: no *C_UNIT ahead of the nets')
                caps[name] = float(fields[2]) * unit
    return caps


def milliwatts(value):
    return f'{value * 1e3:.2f}'


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--instances', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--limits', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--voltage', type=float, default=0.7)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    masters, inputs, outputs, driver, sinks, ports = read_netlist(args.netlist)
    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    fixed = read_macro_figures(args.limits)
    report = json.load(open(args.report)).get('figures', {})

    # Check that the two views hold the same instances
    logical = {inst for inst, master in masters.items()}
    missing = [inst for inst in logical if inst not in power]
    if missing:
        fail(f'{len(missing)} netlist instances not in the power table, e.g. {missing[0]}')
    extra = [inst for inst in power if inst not in logical and (power[inst][2] or power[inst][3])]
    if extra:
        fail(f'{len(extra)} power table instances with dynamic power not in the netlist, e.g. {extra[0]}')
    physical = sum(row[4] for inst, row in power.items() if inst not in logical)
    total_table = sum(row[4] for row in power.values())
    print(f'power breakdown: table total {total_table * 1e3:.3f} mW, '
          f'{physical * 1e3:.3f} mW on cells with no signal pin')

    # Trace the clock network from the clk port
    # A net is a clock net when it is the clk port's net or the output of a
    # buffer, inverter or clock gate whose clock input sits on a clock net.
    clock_port_net = ports['clk'][1]
    clock_nets = {clock_port_net: None}
    clock_cells = {}
    order = [clock_port_net]
    other_clock_loads = []
    for net in order:
        for inst, pin in sinks[net]:
            if inst == 'PORT':
                other_clock_loads.append((inst, pin))
                continue
            master = masters[inst]
            passes = (master.startswith(CLOCK_BUFFERS) and pin == 'A') or (master == GATE and pin == 'CLK')
            if passes:
                clock_cells[inst] = net
                for out_pin, out_net in outputs[inst]:
                    if out_net not in clock_nets:
                        clock_nets[out_net] = inst
                        order.append(out_net)
            elif not ((master.startswith('SDFH') and pin == 'CLK')
                      or (master.startswith(MACROS) and pin in MACRO_CLOCKS)):
                other_clock_loads.append((inst, pin))
    if other_clock_loads:
        fail(f'clock reaches {len(other_clock_loads)} pins that are not clock pins, e.g. {other_clock_loads[0]}')

    # Find the root buffer on the clk port's net
    roots = [inst for inst, net in clock_cells.items() if net == clock_port_net]
    if len(roots) != 1:
        fail(f'the clk port drives {len(roots)} clock cells, expected one root buffer')
    root_cell = roots[0]

    # Compare with the database's CLOCK signal type
    typed = set()
    for line in open(args.netlist):
        fields = line.rstrip('\n').replace('\\', '').split('\t')
        if fields[-1] == 'CLOCK':
            typed.add(fields[5] if fields[0] == 'P' else fields[3])
    traced_only = set(clock_nets) - typed
    typed_only = typed - set(clock_nets)
    print(f'power breakdown: {len(clock_nets)} traced clock nets, {len(typed)} typed CLOCK, '
          f'{len(traced_only)} traced only, {len(typed_only)} typed only')

    # Collect the sinks behind each clock cell
    flop_sinks = collections.defaultdict(list)

    def sinks_below(inst):
        if inst in flop_sinks:
            return flop_sinks[inst]
        found = []
        for _, net in outputs[inst]:
            for sink, pin in sinks[net]:
                if sink in clock_cells:
                    found.extend(sinks_below(sink))
                else:
                    found.append((sink, pin))
        flop_sinks[inst] = found
        return found

    sys.setrecursionlimit(100000)
    for inst in clock_cells:
        sinks_below(inst)

    # Sort the clock cells by role
    gates = sorted(inst for inst in clock_cells if masters[inst] == GATE)
    role = {}
    for inst in clock_cells:
        master = masters[inst]
        direct = [sink for _, net in outputs[inst] for sink, _ in sinks[net]]
        if master == GATE:
            role[inst] = 'clock gates'
        elif clock_cells[inst] == clock_port_net:
            role[inst] = 'root buffer'
        elif direct and all(masters.get(sink, '').startswith(MACROS) for sink in direct):
            role[inst] = 'SRAM clock buffers'
        else:
            role[inst] = 'tree buffers and inverters'

    # Sum the groups
    groups = collections.OrderedDict()
    for name in ['root buffer', 'tree buffers and inverters', 'clock gates', 'SRAM clock buffers',
                 'registers (SDFH)', 'combinational logic', 'SRAMs, instance part', 'no signal pin']:
        groups[name] = [0.0, 0.0, 0.0, 0]
    for inst, (cell, internal, switching, leakage, total) in power.items():
        if inst in role:
            group = role[inst]
        elif inst not in logical:
            group = 'no signal pin'
        elif cell.startswith('SDFH'):
            group = 'registers (SDFH)'
        elif cell.startswith(MACROS):
            group = 'SRAMs, instance part'
        else:
            group = 'combinational logic'
        groups[group][0] += internal
        groups[group][1] += switching
        groups[group][2] += leakage
        groups[group][3] += 1
    fixed_total = 0.0
    for inst, master in masters.items():
        if master.startswith(MACROS):
            if master not in fixed:
                fail(f'no fixed figure for {master}')
            fixed_total += fixed[master] * 1e-3

    rows = []
    dynamic_total = 0.0
    leakage_total = 0.0
    clock_total = 0.0
    for name, (internal, switching, leakage, count) in groups.items():
        rows.append([name, count, milliwatts(internal), milliwatts(switching), milliwatts(internal + switching)])
        dynamic_total += internal + switching
        leakage_total += leakage
        if name in ('root buffer', 'tree buffers and inverters', 'clock gates', 'SRAM clock buffers'):
            clock_total += internal + switching + leakage
    rows.append(['SRAMs, fixed part', sum(1 for m in masters.values() if m.startswith(MACROS)), '', '',
                 milliwatts(fixed_total)])
    rows.append(['leakage, every cell', len(power), '', '', milliwatts(leakage_total)])
    grand = dynamic_total + fixed_total + leakage_total
    rows.append(['total', '', '', '', milliwatts(grand)])
    group_table = rst_table(['Group', 'Cells', 'Internal (mW)', 'Switching (mW)', 'Sum (mW)'], rows)
    print(group_table)

    # Split the clock nets' switching into wire and pin parts
    # The timer books 0.5 C V^2 per output toggle to the driver. The wire part
    # uses the extracted net capacitance and the driver's toggle rate.
    wire_cap = read_spef_caps(args.spef, set(clock_nets))
    wire_w = 0.0
    switching_w = 0.0
    for net, cell in clock_nets.items():
        if cell is None:
            continue
        pin = driver[net][1]
        rate = activity.get(f'{cell}.{pin}', (None,))[0]
        if rate is None:
            fail(f'no activity on {cell}.{pin}')
        if net not in wire_cap:
            fail(f'no parasitics for clock net {net}')
        wire = 0.5 * wire_cap[net] * args.voltage ** 2 * rate
        if wire > power[cell][2] * 1.001 + 1e-12:
            fail(f'wire power {wire} above the switching power {power[cell][2]} of {cell}')
        wire_w += wire
        switching_w += power[cell][2]
    print(f'power breakdown: clock nets switch {switching_w * 1e3:.3f} mW, of which wire {wire_w * 1e3:.3f} mW '
          f'and pins {(switching_w - wire_w) * 1e3:.3f} mW')

    # Measure one flop's clock-pin energy on flops whose data pins never toggle
    quiet = collections.defaultdict(list)
    for inst, master in masters.items():
        if not master.startswith('SDFH'):
            continue
        toggles = [activity.get(f'{inst}.{pin}', (None,))[0] for pin in ('D', 'QN', 'SI', 'SE')]
        if None in toggles:
            fail(f'no activity on a data pin of {inst}')
        if max(toggles) == 0 and activity.get(f'{inst}.CLK', (0,))[0] > 0:
            rate = activity[f'{inst}.CLK'][0]
            quiet[master].append(power[inst][1] / rate)
    energy_per_toggle = {master: statistics.median(values) for master, values in quiet.items()}
    all_quiet = [value for values in quiet.values() for value in values]
    flop_energy = statistics.median(all_quiet)
    clock_rate = activity['clk'][0]
    flop_clock_w = sum(flop_energy * activity[f'{inst}.CLK'][0] for inst, master in masters.items()
                       if master.startswith('SDFH'))
    print(f'power breakdown: flop clock pins take {flop_clock_w * 1e3:.3f} mW of internal power '
          f'at that energy, the rest of the flops\' internal power is {(groups["registers (SDFH)"][0] - flop_clock_w) * 1e3:.3f} mW')
    print(f'power breakdown: {len(all_quiet)} quiet flops, clock-pin internal energy '
          f'{flop_energy * 1e15:.2f} fJ per clock toggle, '
          + ', '.join(f'{master} {value * 1e15:.2f} fJ ({len(quiet[master])})'
                      for master, value in sorted(energy_per_toggle.items())))

    # Attribute every instance to a unit
    # Named flops and macros carry their unit in their name. Every other cell
    # takes the units of the flops, macros, gates and ports that its output
    # cone reaches first, split evenly. Clock cells take the units of the
    # sinks they clock, split by sink count.
    endpoint_unit = {}
    for inst, master in masters.items():
        if (master.startswith('SDFH') and named(inst)) or master.startswith(MACROS):
            endpoint_unit[inst] = unit_of(inst)
        elif master == GATE:
            endpoint_unit[inst] = 'top'
    reach = {}
    started = set()

    def cone(inst):
        stack = [(inst, False)]
        while stack:
            cell, expanded = stack.pop()
            followers = [sink for _, net in outputs[cell] for sink, _ in sinks[net]]
            if not expanded:
                if cell in started:
                    continue
                started.add(cell)
                stack.append((cell, True))
                for sink in followers:
                    if sink != 'PORT' and sink not in endpoint_unit and sink not in started:
                        stack.append((sink, False))
                continue
            units = set()
            for sink in followers:
                if sink == 'PORT':
                    units.add('top')
                elif sink in endpoint_unit:
                    units.add(endpoint_unit[sink])
                else:
                    # A cell still open here sits on a loop and adds nothing
                    units |= reach.get(sink, frozenset())
            reach[cell] = frozenset(units)

    share = collections.defaultdict(lambda: collections.defaultdict(float))
    unattributed = collections.defaultdict(float)
    unattributed_cells = collections.Counter()
    shared = collections.defaultdict(float)
    def sink_units(sink):
        if named(sink) or masters[sink].startswith(MACROS):
            return [unit_of(sink)]
        cone(sink)
        return sorted(reach[sink]) or ['unnamed']

    def clock_weights(inst):
        # A dummy load on the tree takes the units of the cell that drives it
        while not flop_sinks[inst] and inst != root_cell:
            inst = driver[clock_cells[inst]][0]
        counts = collections.Counter()
        for sink, _ in flop_sinks[inst]:
            units = sink_units(sink)
            for unit in units:
                counts[unit] += 1 / len(units)
        total = sum(counts.values())
        return {unit: count / total for unit, count in counts.items()}

    for inst, master in masters.items():
        if inst in clock_cells:
            weights = clock_weights(inst)
            kind = 'clock network'
        elif inst in endpoint_unit and master != GATE:
            weights = {endpoint_unit[inst]: 1.0}
            kind = 'registers (SDFH)' if master.startswith('SDFH') else 'SRAMs, instance part'
        else:
            cone(inst)
            units = reach[inst]
            weights = {unit: 1.0 / len(units) for unit in units} if units else {}
            kind = 'registers (SDFH)' if master.startswith('SDFH') else 'combinational logic'
        row = power[inst]
        if not weights:
            unattributed[kind] += row[4]
            unattributed_cells[master.split('_')[0]] += 1
            continue
        if len(weights) > 1:
            shared[kind] += row[4]
        for unit, weight in weights.items():
            share[unit][kind] += weight * row[4]
    for inst, master in masters.items():
        if master.startswith(MACROS):
            share[unit_of(inst)]['SRAMs, fixed part'] += fixed[master] * 1e-3
    unnamed_clock = sum(values.get('clock network', 0.0) for unit, values in share.items() if unit == 'unnamed')
    print(f'power breakdown: {sum(1 for inst in masters if inst not in reach and inst not in endpoint_unit and inst not in clock_cells)} '
          f'cells outside every cone, {sum(unattributed.values()) * 1e3:.4f} mW unattributed on '
          + ', '.join(f'{count} {cell}' for cell, count in unattributed_cells.most_common()))

    print('power breakdown: split between units: '
          + ', '.join(f'{kind} {value * 1e3:.3f} mW' for kind, value in sorted(shared.items())))

    kinds = ['clock network', 'registers (SDFH)', 'combinational logic', 'SRAMs, instance part', 'SRAMs, fixed part']
    rows = []
    unit_totals = {}
    for unit in UNIT_ORDER + (['unnamed'] if 'unnamed' in share else []):
        values = share.get(unit, {})
        total = sum(values.values())
        unit_totals[unit] = total
        rows.append([unit] + [milliwatts(values.get(kind, 0.0)) for kind in kinds] + [milliwatts(total)])
    rows.append(['unattributed'] + [milliwatts(unattributed.get(kind, 0.0)) for kind in kinds]
                + [milliwatts(sum(unattributed.values()))])
    rows.append(['no signal pin', '', '', '', '', '', milliwatts(physical)])
    rows.append(['total', '', '', '', '', '',
                 milliwatts(sum(unit_totals.values()) + sum(unattributed.values()) + physical)])
    unit_table = rst_table(['Unit', 'Clock (mW)', 'Registers (mW)', 'Logic (mW)', 'SRAM inst. (mW)',
                            'SRAM fixed (mW)', 'Total (mW)'], rows)
    print(unit_table)

    # List the sinks of each clock gate
    def gate_rows():
        domains = collections.OrderedDict()
        ungated = []

        def walk(inst):
            for _, net in outputs[inst]:
                for sink, pin in sinks[net]:
                    if sink in clock_cells and masters[sink] != GATE:
                        walk(sink)
                    elif sink not in clock_cells:
                        ungated.append((sink, pin))
        walk(root_cell)
        domains['ungated'] = ungated
        for gate in gates:
            domains[gate] = flop_sinks[gate]
        return domains

    domains = gate_rows()
    domain_power = {}
    rows = []
    gate_info = {}
    for name, members in domains.items():
        flops = [sink for sink, _ in members if masters[sink].startswith('SDFH')]
        macro_pins = [f'{sink}.{pin}' for sink, pin in members if masters[sink].startswith(MACROS)]
        if name == 'ungated':
            rate = clock_rate
            enable = ''
        else:
            rate = activity.get(f'{name}.GCLK', (None,))[0]
            if rate is None:
                fail(f'no activity on {name}.GCLK')
            enable = f'{activity[name + ".ENA"][1]:.4f}'
        units = collections.Counter(unit for flop in flops for unit in sink_units(flop)[:1])
        gate_info[name] = {'open': rate / clock_rate, 'flops': len(flops), 'macro_pins': macro_pins,
                           'units': dict(units)}
        rows.append([name, len(flops), len(macro_pins), f'{rate / clock_rate:.4f}', enable,
                     ', '.join(f'{unit} {count}' for unit, count in units.most_common())])
    gate_table = rst_table(['Clock', 'Flops', 'SRAM clock pins', 'Open fraction', 'ENA duty', 'Flops by unit'], rows)
    print(gate_table)

    # Share each domain's tree power among its sinks
    # A clock cell belongs to the nearest clock gate above it, or to the
    # ungated tree. The root buffer is shared by every sink and kept apart.
    def domain_of(inst):
        while inst != root_cell:
            if masters[inst] == GATE:
                return inst
            inst = driver[clock_cells[inst]][0]
        return 'ungated'

    tree_cells = collections.defaultdict(list)
    for inst in clock_cells:
        if inst != root_cell:
            tree_cells[domain_of(inst)].append(inst)
    # Keep the leaf level apart, that is the cells that drive a sink and the dummy loads on their nets
    def drives_sink(inst):
        return any(sink not in clock_cells for _, net in outputs[inst] for sink, _ in sinks[net])

    leaves = {inst for inst in clock_cells if inst != root_cell and masters[inst] != GATE and drives_sink(inst)}
    leaves |= {inst for inst in clock_cells if not flop_sinks[inst] and driver[clock_cells[inst]][0] in leaves}
    rows = []
    for name, members in domains.items():
        cells = tree_cells[name]
        tree = sum(power[inst][4] - power[inst][3] for inst in cells)
        leaf = sum(power[inst][4] - power[inst][3] for inst in cells if inst in leaves)
        sink_count = len(members)
        rate = gate_info[name]['open'] * clock_rate
        per_sink = tree / sink_count / rate if sink_count else 0.0
        leaf_per_sink = leaf / sink_count / rate if sink_count else 0.0
        gate_info[name]['tree_w'] = tree
        gate_info[name]['tree_cells'] = len(cells)
        gate_info[name]['tree_energy_per_sink_toggle'] = per_sink
        gate_info[name]['leaf_energy_per_sink_toggle'] = leaf_per_sink
        rows.append([name, len(cells), milliwatts(tree), sum(1 for inst in cells if inst in leaves), milliwatts(leaf),
                     sink_count, f'{per_sink * 1e15:.2f}', f'{leaf_per_sink * 1e15:.2f}'])
    root = power[root_cell][4] - power[root_cell][3]
    root_per_sink = root / sum(len(members) for members in domains.values()) / clock_rate
    tree_table = rst_table(['Clock', 'Clock cells', 'Dynamic (mW)', 'Leaf cells', 'Leaf dynamic (mW)', 'Sinks',
                            'Tree energy per sink per toggle (fJ)', 'Leaf energy per sink per toggle (fJ)'], rows)
    print(tree_table)
    print(f'power breakdown: root buffer {root * 1e3:.3f} mW, {root_per_sink * 1e15:.3f} fJ per sink per toggle')

    # Read the SRAM clock and access rates
    rows = []
    macro_info = {}
    for inst in sorted(inst for inst, master in masters.items() if master.startswith(MACROS)):
        master = masters[inst]
        clocks = [pin for pin, _ in inputs[inst] if pin in MACRO_CLOCKS]
        for pin in clocks:
            rate = activity[f'{inst}.{pin}'][0]
            access = [f'{port} {activity[inst + "." + port][1]:.4f}' for port in MACRO_ACCESS[master]]
            macro_info[f'{inst}.{pin}'] = {'open': rate / clock_rate, 'rate': rate,
                                           'internal_w': power[inst][1]}
            rows.append([f'{inst}.{pin}', master, f'{rate / clock_rate:.4f}', ', '.join(access),
                         milliwatts(power[inst][1])])
    macro_table = rst_table(['SRAM clock pin', 'Macro', 'Open fraction', 'Enable duty', 'Macro internal (mW)'], rows)
    print(macro_table)

    # Compare with sign-off's own groups
    sram = groups['SRAMs, instance part']
    clock_groups = ['root buffer', 'tree buffers and inverters', 'clock gates', 'SRAM clock buffers']
    checks = [('total', grand, 'power_mw'),
              ('internal', sum(values[0] for values in groups.values()), 'internal_power_mw'),
              ('switching', sum(values[1] for values in groups.values()), 'switching_power_mw'),
              ('leakage', leakage_total, 'leakage_power_mw'),
              ('macro', sum(sram[:3]) + fixed_total, 'macro_power_mw'),
              ('sequential', sum(groups['registers (SDFH)'][:3]), 'sequential_power_mw'),
              ('clock', sum(sum(groups[name][:3]) for name in clock_groups), 'clock_power_mw')]
    for name, mine, key in checks:
        if key not in report:
            fail(f'no {key} in the sign-off report')
        print(f'power breakdown: check {name} {mine * 1e3:.3f} mW, sign-off {report[key]:.3f} mW')
    print(f'power breakdown: instance table {total_table * 1e3:.3f} mW + fixed {fixed_total * 1e3:.3f} mW = '
          f'{(total_table + fixed_total) * 1e3:.3f} mW')

    out = {
        'clock_rate': clock_rate,
        'flop_clock_energy': flop_energy,
        'flop_clock_energy_by_cell': energy_per_toggle,
        'root_energy_per_sink': root_per_sink,
        'gate_cost_w': statistics.mean(power[gate][1] + power[gate][3] for gate in gates),
        'gates': gate_info,
        'macros': macro_info,
        'clock_nets': {'traced': len(clock_nets), 'typed': len(typed), 'traced_only': sorted(traced_only)[:20],
                       'typed_only': sorted(typed_only)[:20]},
        'groups': {name: values[:3] for name, values in groups.items()},
        'fixed_w': fixed_total,
        'clock_net_switching_w': switching_w,
        'clock_net_wire_w': wire_w,
        'flop_clock_pin_w': flop_clock_w,
        'table_w': total_table,
        'units': unit_totals,
        'unattributed_w': dict(unattributed),
    }
    json.dump(out, open(f'{args.out}/breakdown.json', 'w'), indent=1)
    with open(f'{args.out}/tables.rst', 'w') as file:
        for title, table in [('Groups', group_table), ('Units', unit_table), ('Gates', gate_table),
                             ('Clock tree per sink', tree_table), ('SRAM clock pins', macro_table)]:
            file.write(f'{title}\n\n{table}\n\n')
    print(f'power breakdown: wrote {args.out}/breakdown.json and {args.out}/tables.rst')


if __name__ == '__main__':
    main()
