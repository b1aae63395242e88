#!/usr/bin/env python3
# SRAM read capture budget

import argparse
import sys

from crossing_check import CheckError, Design, SRAM, read_sdf, sram_capture_cells

# assumed datasheet and board figures, in ns
TCO = 3.4
TDOH = 1.3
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
    for (_, (sink, pin)), delay in design.arcs.items():
        if sink.startswith('sram_') and sink.endswith('$IOL') and pin in ('MOVE', 'LOADN'):
            bank = sink[len('sram_')]
            control[bank] = max(control[bank], delay)
    for bank in 'ab':
        if control[bank] == 0.0:
            print('sram_budget: FAIL: no routed delay control arc in bank %s' % bank.upper())
            failures += 1
    return delays, control, failures


def main():
    parser = argparse.ArgumentParser(description='SRAM read capture budget from routed delays')
    parser.add_argument('--sdf', required=True, help='SDF written by nextpnr after routing')
    parser.add_argument('--routed', required=True, help='JSON netlist written by nextpnr after routing')
    parser.add_argument('--run', required=True, help='name of the run, printed with the figures')
    arguments = parser.parse_args()

    try:
        print('sram_budget: reading %s and %s' % (arguments.sdf, arguments.routed))
        arcs, paths = read_sdf(arguments.sdf)
        design = Design(arguments.routed, arcs, paths)
        delays, control, failures = measure(design)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print('sram_budget: FAIL: %s' % error)
        return 1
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
    print('sram_budget: PASS, worst read capture margin %.2f ns each side' % worst)
    return 0


if __name__ == '__main__':
    sys.exit(main())
