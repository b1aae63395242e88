#!/usr/bin/env python3
# SRAM timing budget

import argparse
import re
import sys

from crossing_check import CheckError, Design, SRAM, read_sdf, sram_capture_cells

# assumed datasheet and board figures, in ns
TCO = 3.4
TDOH = 1.3
SETUP = 1.5
HOLD = 0.5
TCLZ = 1.3
TCHZ = 3.4
OUTPUT_SKEW = 0.3
BOARD_MISMATCH = 0.1
IDDR_WINDOW = 0.30
CLOCK_SKEW = 0.15
CLOCK_DRIFT = 0.10
TAP = 0.025
TAPS = 128
DELAY_DRIFT = 0.05

# design figures of the calibration
TAP_STEP = 2
MIN_WINDOW = 16


def measure(design):
    """Pad to I/O cell delays of each bank and the longest routed delay control arc of each bank."""
    delays, problems = sram_capture_cells(design)
    for problem in problems:
        print('sram_budget: FAIL: %s' % problem)
    failures = len(problems)
    control = {'a': 0.0, 'b': 0.0}
    banks = {pad + '$IOL': port[len('sram_')] for port, pad in design.pads().items()
             if re.match(r'^sram_[ab]_dq\[\d+\]$', port)}
    for (_, (sink, pin)), delay in design.arcs.items():
        if sink in banks and pin in ('MOVE', 'LOADN'):
            control[banks[sink]] = max(control[banks[sink]], delay)
    for bank in 'ab':
        if control[bank] == 0.0:
            print('sram_budget: FAIL: no routed delay control arc in bank %s' % bank.upper())
            failures += 1
    return delays, control, failures


def output_group(port, pin):
    if port.endswith('_clk'):
        return 'clock'
    if '_dq[' in port:
        return 'enable' if pin in ('T', 'IOLTO') else 'data'
    if '_addr[' in port:
        return 'address'
    return 'control'


def output_paths(design):
    """Routed sram_clk to pad delays of every SRAM output pin, shortest and longest, and the problems found."""
    problems = []
    found = []
    pads = design.pads()
    for bank in 'ab':
        names = []
        for port, description in sorted(design.ports.items()):
            if port.startswith('sram_%s_' % bank) and description.get('direction') in ('output', 'inout'):
                width = len(description['bits'])
                names += [port] if width == 1 else ['%s[%d]' % (port, index) for index in range(width)]
        if not names:
            problems.append('no SRAM output of bank %s in the routed design' % bank.upper())
        for port in names:
            if port not in pads:
                problems.append('%s has no pad' % port)
                continue
            pad = pads[port]
            driven = False
            for pin in ('I', 'IOLDO', 'T', 'IOLTO'):
                source = design.net_driver(pad, pin)
                if source is None:
                    continue
                driven = True
                domains = design.domains_of(*source)
                # a LUT without inputs, such as the packer's ground, is a constant too
                if domains <= {'constant'}:
                    found.append((bank, output_group(port, pin), port, 'constant', None, None))
                    continue
                if domains - {'sram_clk', 'constant'}:
                    problems.append('%s/%s is driven from %s' % (pad, pin, ', '.join(sorted(domains))))
                    continue
                wire = design.wire(source, (pad, pin))
                kind = design.cells[source[0]]['type']
                if kind in ('IOLOGIC', 'SIOLOGIC'):
                    found.append((bank, output_group(port, pin), port, 'I/O cell', wire, wire))
                    continue
                low = high = None
                for (origin, origin_pin, _), (early, late) in design.arrivals(source[0], source[1], None).items():
                    launch = design.paths.get((origin, 'CLK', origin_pin), 0.0)
                    low = early + launch if low is None else min(low, early + launch)
                    high = late + launch if high is None else max(high, late + launch)
                # a flip-flop that drives the pad itself has no path before it
                if low is None:
                    low = high = design.paths.get((source[0], 'CLK', source[1]), 0.0)
                found.append((bank, output_group(port, pin), port, 'fabric', low + wire, high + wire))
            groups = set(path[1] for path in found if path[2] == port)
            if not driven:
                problems.append('pad %s of %s has no driven input' % (pad, port))
            elif '_dq[' in port and groups != {'data', 'enable'}:
                problems.append('pad %s of %s has no %s path' % (pad, port, ' or '.join(
                    sorted({'data', 'enable'} - groups))))
    for bank in 'ab':
        clocks = [path for path in found if path[0] == bank and path[1] == 'clock' and path[3] == 'I/O cell']
        if len(clocks) != 1:
            problems.append('bank %s has %d forwarded clocks from an I/O cell, not one' % (bank.upper(), len(clocks)))
        for group in ('address', 'control', 'data', 'enable'):
            if not any(path[0] == bank and path[1] == group for path in found):
                problems.append('bank %s has no %s output' % (bank.upper(), group))
    return found, problems


def output_margins(found):
    """Margins of every output group at the SRAM against its bank's forwarded clock, in ns."""
    period = SRAM
    half = period / 2
    rows = []
    for bank in 'ab':
        clock = [path for path in found if path[0] == bank and path[1] == 'clock'][0]
        for group in ('address', 'control', 'data', 'enable'):
            paths = [path for path in found if path[0] == bank and path[1] == group and path[4] is not None]
            held = sum(1 for path in found if path[0] == bank and path[1] == group and path[4] is None)
            if not paths:
                rows.append((bank, group, 0, held, '', None, None, {}))
                continue
            low = min(path[4] for path in paths)
            high = max(path[5] for path in paths)
            early = low - clock[5] - OUTPUT_SKEW - BOARD_MISMATCH
            late = high - clock[4] + OUTPUT_SKEW + BOARD_MISMATCH
            margins = {'setup': half - SETUP - late, 'hold': period - half - HOLD + early}
            if group == 'enable':
                margins['off'] = half + TCLZ - late
                margins['on'] = half + period - TCHZ + early
            kinds = '/'.join(sorted(set(path[3] for path in paths)))
            rows.append((bank, group, len(paths), held, kinds, low, high, margins))
    return clock, rows


