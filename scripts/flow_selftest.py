#!/usr/bin/env python3
# Checks of the flow scripts

import copy
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, 'build', 'flow-test')
CLOCKS = os.path.join(ROOT, 'flow', 'clocks.csv')
results = []


def script(name):
    return [sys.executable, os.path.join(ROOT, 'scripts', name)]


def expect(label, command, should_pass, output=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    passed = (result.returncode == 0) == should_pass and (output is None or bool(re.search(output, result.stdout)))
    results.append(passed)
    print('flow-test: %-58s %s' % (label, 'ok' if passed else 'WRONG'))
    if not passed:
        print(result.stdout[-2000:] + result.stderr[-2000:])


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, 'w') as handle:
        handle.write(text)


# port check cases
PORTS = {'modules': {'event_aggregator': {
    'attributes': {'top': '00000000000000000000000000000001'},
    'ports': {'ref_clk': {'direction': 'input', 'bits': [2]},
              'rx_clk': {'direction': 'input', 'bits': [3, 4]},
              'tx_d0': {'direction': 'output', 'bits': [5, 6]},
              'sram_a_dq': {'direction': 'inout', 'bits': [7, 8, 9]},
              'host_irq_n': {'direction': 'output', 'bits': [10]}},
    'cells': {}, 'netnames': {}}}}

LPF = '''# reference clock
LOCATE COMP "ref_clk" SITE "W2";
IOBUF PORT "ref_clk" IO_TYPE=LVDS;
FREQUENCY PORT "ref_clk" 100 MHZ;
LOCATE COMP "rx_clk[0]" SITE "H3";
LOCATE COMP "rx_clk[1]" SITE "H2";
IOBUF PORT "rx_clk[0]" IO_TYPE=LVDS;
IOBUF PORT "rx_clk[1]" IO_TYPE=LVDS;
FREQUENCY PORT "rx_clk[0]" 250 MHZ;
FREQUENCY PORT "rx_clk[1]" 250 MHZ;
LOCATE COMP "tx_d0[0]" SITE "P4";
LOCATE COMP "tx_d0[1]" SITE "P6";
IOBUF PORT "tx_d0[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_d0[1]" IO_TYPE=LVDS;
LOCATE COMP "sram_a_dq[0]" SITE "A10";
LOCATE COMP "sram_a_dq[1]" SITE "A11";
LOCATE COMP "sram_a_dq[2]" SITE "A12";
IOBUF PORT "sram_a_dq[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sram_a_dq[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sram_a_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "host_irq_n" SITE "AA22";
IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
'''


def port_cases():
    netlist = os.path.join(WORK, 'ports.json')
    write(netlist, json.dumps(PORTS))
    cases = [
        ('port check passes a complete LPF', LPF, True),
        ('port check fails on a missing LOCATE', LPF.replace('LOCATE COMP "tx_d0[1]" SITE "P6";\n', ''), False),
        ('port check fails on a missing IO_TYPE', LPF.replace('IOBUF PORT "tx_d0[1]" IO_TYPE=LVDS;\n', ''), False),
        ('port check fails on a site given twice', LPF.replace('SITE "A11"', 'SITE "A10"'), False),
        ('port check fails on a port the design lacks', LPF + 'LOCATE COMP "spare" SITE "B1";\n', False),
        ('port check fails on a changed clock FREQUENCY', LPF.replace('"rx_clk[1]" 250 MHZ', '"rx_clk[1]" 200 MHZ'),
         False),
        ('port check fails on a missing clock FREQUENCY', LPF.replace('FREQUENCY PORT "ref_clk" 100 MHZ;\n', ''),
         False),
        ('port check fails on a statement it does not know', LPF + 'LOCATE COMP "ref_clk" NEAR "W3";\n', False),
    ]
    for number, (label, text, should_pass) in enumerate(cases):
        lpf = os.path.join(WORK, 'ports_%d.lpf' % number)
        write(lpf, text)
        expect(label, script('port_check.py') + ['--netlist', netlist, '--lpf', lpf, '--clocks', CLOCKS],
               should_pass)


# timing summary cases
def passing_report():
    fmax = {'$glbnet$core_clk': (101.52, 93.755859375)}
    for index in range(8):
        fmax['$glbnet$rx_clk[%d]$TRELLIS_IO_IN' % index] = (261.0 + index, 250.0)
    fmax['$glbnet$tx_clk_left'] = (180.3, 125.0)
    fmax['$glbnet$tx_clk_right'] = (176.9, 125.0)
    fmax['$glbnet$sram_a_clk$TRELLIS_IO_OUT'] = (190.4, 150.014999389648)
    step = {'delay': 0.61, 'type': 'routing', 'net': 'n', 'from': {'cell': 'a', 'loc': [2, 70], 'port': 'Q'},
            'to': {'cell': 'b', 'loc': [3, 70], 'port': 'M'}}
    return {
        'fmax': dict((name, {'achieved': pair[0], 'constraint': pair[1]}) for name, pair in fmax.items()),
        'critical_paths': [{'from': 'posedge $glbnet$rx_clk[0]$TRELLIS_IO_IN', 'to': 'posedge $glbnet$core_clk',
                            'path': [step]}],
        'utilization': {'TRELLIS_COMB': {'available': 83640, 'used': 50112},
                        'TRELLIS_FF': {'available': 83640, 'used': 41230},
                        'DP16KD': {'available': 208, 'used': 188},
                        'TRELLIS_IO': {'available': 365, 'used': 219},
                        'DCCA': {'available': 56, 'used': 14}},
    }


