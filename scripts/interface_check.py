#!/usr/bin/env python3
# Registered interfaces between the core units

import argparse
import collections
import re
import sys

from netlist_ports import load_top, top_instances

MODULES = ['aggregator_slice', 'lock_table', 'dispatch_arbiter', 'flow_steering', 'context_controller', 'ingress_link',
           'egress_link', 'host_port', 'clock_reset', 'time_base', 'config_copy']

# modules that serve one other unit as its register stage
COMPANIONS = {'config_copy'}

# flip-flops of the top level itself form one more unit
TOP_REGISTERS = 'top-level registers'

# flip-flops and their data and output pins, mapped and as Yosys's internal cells
FLIP_FLOPS = dict([('TRELLIS_FF', ('DI', 'Q'))] + [(kind, ('D', 'Q')) for kind in (
    '$dff', '$adff', '$sdff', '$dffe', '$adffe', '$sdffe', '$sdffce', '$aldff', '$aldffe', '$dffsr', '$dffsre')])

# clock inputs of flip-flops and I/O registers
CLOCK_PINS = {'CLK', 'C', 'SCLK', 'ECLK', 'CLKI', 'CLKFB'}

# Asynchronous reset pins. A reset net is not timed as data, but it must still leave a flip-flop.
RESET_PINS = {'$adff': {'ARST'}, '$adffe': {'ARST'}, '$dffsr': {'SET', 'CLR'}, '$dffsre': {'SET', 'CLR'},
              '$aldff': {'ALOAD', 'AD'}, '$aldffe': {'ALOAD', 'AD'}}


# Global buffers pass a reset on to the global network, and a flip-flop behind one still drives the reset.
GLOBAL_BUFFERS = {'DCCA': ('CLKI', 'CLKO')}


def is_reset_pin(cell, port):
    if cell['type'] == 'TRELLIS_FF':
        return port == 'LSR' and cell['parameters'].get('SRMODE') == 'ASYNC'
    return port in RESET_PINS.get(cell['type'], ())

def buffered_flop(cells, driver, name, port):
    """Whether the cell is a global buffer whose input comes straight from a flip-flop output."""
    ports = GLOBAL_BUFFERS.get(cells[name]['type'])
    if not ports or port != ports[1]:
        return False
    bits = [bit for bit in cells[name]['connections'].get(ports[0], []) if isinstance(bit, int)]
    if len(bits) != 1 or bits[0] not in driver:
        return False
    source, source_port = driver[bits[0]]
    return FLIP_FLOPS.get(cells[source]['type'], (None, None))[1] == source_port


# Output ports of the ECP5 cells, for a netlist written without port directions
OUTPUTS = {'LUT4': {'Z'}, 'TRELLIS_FF': {'Q'}, 'CCU2C': {'S0', 'S1', 'COUT'}, 'L6MUX21': {'Z'}, 'PFUMX': {'Z'},
           'TRELLIS_DPR16X4': {'DO'}, 'BB': {'O'}, 'OFS1P3BX': {'Q'},
           'DP16KD': set('DOA%d' % bit for bit in range(18)) | set('DOB%d' % bit for bit in range(18))}


def is_output(cell, port):
    directions = cell.get('port_directions')
    if directions and port in directions:
        return directions[port] == 'output'
    if cell['type'] not in OUTPUTS:
        raise SystemExit('interface_check: no port direction for %s of cell type %s' % (port, cell['type']))
    return port in OUTPUTS[cell['type']]


def net_names(module):
    """A readable name for every net bit, preferring public names."""
    names = {}
    for name, net in sorted(module['netnames'].items(), key=lambda item: (item[1].get('hide_name', 0), len(item[0]))):
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net['bits']) == 1 else '%s[%d]' % (name, index)
    return names


