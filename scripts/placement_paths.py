#!/usr/bin/env python3
# Core paths after placement

import argparse
import collections
import json
import re
import sys

# Delay model of the estimate, in ns. A net costs nextpnr's ECP5 distance estimate at speed 8 (76 ps per step,
# a step for each tile beyond five and two for each of the first five in x and in y, plus three). Cell delays are
# typical figures of the Trellis speed 8 database, and a carry input passes on its dedicated wire. The estimate is rougher than nextpnr's own, which reports no
# path after placement.
STEP = 0.076
COMBINATIONAL = {'LUT4': 0.20, 'PFUMX': 0.20, 'L6MUX21': 0.20, 'CCU2C': 0.35, 'TRELLIS_DPR16X4': 0.40}
CARRY = 0.06
CLOCK_TO_OUTPUT = {'TRELLIS_FF': 0.45, 'DP16KD': 4.10}
SETUP = {'TRELLIS_FF': 0.05, 'DP16KD': 0.20}
CLOCK_PINS = {'CLK', 'CLKA', 'CLKB', 'LSR', 'RSTA', 'RSTB'}
BEL = re.compile(r'X(\d+)/Y(\d+)/')
UNIT = re.compile(r'^((?:aggregator|ingress|egress)\[\d+\]\.unit|[A-Za-z_]+(?:\[\d+\])?)\.')


def net_delay(source, sink):
    if source is None or sink is None:
        return 0.5
    dx, dy = abs(source[0] - sink[0]), abs(source[1] - sink[1])
    return STEP * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else '(top level)'


def load(netlist_path, placement_path):
    with open(netlist_path) as handle:
        modules = json.load(handle)['modules']
    top = [module for module in modules.values() if module.get('attributes', {}).get('top')]
    if len(top) != 1:
        sys.exit('placement_paths: %s has no single top module' % netlist_path)
    with open(placement_path) as handle:
        placed = json.load(handle)['modules']['placed']['cells']
    where = {}
    for name, cell in placed.items():
        match = BEL.match(cell['attributes']['NEXTPNR_BEL'])
        if not match:
            continue
        location = (int(match.group(1)), int(match.group(2)))
        where[name] = location
        # the packer splits a carry cell into named halves
        for suffix in ('$CCU2_COMB0', '$CCU2_COMB1'):
            if name.endswith(suffix):
                where.setdefault(name[:-len(suffix)], location)
    return top[0], where


def main():
    parser = argparse.ArgumentParser(description='Estimate the worst core clock paths of a placed design from '
                                     'the synthesized netlist and the placement dump.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--placement', required=True, help='placed.json written by flow/placement_dump.py')
    parser.add_argument('--clock', default='core_clk')
    parser.add_argument('--period', type=float, required=True, help='clock period in ns')
    parser.add_argument('--paths', type=int, default=12, help='paths printed in full')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    top, where = load(args.netlist, args.placement)
    cells = top['cells']
    clock_bits = set()
    for name, net in top['netnames'].items():
        if name == args.clock:
            clock_bits.update(bit for bit in net['bits'] if isinstance(bit, int))
    if not clock_bits:
        sys.exit('placement_paths: clock %s is not in %s' % (args.clock, args.netlist))
    placed = sum(1 for name in cells if name in where)
    if placed < 0.8 * len(cells):
        sys.exit('placement_paths: only %d of %d cells have a placement' % (placed, len(cells)))

    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell['connections'].items():
            if cell.get('port_directions', {}).get(port) == 'output':
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = name

    def clocked(name):
        cell = cells[name]
        if cell['type'] == 'TRELLIS_FF':
            return cell['connections'].get('CLK', [None])[0] in clock_bits
        if cell['type'] == 'DP16KD':
            return cell['connections'].get('CLKA', [None])[0] in clock_bits or \
                cell['connections'].get('CLKB', [None])[0] in clock_bits
        return False

    # latest arrival at every net bit, with the bit it came from
    arrival, previous = {}, {}
    sys.setrecursionlimit(200000)

    def arrive(bit):
        if bit in arrival:
            return arrival[bit]
        arrival[bit] = float('-inf')
        name = drivers.get(bit)
        cell = cells[name] if name else None
        value, came_from = float('-inf'), None
        if cell is None:
            pass
        elif cell['type'] in CLOCK_TO_OUTPUT:
            value = CLOCK_TO_OUTPUT[cell['type']] if clocked(name) else float('-inf')
        elif cell['type'] in COMBINATIONAL:
            for port, bits in cell['connections'].items():
                if cell['port_directions'].get(port) != 'input':
                    continue
                if cell['type'] == 'TRELLIS_DPR16X4' and not port.startswith('RAD'):
                    continue
                for source in bits:
                    if not isinstance(source, int):
                        continue
                    if port == 'CIN':
                        candidate = arrive(source) + CARRY
                    else:
                        candidate = arrive(source) + net_delay(where.get(drivers.get(source)), where.get(name)) + \
                            COMBINATIONAL[cell['type']]
                    if candidate > value:
                        value, came_from = candidate, source
        arrival[bit], previous[bit] = value, came_from
        return value

    endpoints = []
    for name, cell in cells.items():
        if not clocked(name):
            continue
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) != 'input' or port in CLOCK_PINS:
                continue
            for bit in bits:
                if isinstance(bit, int) and bit in drivers:
                    total = arrive(bit) + net_delay(where.get(drivers[bit]), where.get(name)) + SETUP[cell['type']]
                    if total > 0:
                        endpoints.append((total, name, port, bit))
    endpoints.sort(key=lambda item: -item[0])
    if not endpoints:
        sys.exit('placement_paths: no path of clock %s found' % args.clock)

    def trace(bit):
        chain = []
        while bit is not None and bit in drivers:
            chain.append(drivers[bit])
            bit = previous.get(bit)
        return list(reversed(chain))

    failing = [item for item in endpoints if item[0] > args.period]
    pairs = collections.defaultdict(lambda: [0, 0.0])
    for total, name, port, bit in failing:
        key = (unit_of(trace(bit)[0]), unit_of(name))
        pairs[key][0] += 1
        pairs[key][1] = max(pairs[key][1], total)

    lines = ['Core paths after placement, written by scripts/placement_paths.py', '',
             'netlist %s, placement %s' % (args.netlist, args.placement),
             'clock %s, period %.2f ns; %d endpoints, %d estimated above the period, worst %.2f ns'
             % (args.clock, args.period, len(endpoints), len(failing), endpoints[0][0]), '',
             'Failing endpoints by unit pair', '',
             '%-24s %-24s %9s %9s' % ('From', 'To', 'Endpoints', 'Worst ns')]
    for (start, end), (count, worst) in sorted(pairs.items(), key=lambda item: -item[1][1]):
        lines.append('%-24s %-24s %9d %9.2f' % (start, end, count, worst))
    lines += ['', 'Worst path of each unit pair', '']
    shown = set()
    for total, name, port, bit in endpoints:
        chain = trace(bit)
        key = (unit_of(chain[0]), unit_of(name))
        if key in shown:
            continue
        shown.add(key)
        lines.append('%.2f ns to %s.%s' % (total, name, port))
        for hop in chain + [name]:
            location = where.get(hop)
            lines.append('   %-15s %-10s %s' % (cells[hop]['type'], '%d,%d' % location if location else '-', hop))
        lines.append('')
        if len(shown) >= args.paths:
            break
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('placement_paths: %d of %d endpoints above %.2f ns, worst %.2f ns, written to %s'
          % (len(failing), len(endpoints), args.period, endpoints[0][0], args.output))


if __name__ == '__main__':
    main()