def log_for(report):
    lines = ["Info: Max frequency for clock '%s': %.2f MHz (%s at %.2f MHz)"
             % (name, entry['achieved'], 'PASS' if entry['achieved'] >= entry['constraint'] else 'FAIL',
                entry['constraint']) for name, entry in report.get('fmax', {}).items()]
    return '\n'.join(lines + ['', '0 warnings, 0 errors', 'Info: Program finished normally.']) + '\n'


def write_run(name, report, log=None, status='0'):
    directory = os.path.join(WORK, name)
    write(os.path.join(directory, 'report.json'), json.dumps(report))
    write(os.path.join(directory, 'nextpnr.log'), log if log is not None else log_for(report))
    write(os.path.join(directory, 'nextpnr.rc'), status + '\n')
    return directory


def timing_cases():
    good = passing_report()
    summary = script('timing_summary.py') + ['--clocks', CLOCKS]
    passing = write_run('run_pass', good)
    expect('timing summary passes a run that meets every clock', summary + [passing], True)

    missed = copy.deepcopy(good)
    missed['fmax']['$glbnet$core_clk']['achieved'] = 90.1
    expect('timing summary fails on a missed clock', summary + [write_run('run_missed', missed)], False)

    loose = copy.deepcopy(good)
    loose['fmax']['$glbnet$rx_clk[3]$TRELLIS_IO_IN'] = {'achieved': 210.0, 'constraint': 200.0}
    expect('timing summary fails on a clock constrained below target', summary + [write_run('run_loose', loose)],
           False)

    no_section = copy.deepcopy(good)
    del no_section['utilization']
    expect('timing summary fails on a missing report section', summary + [write_run('run_section', no_section)],
           False)

    stranger = copy.deepcopy(good)
    stranger['fmax']['$glbnet$spare_clock'] = {'achieved': 300.0, 'constraint': 12.0}
    expect('timing summary fails on a clock outside the clock table',
           summary + [write_run('run_stranger', stranger)], False)

    no_tx = copy.deepcopy(good)
    del no_tx['fmax']['$glbnet$tx_clk_left'], no_tx['fmax']['$glbnet$tx_clk_right']
    expect('timing summary fails on a required domain missing', summary + [write_run('run_no_tx', no_tx)], False)

    hold_log = log_for(good) + 'Warning: 3 Hold/min time violations (showing 10 worst paths):\n'
    expect('timing summary fails on hold violations', summary + [write_run('run_hold', good, log=hold_log)], False)

    broken_log = log_for(good) + "Info: Max frequency for clock 'core_clk': fast\n"
    expect('timing summary fails on a log line it cannot parse',
           summary + [write_run('run_broken', good, log=broken_log)], False)

    expect('timing summary fails on a nonzero nextpnr status',
           summary + [write_run('run_status', good, status='1')], False)
    expect('timing summary fails on a missing run', summary + [os.path.join(WORK, 'run_absent')], False)

    failing = write_run('run_failing', missed)
    expect('seeds pass with the committed seed and one other passing',
           summary + ['--committed', passing, failing, passing], True)
    expect('seeds fail when the committed seed fails', summary + ['--committed', failing, passing, passing], False)
    expect('seeds fail when every other seed fails', summary + ['--committed', passing, failing, failing], False)


# content stamp cases
def stamp_cases():
    source = os.path.join(WORK, 'stamp_input.txt')
    stamp = os.path.join(WORK, 'stamp.sha256')
    write(source, 'first\n')
    if os.path.exists(stamp):
        os.remove(stamp)
    command = script('content_stamp.py') + [stamp, source]
    expect('content stamp is written for new inputs', command, True)
    before = os.stat(stamp).st_mtime_ns
    time.sleep(0.05)
    os.utime(source)
    subprocess.run(command, cwd=ROOT, capture_output=True)
    unchanged = os.stat(stamp).st_mtime_ns == before
    results.append(unchanged)
    print('flow-test: %-58s %s' % ('content stamp is kept when only a date changes', 'ok' if unchanged else 'WRONG'))
    write(source, 'second\n')
    subprocess.run(command, cwd=ROOT, capture_output=True)
    changed = os.stat(stamp).st_mtime_ns != before
    results.append(changed)
    print('flow-test: %-58s %s' % ('content stamp changes with the content', 'ok' if changed else 'WRONG'))
    expect('content stamp fails on a missing input', script('content_stamp.py') + [stamp, source + '.absent'], False)


