#!/usr/bin/env python3
# Planted faults

import argparse
import concurrent.futures
import csv
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, 'tests', 'mutations', 'table.csv')
COLUMNS = ['id', 'file', 'line', 'occurrence', 'operator', 'original', 'replacement', 'check', 'status', 'note']
STATUSES = ('active', 'equivalent', 'deleted', 'does not build')

DESIGN_FILES = ['rtl/*.v', 'rtl/lib/*.v', 'rtl/*.vh']
SETTINGS_FILES = ['constraints/*.lpf', 'flow/clocks.csv']

# Each check is a build, a run, the run's own report of a failure and, where it prints one, of a pass. In the
# faulty copy a build that fails means that the copy does not build, and the fault counts as caught only when
# the run reports its own failure.
LINT_BUILD = ('verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module event_aggregator '
              'flow/lint.vlt flow/lint_stubs.v rtl/*.v rtl/lib/*.v')
TESTBENCH = 'build/tb/obj/Vevent_aggregator --seed 1 %s'

# An assertion in the Verilog that stops the simulation is the check's own report too.
ASSERTION = r'^%Error: \S+\.v:\d+: Verilog \$stop'
CHECKS = {
    'lint': (LINT_BUILD, 'make --no-print-directory lint', r'^%Warning-', None),
    'smoke': ('make --no-print-directory tb', TESTBENCH % 'smoke', r'^FAIL smoke: checks failed|' + ASSERTION,
              r'^PASS smoke '),
    'pinplan': (None, 'python3 scripts/pinplan.py --check constraints/event_aggregator.lpf',
                r'^pinplan: FAIL, \d+ violations', r'^pinplan: PASS$'),
    'flow-test': (None, 'make --no-print-directory flow-test', r'^flow-test: \d+ passed, [1-9]\d* failed',
                  r'^flow-test: \d+ passed, 0 failed$'),
    'pack': (None, 'make --no-print-directory pack', r'^(port_check: \d+ errors|ERROR: )', None),
}

# A check named scenario:NAME builds the testbench and runs that one scenario with seed 1, and icarus:NAME runs
# the Icarus testbench tb/icarus/NAME.v on the design, which reports "NAME: PASS" or "NAME: FAIL".
SCENARIO_CHECK = re.compile(r'scenario:([a-z0-9_]+)$')
ICARUS_CHECK = re.compile(r'icarus:([a-z0-9_]+)$')
ICARUS_IMAGE = 'build/icarus_check.vvp'


def known_check(name):
    return name in CHECKS or SCENARIO_CHECK.match(name) or ICARUS_CHECK.match(name)


def check_steps(name):
    """Build command (or None), run command, and the patterns of the run's failure and pass reports."""
    match = SCENARIO_CHECK.match(name)
    if match:
        return ('make --no-print-directory tb', TESTBENCH % match.group(1),
                r'^FAIL %s: checks failed|' % match.group(1) + ASSERTION, r'^PASS %s ' % match.group(1))
    match = ICARUS_CHECK.match(name)
    if match:
        return ('mkdir -p build && iverilog -g2012 -Irtl -s %s -o %s tb/icarus/%s.v $(ls rtl/*.v rtl/lib/*.v '
                '2>/dev/null)' % (match.group(1), ICARUS_IMAGE, match.group(1)),
                'vvp -n %s' % ICARUS_IMAGE, r'^%s: FAIL' % match.group(1), r'^%s: PASS' % match.group(1))
    return CHECKS[name]


# fault operators, each giving the span it replaces and the replacement
def swap_equality(code):
    match = re.search(r'[=!]=(?!=)', code)
    if match:
        return match.start(), match.end(), '!=' if match.group(0) == '==' else '=='
    return None


def invert_condition(code):
    match = re.search(r'\bif\s*\((.*)\)', code)
    if match:
        return match.start(), match.end(), 'if (!(%s))' % match.group(1)
    return None