def main():
    parser = argparse.ArgumentParser(description='SRAM read capture and output budget from routed delays')
    parser.add_argument('--sdf', required=True, help='SDF written by nextpnr after routing')
    parser.add_argument('--routed', required=True, help='JSON netlist written by nextpnr after routing')
    parser.add_argument('--run', required=True, help='name of the run, printed with the figures')
    arguments = parser.parse_args()

    try:
        print('sram_budget: reading %s and %s' % (arguments.sdf, arguments.routed))
        arcs, paths = read_sdf(arguments.sdf)
        design = Design(arguments.routed, arcs, paths)
        delays, control, failures = measure(design)
        found, problems = output_paths(design)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print('sram_budget: FAIL: %s' % error)
        return 1
    for problem in problems:
        print('sram_budget: FAIL: %s' % problem)
    failures += len(problems)
    if failures:
        print('sram_budget: FAIL, %d problems' % failures)
        return 1

    # eye at the pins and the part of it left at the capture
    period = SRAM
    eye = period - TCO + TDOH - 2 * BOARD_MISMATCH
    top_tap = (TAPS // TAP_STEP - 1) * TAP_STEP
    reach = top_tap * TAP
    gap = period / 2 - reach
    placement = TAP_STEP * TAP / 2 + max(gap, 0.0) / 2
    drift = DELAY_DRIFT * reach + CLOCK_DRIFT
    least = MIN_WINDOW * TAP_STEP * TAP / 2 - placement - drift

    print('sram_budget: run: %s' % arguments.run)
    print('sram_budget: eye at the pins %.3f ns, delay reach %.3f ns per edge, %.3f ns unreachable per half period'
          % (eye, reach, gap))
    print('sram_budget: %-6s %-24s %-14s %-14s %-12s' % ('Bank', 'Pad to I/O cell (ns)', 'Skew (ns)',
                                                        'Capture eye', 'Margin'))
    worst = None
    for bank in 'ab':
        skew = max(delays[bank]) - min(delays[bank])
        capture = eye - IDDR_WINDOW - CLOCK_SKEW - skew
        margin = capture / 2 - drift - placement
        worst = margin if worst is None else min(worst, margin)
        print('sram_budget: %-6s %.3f to %.3f %10s %.3f %12.3f %12.3f'
              % (bank.upper(), min(delays[bank]), max(delays[bank]), '', skew, capture, margin))
    print('sram_budget: delay control arcs at most %.3f ns (bank A) and %.3f ns (bank B)' % (control['a'],
                                                                                           control['b']))
    print('sram_budget: drift %.3f ns, centre placement error %.3f ns, smallest accepted window leaves %.3f ns'
          % (drift, placement, least))
    if worst < 0 or least < 0:
        print('sram_budget: FAIL, worst margin %.3f ns, smallest window margin %.3f ns' % (worst, least))
        return 1

    # outputs at the SRAM, against the forwarded clock of their bank
    print('sram_budget: outputs within %.1f ns of the forwarded clock before routing, setup %.1f, hold %.1f, '
          'tCLZ %.1f, tCHZ %.1f ns' % (OUTPUT_SKEW + BOARD_MISMATCH, SETUP, HOLD, TCLZ, TCHZ))
    print('sram_budget: %-6s %-9s %-5s %-5s %-19s %-18s %7s %7s %7s %7s' % ('Bank', 'Group', 'Pins', 'Held',
          'Source', 'Routed (ns)', 'Setup', 'Hold', 'Off', 'On'))
    short = []
    for bank, group, pins, held, kinds, low, high, margins in output_margins(found)[1]:
        if not pins:
            print('sram_budget: %-6s %-9s %5d %5d %-19s' % (bank.upper(), group, pins, held, 'constant'))
            continue
        columns = ['%7.3f' % margins[name] if name in margins else '%7s' % '' for name in ('setup', 'hold', 'off',
                                                                                         'on')]
        print('sram_budget: %-6s %-9s %5d %5d %-19s %.3f to %.3f     %s' % (bank.upper(), group, pins, held, kinds,
                                                                           low, high, ' '.join(columns)))
        short += ['bank %s %s %s %.3f ns' % (bank.upper(), group, name, value) for name, value in margins.items()
                  if value < 0]
    for bank in 'ab':
        clock = [path for path in found if path[0] == bank and path[1] == 'clock'][0]
        print('sram_budget: %-6s %-9s %5d %5d %-19s %.3f to %.3f' % (bank.upper(), 'clock', 1, 0, clock[3], clock[4],
                                                                    clock[5]))
    for text in short:
        print('sram_budget: FAIL: negative output margin, %s' % text)
    if short:
        print('sram_budget: FAIL, %d negative output margins' % len(short))
        return 1
    print('sram_budget: PASS, worst read capture margin %.2f ns each side, outputs within their budget' % worst)
    return 0


if __name__ == '__main__':
    sys.exit(main())
