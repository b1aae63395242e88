#!/usr/bin/env python3
# Step order of make full

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# outputs of other steps that each step of make full reads, named by the make target that writes them
# The SDF file and the routed netlist of a seed are written by the rule of its report.json.
READS = {
    'model': [],
    'test-full': ['build/tb/obj/Vevent_aggregator'],
    'test-seeds': ['build/tb/obj/Vevent_aggregator'],
    'coverage': ['build/tb/coverage/Vevent_aggregator'],
    'xcheck': [],
    'interfaces': [],
    'pnr-seeds': ['build/synth/event_aggregator.json'],
    'crossings': ['build/pnr/seed{seed}/report.json'],
    'budgets': ['build/pnr/seed{seed}/report.json'],
    'ooc': [],
    'netlist-smoke': ['build/synth/event_aggregator.json', 'build/tb/obj/Vevent_aggregator'],
}

# A recipe line that names $(MAKE) runs even under make -n, so MAKE is replaced by a command that prints the
# target and the arguments of each sub-make instead of running it.
RECORDER = ('%s -c \'import json, sys; print("SUBMAKE", json.dumps(sys.argv[1:]))\' $@' % sys.executable)


def make_database(makefile, arguments):
    environment = dict((key, value) for key, value in os.environ.items()
                       if key not in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL', 'MAKEOVERRIDES'))
    command = ['make', '-f', makefile, '-p', '-n', '--no-print-directory', 'MAKE=' + RECORDER] + arguments
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit('full-order: FAIL, make -p -n %s ended with status %d:\n%s'
                 % (' '.join(arguments), result.returncode, result.stderr[-2000:]))
    return parse_database(result.stdout, arguments)


def parse_database(text, arguments):
    targets = {}
    submakes = {}
    for line in text.splitlines():
        if line.startswith('SUBMAKE '):
            recorded = json.loads(line[len('SUBMAKE '):])
            submakes.setdefault(recorded[0], []).append(recorded[1:])
    start = text.rfind('\n# Files\n')
    end = text.find('\n# files hash-table stats', start)
    if start < 0 or end < 0:
        sys.exit('full-order: FAIL, make -p -n %s printed no file section' % ' '.join(arguments))

    # read one entry per target
    entry = None
    not_target = False
    for line in text[start:end].splitlines():
        if not line:
            entry = None
            not_target = False
        elif line == '# Not a target:':
            not_target = True
        elif line.startswith('#'):
            if entry is not None and 'Phony target' in line:
                entry['phony'] = True
        elif line.startswith('\t') or entry is not None:
            continue
        elif re.match(r'^[^:]+: +\S+ *[:+?!]?= ', line) or re.match(r'^[^:]+: +\S+ *[:+?!]?=$', line):
            continue
        else:
            match = re.match(r'^(.+?)::? *(.*)$', line)
            if not match:
                sys.exit('full-order: FAIL, cannot parse the database line "%s"' % line)
            normal, _, order_only = match.group(2).partition('|')
            entry = {'prerequisites': normal.split() + order_only.split(), 'rule': not not_target, 'phony': False}
            targets[match.group(1)] = entry
    return targets, submakes


def closure(targets, name):
    seen = set()
    stack = [name]
    while stack:
        for prerequisite in targets.get(stack.pop(), {}).get('prerequisites', []):
            if prerequisite not in seen:
                seen.add(prerequisite)
                stack.append(prerequisite)
    return seen


def built_files(targets, names):
    return set(name for name in names if name in targets and targets[name]['rule'] and not targets[name]['phony'])


def submake_files(makefile, arguments, cache):
    # every file that a sub-make with these arguments builds, its own sub-makes included
    goals = [word for word in arguments if not word.startswith('-') and '=' not in word]
    overrides = [word for word in arguments if '=' in word and not word.startswith('-')]
    key = (tuple(goals), tuple(overrides))
    if key in cache:
        return cache[key]
    cache[key] = set()
    targets, submakes = make_database(makefile, overrides + goals)
    reached = set(goals)
    for goal in goals:
        reached |= closure(targets, goal)
    files = built_files(targets, reached)
    for name in reached:
        for nested in submakes.get(name, []):
            files |= submake_files(makefile, nested, cache)
    cache[key] = files
    return files


def main():
    parser = argparse.ArgumentParser(description='Check that every step of make full waits for the steps whose '
                                     'outputs it reads, and that no two steps build one file at once.')
    parser.add_argument('--makefile', default='Makefile')
    args = parser.parse_args()
    with open(os.path.join(ROOT, 'flow', 'seed')) as handle:
        seed = handle.read().strip()

    # database of make full
    print('full-order: reading make -p -n full from %s' % args.makefile)
    targets, submakes = make_database(args.makefile, ['full'])
    if 'full' not in targets:
        sys.exit('full-order: FAIL, %s has no target full' % args.makefile)
    steps = targets['full']['prerequisites']
    failures = []
    for step in steps:
        if step not in READS:
            failures.append('step %s of make full has no entry in the table of reads' % step)
    for step in READS:
        if step not in steps:
            failures.append('%s is in the table of reads but not a step of make full' % step)

    # files built by the sub-makes of each recipe
    everything = closure(targets, 'full') | {'full'}
    top_files = built_files(targets, everything)
    cache = {}
    below = {}
    for name in sorted(everything):
        files = set()
        groups = {}
        for arguments in submakes.get(name, []):
            overrides = tuple(word for word in arguments if '=' in word and not word.startswith('-'))
            groups.setdefault(overrides, []).extend(word for word in arguments if word not in overrides)
        for overrides, words in sorted(groups.items()):
            files |= submake_files(args.makefile, list(overrides) + words, cache)
        if files:
            below[name] = files - closure(targets, name)
            print('full-order: %s builds %d files in its own make' % (name, len(below[name])))

    # files built twice at once
    for name, files in sorted(below.items()):
        for path in sorted(files & top_files):
            if name not in closure(targets, path):
                failures.append('%s is built by make full and at the same time by the make inside %s'
                                % (path, name))
        for other, other_files in sorted(below.items()):
            if other <= name:
                continue
            ordered = name in closure(targets, other) or other in closure(targets, name)
            for path in sorted(files & other_files):
                if not ordered:
                    failures.append('%s is built at the same time by the makes inside %s and %s'
                                    % (path, name, other))

    # reads against the prerequisites of each step
    checks = 0
    for step in steps:
        before = closure(targets, step)
        for path in READS.get(step, []):
            path = path.format(seed=seed)
            checks += 1
            writers = []
            if path in top_files:
                writers.append(path)
            writers += [name for name, files in sorted(below.items()) if path in files]
            if not writers:
                failures.append('%s reads %s, which no step of make full writes' % (step, path))
            for writer in writers:
                source = 'make full' if writer == path else 'the make inside %s' % writer
                if writer == step:
                    print('full-order: %-14s builds %s in its own make' % (step, path))
                elif writer in before:
                    print('full-order: %-14s waits for %s from %s' % (step, path, source))
                else:
                    failures.append('%s reads %s, which %s builds, but does not wait for it' % (step, path, source))

    # result
    for failure in failures:
        print('full-order: FAIL %s' % failure)
    print('full-order: %d steps, %d reads, %d failures' % (len(steps), checks, len(failures)))
    if failures:
        sys.exit(1)


if __name__ == '__main__':
    main()