def drop_or_term(code):
    match = re.search(r'\s*\|\|?\s*[~!]?[\w.]+(\[[^\]]*\])?', code)
    if match and re.search(r'[\w)\]]\s*$', code[:match.start()]):
        return match.start(), match.end(), ''
    return None


def swap_and_or(code):
    match = re.search(r'&&|\|\|', code)
    if match:
        return match.start(), match.end(), '||' if match.group(0) == '&&' else '&&'
    return None


def invert_bit(code):
    match = re.search(r"1'b[01]", code)
    if match:
        return match.start(), match.end(), "1'b1" if match.group(0) == "1'b0" else "1'b0"
    return None


def constant_off_by_one(code):
    match = re.search(r"(?<![\w'.$])(\d+)(?![\w'.])|(\d+'[dh])([0-9a-fA-F]+)\b", code)
    if not match:
        return None
    if match.group(1):
        return match.start(), match.end(), str(int(match.group(1)) + 1)
    base = 16 if match.group(2).endswith('h') else 10
    value = int(match.group(3), base) + 1
    return match.start(), match.end(), match.group(2) + (format(value, 'X') if base == 16 else str(value))


def change_io_type(code):
    match = re.search(r'IO_TYPE=(\w+)', code)
    if match:
        other = {'LVDS': 'LVCMOS25', 'LVCMOS25': 'LVCMOS33', 'LVCMOS33': 'LVCMOS25'}.get(match.group(1), 'LVCMOS33')
        return match.start(), match.end(), 'IO_TYPE=' + other
    return None


def change_site(code):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', code)
    if match:
        return match.start(), match.end(), 'SITE "%s%d"' % (match.group(1), int(match.group(2)) + 1)
    return None


def change_frequency(code):
    match = re.search(r'(FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([\d.]+)', code)
    if match:
        return match.start(2), match.end(2), '%g' % (float(match.group(2)) * 0.8)
    return None


def change_clock_target(code):
    fields = code.split(',')
    if len(fields) >= 3 and re.fullmatch(r'[\d.]+', fields[2]):
        start = len(fields[0]) + len(fields[1]) + 2
        return start, start + len(fields[2]), '%g' % (float(fields[2]) + 1)
    return None


def code_part(path, line):
    """The part of a line that a fault may touch, without its comment."""
    marker = '#' if path.endswith(('.lpf', '.csv')) else '//'
    return line.split(marker)[0]


OPERATORS = {
    'swap-equality': swap_equality,
    'invert-condition': invert_condition,
    'drop-or-term': drop_or_term,
    'swap-and-or': swap_and_or,
    'invert-bit': invert_bit,
    'constant-off-by-one': constant_off_by_one,
    'change-io-type': change_io_type,
    'change-site': change_site,
    'change-frequency': change_frequency,
    'change-clock-target': change_clock_target,
}
VERILOG_OPERATORS = ['swap-equality', 'invert-condition', 'drop-or-term', 'swap-and-or', 'invert-bit',
                     'constant-off-by-one']
LPF_OPERATORS = ['change-io-type', 'change-site', 'change-frequency']
CLOCK_OPERATORS = ['change-clock-target']


def operators_for(path):
    if path.endswith('.lpf'):
        return LPF_OPERATORS, 'pinplan'
    if path.endswith('clocks.csv'):
        return CLOCK_OPERATORS, 'flow-test'
    return VERILOG_OPERATORS, 'smoke'


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        lines = [line for line in handle if not line.startswith('#')]
    rows = list(csv.DictReader(lines))
    for row in rows:
        if set(row) != set(COLUMNS) or row['status'] not in STATUSES or \
                not known_check(row['check']):
            sys.exit('mutate: row %s of %s does not parse' % (row.get('id'), TABLE))
    return rows


def write_table(rows):
    with open(TABLE, 'w', newline='') as handle:
        handle.write('# Planted faults, drawn by scripts/mutate.py draw and checked by scripts/mutate.py check\n')
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator='\n')
        writer.writeheader()
        writer.writerows(rows)


