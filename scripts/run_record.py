#!/usr/bin/env python3
# Run record

import argparse
import glob
import datetime
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_LINE = re.compile(r'^\s+(\S+)\s+(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(met|MISSED|WRONG CONSTRAINT)$')
UNIT_LINE = re.compile(r'^(\S+(?: level\))?)\s+(\S+)?\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+ / \d+|-)\s*(OVER)?$')
RESOURCE_LINE = re.compile(r'^\s+(LUT|FF|DP16KD|IO|global clocks)\s+(\d+)\s+(\d+)\s+[\d.]+%$')


def first_run_figures(path):
    """Worst Fmax per domain and the utilization of the first run in a timing summary."""
    figures = {}
    if not path or not os.path.isfile(path):
        return figures
    with open(path) as handle:
        blocks = handle.read().split('\n\n')
    run = next((block for block in blocks if re.search(r'^\S+: (PASS|FAIL)$', block, flags=re.M)), '')
    for line in run.splitlines():
        match = CLOCK_LINE.match(line)
        if match:
            key = 'Fmax %s (MHz)' % match.group(2)
            value = float(match.group(3))
            figures[key] = min(value, figures.get(key, value))
            continue
        match = RESOURCE_LINE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    return figures


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [' '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def unit_section(path):
    """The cells per unit instance, as a table, with the units above their estimates named."""
    if not os.path.isfile(path):
        return []
    with open(path) as handle:
        text = handle.read().splitlines()
    rows = [('Instance', 'Logic cells', 'LUT RAM', 'DP16KD', 'Estimate', 'Flag')]
    for line in text:
        match = UNIT_LINE.match(line)
        if match:
            name, _, logic, lut_ram, _, ram, estimate, flag = match.groups()
            rows.append((name, logic, lut_ram, ram, estimate, flag or ''))
    if len(rows) < 2:
        sys.exit('run_record: %s has no unit rows' % path)
    print('\n'.join(table(rows)))
    return ['Units', '-----', '',
            'Cells per unit instance after synthesis (``units.txt``, scripts/unit_table.py). Logic cells count '
            'LUT4, two per CCU2C and four per LUT RAM cell, and the estimate is logic cells / DP16KD from the '
            'requirements. OVER marks an instance more than a quarter above its estimate.', ''] + table(rows) + ['']


def loop_section(path):
    """The worst routed paths of the seal-and-dispatch loop, or a note that there are none."""
    lines = ['Seal-and-dispatch loop', '----------------------', '']
    if not os.path.isfile(path):
        print('run_record: no routed paths of the seal-and-dispatch loop')
        return lines + ['No routed SDF, so the worst paths of the loop were not found.', '']
    with open(path) as handle:
        text = handle.read()
    print(text)
    return lines + ['Worst routed paths that end in each unit of the loop (``loop_paths.txt``, '
                    'scripts/loop_paths.py)::', ''] + ['   ' + line for line in text.splitlines()[2:]] + ['']


def seeds_section(folder, unchecked):
    """The result of the CI suite on each seed of make test-seeds, with its unlisted failures."""
    lines = ['Testbench seeds', '---------------', '']
    logs = sorted(glob.glob(os.path.join(folder, 'seed_*.log')) if folder else [],
                  key=lambda path: int(re.search(r'seed_(\d+)', path).group(1)))
    if not logs:
        unchecked.append('make test-seeds left no logs%s.' % (' in %s' % folder if folder else ''))
        return lines + ['No logs of ``make test-seeds``, so the suite was not run on other seeds.', '']
    rows = [('Seed', 'Passed', 'Failed', 'Unlisted failures')]
    for path in logs:
        seed = re.search(r'seed_(\d+)', path).group(1)
        with open(path) as handle:
            text = handle.read()
        counts = re.search(r'^(\d+) passed, (\d+) failed$', text, re.M)
        known = re.search(r'^known failures: \d+ listed, (\d+) unlisted$', text, re.M)
        if not counts or not known:
            unchecked.append('seed %s of make test-seeds left no summary line.' % seed)
            rows.append((seed, '-', '-', 'no summary'))
            continue
        unlisted = re.findall(r'^FAIL ([a-z0-9_]+):', text, re.M)
        rows.append((seed, counts.group(1), counts.group(2), ' '.join(unlisted) if unlisted else 'none'))
        if unlisted:
            unchecked.append('seed %s of make test-seeds: unlisted failures %s.' % (seed, ', '.join(unlisted)))
    return lines + ['The CI suite on each seed (``make test-seeds``, logs ``seed_N.log``):', ''] + table(rows) + ['']


def main():
    parser = argparse.ArgumentParser(description='Copy the timing summary, utilization and placement picture of '
                                     'the latest full-size runs into runs/DATE-NAME/ with a README to complete.')
    parser.add_argument('--name', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--ooc-summary')
    parser.add_argument('--utilization', default=os.path.join(ROOT, 'build', 'synth', 'utilization.txt'))
    parser.add_argument('--units', default=os.path.join(ROOT, 'build', 'synth', 'units.txt'),
                        help='cells per unit instance, written by scripts/unit_table.py')
    parser.add_argument('--loop-paths', help='worst paths of the seal-and-dispatch loop, written by '
                        'scripts/loop_paths.py')
    parser.add_argument('--seeds', help='folder of the testbench suite logs of make test-seeds, seed_N.log')
    parser.add_argument('--picture')
    parser.add_argument('--before', help='an earlier record to compare with')
    args = parser.parse_args()

    if not re.fullmatch(r'[a-z0-9][a-z0-9-]*', args.name):
        sys.exit('run_record: name %r must be lower-case words joined by hyphens' % args.name)
    if not os.path.isfile(args.summary):
        sys.exit('run_record: %s is missing, run make pnr or make pnr-seeds first' % args.summary)
    date = datetime.date.today().isoformat()
    record = os.path.join(ROOT, 'runs', '%s-%s' % (date, args.name))
    if os.path.exists(record):
        sys.exit('run_record: %s exists already' % record)
    os.makedirs(record)

    # copy the figures
    unchecked = []
    copies = [(args.summary, 'timing_summary.txt'), (args.utilization, 'utilization.txt'),
              (args.ooc_summary, 'ooc_summary.txt'), (args.picture, 'placement.png'), (args.units, 'units.txt'),
              (args.loop_paths, 'loop_paths.txt')]
    for source, target in copies:
        if source and os.path.isfile(source):
            shutil.copyfile(source, os.path.join(record, target))
            print('run_record: %s' % os.path.join(record, target))
        else:
            unchecked.append('%s was not produced (%s).' % (target, '%s is missing' % source if source else 'no run given'))

    # failures named in the summaries
    for name in ('timing_summary.txt', 'ooc_summary.txt'):
        path = os.path.join(record, name)
        if os.path.isfile(path):
            with open(path) as handle:
                for line in handle:
                    if 'FAIL' in line or 'not timed' in line:
                        unchecked.append('%s: %s' % (name, line.strip()))

    # before and after
    after = first_run_figures(os.path.join(record, 'timing_summary.txt'))
    before = first_run_figures(os.path.join(args.before, 'timing_summary.txt')) if args.before else {}
    rows = [('Figure', 'Before', 'After')]
    for key in sorted(set(after) | set(before)):
        rows.append((key, str(before.get(key, '-')), str(after.get(key, '-'))))

    title = 'Run %s of %s' % (args.name, date)
    lines = [title, '=' * len(title), '',
             'Cause and fix', '-------------', '',
             'Replace this paragraph with what the run was made to decide, what it showed and what was changed '
             'after it.', '',
             'Results', '-------', '',
             'The figures below come from ``timing_summary.txt``%s in this folder.' % (
                 ' and ``ooc_summary.txt``' if os.path.isfile(os.path.join(record, 'ooc_summary.txt')) else ''), '']
    with open(os.path.join(record, 'timing_summary.txt')) as handle:
        verdicts = [line.rstrip() for line in handle if re.match(r'^(\S+: (PASS|FAIL)|committed seed|timing_summary:)',
                                                                   line)]
    lines += ['::', ''] + ['   ' + line for line in verdicts] + ['']
    if len(rows) > 1:
        lines += ['Before and after%s:' % (' (before is %s)' % os.path.basename(os.path.normpath(args.before))
                                           if args.before else ''), '']
        lines += table(rows) + ['']
    lines += unit_section(os.path.join(record, 'units.txt'))
    lines += loop_section(os.path.join(record, 'loop_paths.txt'))
    lines += seeds_section(args.seeds, unchecked)
    if os.path.isfile(os.path.join(record, 'placement.png')):
        lines += ['.. image:: placement.png', '   :alt: placement of the committed seed, coloured by unit', '']
    lines += ['Failed or unchecked', '-------------------', '']
    lines += ['- ' + item for item in unchecked] if unchecked else ['Nothing failed in these summaries.']
    with open(os.path.join(record, 'README.rst'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('run_record: %s written, complete its first section' % os.path.join(record, 'README.rst'))


if __name__ == '__main__':
    main()
