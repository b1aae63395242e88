#!/usr/bin/env python3
# Synchronizer first stages of the synthesized netlist

import argparse
import collections
import sys

from crossing_check import describe_loads, first_stage_problems, register
from netlist_ports import load_top


def main():
    parser = argparse.ArgumentParser(description='Fail when the first stage of a synchronizer in the synthesized '
                                     'netlist drives anything but the data pin of its second stage')
    parser.add_argument('--netlist', required=True, help='flattened JSON netlist written by Yosys')
    arguments = parser.parse_args()

    print('sync_stages: reading %s' % arguments.netlist, flush=True)
    _, module = load_top(arguments.netlist)
    first, problems = first_stage_problems(module['cells'])

    # report each register once, with its bits that break the rule
    registers = collections.OrderedDict()
    for name in first:
        registers.setdefault(register(name), []).append(name)
    for name, bits in registers.items():
        bad = [bit for bit in bits if bit in problems]
        if bad:
            print('sync_stages:   FAIL %s: %d of %d bits drive more than the second stage, for example %s'
                  % (name, len(bad), len(bits), describe_loads(problems[bad[0]])))
        else:
            print('sync_stages:   ok   %s: %d bits' % (name, len(bits)))

    if not first:
        print('sync_stages: FAIL, no synchronizer first stage found')
        return 1
    failed = sum(1 for bits in registers.values() if any(bit in problems for bit in bits))
    if failed:
        print('sync_stages: FAIL, %d of %d first-stage registers (%d of %d bits) drive more than their second stage'
              % (failed, len(registers), len(problems), len(first)))
        return 1
    print('sync_stages: PASS, %d first-stage registers (%d bits) each drive only their second stage'
          % (len(registers), len(first)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