def find_line(root, row):
    """Return (lines, index) of the row's line, found by its text and occurrence."""
    path = os.path.join(root, row['file'])
    if not os.path.isfile(path):
        return None, None
    with open(path) as handle:
        lines = handle.read().split('\n')
    matches = [index for index, line in enumerate(lines) if line.strip() == row['line']]
    occurrence = int(row['occurrence'])
    if occurrence >= len(matches):
        return lines, None
    return lines, matches[occurrence]


def apply_fault(root, row):
    """Apply the row's fault where its operator finds it now, or return why it cannot."""
    lines, index = find_line(root, row)
    if index is None:
        return 'line %r (occurrence %s) of %s is not found' % (row['line'], row['occurrence'], row['file'])
    line = lines[index]
    found = OPERATORS[row['operator']](code_part(row['file'], line))
    if not found or line[found[0]:found[1]] != row['original'] or found[2] != row['replacement']:
        return 'operator %s no longer gives %r -> %r on line %r' % (row['operator'], row['original'],
                                                                   row['replacement'], row['line'])
    lines[index] = line[:found[0]] + found[2] + line[found[1]:]
    with open(os.path.join(root, row['file']), 'w') as handle:
        handle.write('\n'.join(lines))
    return None


def changed_lines(relative, revision):
    """Indexes of the lines of a file that were added or rewritten since a revision."""
    diff = subprocess.run(['git', 'diff', '-U0', revision, '--', relative], cwd=ROOT, capture_output=True, text=True)
    if diff.returncode != 0:
        sys.exit('mutate: git diff %s -- %s failed: %s' % (revision, relative, diff.stderr.strip()))
    indexes = set()
    for match in re.finditer(r'^@@ -\S+ \+(\d+)(?:,(\d+))? @@', diff.stdout, re.M):
        first = int(match.group(1))
        count = int(match.group(2)) if match.group(2) is not None else 1
        indexes.update(range(first - 1, first - 1 + count))
    return indexes


def draw(arguments):
    rows = read_table()
    patterns = arguments.file or (SETTINGS_FILES if arguments.settings else DESIGN_FILES)
    files = sorted(set(path for pattern in patterns for path in glob.glob(os.path.join(ROOT, pattern))))
    if not files:
        sys.exit('mutate: no file matches %s' % ', '.join(patterns))
    if arguments.check and not known_check(arguments.check):
        sys.exit('mutate: no check %s' % arguments.check)
    changed = None
    if arguments.changed_since:
        changed = dict((path, changed_lines(os.path.relpath(path, ROOT), arguments.changed_since)) for path in files)
        files = [path for path in files if changed[path]]
        if not files:
            sys.exit('mutate: no line of %s changed since %s' % (', '.join(patterns), arguments.changed_since))
    generator = random.Random(arguments.seed)
    taken = set((row['file'], row['line'], row['occurrence']) for row in rows)
    added = 0
    attempts = 0
    while added < arguments.count:
        attempts += 1
        if attempts > 10000:
            sys.exit('mutate: found only %d new lines to fault' % added)

        # pick a line with at least one operator that applies
        path = generator.choice(files)
        relative = os.path.relpath(path, ROOT)
        with open(path) as handle:
            lines = handle.read().split('\n')
        index = generator.randrange(len(lines))
        text = lines[index].strip()
        if not text or text.startswith(('//', '#', '`')) or relative.endswith('.csv') and index < 2:
            continue
        if changed is not None and index not in changed[path]:
            continue
        if arguments.match and not re.search(arguments.match, code_part(relative, lines[index])):
            continue
        occurrence = sum(1 for line in lines[:index] if line.strip() == text)
        if (relative, text, str(occurrence)) in taken:
            continue
        names, check = operators_for(relative)
        check = arguments.check or check
        code = code_part(relative, lines[index])
        applicable = [name for name in names if OPERATORS[name](code)]
        if not applicable:
            continue
        name = generator.choice(applicable)
        start, end, replacement = OPERATORS[name](code)
        original = lines[index][start:end]

        rows.append({'id': str(max([int(row['id']) for row in rows] + [0]) + 1), 'file': relative, 'line': text,
                     'occurrence': str(occurrence), 'operator': name, 'original': original,
                     'replacement': replacement, 'check': check, 'status': 'active',
                     'note': 'drawn with seed %d%s' % (arguments.seed, ''.join(
                         '; %s %s' % (name, value) for name, value in (('changed since', arguments.changed_since),
                                                                       ('matching', arguments.match)) if value))})
        taken.add((relative, text, str(occurrence)))
        added += 1
        print('mutate: row %s %s:%d %s' % (rows[-1]['id'], relative, index + 1, name))
    write_table(rows)


