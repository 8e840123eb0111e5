#!/usr/bin/env python3
# Power estimate steps

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown  # noqa: E402

CLOCK_GROUPS = ('root buffer', 'tree buffers and inverters', 'clock gates', 'SRAM clock buffers')
GROUPS = CLOCK_GROUPS + ('registers (SDFH)', 'combinational logic', 'SRAMs, instance part', 'no signal pin')

# Pins that may go without activity, as a fraction of every signal pin
# An unannotated pin takes the timer's default activity. Up to 0.1% of
# the pins (about 640) at the clock's toggle rate on a 1 fF load would add
# at most 0.3 mW, a third of a percent of the total.
UNANNOTATED_LIMIT = 0.001

# Lines of the SAIF file as Verilator writes them
SAIF_HEADER = re.compile(r'(//.*|\(SAIFILE|\((SAIFVERSION|DIRECTION|PROGRAM_NAME|VERSION|VENDOR|DATE) .*\)|\(DIVIDER . \))$')
SAIF_TIMESCALE = re.compile(r'\(TIMESCALE (\d+)\s*(s|ms|us|ns|ps|fs)\)$')
SAIF_DURATION = re.compile(r'\(DURATION (\d+)\)$')
SAIF_INSTANCE = re.compile(r'\(INSTANCE (\S+)$')
SAIF_NET = re.compile(r'\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(?: \(TB \d+\))? \(TC (\d+)\)'
                      r'(?: \(IG \d+\))?\)$')
UNITS = {'s': 1.0, 'ms': 1e-3, 'us': 1e-6, 'ns': 1e-9, 'ps': 1e-12, 'fs': 1e-15}

# Lines of report_power
REPORT_HEADER = {'Group Internal Switching Leakage Total', 'Power Power Power Power (Watts)'}
REPORT_ROW = re.compile(r'(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$')
REPORT_SHARES = re.compile(r'(\S+%\s*){3}$')

# Probe vectors of the netlist's nets
# Verilator writes trace code for every traced signal, so the nets are traced
# as bits of 64-bit vectors to keep that code small, and their own
# declarations and the cells below them are not traced.
PROBE_WIDTH = 64
DECLARATION = re.compile(r'\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*;')
TRACE = '''
initial begin : power_trace
  string path;
  if (!$value$plusargs("saif=%s", path)) path = "activity.saif";
  $dumpfile(path);
  $dumpvars;
end
'''


def fail(message):
    print(f'power estimate: FAIL, {message}')
    sys.exit(1)


breakdown.PREFIX = 'power estimate'


def trace(arguments):
    # Collect every declared net, one bit each
    text = open(arguments.netlist).read()
    end = text.rfind('endmodule')
    if end < 0:
        fail(f'{arguments.netlist}: no endmodule')
    bits = {}
    for line in text[:end].splitlines():
        declaration = DECLARATION.fullmatch(line)
        if not declaration:
            continue
        _, high, low, name = declaration.groups()
        if high is None:
            bits[name.strip()] = name if name.startswith('\\') else name.strip()
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f'{name}[{index}]'] = f'{name}[{index}]'
    if not bits:
        fail(f'{arguments.netlist}: no net declarations')

    # Pack them into traced vectors behind the netlist
    names = list(bits)
    probes = []
    with open(arguments.probes, 'w') as table:
        for first in range(0, len(names), PROBE_WIDTH):
            group = names[first:first + PROBE_WIDTH]
            probe = f'power_probe_{first // PROBE_WIDTH}'
            probes.append(f'wire [{len(group) - 1}:0] {probe} = {{{", ".join(bits[name] for name in reversed(group))}}};')
            for index, name in enumerate(group):
                table.write(f'{probe}\t{index}\t{name.lstrip(chr(92))}\n')
    with open(arguments.traced, 'w') as traced:
        traced.write('/* verilator tracing_off */\n' + text[:end] + '/* verilator tracing_on */\n')
        traced.write('\n'.join(probes) + '\n' + TRACE + text[end:])
    print(f'power estimate: {len(names)} nets in {len(probes)} probe vectors')


