#!/usr/bin/env python3
# Load fractions and bank gate estimates

import argparse
import csv
import json
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from power_breakdown import rst_table, unit_of  # noqa: E402

# Gate instance behind each RTL clock name
GATES = {
    'clk': 'ungated',
    'clk_core': 'gate_core.gate',
    'clk_bit_alloc': 'gate_bit_alloc.gate',
    'clk_window': 'gate_window.gate',
    'clk_lane[0]': 'gate_lanes[0].gate.gate',
    'clk_lane[1]': 'gate_lanes[1].gate.gate',
}
# Clock-pin energy per edge of every macro model, from its liberty view
MACRO_EDGE_ENERGY = 1.345e-12


def fail(message):
    print(f'power bank table: FAIL, {message}')
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--banks', required=True)
    parser.add_argument('--run', required=True)
    parser.add_argument('--breakdown', required=True)
    parser.add_argument('--csv', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--top', type=int, default=25)
    args = parser.parse_args()

    info = json.load(open(args.banks))
    breakdown = json.load(open(args.breakdown))

    # Read the counters from the bench run
    clocks = {}
    counts = {}
    passed = False
    for number, line in enumerate(open(args.run), 1):
        if line.startswith('POWER clock '):
            match = re.fullmatch(r'POWER clock (\w+) (\d+)\n', line)
            if not match:
                fail(f'{args.run}:{number}: unparsed line')
            clocks[match.group(1)] = int(match.group(2))
        elif line.startswith('POWER bank '):
            match = re.fullmatch(r'POWER bank (\d+) (\d+) (\d+) (\d+)\n', line)
            if not match:
                fail(f'{args.run}:{number}: unparsed line')
            counts[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
        elif line.startswith('BENCH PASS'):
            passed = True
    if not passed:
        fail(f'{args.run} has no BENCH PASS')
    if set(clocks) != set(info['clocks']) or len(counts) != len(info['banks']):
        fail(f'{args.run} holds {len(clocks)} clocks and {len(counts)} banks, '
             f'expected {len(info["clocks"])} and {len(info["banks"])}')
    cycles = max(clocks.values())
    clock_name = info['clocks']
    print(f'power bank table: {len(counts)} banks, {cycles} cycles of clk')

    # Estimate each bank gate's saving
    cycle_rate = breakdown['clock_rate'] / 2
    flop_energy = breakdown['flop_clock_energy']
    gate_cost = breakdown['gate_cost_w']
    rows = []
    tied = []
    for index, bank in enumerate(info['banks']):
        load, clear, take = counts[index]
        probe = bank['clock']
        name = clock_name[probe]
        if name not in GATES:
            fail(f'unknown clock {name} for {bank["name"]}')
        gate = GATES[name]
        opened = clocks[probe]
        if bank['enable'] == "1'b1":
            tied.append(bank)
            continue
        tree = breakdown['gates'][gate]['tree_energy_per_sink_toggle']
        leaf = breakdown['gates'][gate]['leaf_energy_per_sink_toggle']
        idle = opened - take
        macro = bank['kind'].startswith('fake')
        if macro:
            pin_energy = MACRO_EDGE_ENERGY
            sinks = 1
        else:
            pin_energy = flop_energy
            sinks = bank['width']
        # Two clock toggles per idle cycle, each on every sink's pin and its share of the tree
        saving = sinks * 2 * (pin_energy + tree) * idle / cycles * cycle_rate
        leaf_saving = sinks * 2 * (pin_energy + leaf) * idle / cycles * cycle_rate
        rows.append({
            'bank': bank['name'], 'kind': bank['kind'], 'width': bank['width'], 'unit': unit_of(bank['name']),
            'clock': gate, 'load_cycles': load, 'clear_cycles': 0 if macro else clear,
            'write_cycles': clear if macro else 0, 'open_cycles': opened,
            'load_fraction': take / opened if opened else 0.0,
            'saving_uw': saving * 1e6, 'leaf_saving_uw': leaf_saving * 1e6,
            'net_saving_uw': (saving - gate_cost) * 1e6,
        })
    rows.sort(key=lambda row: -row['saving_uw'])

    with open(args.csv, 'w', newline='') as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f'{value:.4f}' if isinstance(value, float) else value)
                             for key, value in row.items()})
    print(f'power bank table: wrote {len(rows)} banks to {args.csv}, '
          f'{len(tied)} banks ({sum(bank["width"] for bank in tied)} bits) have the enable tied high')

    table = []
    for row in rows[:args.top]:
        table.append([row['bank'], row['width'] or 'SRAM', row['unit'], row['clock'].split('.')[0],
                      row['load_cycles'], row['clear_cycles'] or row['write_cycles'] or '', row['open_cycles'], f'{row["load_fraction"]:.3f}',
                      f'{row["saving_uw"]:.1f}', f'{row["leaf_saving_uw"]:.1f}'])
    text = rst_table(['Bank', 'Bits', 'Unit', 'Clock', 'Loads', 'Clears or writes', 'Open cycles', 'Load fraction',
                      'Saving (uW)', 'Leaf only (uW)'], table)
    flops = [row for row in rows if row['width']]
    macros = [row for row in rows if not row['width']]
    summary = (f'{len(flops)} banks, {sum(row["width"] for row in flops)} bits, gross saving '
               f'{sum(row["saving_uw"] for row in flops) / 1e3:.2f} mW, leaf only '
               f'{sum(row["leaf_saving_uw"] for row in flops) / 1e3:.2f} mW; '
               f'{len(macros)} SRAM clock pins, saving {sum(row["saving_uw"] for row in macros) / 1e3:.2f} mW, '
               f'leaf only {sum(row["leaf_saving_uw"] for row in macros) / 1e3:.2f} mW; '
               f'banks over {gate_cost * 1e6:.2f} uW: {sum(1 for row in flops if row["net_saving_uw"] > 0)}, '
               f'net {sum(max(row["net_saving_uw"], 0) for row in flops) / 1e3:.2f} mW')
    # Sum the savings by unit
    by_unit = {}
    for row in rows:
        entry = by_unit.setdefault(row['unit'], [0, 0, 0.0, 0.0])
        if row['width']:
            entry[0] += 1
            entry[1] += row['width']
            entry[2] += row['saving_uw']
        else:
            entry[3] += row['saving_uw']
    unit_rows = [[unit, banks, bits, f'{flop_saving / 1e3:.2f}', f'{macro_saving / 1e3:.2f}']
                 for unit, (banks, bits, flop_saving, macro_saving)
                 in sorted(by_unit.items(), key=lambda item: -(item[1][2] + item[1][3]))]
    unit_text = rst_table(['Unit', 'Banks', 'Bits', 'Bank gates (mW)', 'SRAM clock gates (mW)'], unit_rows)
    print(text)
    print(unit_text)
    print(f'power bank table: {summary}')
    open(args.table, 'w').write(text + '\n\n' + unit_text + '\n\n' + summary + '\n')


if __name__ == '__main__':
    main()
