#!/usr/bin/env python3
# Worst routed paths of the seal-and-dispatch loop

import argparse
import collections
import re
import sys

from flow_settings import read_clocks

# units of the loop, by instance prefix in the flattened netlist
LOOP_UNITS = [
    ('slot read-modify-write', r'aggregator\[\d\]\.unit'),
    ('lock checks', r'locks'),
    ('credit arbiter', r'dispatch'),
]

CELL = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r'^\s*\(INSTANCE\s*(.*?)\)\s*$')
INTERCONNECT = re.compile(r'^\s*\(INTERCONNECT (\S+) (\S+) \(([\d.-]+):([\d.-]+):([\d.-]+)\)')
IOPATH = re.compile(r'^\s*\(IOPATH (\S+) (\S+) \(([\d.-]+):([\d.-]+):([\d.-]+)\)')
SETUPHOLD = re.compile(r'^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) '
                       r'\(([\d.-]+):([\d.-]+):([\d.-]+)\)')
TIMESCALE = re.compile(r'^\s*\(TIMESCALE 1ps\)')


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def split_pin(text):
    name = unescape(text)
    cell, _, port = name.rpartition('/')
    return cell, port


def read_sdf(path):
    """Arcs between pins, launch delays, setup times and cell types of a nextpnr SDF, in ns (maximum values)."""
    arcs = collections.defaultdict(list)
    launch = {}
    setup = {}
    clock_pins = collections.defaultdict(set)
    types = {}
    cell_type = instance = None
    picoseconds = False
    iopaths = []
    with open(path) as handle:
        for line in handle:
            match = INTERCONNECT.match(line)
            if match:
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                arcs[source].append((sink, float(match.group(5)) / 1000.0))
                continue
            match = IOPATH.match(line)
            if match:
                iopaths.append((instance, match.group(1), match.group(2), float(match.group(5)) / 1000.0))
                continue
            match = SETUPHOLD.match(line)
            if match:
                setup[(instance, match.group(1))] = float(match.group(3 + 2)) / 1000.0
                clock_pins[instance].add(match.group(2))
                continue
            match = CELL.match(line)
            if match:
                cell_type = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                types[instance] = cell_type
                continue
            if TIMESCALE.match(line):
                picoseconds = True
    if not picoseconds:
        raise SystemExit('loop_paths: %s does not give its delays in ps' % path)
    if not arcs or not setup:
        raise SystemExit('loop_paths: %s has no interconnect or no timing check' % path)

    # a path from a clock pin launches, every other path is combinational
    for cell, source, sink, delay in iopaths:
        if source in clock_pins[cell]:
            launch[(cell, sink)] = max(delay, launch.get((cell, sink), 0.0))
        else:
            arcs[(cell, source)].append(((cell, sink), delay))
    return arcs, launch, setup, clock_pins, types


def clock_sources(arcs, clock_pins):
    """The instance that drives the clock pin of every sequential cell."""
    sources = {}
    for (cell, port), sinks in arcs.items():
        for (sink_cell, sink_port), _ in sinks:
            if sink_port in clock_pins.get(sink_cell, ()):
                sources[sink_cell] = cell
    return sources


def longest_paths(arcs, launch, domain_cells):
    """Latest arrival and its predecessor at every pin reached from a launch in the domain."""
    arrival = {}
    previous = {}
    indegree = collections.Counter()
    reached = set()
    stack = [pin for pin in launch if pin[0] in domain_cells]
    while stack:
        pin = stack.pop()
        if pin in reached:
            continue
        reached.add(pin)
        for sink, _ in arcs.get(pin, ()):
            indegree[sink] += 1
            stack.append(sink)
    queue = collections.deque(pin for pin in reached if indegree[pin] == 0)
    for pin in queue:
        arrival[pin] = launch.get(pin, 0.0)
    while queue:
        pin = queue.popleft()
        for sink, delay in arcs.get(pin, ()):
            if sink not in reached:
                continue
            value = arrival[pin] + delay
            if value > arrival.get(sink, float('-inf')):
                arrival[sink] = value
                previous[sink] = pin
            indegree[sink] -= 1
            if indegree[sink] == 0:
                arrival[sink] = max(arrival[sink], launch.get(sink, float('-inf')))
                queue.append(sink)
    if any(indegree[pin] > 0 for pin in reached):
        raise SystemExit('loop_paths: the timing graph has a combinational loop')
    return arrival, previous


