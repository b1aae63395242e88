#!/usr/bin/env python3
# Cells per unit instance

import argparse
import collections
import csv
import os
import sys

from netlist_ports import load_top, top_instances

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# A unit more than this factor above its estimate is flagged.
OVER_ESTIMATE = 1.25


def read_estimates(path):
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith('#')]
    estimates = {}
    for row in csv.DictReader(lines):
        try:
            estimates[row['module']] = (int(row['logic_cells']), int(row['dp16kd']))
        except (KeyError, TypeError, ValueError):
            sys.exit('unit_table: %s row %r does not parse' % (path, row))
    if not estimates:
        sys.exit('unit_table: %s has no estimate' % path)
    return estimates


def main():
    parser = argparse.ArgumentParser(description='Tabulate logic cells, LUT RAM and DP16KD per unit instance of a '
                                     'synthesized netlist against the estimates.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--estimates', default=os.path.join(ROOT, 'flow', 'unit_estimates.csv'))
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    estimates = read_estimates(args.estimates)
    top, module = load_top(args.netlist)
    cells = module['cells']
    paths = top_instances(cells)
    if not paths:
        sys.exit('unit_table: %s has no scope records, so its units cannot be told apart' % args.netlist)

    # count cells per instance
    counts = collections.defaultdict(collections.Counter)
    ordered = sorted(paths, key=len, reverse=True)
    for name, cell in cells.items():
        if cell['type'] == '$scopeinfo':
            continue
        owner = next((path for path in ordered if name.startswith(path + '.')), '(top level)')
        counts[owner][cell['type']] += 1
    for module_name in estimates:
        if module_name not in paths.values():
            sys.exit('unit_table: no instance of %s, named in %s' % (module_name, args.estimates))

    # one row per instance, then the totals
    rows = []
    flagged = []
    totals = collections.Counter()
    for path in sorted(counts, key=lambda item: (paths.get(item, '~'), item)):
        counter = counts[path]
        lut_ram = 4 * counter['TRELLIS_DPR16X4']
        logic = counter['LUT4'] + 2 * counter['CCU2C'] + lut_ram
        module_name = paths.get(path, '-')
        estimate = estimates.get(module_name)
        flag = ''
        if estimate and (logic > OVER_ESTIMATE * estimate[0] or counter['DP16KD'] > OVER_ESTIMATE * estimate[1]):
            flag = 'OVER'
            flagged.append(path)
        rows.append((path, module_name, logic, lut_ram, counter['TRELLIS_FF'], counter['DP16KD'],
                     '%d / %d' % estimate if estimate else '-', flag))
        totals.update({'logic': logic, 'lut_ram': lut_ram, 'ff': counter['TRELLIS_FF'], 'ram': counter['DP16KD']})
    estimate_total = sum(estimates[paths[path]][0] for path in paths if paths[path] in estimates)
    ram_total = sum(estimates[paths[path]][1] for path in paths if paths[path] in estimates)

    lines = ['Cells per unit instance of %s, written by scripts/unit_table.py' % top, '',
             'Logic cells count LUT4, two per CCU2C and four per TRELLIS_DPR16X4 (LUT RAM). The estimate is '
             'logic cells / DP16KD', 'from the requirements, and OVER marks an instance more than %d%% above '
             'either figure.' % round(100 * (OVER_ESTIMATE - 1)), '']
    header = ('Instance', 'Module', 'Logic', 'LUT RAM', 'FF', 'DP16KD', 'Estimate', 'Flag')
    lines.append('%-22s %-20s %7s %8s %7s %7s %13s  %s' % header)
    for row in rows:
        lines.append(('%-22s %-20s %7d %8d %7d %7d %13s  %s' % row).rstrip())
    lines.append('%-22s %-20s %7d %8d %7d %7d %13s' % ('total', '', totals['logic'], totals['lut_ram'], totals['ff'],
                                                      totals['ram'], '%d / %d' % (estimate_total, ram_total)))
    lines.append('')
    lines.append('%d instances over their estimate%s' % (len(flagged), (': ' + ', '.join(flagged)) if flagged else ''))
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