# synthesis check cases
def synth_cases():
    netlist = {'modules': {'event_aggregator': {
        'attributes': {'top': '00000000000000000000000000000001'},
        'ports': {'clock': {'direction': 'input', 'bits': [2]}, 'data': {'direction': 'output', 'bits': [3]}},
        'cells': {'register': {'type': 'TRELLIS_FF', 'parameters': {}, 'attributes': {},
                               'connections': {'CLK': [2], 'DI': [4], 'Q': [3]}},
                  'inverter': {'type': 'LUT4', 'parameters': {}, 'attributes': {},
                               'connections': {'A': [3], 'Z': [4]}}},
        'netnames': {}}}}
    good = os.path.join(WORK, 'synth_good.json')
    write(good, json.dumps(netlist))
    log = os.path.join(WORK, 'synth_good.log')
    write(log, 'End of script.\n')
    report = os.path.join(WORK, 'synth_report.txt')
    check = script('synth_check.py')
    expect('synthesis check passes mapped cells', check + ['--netlist', good, '--log', log, '--report', report], True)
    unmapped = copy.deepcopy(netlist)
    unmapped['modules']['event_aggregator']['cells']['register']['type'] = '$_DFF_P_'
    bad = os.path.join(WORK, 'synth_unmapped.json')
    write(bad, json.dumps(unmapped))
    expect('synthesis check fails on an unmapped cell', check + ['--netlist', bad, '--log', log, '--report', report],
           False)
    oversized = copy.deepcopy(netlist)
    for index in range(209):
        oversized['modules']['event_aggregator']['cells']['memory%d' % index] = {
            'type': 'DP16KD', 'parameters': {}, 'attributes': {}, 'connections': {}}
    big = os.path.join(WORK, 'synth_oversized.json')
    write(big, json.dumps(oversized))
    expect('synthesis check fails on more block RAM than the device has',
           check + ['--netlist', big, '--log', log, '--report', report], False)
    error_log = os.path.join(WORK, 'synth_error.log')
    write(error_log, 'ERROR: Module `spare\' is not part of the design.\n')
    expect('synthesis check fails on an error in the log',
           check + ['--netlist', good, '--log', error_log, '--report', report], False)


# registered interface cases
def interface_netlist(crossing):
    """Two slices and a lock table, with one net from a slice register into the lock table."""
    cells = {}
    for path, module in (('aggregator[0].unit', 'aggregator_slice'), ('aggregator[1].unit', 'aggregator_slice'),
                         ('locks', 'lock_table')):
        cells[path] = {'type': '$scopeinfo', 'parameters': {'TYPE': 'module'},
                       'attributes': {'module': module}, 'connections': {}}
    ff = {'CLK': 'input', 'DI': 'input', 'Q': 'output'}
    lut = {'A': 'input', 'Z': 'output'}
    cells['aggregator[0].unit.seal_valid_reg'] = {'type': 'TRELLIS_FF', 'parameters': {}, 'attributes': {},
                                                  'port_directions': ff,
                                                  'connections': {'CLK': [2], 'DI': [3], 'Q': [4]}}
    cells['aggregator[0].unit.seal_next'] = {'type': 'LUT4', 'parameters': {}, 'attributes': {},
                                             'port_directions': lut, 'connections': {'A': [4], 'Z': [3]}}
    captured = 4
    if crossing == 'unit':
        cells['aggregator[0].unit.seal_out'] = {'type': 'LUT4', 'parameters': {}, 'attributes': {},
                                                'port_directions': lut, 'connections': {'A': [4], 'Z': [5]}}
        captured = 5
    elif crossing == 'top':
        cells['seal_glue'] = {'type': 'LUT4', 'parameters': {}, 'attributes': {}, 'port_directions': lut,
                              'connections': {'A': [4], 'Z': [5]}}
        captured = 5
    cells['locks.seal_valid_in'] = {'type': 'TRELLIS_FF', 'parameters': {}, 'attributes': {},
                                    'port_directions': ff,
                                    'connections': {'CLK': [2], 'DI': [captured], 'Q': [6]}}
    if crossing == 'enable':
        cells['locks.seal_valid_in']['port_directions'] = dict(ff, CE='input')
        cells['locks.seal_valid_in']['connections'] = {'CLK': [2], 'DI': [6], 'CE': [4], 'Q': [6]}
    elif crossing == 'reset':
        cells['locks.seal_valid_in']['parameters'] = {'SRMODE': 'ASYNC'}
        cells['locks.seal_valid_in']['port_directions'] = dict(ff, LSR='input')
        cells['locks.seal_valid_in']['connections'] = {'CLK': [2], 'DI': [4], 'LSR': [4], 'Q': [6]}
    elif crossing in ('buffered reset', 'buffered logic'):
        # the slice register, or a LUT after it, drives a lock table reset through a global buffer
        source = 4 if crossing == 'buffered reset' else 3
        cells['aggregator[0].unit.reset_buffer'] = {'type': 'DCCA', 'parameters': {}, 'attributes': {},
                                                    'port_directions': {'CLKI': 'input', 'CE': 'input',
                                                                        'CLKO': 'output'},
                                                    'connections': {'CLKI': [source], 'CE': ['1'], 'CLKO': [9]}}
        cells['locks.seal_valid_in']['parameters'] = {'SRMODE': 'ASYNC'}
        cells['locks.seal_valid_in']['port_directions'] = dict(ff, LSR='input')
        cells['locks.seal_valid_in']['connections'] = {'CLK': [2], 'DI': [4], 'LSR': [9], 'Q': [6]}
    elif crossing in ('companion', 'companion of two'):
        # a configuration copy between the slice register and the lock table, whose output enters logic
        cells['aggregator[0].settings'] = {'type': '$scopeinfo', 'parameters': {'TYPE': 'module'},
                                           'attributes': {'module': 'config_copy'}, 'connections': {}}
        cells['aggregator[0].settings.copy'] = {'type': 'TRELLIS_FF', 'parameters': {}, 'attributes': {},
                                                'port_directions': ff,
                                                'connections': {'CLK': [2], 'DI': [4], 'Q': [10]}}
        cells['locks.cap_compare'] = {'type': 'LUT4', 'parameters': {}, 'attributes': {}, 'port_directions': lut,
                                      'connections': {'A': [10], 'Z': [11]}}
        if crossing == 'companion of two':
            cells['aggregator[1].unit.cap_compare'] = {'type': 'LUT4', 'parameters': {}, 'attributes': {},
                                                       'port_directions': lut, 'connections': {'A': [10], 'Z': [12]}}
    elif crossing in ('time base', 'time base logic'):
        # a top-level register between the slice and the lock table
        cells['tick_copy'] = {'type': 'TRELLIS_FF', 'parameters': {}, 'attributes': {}, 'port_directions': ff,
                              'connections': {'CLK': [2], 'DI': [4], 'Q': [7]}}
        cells['locks.seal_valid_in']['connections']['DI'] = [7]
        if crossing == 'time base logic':
            cells['locks.tick_compare'] = {'type': 'LUT4', 'parameters': {}, 'attributes': {},
                                           'port_directions': lut, 'connections': {'A': [7], 'Z': [8]}}
    netnames = {'clk': {'bits': [2]}, 'lock_seal_valid': {'bits': [4]}, 'seal_glue_out': {'bits': [5]},
                'now_tick': {'bits': [7]}}
    return {'modules': {'event_aggregator': {'attributes': {'top': '00000000000000000000000000000001'},
                                             'ports': {'clk': {'direction': 'input', 'bits': [2]}},
                                             'cells': cells, 'netnames': netnames}}}