def copy_tree(destination, check):
    """Copy the work tree without history or build results.

    Only the pack check gets the synthesis results, because in CI synthesis may still be writing them while
    the other checks start."""
    def ignore(directory, names):
        return [name for name in names if directory == ROOT and name in ('.git', 'build')]
    shutil.copytree(ROOT, destination, ignore=ignore, symlinks=True)
    os.makedirs(os.path.join(destination, 'build'))
    synth = os.path.join(ROOT, 'build', 'synth')
    if check == 'pack' and os.path.isdir(synth):
        shutil.copytree(synth, os.path.join(destination, 'build', 'synth'))


def run_check(root, check, log_path):
    """Run a check in a copy, returning its outcome: built, failed with its own report, or why it did not run."""
    build, run, failure, success = check_steps(check)
    start = time.time()
    with open(log_path, 'w') as log:
        if build:
            log.write('mutate: build: %s\n' % build)
            log.flush()
            result = subprocess.run(['bash', '-c', build], cwd=root, stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                return 'does not build', time.time() - start
        log.write('mutate: run: %s\n' % run)
        log.flush()
        result = subprocess.run(['bash', '-c', run], cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        log.write(result.stdout)
    if re.search(failure, result.stdout, re.M):
        outcome = 'fails'
    elif result.returncode != 0:
        outcome = 'ends with status %d without its own failure report' % result.returncode
    elif success and not re.search(success, result.stdout, re.M):
        outcome = 'ends without its own pass report'
    else:
        outcome = 'passes'
    return outcome, time.time() - start


def judge_row(work, row):
    """Apply one row in its own copy and run its check, returning (outcome, problem, message)."""
    root = os.path.join(work, 'row-' + row['id'])
    copy_tree(root, row['check'])
    problem = apply_fault(root, row)
    if problem:
        return None, problem, 'mutate: row %s cannot be applied' % row['id']
    log_path = os.path.join(work, 'row-%s.log' % row['id'])
    outcome, seconds = run_check(root, row['check'], log_path)
    caught = outcome == 'fails'
    if caught:
        shutil.rmtree(root, ignore_errors=True)
    verdict = 'caught' if caught else 'does not build' if outcome == 'does not build' else 'NOT CAUGHT, it ' + outcome
    return outcome, log_path, 'mutate: row %s %s %s %r -> %r: %s by %s in %.0f s' % (
        row['id'], row['file'], row['operator'], row['original'], row['replacement'], verdict, row['check'],
        seconds)


def judge_clean(work, name):
    # make takes a colon in a path for a rule, so scenario:NAME gets a folder without one
    folder = 'clean-' + name.replace(':', '-')
    root = os.path.join(work, folder)
    copy_tree(root, name)
    outcome, seconds = run_check(root, name, os.path.join(work, folder + '.log'))
    return outcome, 'mutate: check %s without a fault %s in %.0f s' % (
        name, 'passes' if outcome == 'passes' else 'FAILS (%s)' % outcome, seconds)


def check(arguments):
    rows = read_table()
    active = [row for row in rows if row['status'] == 'active']
    if len(active) < 3:
        sys.exit('mutate: %d active rows, at least 3 are needed' % len(active))
    if not any(row['file'].startswith(('constraints/', 'flow/')) for row in active):
        sys.exit('mutate: no active row lies in the constraints or the flow settings')
    work = tempfile.mkdtemp(prefix='mutate-', dir=os.environ.get('TMPDIR', '/tmp'))
    failures = []
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs))
    print('mutate: %d active rows, %d checks at a time, copies in %s' % (len(active), arguments.jobs, work))

    # every check must pass on the tree without a fault
    broken = set()
    names = [] if arguments.row else sorted(set(row['check'] for row in active))
    for name, (outcome, message) in zip(names, pool.map(lambda name: judge_clean(work, name), names)):
        print(message)
        if outcome != 'passes':
            broken.add(name)
            failures.append('check %s fails without a fault, see %s' % (
                name, os.path.join(work, 'clean-%s.log' % name.replace(':', '-'))))

    # each fault must be caught by its check
    chosen = [row for row in active if not arguments.row or row['id'] in arguments.row]
    for row in chosen:
        if row['check'] in broken:
            failures.append('row %s is not judged, because its check fails without a fault' % row['id'])
            print('mutate: row %s not judged' % row['id'])
    judged = [row for row in chosen if row['check'] not in broken]
    futures = dict((pool.submit(judge_row, work, row), row) for row in judged)
    for future in concurrent.futures.as_completed(futures):
        row = futures[future]
        outcome, detail, message = future.result()
        print(message)
        if outcome is None:
            failures.append('row %s: %s, update the row to follow its line or give its status' % (row['id'], detail))
        elif outcome == 'does not build':
            failures.append('row %s does not build, see %s; give it that status and draw another row'
                            % (row['id'], detail))
        elif outcome != 'fails':
            failures.append('row %s is not caught by %s, see %s' % (row['id'], row['check'], detail))
    pool.shutdown()

    for failure in failures:
        print('mutate: ' + failure)
    failed_rows = len([failure for failure in failures if failure.startswith('row')])
    print('mutate: %d passed, %d failed' % (len(chosen) - failed_rows, failed_rows + len(broken)))
    if failures:
        sys.exit(1)
    shutil.rmtree(work, ignore_errors=True)


