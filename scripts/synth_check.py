#!/usr/bin/env python3
# Synthesis result check and utilization

import argparse
import collections
import glob
import os
import re
import subprocess
import sys

from netlist_ports import load_top, top_instances

DEVICE = {'LUT4': 83640, 'TRELLIS_FF': 83640, 'DP16KD': 208, 'EHXPLLL': 4, 'CLKDIVF': 4, 'IO': 259}
FATAL_WARNINGS = ['multiple conflicting drivers', 'found logic loop', 'is used but has no driver']


def library_cells():
    """Names of the ECP5 cells that Yosys's own library defines, read where Yosys is installed."""
    datdir = subprocess.run(['yosys-config', '--datdir'], check=True, capture_output=True, text=True).stdout.strip()
    names = set()
    for path in glob.glob(os.path.join(datdir, 'ecp5', '*.v')) + glob.glob(os.path.join(datdir, 'ecp5', '*.vh')):
        with open(path) as handle:
            names.update(re.findall(r'^\s*module\s+(\w+)', handle.read(), flags=re.M))
    if 'TRELLIS_FF' not in names or 'DP16KD' not in names:
        sys.exit('synth_check: the ECP5 cell library under %s was not found' % datdir)
    return names


def main():
    parser = argparse.ArgumentParser(description='Fail on errors or unmapped cells in a synth_ecp5 result and '
                                     'write its utilization, in total and per top-level unit.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--log', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()
    errors = []

    # errors and fatal warnings in the log
    with open(args.log, errors='replace') as handle:
        log_lines = handle.read().splitlines()
    for line in log_lines:
        if line.startswith('ERROR'):
            errors.append('log: ' + line)
        elif any(text in line for text in FATAL_WARNINGS):
            errors.append('log: ' + line)
    warnings = sorted(set(line for line in log_lines if 'Warning:' in line))

    # cells outside the ECP5 library
    top, module = load_top(args.netlist)
    cells = module['cells']
    known = library_cells()
    port_nets = set()
    for port in module['ports'].values():
        if port['direction'] in ('output', 'inout'):
            port_nets.update(port['bits'])
    counts = collections.Counter()
    for name, cell in cells.items():
        kind = cell['type']
        counts[kind] += 1
        if kind == '$scopeinfo' or kind in known:
            continue
        if kind == '$_TBUF_' and set(cell['connections']['Y']) <= port_nets:
            continue
        errors.append('unmapped cell %s of type %s' % (name, kind))
    if not any(kind in counts for kind in ('LUT4', 'TRELLIS_FF')):
        errors.append('netlist has no LUT4 or TRELLIS_FF, the design was optimized away')

    # utilization per top-level unit
    tops = top_instances(cells)
    per_unit = collections.defaultdict(collections.Counter)
    instances = collections.defaultdict(set)
    for name, cell in cells.items():
        if cell['type'] == '$scopeinfo':
            continue
        unit = '(top level)'
        for path, module_name in tops.items():
            if name.startswith(path + '.'):
                unit = module_name
                instances[unit].add(path)
                break
        per_unit[unit][cell['type']] += 1

    def luts(counter):
        return counter['LUT4'] + 2 * counter['CCU2C'] + 4 * counter['TRELLIS_DPR16X4']

    io_bits = sum(len(port['bits']) for port in module['ports'].values())
    lines = ['Utilization of %s after synthesis, written by scripts/synth_check.py' % top, '']
    lines.append('%-22s %8s %8s %8s' % ('Resource', 'Used', 'Device', 'Share'))
    for label, used, available in (
            ('LUT4 equivalents', luts(counts), DEVICE['LUT4']),
            ('TRELLIS_FF', counts['TRELLIS_FF'], DEVICE['TRELLIS_FF']),
            ('DP16KD', counts['DP16KD'], DEVICE['DP16KD']),
            ('EHXPLLL', counts['EHXPLLL'], DEVICE['EHXPLLL']),
            ('CLKDIVF', counts['CLKDIVF'], DEVICE['CLKDIVF']),
            ('IO port bits', io_bits, DEVICE['IO'])):
        lines.append('%-22s %8d %8d %7.1f%%' % (label, used, available, 100.0 * used / available))
        if used > available:
            errors.append('%s: %d used, the device has %d' % (label, used, available))
    lines.append('')
    lines.append('LUT4 equivalents count a CCU2C as 2 and a TRELLIS_DPR16X4 as 4.')
    lines.append('')
    lines.append('%-22s %9s %8s %8s %8s %8s' % ('Unit', 'Instances', 'LUT4 eq', 'FF', 'DP16KD', 'DPR16X4'))
    for unit in sorted(per_unit):
        counter = per_unit[unit]
        lines.append('%-22s %9s %8d %8d %8d %8d' % (unit, len(instances[unit]) or '-', luts(counter),
                                                    counter['TRELLIS_FF'], counter['DP16KD'],
                                                    counter['TRELLIS_DPR16X4']))
    lines.append('')
    lines.append('Cells by type:')
    for kind, count in sorted(counts.items()):
        lines.append('  %-20s %8d' % (kind, count))
    lines.append('')
    lines.append('Distinct Yosys warnings: %d' % len(warnings))
    lines.extend('  ' + line for line in warnings)
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:12]))

    for error in errors[:50]:
        print('synth_check: ' + error)
    if errors:
        sys.exit('synth_check: %d errors' % len(errors))
    print('synth_check: no errors and no unmapped cells in %s' % args.netlist)


if __name__ == '__main__':
    main()