def structural_netlist():
    """A slice register that reaches the lock table through an AND gate, named as Yosys's flatten names them."""
    netlist = interface_netlist('none')
    module = netlist['modules']['event_aggregator']
    cells = module['cells']
    register = {'CLK': 'input', 'ARST': 'input', 'D': 'input', 'Q': 'output'}
    gate = {'A': 'input', 'B': 'input', 'Y': 'output'}
    for name in [name for name in cells if cells[name]['type'] != '$scopeinfo']:
        del cells[name]
    cells['$flatten\\aggregator[0].unit.$procdff$1'] = {
        'type': '$adff', 'parameters': {}, 'attributes': {}, 'port_directions': register,
        'connections': {'CLK': [2], 'ARST': [7], 'D': [3], 'Q': [4]}}
    cells['$flatten\\aggregator[0].unit.\\stage.$and$1'] = {
        'type': '$logic_and', 'parameters': {}, 'attributes': {}, 'port_directions': gate,
        'connections': {'A': [4], 'B': [8], 'Y': [5]}}
    cells['$flatten\\locks.$procdff$2'] = {
        'type': '$adff', 'parameters': {}, 'attributes': {}, 'port_directions': register,
        'connections': {'CLK': [2], 'ARST': [7], 'D': [5], 'Q': [6]}}
    return netlist


def interface_cases():
    check = script('interface_check.py')
    modules = ['--clock', 'clk', '--modules', 'aggregator_slice', 'lock_table']
    netlist = os.path.join(WORK, 'interfaces_structural.json')
    write(netlist, json.dumps(structural_netlist()))
    expect('interface check fails on logic in a flattened unit', check + ['--netlist', netlist] + modules, False)
    for crossing, label, should_pass in (
            ('none', 'interface check passes a register-to-register crossing', True),
            ('unit', 'interface check fails on logic after the sending register', False),
            ('top', 'interface check fails on logic in the top level', False),
            ('enable', 'interface check fails on a crossing into an enable', False),
            ('reset', 'interface check passes a register into an async reset', True),
            ('buffered reset', 'interface check passes a register through a global buffer', True),
            ('buffered logic', 'interface check fails on logic through a global buffer', False),
            ('companion', 'interface check counts a copy as part of the unit it feeds', True),
            ('companion of two', 'interface check fails on a copy that feeds two units', False),
            ('time base', 'interface check passes a top-level register stage', True),
            ('time base logic', 'interface check fails on a top-level register into logic', False)):
        netlist = os.path.join(WORK, 'interfaces_%s.json' % crossing.replace(' ', '_'))
        write(netlist, json.dumps(interface_netlist(crossing)))
        companion = ['config_copy'] if crossing.startswith('companion') else []
        expect(label, check + ['--netlist', netlist] + modules + companion, should_pass)
    netlist = os.path.join(WORK, 'interfaces_none.json')
    expect('interface check fails when a core unit is missing', check + ['--netlist', netlist, '--clock', 'clk'],
           False)
    expect('interface check fails without its clock net', check + ['--netlist', netlist] + modules[2:], False)