def show(arguments):
    for row in read_table():
        lines, index = find_line(ROOT, row)
        where = '%s:%d' % (row['file'], index + 1) if index is not None else '%s:(not found)' % row['file']
        print('%3s %-10s %-40s %-20s %r -> %r [%s]' % (row['id'], row['status'], where, row['operator'],
                                                      row['original'], row['replacement'], row['check']))


def main():
    global ROOT, TABLE
    parser = argparse.ArgumentParser(description='Draw planted faults into the mutation table, or check that each '
                                     'active fault is caught by its check in a copy of the tree.')
    parser.add_argument('--root', default=ROOT, help='the tree whose table and files are used')
    commands = parser.add_subparsers(dest='command', required=True)
    draw_parser = commands.add_parser('draw', help='add rows drawn with a fixed seed')
    draw_parser.add_argument('--seed', type=int, required=True)
    draw_parser.add_argument('--count', type=int, default=1)
    draw_parser.add_argument('--settings', action='store_true', help='draw from the constraints and flow settings')
    draw_parser.add_argument('--file', action='append', help='draw from these files only (a glob, repeatable)')
    draw_parser.add_argument('--changed-since', help='draw only lines added or rewritten since this revision')
    draw_parser.add_argument('--match', help='draw only lines whose code matches this regular expression')
    draw_parser.add_argument('--check', help='the check of the drawn rows, for example scenario:NAME')
    check_parser = commands.add_parser('check', help='apply each active row in a copy and run its check')
    check_parser.add_argument('--row', action='append', help='check only this row id')
    check_parser.add_argument('--jobs', type=int, default=int(os.environ.get('MUTATION_JOBS', '1')),
                              help='checks run side by side, each in its own copy')
    commands.add_parser('list', help='show the rows and where their lines are now')
    arguments = parser.parse_args()
    ROOT = os.path.abspath(arguments.root)
    TABLE = os.path.join(ROOT, 'tests', 'mutations', 'table.csv')
    {'draw': draw, 'check': check, 'list': show}[arguments.command](arguments)


if __name__ == '__main__':
    main()