def activity(arguments):
    # Read which net each probe bit carries
    probes = {}
    for number, line in enumerate(open(arguments.probes), 1):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 3:
            fail(f'{arguments.probes}:{number}: unparsed line')
        probes[f'{fields[0]}[{fields[1]}]'] = fields[2]

    # Keep the probe bits of the netlist's own scope
    scope = arguments.scope.split('/')
    path = []
    blocks = []
    timescale = duration = None
    nets = {}
    with open(arguments.saif) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if not text:
                continue
            net = SAIF_NET.match(text)
            if net and blocks and blocks[-1] == 'NET':
                name = re.sub(r'\\(.)', r'\1', net.group(1))
                if path == scope and name in probes:
                    name = probes[name]
                    low, high, floating, unknown, toggles = (int(value) for value in net.group(2, 3, 4, 5, 6))
                    if floating or unknown:
                        fail(f'{arguments.saif}:{number}: net {name} is X or Z for part of the run')
                    nets[name] = (toggles, high)
                continue
            instance = SAIF_INSTANCE.match(text)
            if instance:
                blocks.append('INSTANCE')
                path.append(instance.group(1))
            elif text == '(NET':
                blocks.append('NET')
            elif text == ')':
                if not blocks:
                    if timescale is None or duration is None:
                        fail(f'{arguments.saif}: no TIMESCALE or DURATION')
                    continue
                if blocks.pop() == 'INSTANCE':
                    path.pop()
            elif SAIF_TIMESCALE.match(text):
                match = SAIF_TIMESCALE.match(text)
                timescale = int(match.group(1)) * UNITS[match.group(2)]
            elif SAIF_DURATION.match(text):
                duration = int(SAIF_DURATION.match(text).group(1))
            elif not SAIF_HEADER.match(text):
                fail(f'{arguments.saif}:{number}: unparsed line')
    if blocks:
        fail(f'{arguments.saif}: ends inside a block')
    lost = [net for net in probes.values() if net not in nets]
    if lost:
        fail(f'{len(lost)} probed nets not in {arguments.saif}, e.g. {lost[0]}')
    if 'clk' not in nets or nets['clk'][0] == 0:
        fail(f'{arguments.saif}: clk does not toggle')

    # Write toggles per second and the duty of each net
    seconds = duration * timescale
    with open(arguments.table, 'w') as table:
        for name, (toggles, high) in nets.items():
            table.write(f'{name}\t{toggles / seconds:.6g}\t{high / duration:.6g}\n')
    print(f'power estimate: {len(nets)} nets traced over {seconds * 1e6:.3f} us, '
          f'clk {nets["clk"][0] / seconds:.6g} toggles per second')


def read_report(path):
    groups = {}
    try:
        lines = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    for number, line in enumerate(lines, 1):
        text = ' '.join(line.split())
        if not text or text in REPORT_HEADER or set(text) == {'-'} or REPORT_SHARES.fullmatch(text):
            continue
        row = REPORT_ROW.match(text)
        if not row:
            fail(f'{path}:{number}: unparsed line')
        try:
            groups[row.group(1)] = [float(value) for value in row.group(2, 3, 4, 5)]
        except ValueError:
            fail(f'{path}:{number}: unparsed number')
    if 'Total' not in groups:
        fail(f'{path}: no Total row')
    return groups


def trace_clock(masters, outputs, sinks, ports):
    # A net is a clock net when it is the clk port's net or the output of a
    # buffer, inverter or clock gate whose clock input sits on a clock net.
    port_net = ports['clk'][1]
    clock_cells = {}
    order = [port_net]
    seen = {port_net}
    strays = []
    for net in order:
        for inst, pin in sinks[net]:
            master = masters.get(inst, '')
            if (master.startswith(breakdown.CLOCK_BUFFERS) and pin == 'A') or (master == breakdown.GATE and pin == 'CLK'):
                clock_cells[inst] = net
                for _, out_net in outputs[inst]:
                    if out_net not in seen:
                        seen.add(out_net)
                        order.append(out_net)
            elif not ((master.startswith('SDFH') and pin == 'CLK')
                      or (master.startswith(breakdown.MACROS) and pin in breakdown.MACRO_CLOCKS)):
                strays.append((inst, pin))
    if strays:
        fail(f'clock reaches {len(strays)} pins that are not clock pins, e.g. {strays[0]}')

    # Sort the clock cells by role
    role = {}
    for inst, net in clock_cells.items():
        direct = [sink for _, out_net in outputs[inst] for sink, _ in sinks[out_net]]
        if masters[inst] == breakdown.GATE:
            role[inst] = 'clock gates'
        elif net == port_net:
            role[inst] = 'root buffer'
        elif direct and all(masters.get(sink, '').startswith(breakdown.MACROS) for sink in direct):
            role[inst] = 'SRAM clock buffers'
        else:
            role[inst] = 'tree buffers and inverters'
    return role