# seal-and-dispatch loop cases
def loop_sdf(units):
    """An SDF with one register-to-register path on the core clock into each of the given units."""
    cells = ['  (CELL\n    (CELLTYPE "DCCA")\n    (INSTANCE $gbuf$core_clk)\n  )']
    arcs = []
    for index, unit in enumerate(units):
        source, logic, sink = 'locks.source_%d' % index, '%s.logic_%d' % (unit, index), '%s.sink_%d' % (unit, index)
        for register in (source, sink):
            cells.append('  (CELL\n    (CELLTYPE "TRELLIS_FF")\n    (INSTANCE %s)\n    (DELAY\n      (ABSOLUTE\n'
                         '        (IOPATH CLK Q (430:477:525) (430:477:525))\n      )\n    )\n    (TIMINGCHECK\n'
                         '      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (267:285:303))\n    )\n  )'
                         % register.replace('[', '\\[').replace(']', '\\]'))
            arcs.append('(INTERCONNECT $gbuf$core_clk/CLKO %s/CLK (0:0:0) (0:0:0))' % register)
        cells.append('  (CELL\n    (CELLTYPE "TRELLIS_COMB")\n    (INSTANCE %s)\n    (DELAY\n      (ABSOLUTE\n'
                     '        (IOPATH A F (200:218:236) (200:218:236))\n      )\n    )\n  )'
                     % logic.replace('[', '\\[').replace(']', '\\]'))
        arcs.append('(INTERCONNECT %s/Q %s/A (500:600:700) (500:600:700))' % (source, logic))
        arcs.append('(INTERCONNECT %s/F %s/DI (100:120:140) (100:120:140))' % (logic, sink))
    escaped = [arc.replace('[', '\\[').replace(']', '\\]') for arc in arcs]
    top = ('  (CELL\n    (CELLTYPE "top")\n    (INSTANCE )\n    (DELAY\n      (ABSOLUTE\n' +
           ''.join('        %s\n' % arc for arc in escaped) + '      )\n    )\n  )')
    return ('(DELAYFILE\n  (SDFVERSION "3.0")\n  (DIVIDER /)\n  (TIMESCALE 1ps)\n' + top + '\n' +
            '\n'.join(cells) + '\n)\n')


def loop_cases():
    good = os.path.join(WORK, 'loop_good.sdf')
    write(good, loop_sdf(['aggregator[2].unit', 'locks', 'dispatch']))
    command = script('loop_paths.py') + ['--clocks', CLOCKS]
    expect('loop paths are found in every unit of the loop', command + [good], True)
    missing = os.path.join(WORK, 'loop_missing.sdf')
    write(missing, loop_sdf(['aggregator[2].unit', 'locks']))
    expect('loop paths fail when the arbiter has no path', command + [missing], False)


# SRAM budget cases
def sram_design(enable_route=None):
    """Routed netlist and SDF of both SRAM banks with every output in its I/O cell, or with the data enables of
    bank A from one fabric flip-flop, enable_route ns of routing after its 0.5 ns clock to output."""
    cells = {'clocks.sram_pll': {'type': 'EHXPLLL', 'port_directions': {'CLKOP': 'output'},
                                 'connections': {'CLKOP': [2]}}}
    ports = {}
    arcs = []
    paths = []
    bits = iter(range(10, 100000))

    def pad(name, port, bit, pins):
        connections = {'B': [bit], 'I': [], 'T': [], 'O': [], 'IOLDO': [], 'IOLTO': []}
        logic = {'CLK': [2], 'IOLDO': [], 'IOLTO': [], 'PADDI': [], 'MOVE': [], 'LOADN': []}
        for pin in pins:
            net = next(bits)
            connections[pin] = logic[pin] = [net]
            arcs.append(('%s$IOL/%s' % (name, pin), '%s/%s' % (name, pin), 50 if pin == 'IOLTO' else 100))
        cells[name] = {'type': 'TRELLIS_IO', 'connections': connections,
                       'port_directions': {'B': 'inout', 'I': 'input', 'T': 'input', 'O': 'output',
                                           'IOLDO': 'input', 'IOLTO': 'input'}}
        cells[name + '$IOL'] = {'type': 'IOLOGIC', 'parameters': {'MODE': 'IDDRX1_ODDRX1'}, 'connections': logic,
                                'port_directions': {'CLK': 'input', 'IOLDO': 'output', 'IOLTO': 'output',
                                                    'PADDI': 'input', 'MOVE': 'input', 'LOADN': 'input'}}

    for bank in 'ab':
        for name, width in (('clk', 1), ('addr', 19), ('ce_n', 1), ('we_n', 1), ('oe_n', 1), ('adv_n', 1),
                            ('cen_n', 1)):
            port = 'sram_%s_%s' % (bank, name)
            ports[port] = {'direction': 'output', 'bits': [next(bits) for _ in range(width)]}
            for index, bit in enumerate(ports[port]['bits']):
                pad('%s%s$tr_io' % (port, '[%d]' % index if width > 1 else ''), port, bit, ['IOLDO'])
        port = 'sram_%s_dq' % bank
        ports[port] = {'direction': 'inout', 'bits': [next(bits) for _ in range(36)]}
        fabric = enable_route is not None and bank == 'a'
        for lane, bit in enumerate(ports[port]['bits']):
            name = 'context_%s.phy.dq_cell[%d].pad' % (bank, lane)
            pad(name, port, bit, ['IOLDO'] if fabric else ['IOLDO', 'IOLTO'])
            arcs.append(('%s/O' % name, '%s$IOL/PADDI' % name, 50))
            arcs.append(('context_%s.phy.move_chain/Q' % bank, '%s$IOL/MOVE' % name, 1200))
            if fabric:
                cells[name]['connections']['T'] = [5]
                arcs.append(('context_a.phy.dq_drive/Q', '%s/T' % name, int(enable_route * 1000)))
        if fabric:
            cells['context_a.phy.dq_drive'] = {'type': 'TRELLIS_FF', 'connections': {'CLK': [2], 'Q': [5]},
                                               'port_directions': {'CLK': 'input', 'Q': 'output'}}
            paths.append(('context_a.phy.dq_drive', 'CLK', 'Q', 500))
    netlist = {'modules': {'top': {'ports': ports, 'cells': cells}}}

    def escape(text):
        return re.sub(r'([\[\]$])', r'\\\1', text)

    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DIVIDER /)', '  (TIMESCALE 1ps)', '  (CELL',
             '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    lines += ['        (INTERCONNECT %s %s (%d:%d:%d) (%d:%d:%d))' % ((escape(source), escape(sink)) + (delay,) * 6)
              for source, sink, delay in arcs]
    lines += ['      )', '    )', '  )']
    for instance, start, end, delay in paths:
        lines += ['  (CELL', '    (CELLTYPE "TRELLIS_FF")', '    (INSTANCE %s)' % escape(instance), '    (DELAY',
                  '      (ABSOLUTE', '        (IOPATH %s %s (%d:%d:%d) (%d:%d:%d))' % ((start, end) + (delay,) * 6),
                  '      )', '    )', '  )']
    return json.dumps(netlist), '\n'.join(lines + [')']) + '\n'