def main():
    parser = argparse.ArgumentParser(description='Check that every net between the core units of a structural '
                                     'netlist leaves a flip-flop and enters only flip-flops, and list the exceptions.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--modules', nargs='+', default=MODULES, help='modules whose instances are checked')
    parser.add_argument('--clock', default='core_clk', help='top-level net of the clock whose crossings are checked')
    parser.add_argument('--output', help='file to write the result to')
    args = parser.parse_args()

    top, module = load_top(args.netlist)
    cells = module['cells']
    instances = top_instances(cells)
    checked = dict((path, module in args.modules) for path, module in instances.items())
    missing = sorted(set(args.modules) - set(instances.values()))
    if missing:
        sys.exit('interface_check: no instance of %s in %s' % (', '.join(missing), args.netlist))
    if sum(checked.values()) < 2:
        sys.exit('interface_check: fewer than two instances of %s in %s' % (', '.join(args.modules), args.netlist))
    ordered = sorted(checked, key=len, reverse=True)
    checked[TOP_REGISTERS] = True
    print('interface_check: %d instances checked in %s' % (sum(checked.values()) - 1, args.netlist))

    # Yosys names a flattened private cell $flatten\\path.$name and escapes the levels below with a backslash.
    def owner(name):
        path = re.sub(r'^\$flatten\\', '', name).replace('\\', '')
        unit = next((other for other in ordered if path.startswith(other + '.')), None)
        if unit is None and cells[name]['type'] in FLIP_FLOPS:
            return TOP_REGISTERS
        return unit

    # Crossings that start in a flip-flop of another clock domain end in a synchronizer and are checked by the
    # clock crossing check instead.
    if args.clock not in module['netnames'] or len(module['netnames'][args.clock]['bits']) != 1:
        sys.exit('interface_check: no one-bit net %s in %s' % (args.clock, args.netlist))
    clock = module['netnames'][args.clock]['bits'][0]

    def other_domain(cell):
        if cell['type'] not in FLIP_FLOPS:
            return False
        return cell['connections'].get('CLK', cell['connections'].get('C', [clock])) != [clock]

    # drivers and loads of every net bit
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell['type'] == '$scopeinfo':
            continue
        for port, bits in cell['connections'].items():
            output = is_output(cell, port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if output:
                    driver[bit] = (name, port)
                else:
                    loads[bit].append((name, port))

    # A configuration copy is the input register stage of the one unit that it feeds, and it is placed in that
    # unit's region, so its cells count as that unit's.
    alias = {}
    for path, kind in instances.items():
        if kind not in COMPANIONS or not checked.get(path):
            continue
        fed = set()
        for name, cell in cells.items():
            if cell['type'] == '$scopeinfo' or owner(name) != path:
                continue
            for port, bits in cell['connections'].items():
                if is_output(cell, port):
                    for bit in bits:
                        if isinstance(bit, int):
                            fed.update(owner(sink) for sink, _ in loads[bit])
        fed -= {path, None, TOP_REGISTERS}
        if len(fed) == 1:
            alias[path] = fed.pop()
            print('interface_check: %s counts as part of %s' % (path, alias[path]))
    unit_of = owner

    def owner(name):
        unit = unit_of(name)
        return alias.get(unit, unit)

    # nets of the top-level ports, where a path leaves the chip
    pads = set(bit for port in module['ports'].values() for bit in port['bits'] if isinstance(bit, int))

    # follow every net that leaves a checked unit, through top-level logic, to the units it reaches
    names = net_names(module)
    exceptions = collections.defaultdict(set)
    crossings = 0
    resets = 0
    for bit, (source, source_port) in driver.items():
        source_unit = owner(source)
        if not source_unit or not checked[source_unit] or other_domain(cells[source]):
            continue
        pending = [(bit, ())]
        seen = set()
        while pending:
            net, through = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if through and net in pads:
                continue
            for sink, sink_port in loads[net]:
                sink_unit = owner(sink)
                if sink_unit == source_unit and not through:
                    continue
                if sink_unit is None:
                    if sink_port in CLOCK_PINS:
                        continue
                    outputs = [port for port in cells[sink]['connections'] if is_output(cells[sink], port)]
                    for port in outputs:
                        for next_bit in cells[sink]['connections'][port]:
                            if isinstance(next_bit, int):
                                pending.append((next_bit, through + (sink,)))
                    continue
                if not checked[sink_unit] or sink_port in CLOCK_PINS:
                    continue
                reset = is_reset_pin(cells[sink], sink_port)
                if reset:
                    resets += 1
                else:
                    crossings += 1
                label = re.sub(r'\[\d+\]$', '', names.get(bit, 'net %d' % bit))
                pair = '%s -> %s' % (source_unit, sink_unit)
                if FLIP_FLOPS.get(cells[source]['type'], (None, None))[1] != source_port and \
                        not (reset and buffered_flop(cells, driver, source, source_port)):
                    exceptions[pair].add('%s is driven by %s %s' % (label, cells[source]['type'], source_port))
                if through:
                    exceptions[pair].add('%s passes top-level logic (%s)' % (
                        label, re.sub(r'\[\d+\]$', '', names.get(net, 'net %d' % net))))
                if not reset and FLIP_FLOPS.get(cells[sink]['type'], (None, None))[0] != sink_port:
                    exceptions[pair].add('%s enters %s %s' % (label, cells[sink]['type'], sink_port))

    # report the exceptions by unit pair
    lines = ['Registered interfaces of %s, written by scripts/interface_check.py' % top, '',
             '%d net bits cross between %d instances of %s and the top-level registers, and %d more enter '
             'asynchronous resets.' % (crossings, sum(checked.values()) - 1, ', '.join(args.modules), resets)]
    if not crossings:
        lines.append('FAIL: no net crosses between the checked instances, so the check saw nothing')
    count = sum(len(items) for items in exceptions.values())
    lines.append('%d exceptions%s' % (count, ':' if count else '.'))
    for pair in sorted(exceptions):
        lines.append('  %s' % pair)
        lines.extend('    %s' % item for item in sorted(exceptions[pair]))
    text = '\n'.join(lines)
    print(text)
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text + '\n')
    if count or not crossings:
        sys.exit('interface_check: FAIL, %d exceptions' % count)
    print('interface_check: every crossing leaves a flip-flop and enters flip-flops only')


if __name__ == '__main__':
    main()