def unit_of(cell, patterns):
    for label, pattern in patterns:
        if re.match(pattern + r'\.', cell):
            return label
    return None


def owner(cell):
    match = re.match(r'(aggregator\[\d\]\.unit|ingress\[\d\]\.unit|egress\[\d\]\.unit|[a-z_]+)\.', cell)
    return match.group(1) if match else '(top level)'


def main():
    parser = argparse.ArgumentParser(description='Find the worst routed register-to-register paths that end in '
                                     'each unit of the seal-and-dispatch loop, from the SDF that nextpnr writes.')
    parser.add_argument('sdf')
    parser.add_argument('--clocks', required=True)
    parser.add_argument('--domain', default='core')
    parser.add_argument('--count', type=int, default=3, help='paths shown per unit')
    parser.add_argument('--output')
    args = parser.parse_args()

    rows = [row for row in read_clocks(args.clocks) if row['domain'] == args.domain]
    if len(rows) != 1:
        sys.exit('loop_paths: domain %s is not in %s' % (args.domain, args.clocks))
    period = 1000.0 / rows[0]['target']
    pattern = re.compile(rows[0]['clock_pattern'])

    print('loop_paths: reading %s' % args.sdf)
    arcs, launch, setup, clock_pins, types = read_sdf(args.sdf)
    sources = clock_sources(arcs, clock_pins)
    domain_cells = set(cell for cell, source in sources.items() if pattern.search(source))
    if not domain_cells:
        sys.exit('loop_paths: no register is clocked by a net matching %s' % rows[0]['clock_pattern'])
    print('loop_paths: %d registers on the %s clock, period %.3f ns' % (len(domain_cells), args.domain, period))
    arrival, previous = longest_paths(arcs, launch, domain_cells)

    # endpoints in the domain, worst first within each unit
    ends = collections.defaultdict(list)
    for (cell, port), value in setup.items():
        if cell not in domain_cells or (cell, port) not in arrival:
            continue
        label = unit_of(cell, LOOP_UNITS)
        if label:
            ends[label].append((period - arrival[(cell, port)] - value, arrival[(cell, port)] + value, cell, port))

    lines = ['Worst routed paths of the seal-and-dispatch loop, written by scripts/loop_paths.py', '',
             'Register-to-register paths on the %s clock (%.2f MHz, %.3f ns), from %s.' % (
                 args.domain, rows[0]['target'], period, args.sdf),
             'Delays are the maximum values of the SDF and include the setup time, and no clock skew is modelled.',
             '']
    failed = False
    for label, _ in LOOP_UNITS:
        found = sorted(ends.get(label, []))
        if not found:
            lines.append('%s: FAIL, no path ends in this unit' % label)
            failed = True
            continue
        lines.append('%s: worst slack %.3f ns' % (label, found[0][0]))
        lines.append('  %8s %9s %6s  %-24s %s' % ('Slack ns', 'Delay ns', 'Cells', 'From unit', 'Endpoint'))
        shown = set()
        for slack, delay, cell, port in found:
            if len(shown) >= args.count:
                break
            key = re.sub(r'(_\d+)?$', '', cell)
            if key in shown:
                continue
            shown.add(key)
            path = [(cell, port)]
            while path[-1] in previous:
                path.append(previous[path[-1]])
            start = path[-1][0]
            cells = len(set(pin[0] for pin in path))
            lines.append('  %8.3f %9.3f %6d  %-24s %s/%s' % (slack, delay, cells, owner(start), cell, port))
            lines.append('  %8s %9s %6s  %-24s from %s' % ('', '', '', '', start))
        lines.append('')
    text = '\n'.join(lines)
    print(text)
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text + '\n')
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