def sram_cases():
    command = script('sram_budget.py') + ['--run', 'selftest']
    for label, route, passes, output in [
            ('SRAM budget passes every output in its I/O cell', None, True, 'enable +36 +0 I/O cell'),
            ('SRAM budget fails an enable 5.4 ns from its clock', 4.9, False, 'bank A enable setup -3.867 ns'),
            ('SRAM budget passes an enable 1.5 ns from its clock', 1.0, True, 'enable +36 +0 fabric'),
            ('SRAM budget fails an enable 1.6 ns from its clock', 1.1, False, 'bank A enable setup -0.067 ns')]:
        netlist, sdf = sram_design(route)
        tag = 'fabric' if route else 'cells'
        write(os.path.join(WORK, 'sram_%s.json' % tag), netlist)
        write(os.path.join(WORK, 'sram_%s.sdf' % tag), sdf)
        expect(label, command + ['--routed', os.path.join(WORK, 'sram_%s.json' % tag),
                                 '--sdf', os.path.join(WORK, 'sram_%s.sdf' % tag)], passes, output)
    netlist, sdf = sram_design()
    netlist = json.loads(netlist)
    netlist['modules']['top']['cells']['sram_b_we_n$tr_io']['connections']['B'] = []
    netlist = json.dumps(netlist)
    write(os.path.join(WORK, 'sram_no_pad.json'), netlist)
    write(os.path.join(WORK, 'sram_no_pad.sdf'), sdf)
    expect('SRAM budget fails on a control pin without its pad', command + [
        '--routed', os.path.join(WORK, 'sram_no_pad.json'), '--sdf', os.path.join(WORK, 'sram_no_pad.sdf')], False,
        'FAIL: sram_b_we_n has no pad')


# unit table and floorplan cases
def unit_cases():
    netlist = interface_netlist('none')
    module = netlist['modules']['event_aggregator']
    for index in range(7):
        module['cells']['aggregator[1].unit.lut%d' % index] = {'type': 'LUT4', 'parameters': {}, 'attributes': {},
                                                               'connections': {'A': [4], 'Z': [10 + index]}}
    path = os.path.join(WORK, 'units.json')
    write(path, json.dumps(netlist))
    estimates = os.path.join(WORK, 'estimates.csv')
    write(estimates, 'module,logic_cells,dp16kd\naggregator_slice,4,0\nlock_table,10,0\n')
    table = os.path.join(WORK, 'units.txt')
    expect('unit table is written for a netlist with scope records',
           script('unit_table.py') + ['--netlist', path, '--estimates', estimates, '--output', table], True)
    with open(table) as handle:
        text = handle.read()
    flagged = re.search(r'^aggregator\[1\]\.unit .* OVER$', text, flags=re.M) is not None and \
        re.search(r'^aggregator\[0\]\.unit .* OVER$', text, flags=re.M) is None
    results.append(flagged)
    print('flow-test: %-58s %s' % ('unit table flags only the unit above its estimate', 'ok' if flagged else 'WRONG'))
    write(estimates, 'module,logic_cells,dp16kd\nhost_port,10,0\n')
    expect('unit table fails on an estimate of a missing unit',
           script('unit_table.py') + ['--netlist', path, '--estimates', estimates, '--output', table], False)

    grid = dict(('%d,%d' % (x, y), {'TRELLIS_COMB': 8, 'TRELLIS_FF': 8, 'TRELLIS_RAMW': 1})
                for x in range(2, 12) for y in range(2, 12))
    grid_path = os.path.join(WORK, 'grid.json')
    write(grid_path, json.dumps(grid))
    header = 'region,kind,instances,x0,y0,x1,y1,planned\n'
    regions = os.path.join(WORK, 'regions.csv')
    command = script('floorplan_regions.py') + ['--grid', grid_path, '--regions', regions]
    slice_region = header + 'slice_0,logic,aggregator[0].unit,2,2,6,11,250\n'
    logic_cases = [
        ('floorplan passes regions that hold their planned cells', 'locks,logic,locks,7,2,11,11,250', True),
        ('floorplan fails on overlapping regions that are too full', 'locks,logic,locks,2,2,6,11,250', False),
        ('floorplan fails on a region outside the device', 'locks,logic,locks,40,40,50,50,10', False),
    ]
    for label, rows, passes in logic_cases:
        write(regions, slice_region + rows + '\n')
        expect(label, command, passes)

    # add four block RAM sites in row 6
    for x in (3, 5, 7, 9):
        grid['%d,6' % x]['DP16KD'] = 1
    write(grid_path, json.dumps(grid))
    pin_cases = [
        ('floorplan passes pin rows on their own block RAM sites',
         'slice_0_upper,pin,aggregator[0].unit,2,6,5,6,2\nlocks,pin,locks,7,6,9,6,2', True),
        ('floorplan fails on a block RAM site in two pin groups',
         'slice_0_upper,pin,aggregator[0].unit,2,6,7,6,2\nlocks,pin,locks,7,6,9,6,2', False),
        ('floorplan fails on a pin row without a block RAM site', 'slice_0_upper,pin,aggregator[0].unit,2,2,11,4,2',
         False),
    ]
    for label, rows, passes in pin_cases:
        write(regions, slice_region + rows + '\n')
        expect(label, command, passes)