def groups(arguments):
    masters, inputs, outputs, driver, sinks, ports = breakdown.read_netlist(arguments.netlist)
    power = breakdown.read_instances(arguments.instances)
    fixed = breakdown.read_macro_figures(arguments.limits)
    report = read_report(arguments.report)

    # Judge the annotation
    # A pin that the timer holds on the clock's own rate counts as annotated
    # when that rate and duty are within 1% of its net's traced figures.
    left = []
    for number, line in enumerate(open(arguments.unannotated), 1):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 6:
            fail(f'{arguments.unannotated}:{number}: unparsed line')
        pin, origin = fields[:2]
        try:
            density, duty = float(fields[2]), float(fields[3])
            traced = (float(fields[4]), float(fields[5])) if fields[4] != 'none' else None
        except ValueError:
            fail(f'{arguments.unannotated}:{number}: unparsed number')
        matches = traced and abs(density - traced[0]) <= 0.01 * traced[0] and abs(duty - traced[1]) <= 0.01 * traced[1]
        if origin != 'clock' or not matches:
            left.append(f'{pin} ({origin}, {density:.4g} against {traced[0] if traced else "no"} traced)')
    share = len(left) / arguments.pins
    print(f'power estimate: {arguments.pins - len(left)} of {arguments.pins} pins annotated, '
          f'{len(left)} left to the timer ({share:.4%}, at most {UNANNOTATED_LIMIT:.1%} allowed)')
    if share > UNANNOTATED_LIMIT:
        fail(f'{len(left)} pins without the traced activity, e.g. {left[0]}')

    # Check that the table adds up to the timer's total
    table_total = sum(row[4] for row in power.values())
    if abs(table_total - report['Total'][3]) > 1e-3 * report['Total'][3]:
        fail(f'instance table {table_total * 1e3:.3f} mW against report_power {report["Total"][3] * 1e3:.3f} mW')
    missing = [inst for inst in masters if inst not in power]
    if missing:
        fail(f'{len(missing)} netlist instances not in the power table, e.g. {missing[0]}')

    # Sum the groups
    role = trace_clock(masters, outputs, sinks, ports)
    sums = collections.OrderedDict((name, [0.0, 0.0, 0.0, 0]) for name in GROUPS)
    for inst, (cell, internal, switching, leakage, total) in power.items():
        if inst in role:
            group = role[inst]
        elif inst not in masters:
            group = 'no signal pin'
        elif cell.startswith('SDFH'):
            group = 'registers (SDFH)'
        elif cell.startswith(breakdown.MACROS):
            group = 'SRAMs, instance part'
        else:
            group = 'combinational logic'
        for index, value in enumerate((internal, switching, leakage)):
            sums[group][index] += value
        sums[group][3] += 1
    macros = [master for master in masters.values() if master.startswith(breakdown.MACROS)]
    for master in macros:
        if master not in fixed:
            fail(f'no fixed figure for {master}')
    fixed_total = sum(fixed[master] for master in macros) * 1e-3

    # Write the table and the figures
    milliwatts = breakdown.milliwatts
    clock = [sum(sums[name][index] for name in CLOCK_GROUPS) for index in range(3)]
    rows = [['clock network', sum(sums[name][3] for name in CLOCK_GROUPS), milliwatts(clock[0]), milliwatts(clock[1]),
             milliwatts(clock[0] + clock[1])]]
    for name in GROUPS[len(CLOCK_GROUPS):]:
        internal, switching, leakage, count = sums[name]
        if name == 'no signal pin' and not count:
            continue
        rows.append([name, count, milliwatts(internal), milliwatts(switching), milliwatts(internal + switching)])
    leakage_total = sum(values[2] for values in sums.values())
    dynamic_total = sum(values[0] + values[1] for values in sums.values())
    total = dynamic_total + leakage_total + fixed_total
    rows.append(['SRAMs, fixed part', len(macros), '', '', milliwatts(fixed_total)])
    rows.append(['leakage, every cell', len(power), '', '', milliwatts(leakage_total)])
    rows.append(['total', '', '', '', milliwatts(total)])
    table = breakdown.rst_table(['Group', 'Cells', 'Internal (mW)', 'Switching (mW)', 'Sum (mW)'], rows)
    with open(arguments.out, 'w') as result:
        result.write(f'{arguments.title}\n\n{table}\n\n')
        for name in CLOCK_GROUPS:
            result.write(f'{name}: {sums[name][3]} cells, {milliwatts(sums[name][0] + sums[name][1])} mW dynamic\n')
        result.write(f'report_power total {report["Total"][3] * 1e3:.3f} mW, with the fixed part {total * 1e3:.3f} mW\n')
    print(open(arguments.out).read(), end='')
    print(f'power estimate: total {total * 1e3:.2f} mW')


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest='step', required=True)
    step = steps.add_parser('trace')
    step.add_argument('netlist')
    step.add_argument('traced')
    step.add_argument('probes')
    step.set_defaults(run=trace)
    step = steps.add_parser('activity')
    step.add_argument('saif')
    step.add_argument('probes')
    step.add_argument('table')
    step.add_argument('--scope', default='adec_tb/dut')
    step.set_defaults(run=activity)
    step = steps.add_parser('groups')
    for option in ('netlist', 'instances', 'report', 'unannotated', 'limits', 'out', 'title'):
        step.add_argument(f'--{option}', required=True)
    step.add_argument('--pins', type=int, required=True)
    step.set_defaults(run=groups)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == '__main__':
    main()