# placement path cases
def placement_cases():
    def flop(name, d, q):
        return {'type': 'TRELLIS_FF', 'parameters': {}, 'attributes': {},
                'port_directions': {'CLK': 'input', 'DI': 'input', 'Q': 'output'},
                'connections': {'CLK': [2], 'DI': [d], 'Q': [q]}}
    lut = {'type': 'LUT4', 'parameters': {}, 'attributes': {},
           'port_directions': {'A': 'input', 'Z': 'output'}, 'connections': {'A': [3], 'Z': [4]}}
    cells = {'aggregator[0].unit.first': flop('a', 5, 3), 'aggregator[0].unit.lut': lut,
             'locks.last': flop('b', 4, 5)}
    netlist = {'modules': {'event_aggregator': {'attributes': {'top': 1}, 'cells': cells,
                                                'netnames': {'core_clk': {'bits': [2]}}}}}
    path = os.path.join(WORK, 'paths.json')
    write(path, json.dumps(netlist))
    placed = {'aggregator[0].unit.first': 'X2/Y2/SLICEA', 'aggregator[0].unit.lut': 'X60/Y2/SLICEA',
              'locks.last': 'X120/Y90/SLICEB'}
    placement = os.path.join(WORK, 'placed.json')
    write(placement, json.dumps({'modules': {'placed': {'cells': dict(
        (name, {'attributes': {'NEXTPNR_BEL': bel}}) for name, bel in placed.items())}}}))
    report = os.path.join(WORK, 'paths.txt')
    command = script('placement_paths.py') + ['--netlist', path, '--placement', placement, '--period', '10.67',
                                               '--output', report]
    expect('placement paths are estimated for a placed netlist', command, True)
    with open(report) as handle:
        found = re.search(r'^aggregator\[0\]\.unit +locks +1 ', handle.read(), flags=re.M) is not None
    results.append(found)
    print('flow-test: %-58s %s' % ('placement paths list the long path between two units', 'ok' if found else 'WRONG'))
    expect('placement paths fail on a clock that is not in the netlist', command + ['--clock', 'sram_clk'], False)


# step order of make full, on the Makefile and on copies with a prerequisite taken out
def full_order_cases():
    plants = [
        ('full order check passes the Makefile', None, None, True),
        ('full order check fails when crossings does not wait for routing', 'crossings.mk',
         ('crossings-inputs: pnr-seeds-route', 'crossings-inputs:'), False),
        ('full order check fails when netlist-smoke builds the testbench', 'tb.mk',
         ('netlist-smoke: $(TB_BINARY)', ''), False),
        ('full order check fails when the seeds build the netlist', 'flow.mk',
         ('pnr-seeds-route: $(SYNTH_JSON)', 'pnr-seeds-route:'), False),
    ]
    for index, (label, name, change, passes) in enumerate(plants):
        folder = os.path.join(WORK, 'full_order', str(index))
        with open(os.path.join(ROOT, 'Makefile')) as handle:
            makefile = handle.read().replace('include mk/', 'include %s/mk/' % folder)
        write(os.path.join(folder, 'Makefile'), makefile)
        planted = name is None
        for fragment in os.listdir(os.path.join(ROOT, 'mk')):
            with open(os.path.join(ROOT, 'mk', fragment)) as handle:
                text = handle.read()
            if fragment == name and change[0] in text:
                text = text.replace(change[0], change[1])
                planted = True
            write(os.path.join(folder, 'mk', fragment), text)
        if not planted:
            results.append(False)
            print('flow-test: %-58s %s' % (label, 'WRONG, the fault could not be planted'))
            continue
        expect(label, script('full_order_check.py') + ['--makefile', os.path.join(folder, 'Makefile')], passes)


def synchronizer_netlist(extra_load=False, other_clock=False):
    """One Gray pointer bit of an ingress crossing: its first stage, second stage and, if asked, a compare LUT."""
    def flip_flop(clock, data, output):
        return {'type': 'TRELLIS_FF', 'port_directions': {'CLK': 'input', 'DI': 'input', 'Q': 'output'},
                'connections': {'CLK': [clock], 'DI': [data], 'Q': [output]}}
    prefix = 'ingress[0].unit.crossing.'
    cells = {prefix + 'write_gray_TRELLIS_FF_Q': flip_flop(2, 9, 10),
             prefix + 'write_gray_meta_TRELLIS_FF_Q': flip_flop(3, 10, 11),
             prefix + 'write_gray_sync_TRELLIS_FF_Q': flip_flop(4 if other_clock else 3, 11, 12),
             prefix + 'waiting_TRELLIS_FF_Q': flip_flop(3, 13, 14)}
    if extra_load:
        cells[prefix + 'waiting_LUT4_Z'] = {'type': 'LUT4', 'port_directions': {'A': 'input', 'Z': 'output'},
                                            'connections': {'A': [11], 'Z': [13]}}
    return {'modules': {'event_aggregator': {'attributes': {'top': '1'}, 'ports': {}, 'cells': cells,
                                             'netnames': {}}}}


def crossing_cases():
    sys.path.insert(0, os.path.join(ROOT, 'scripts'))
    import crossing_check

    # Gray pointer spread against the shorter period, rx_clk at 4 ns into core_clk and core_clk into sram_clk
    core = crossing_check.CORE
    sram = crossing_check.SRAM
    cases = [('Gray pointer spread of 3 ns from rx_clk passes', 4.0, core, 0.5, 3.5, True),
             ('Gray pointer spread of 5 ns from rx_clk fails', 4.0, core, 0.5, 5.5, False),
             ('Gray pointer spread of 7 ns into sram_clk fails', core, sram, 0.5, 7.5, False),
             ('Gray pointer arc above two destination periods fails', 4.0, core, 21.0, 21.5, False)]
    for label, source, sink, low, high, passes in cases:
        passed = crossing_check.bound('gray', source, sink, low, high)[1] == passes
        results.append(passed)
        print('flow-test: %-58s %s' % (label, 'ok' if passed else 'WRONG'))

    # first stages that drive more than their second stage, on the netlist check
    for label, netlist, passes in [
            ('sync stages pass a first stage with one load', synchronizer_netlist(), True),
            ('sync stages fail a first stage that feeds a LUT', synchronizer_netlist(extra_load=True), False),
            ('sync stages fail a second stage on another clock', synchronizer_netlist(other_clock=True), False),
            ('sync stages fail a netlist without synchronizers', {'modules': {'top': {
                'attributes': {'top': '1'}, 'ports': {}, 'cells': {}, 'netnames': {}}}}, False)]:
        path = os.path.join(WORK, 'sync_stages', label.replace(' ', '_') + '.json')
        write(path, json.dumps(netlist))
        expect(label, script('sync_stages.py') + ['--netlist', path], passes)


def mutate_cases():
    """The fixture's three rows: one caught, one whose copy does not build and one that its check cannot see."""
    folder = os.path.join(WORK, 'mutate')
    shutil.copytree(os.path.join(ROOT, 'tests', 'cases', 'mutate_fixture'), folder)
    result = subprocess.run(script('mutate.py') + ['--root', folder, 'check'], cwd=ROOT, capture_output=True,
                            text=True)
    copies = re.search(r'copies in (\S+)$', result.stdout, re.M)
    if copies:
        shutil.rmtree(copies.group(1), ignore_errors=True)
    wanted = [('planted faults: a caught row is reported caught', r'row 1 .*: caught by icarus:shifter_tb'),
              ('planted faults: a copy that does not build is not caught', r'row 2 .*: does not build by '),
              ('planted faults: a row that passes its check is not caught', r'row 3 .*: NOT CAUGHT, it passes'),
              ('planted faults: the check fails with two rows not caught', r'^mutate: 1 passed, 2 failed$')]
    for label, pattern in wanted:
        passed = re.search(pattern, result.stdout, re.M) is not None and result.returncode == 1
        results.append(passed)
        print('flow-test: %-58s %s' % (label, 'ok' if passed else 'WRONG'))
        if not passed:
            print(result.stdout[-2000:] + result.stderr[-2000:])


def patch_cases():
    """A patch that applies passes; one whose context line is gone, one already applied and an empty folder fail."""
    folder = os.path.join(WORK, 'patches')
    write(os.path.join(folder, 'root', 'rtl', 'unit.v'), 'module unit;\n  wire a = 0;\n  wire b = a;\nendmodule\n')
    good = ('--- a/rtl/unit.v\n+++ b/rtl/unit.v\n@@ -1,4 +1,4 @@\n module unit;\n-  wire a = 0;\n'
            '+  wire a = 1;\n   wire b = a;\n endmodule\n')
    stale = good.replace("-  wire a = 0;", "-  wire a = 2;")
    applied = good.replace("-  wire a = 0;\n+  wire a = 1;", "-  wire a = 1;\n+  wire a = 0;")
    cases = [('patch check passes a patch that applies', {'good.patch': good}, True),
             ('patch check fails a patch whose context is gone', {'good.patch': good, 'stale.patch': stale}, False),
             ('patch check fails a patch that is already applied', {'applied.patch': applied}, False),
             ('patch check fails a folder without patches', {}, False)]
    for number, (label, files, passes) in enumerate(cases):
        patches = os.path.join(folder, 'case%d' % number)
        os.makedirs(patches)
        for name, text in files.items():
            write(os.path.join(patches, name), text)
        expect(label, script('patch_check.py') + ['--root', os.path.join(folder, 'root'), '--patches', patches],
               passes)


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    port_cases()
    timing_cases()
    stamp_cases()
    synth_cases()
    interface_cases()
    loop_cases()
    sram_cases()
    unit_cases()
    placement_cases()
    full_order_cases()
    crossing_cases()
    mutate_cases()
    patch_cases()
    failed = results.count(False)
    print('flow-test: %d passed, %d failed' % (results.count(True), failed))
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()
