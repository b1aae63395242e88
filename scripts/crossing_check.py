#!/usr/bin/env python3
# Clock crossing check

import argparse
import json
import re
import sys

CORE = 1e3 / 93.75
SRAM = 1e3 / 150.0

# clock sources, traced back through the clock buffers, and their periods in ns
DOMAINS = [
    (r'^clocks\.left_pll/CLKOS$', 'core_clk', CORE),
    (r'^clocks\.sram_pll/CLKOP$', 'sram_clk', SRAM),
    (r'^clocks\.tx_side\[(\d)\]\.divider/CDIVX$', r'tx_clk[\1]', 8.0),
    (r'^clocks\.tx_side\[(\d)\]\.edge_sync/ECLKO$', r'tx_eclk[\1]', 4.0),
    (r'^rx_clk\[(\d)\]\$tr_io/O$', r'rx_clk[\1]', 4.0),
]

# SRAM budget: routed skew from the 36 data pads of a bank to their I/O cells
CAPTURE_SKEW = 0.1

# Each crossing names its source and first-stage cells as Yosys names them after flattening (or, after src:, by
# their source line), the domains at both ends, the sink pins (data, reset or control) and its kind, which sets
# the bound:
#   bit       every arc within one destination period
#   gray      per pointer, skew within the shorter of the two periods and every arc within two destination
#             periods
#   lutram    RAM output to read register within two destination periods
#   reset     per synchronizer, skew between the stages within one destination period, every arc within one
#             source period
#   control   every arc within one source period
#   stretch   every arc within the 16 core cycles of the stretched board reset
#   ram       a block RAM with one port in each domain, no fabric arc
CROSSINGS = [
    # ingress links
    ('ingress write pointer', ['ingress[*].unit.crossing.*'],
     ['ingress[*].unit.crossing.write_gray_meta_TRELLIS_FF_Q*'], r'rx_clk\[\d\]', 'core_clk', 'data', 'gray'),
    ('ingress word data', ['ingress[*].unit.crossing.memory.*$DPRAM_COMB*'],
     ['ingress[*].unit.crossing.read_data_TRELLIS_FF_Q*'], r'rx_clk\[\d\]', 'core_clk', 'data', 'lutram'),
    ('ingress clock toggle', ['ingress[*].unit.capture.*'], ['ingress[*].unit.alive_sync.stage_TRELLIS_FF_Q*'],
     r'rx_clk\[\d\]', 'core_clk', 'data', 'bit'),
    ('ingress delay controls', ['ingress[*].unit.*'], ['rx_d*[*]$tr_io$IOL'], 'core_clk', 'control', 'control',
     'control'),

    # egress links
    ('egress write pointer', ['egress[*].unit.frames.*'], ['egress[*].unit.frames.wr_gray_meta_TRELLIS_FF_Q*'],
     'core_clk', r'tx_clk\[\d\]', 'data', 'gray'),
    ('egress read pointer', ['egress[*].unit.frames.*'], ['egress[*].unit.frames.rd_gray_meta_TRELLIS_FF_Q*'],
     r'tx_clk\[\d\]', 'core_clk', 'data', 'gray'),
    ('egress frame data', ['egress[*].unit.frames.memory.*$DPRAM_COMB*'],
     ['egress[*].unit.frames.out_data_TRELLIS_FF_Q*'], 'core_clk', r'tx_clk\[\d\]', 'data', 'lutram'),
    ('egress link up', ['egress[*].unit.*'], ['egress[*].unit.up_bit.stage_TRELLIS_FF_Q*'],
     r'tx_clk\[\d\]', 'core_clk', 'data', 'bit'),
    ('egress sent toggle', ['egress[*].unit.*'], ['egress[*].unit.sent_bit.stage_TRELLIS_FF_Q*'],
     r'tx_clk\[\d\]', 'core_clk', 'data', 'bit'),
    ('egress flush toggle', ['egress[*].unit.*'], ['egress[*].unit.flush_bit.stage_TRELLIS_FF_Q*'],
     r'tx_clk\[\d\]', 'core_clk', 'data', 'bit'),
    ('far-end ready', ['tx_ready[*]$tr_io'], ['egress[*].unit.transmit.ready_sync.stage_TRELLIS_FF_Q*'],
     'pad', r'tx_clk\[\d\]', 'data', 'bit'),

    # context controllers
    ('context command write pointers', ['context_*.read_fifo.*', 'context_*.write_fifo.*'],
     ['context_*.read_fifo.wr_gray_meta_TRELLIS_FF_Q*', 'context_*.write_fifo.wr_gray_meta_TRELLIS_FF_Q*'],
     'core_clk', 'sram_clk', 'data', 'gray'),
    ('context command read pointers', ['context_*.read_fifo.*', 'context_*.write_fifo.*'],
     ['context_*.read_fifo.rd_gray_meta_TRELLIS_FF_Q*', 'context_*.write_fifo.rd_gray_meta_TRELLIS_FF_Q*'],
     'sram_clk', 'core_clk', 'data', 'gray'),
    ('context command data', ['context_*.read_fifo.memory.*$DPRAM_COMB*', 'context_*.write_fifo.memory.*$DPRAM_COMB*'],
     ['context_*.read_fifo.out_data_TRELLIS_FF_Q*', 'context_*.write_fifo.out_data_TRELLIS_FF_Q*'],
     'core_clk', 'sram_clk', 'data', 'lutram'),
    ('context response write pointer', ['context_*.response_fifo.*'],
     ['context_*.response_fifo.wr_gray_meta_TRELLIS_FF_Q*'], 'sram_clk', 'core_clk', 'data', 'gray'),
    ('context response read pointer', ['context_*.response_fifo.*'],
     ['context_*.response_fifo.rd_gray_meta_TRELLIS_FF_Q*'], 'core_clk', 'sram_clk', 'data', 'gray'),
    ('context response data', ['context_*.response_fifo.memory.*$DPRAM_COMB*'],
     ['context_*.response_fifo.out_data_TRELLIS_FF_Q*'], 'sram_clk', 'core_clk', 'data', 'lutram'),
    ('context PHY restart', ['context_*'], ['context_*.restart_sync.stage_TRELLIS_FF_Q*'],
     'sram_clk', 'core_clk', 'data', 'bit'),
    ('context restart acknowledge', ['context_*'], ['context_*.restart_clear_sync.stage_TRELLIS_FF_Q*'],
     'core_clk', 'sram_clk', 'data', 'bit'),
    ('context FIFO reset', ['context_*'], ['context_*.fifo_reset_sync.stage_TRELLIS_FF_Q*'],
     'core_clk', 'sram_clk', 'reset', 'reset'),
    ('context calibrated', ['context_*'], ['context_*.calibrated_sync.stage_TRELLIS_FF_Q*'],
     'sram_clk', 'core_clk', 'data', 'bit'),
    ('context calibration status', ['context_*'], ['context_*.status_sync[*].calibration_bit.stage_TRELLIS_FF_Q*'],
     'sram_clk', 'core_clk', 'data', 'bit'),
    ('SRAM delay controls', ['context_*.phy.*'], ['context_*.phy.dq_cell[*].pad$IOL'], 'sram_clk', 'control',
     'control', 'control'),

    # host port
    ('QSPI clock and select', ['qspi_sclk$tr_io', 'qspi_cs_n$tr_io'],
     ['host.sclk_sync_TRELLIS_FF_Q*', 'host.cs_sync_TRELLIS_FF_Q*'], 'pad', 'core_clk', 'data', 'bit'),
    ('QSPI data', ['qspi_io[*]$tr_io'], ['host.io_meta_TRELLIS_FF_Q*'], 'pad', 'core_clk', 'data', 'bit'),

    # clocks and resets
    ('board reset synchronizers', ['reset_n$tr_io', 'clocks.*_pll'],
     ['clocks.base_sync_TRELLIS_FF_Q*', 'clocks.locked_sync_TRELLIS_FF_Q*'], 'pad|async', 'core_clk', 'reset', 'reset'),
    ('board reset of the stretch and holds', ['reset_n$tr_io', 'clocks.*_pll'], ['src:rtl/clock_reset.v:*'],
     'pad|async', 'core_clk', 'reset', 'stretch'),
    ('ingress reset', ['clocks.*'], ['clocks.rx_domain[*].release_stages_TRELLIS_FF_Q*'],
     'core_clk', r'rx_clk\[\d\]', 'reset', 'reset'),
    ('transmit reset', ['clocks.*'], ['clocks.tx_side[*].release_stages_TRELLIS_FF_Q*'],
     'core_clk', r'tx_clk\[\d\]', 'reset', 'reset'),
    ('SRAM reset', ['clocks.*'], ['clocks.sram_domain[*].release_stages_TRELLIS_FF_Q*'],
     'core_clk', 'sram_clk', 'reset', 'reset'),
    ('ingress reset view', ['*'], ['clocks.rx_domain[*].view_stages_TRELLIS_FF_Q*'],
     r'rx_clk\[\d\]', 'core_clk', 'data', 'bit'),
    ('transmit reset view', ['*'], ['clocks.tx_side[*].view_stages_TRELLIS_FF_Q*'],
     r'tx_clk\[\d\]', 'core_clk', 'data', 'bit'),
    ('SRAM reset view', ['*'], ['clocks.sram_domain[*].view_stages_TRELLIS_FF_Q*'], 'sram_clk', 'core_clk', 'data',
     'bit'),
    ('edge clock stop and divider reset', ['clocks.*'], ['clocks.tx_side[*].edge_sync', 'clocks.tx_side[*].divider'],
     'core_clk', 'control', 'control', 'control'),
]

# names that mark a synchronizer flip-flop, each of which must be the first stage of a listed crossing or a later
# stage behind one
SYNCHRONIZER_NAMES = ['*_meta_TRELLIS_FF_Q*', '*.stage_TRELLIS_FF_Q*', '*_stages_TRELLIS_FF_Q*', '*_sync_TRELLIS_FF_Q*']

# crossing kinds whose sinks are synchronizer stages
SYNCHRONIZER_KINDS = ('bit', 'gray', 'reset')

# flip-flop data pins, DI in Yosys and DI or M after packing in nextpnr
DATA_PINS = ('DI', 'M')

INTERCONNECT = re.compile(r'^\s*\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)\s*$')
IOPATH = re.compile(r'^\s*\(IOPATH (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)\s*$')
INSTANCE = re.compile(r'^\s*\(INSTANCE (\S*)\)\s*$')
SETUPHOLD = re.compile(r'^\s*\(SETUPHOLD \((?:posedge|negedge) \S+\) \((?:posedge|negedge) \S+\) '
                       r'\(\d+:\d+:\d+\) \(\d+:\d+:\d+\)\)\s*$')
STRUCTURE = re.compile(r'^\s*(\(DELAYFILE|\(SDFVERSION "[^"]*"\)|\(DESIGN "[^"]*"\)|\(VENDOR "[^"]*"\)|'
                       r'\(PROGRAM "[^"]*"\)|\(DIVIDER /\)|\(TIMESCALE 1ps\)|\(CELL|\(CELLTYPE "[^"]*"\)|'
                       r'\(DELAY|\(ABSOLUTE|\(TIMINGCHECK|\)+)\s*$')

# pins that carry clocks, and the control pins of the clocking and I/O primitives
CLOCK_PINS = {'CLK', 'WCK', 'CLKA', 'CLKB', 'ECLK', 'SCLK', 'CLKI', 'CLKFB', 'ECLKI'}
CONTROL_PINS = {
    'IOLOGIC': {'LOADN', 'MOVE', 'DIRECTION'},
    'EHXPLLL': {'PHASESEL0', 'PHASESEL1', 'PHASEDIR', 'PHASESTEP', 'PHASELOADREG', 'STDBY', 'PLLWAKESYNC', 'RST',
                'ENCLKOP', 'ENCLKOS', 'ENCLKOS2', 'ENCLKOS3'},
    'ECLKSYNCB': {'STOP'},
    'CLKDIVF': {'RST', 'ALIGNWD'},
}
CLOCK_BUFFERS = {'DCCA': ('CLKI', 'CLKO'), 'TRELLIS_ECLKBUF': ('A', 'Z')}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def split_pin(text):
    match = re.match(r'^(.*[^\\])/([^/]+)$', text)
    if not match:
        raise CheckError('cannot split cell and pin in %r' % text)
    return unescape(match.group(1)), match.group(2)


def read_sdf(path):
    """Return the interconnect delays and cell paths of a nextpnr SDF file, in ns (slowest corner)."""
    arcs = {}
    paths = {}
    instance = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if '(TIMESCALE 1ps)' not in '\n'.join(lines[:12]):
        raise CheckError('%s has no SDF header with a 1 ps timescale' % path)
    for number, line in enumerate(lines, 1):
        match = INTERCONNECT.match(line)
        if match:
            values = [int(value) for value in match.groups()[2:]]
            arcs[(split_pin(match.group(1)), split_pin(match.group(2)))] = max(values) / 1000.0
            continue
        match = IOPATH.match(line)
        if match:
            values = [int(value) for value in match.groups()[2:]]
            paths[(instance, match.group(1), match.group(2))] = max(values) / 1000.0
            continue
        match = INSTANCE.match(line)
        if match:
            instance = unescape(match.group(1))
            continue
        if SETUPHOLD.match(line) or STRUCTURE.match(line) or not line.strip():
            continue
        raise CheckError('%s:%d does not parse: %s' % (path, number, line.strip()))
    if not arcs:
        raise CheckError('%s holds no interconnect arcs' % path)
    return arcs, paths


class Design:
    def __init__(self, path, arcs, paths):
        with open(path) as handle:
            modules = json.load(handle).get('modules', {})
        if len(modules) != 1:
            raise CheckError('%s should hold one module, not %d' % (path, len(modules)))
        self.cells = list(modules.values())[0]['cells']
        self.ports = list(modules.values())[0].get('ports', {})
        self.arcs = arcs
        self.paths = paths
        self.slowest = {}
        for (instance, _, sink), value in paths.items():
            self.slowest[(instance, sink)] = max(value, self.slowest.get((instance, sink), 0.0))
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                if cell['port_directions'].get(pin) == 'output':
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)
        self.clock_memo = {}
        self.domain_memo = {}
        self.arrival_memo = {}

    def pads(self):
        """I/O buffer of every top-level port bit, by port name and bit. An instantiated buffer keeps its own name."""
        by_bit = {}
        for name, cell in self.cells.items():
            if cell['type'] == 'TRELLIS_IO':
                for bit in cell['connections'].get('B', []):
                    by_bit[bit] = name
        found = {}
        for port, description in self.ports.items():
            bits = description['bits']
            for index, bit in enumerate(bits):
                if bit in by_bit:
                    found[port if len(bits) == 1 else '%s[%d]' % (port, index)] = by_bit[bit]
        return found

    def net_driver(self, cell, pin):
        bits = self.cells[cell]['connections'].get(pin, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return self.driver.get(bits[0])

    def carries_clock(self, cell):
        """Whether a global buffer carries a clock. A buffer fed from logic carries a reset or other data."""
        source = self.net_driver(cell, 'CLKI')
        return source is None or self.cells[source[0]]['type'] not in ('TRELLIS_FF', 'TRELLIS_COMB')

    def clock_domain(self, cell, pin):
        """Name and period of the clock on a clock pin, traced back to its PLL, divider or pad."""
        source = self.net_driver(cell, pin)
        while source and self.cells[source[0]]['type'] in CLOCK_BUFFERS:
            buffer_in, _ = CLOCK_BUFFERS[self.cells[source[0]]['type']]
            source = self.net_driver(source[0], buffer_in)
        if source is None:
            raise CheckError('clock pin %s/%s has no driver' % (cell, pin))
        text = '%s/%s' % source
        for pattern, name, period in DOMAINS:
            if re.match(pattern, text):
                return re.sub(pattern, name, text), period
        raise CheckError('clock pin %s/%s is driven by %s, which is no known clock' % (cell, pin, text))

    def sink_domain(self, cell, pin):
        """Domain that samples an input pin, 'control' for asynchronous controls, None for no timed sink."""
        kind = self.cells[cell]['type']
        if pin in CLOCK_PINS:
            return None
        if pin in CONTROL_PINS.get(kind, ()):
            return 'control'
        if kind == 'TRELLIS_COMB' and self.cells[cell].get('parameters', {}).get('MODE') == 'DPRAM':
            return self.clock_domain(cell, 'WCK')[0] if re.match(r'^(WAD\d|WD|WRE)$', pin) else None
        if kind == 'TRELLIS_FF':
            return self.clock_domain(cell, 'CLK')[0]
        if kind == 'DP16KD':
            return self.clock_domain(cell, 'CLK' + self.ram_port(cell, pin))[0]
        if kind in ('IOLOGIC', 'SIOLOGIC'):
            if pin in ('PADDI', 'DI'):
                return None
            return self.clock_domain(cell, 'CLK')[0]
        return None

    def ram_port(self, cell, pin):
        """Port of a block RAM pin. In the 36-bit mode Yosys writes on port A and reads on port B."""
        parameters = self.cells[cell].get('parameters', {})
        port = re.match(r'^[A-Z]+?([AB])\d*$', pin)
        if not port:
            raise CheckError('cannot tell the port of %s/%s' % (cell, pin))
        wide = any(int(str(parameters.get(name, '0')), 2) == 36 for name in ('DATA_WIDTH_A', 'DATA_WIDTH_B'))
        if wide and pin.startswith('DI'):
            return 'A'
        if wide and pin.startswith('DO'):
            return 'B'
        return port.group(1)

    def next_stages(self, cell):
        """Flip-flops fed straight from a flip-flop and reset by the same net."""
        connections = self.cells[cell]['connections']
        found = []
        for name, other in self.cells.items():
            if other['type'] != 'TRELLIS_FF' or other['connections'].get('LSR') != connections.get('LSR'):
                continue
            for pin in ('M', 'DI'):
                if self.net_driver(name, pin) == (cell, 'Q'):
                    found.append(name)
        return found

    def source_domain(self, cell, pin):
        """Domain of a sequential or external output, or None for a combinational output."""
        kind = self.cells[cell]['type']
        if kind in ('TRELLIS_COMB', 'TRELLIS_RAMW'):
            return None
        if kind == 'DCCA' and not self.carries_clock(cell):
            return None
        if kind == 'TRELLIS_FF':
            return self.clock_domain(cell, 'CLK')[0]
        if kind == 'DP16KD':
            return self.clock_domain(cell, 'CLK' + self.ram_port(cell, pin))[0]
        if kind in ('IOLOGIC', 'SIOLOGIC'):
            return self.clock_domain(cell, 'CLK')[0]
        if kind == 'TRELLIS_IO':
            return 'pad'
        if kind == 'EHXPLLL' and pin == 'LOCK':
            return 'async'
        if kind in ('VCC', 'GND'):
            return 'constant'
        raise CheckError('no domain for output %s/%s of a %s' % (cell, pin, kind))

    def comb_inputs(self, cell, pin):
        """Inputs of a combinational cell that reach an output, with the cell delay of each."""
        connections = self.cells[cell]['connections']
        through_buffer = self.cells[cell]['type'] == 'DCCA' and not self.carries_clock(cell)
        inputs = [name for name, direction in self.cells[cell]['port_directions'].items()
                  if direction == 'input' and connections.get(name)
                  and (name not in CLOCK_PINS or through_buffer and name == 'CLKI')
                  and not re.match(r'^(WAD\d|WD|WRE)$', name)]
        result = []
        for name in inputs:
            delay = self.paths.get((cell, name, pin), self.slowest.get((cell, pin), 0.0))
            result.append((name, delay))
        return result

    def ram_content(self, cell, pin):
        """Write domain and output delay of a LUT RAM read, or None for a logic cell."""
        parameters = self.cells[cell].get('parameters', {})
        if parameters.get('MODE') != 'DPRAM':
            return None
        return self.clock_domain(cell, 'WCK')[0], self.slowest.get((cell, pin), 0.0)

    def domains_of(self, cell, pin, trail=()):
        """Every source domain that reaches an output."""
        key = (cell, pin)
        if key in self.domain_memo:
            return self.domain_memo[key]
        if key in trail:
            raise CheckError('combinational loop through %s/%s' % key)
        own = self.source_domain(cell, pin)
        if own is not None:
            result = {own}
        else:
            result = set()
            content = self.ram_content(cell, pin)
            if content:
                result.add(content[0])
            for name, _ in self.comb_inputs(cell, pin):
                source = self.net_driver(cell, name)
                if source:
                    result |= self.domains_of(source[0], source[1], trail + (key,))
        self.domain_memo[key] = result
        return result

    def arrivals(self, cell, pin, domain):
        """Longest and shortest delay from every source outside a domain to an output."""
        key = (cell, pin, domain)
        if key in self.arrival_memo:
            return self.arrival_memo[key]
        own = self.source_domain(cell, pin)
        result = {}
        if own is not None:
            if own not in (domain, 'constant'):
                result[(cell, pin, own)] = (0.0, 0.0)
        else:
            content = self.ram_content(cell, pin)
            if content and content[0] != domain:
                result[(cell, 'content', content[0])] = (content[1], content[1])
            for name, delay in self.comb_inputs(cell, pin):
                source = self.net_driver(cell, name)
                if not source or self.domains_of(*source) <= {domain, 'constant'}:
                    continue
                wire = self.wire(source, (cell, name))
                for origin, (low, high) in self.arrivals(source[0], source[1], domain).items():
                    value = (low + wire + delay, high + wire + delay)
                    if origin in result:
                        value = (min(value[0], result[origin][0]), max(value[1], result[origin][1]))
                    result[origin] = value
        self.arrival_memo[key] = result
        return result

    def wire(self, source, sink):
        if (source, sink) not in self.arcs:
            raise CheckError('no routed arc from %s/%s to %s/%s' % (source + sink))
        return self.arcs[(source, sink)]

    def crossing_arcs(self):
        """Every path from a source in one domain to a sink in another, with its delays."""
        found = []
        for cell in sorted(self.cells):
            for pin, direction in sorted(self.cells[cell]['port_directions'].items()):
                if direction != 'input':
                    continue
                domain = self.sink_domain(cell, pin)
                if domain is None:
                    continue
                source = self.net_driver(cell, pin)
                if not source or self.domains_of(*source) <= {domain, 'constant'}:
                    continue
                wire = self.wire(source, (cell, pin))
                for (origin, origin_pin, origin_domain), (low, high) in self.arrivals(*source, domain).items():
                    found.append({'source': origin, 'source_pin': origin_pin, 'from': origin_domain,
                                  'sink': cell, 'pin': pin, 'to': domain, 'low': low + wire, 'high': high + wire})
        return found


def matches(name, patterns, design=None):
    """Match cell names, or with src: the source line of a cell, against patterns in which only * is special."""
    for pattern in patterns:
        text = name
        if pattern.startswith('src:'):
            pattern = pattern[4:]
            text = design.cells.get(name, {}).get('attributes', {}).get('src', '') if design else ''
        if re.fullmatch(re.escape(pattern).replace(r'\*', '.*'), text):
            return True
    return False


def pin_class(arc):
    if arc['to'] == 'control':
        return 'control'
    return 'reset' if arc['pin'] == 'LSR' else 'data'


def register(name):
    return re.sub(r'_(TRELLIS_FF|LUT4|CCU2C|DI)_.*$', '', name)


def period_of(domain):
    for _, name, period in DOMAINS:
        if re.sub(r'\[[^]]*\]$', '', name) == re.sub(r'\[\d\]$', '', domain):
            return period
    raise CheckError('no period for domain %s' % domain)


def check_ram(design, name, source_patterns, source_domain, sink_domain):
    rams = [cell for cell in sorted(design.cells) if matches(cell, source_patterns)]
    if not rams:
        print('crossing_check:   FAIL no cell matches %s' % ', '.join(source_patterns))
        return 1, 0
    failures = 0
    for cell in rams:
        if design.cells[cell]['type'] != 'DP16KD':
            print('crossing_check:   FAIL %s is a %s, not a DP16KD' % (cell, design.cells[cell]['type']))
            failures += 1
            continue
        clocks = sorted(design.clock_domain(cell, pin)[0] for pin in ('CLKA', 'CLKB'))
        good = (any(re.fullmatch(source_domain, clock) for clock in clocks)
                and any(re.fullmatch(sink_domain, clock) for clock in clocks) and clocks[0] != clocks[1])
        print('crossing_check:   %-4s %s ports on %s' % ('ok' if good else 'FAIL', cell, ' and '.join(clocks)))
        failures += not good
    return failures, len(rams)


def check(design, found):
    failures = 0
    claimed = set()
    synchronizer_sinks = set()
    for name, sources, sinks, source_domain, sink_domain, pins, kind in CROSSINGS:
        print('crossing_check: %s (%s, %s to %s)' % (name, kind, source_domain, sink_domain))
        if kind == 'ram':
            ram_failures, count = check_ram(design, name, sources, source_domain, sink_domain)
            failures += ram_failures
            print('crossing_check:   %d block RAMs, write-to-read spacing is set by the pointer synchronizers'
                  % count)
            continue
        arcs = [index for index, arc in enumerate(found)
                if matches(arc['source'], sources, design) and matches(arc['sink'], sinks, design)
                and pin_class(arc) == pins
                and re.fullmatch(source_domain, arc['from'])
                and re.fullmatch(sink_domain, arc['to'])]
        if not arcs:
            print('crossing_check:   FAIL no routed arc matches %s to %s' % (', '.join(sources), ', '.join(sinks)))
            failures += 1
            continue
        for pattern in sources + sinks:
            if not any(matches(found[index]['source'], [pattern], design)
                       or matches(found[index]['sink'], [pattern], design)
                       for index in arcs):
                print('crossing_check:   FAIL pattern %s matches no cell of this crossing' % pattern)
                failures += 1
        # take in the second stage of each reset synchronizer, which is named after the reset it drives
        if kind == 'reset':
            for index in list(arcs):
                arc = found[index]
                stages = set(design.next_stages(arc['sink']))
                arcs += [other for other, candidate in enumerate(found)
                         if candidate['sink'] in stages and candidate['source'] == arc['source']
                         and candidate['pin'] == 'LSR' and other not in arcs]
        claimed.update(arcs)
        if kind in SYNCHRONIZER_KINDS:
            synchronizer_sinks.update(found[index]['sink'] for index in arcs if found[index]['pin'] in DATA_PINS)

        # group the arcs per synchronizer, or per bank for the SRAM read path
        groups = {}
        for index in arcs:
            arc = found[index]
            if kind == 'reset':
                key = arc['source']
            elif kind == 'stretch':
                key = arc['from']
            else:
                key = register(arc['sink'])
            groups.setdefault(key, []).append(arc)
        for key, members in sorted(groups.items()):
            low = min(arc['high'] for arc in members)
            high = max(arc['high'] for arc in members)
            source_period = period_of(members[0]['from']) if members[0]['from'] not in ('pad', 'async') else None
            sink_period = period_of(members[0]['to']) if members[0]['to'] != 'control' else None
            text, good = bound(kind, source_period, sink_period, low, high)
            print('crossing_check:   %-4s %-60s %3d arcs %s to %s, %.3f to %.3f ns, skew %.3f ns (%s)'
                  % ('ok' if good else 'FAIL', key, len(members), members[0]['from'], members[0]['to'],
                     low, high, high - low, text))
            failures += not good

    print('crossing_check: synchronizers outside the table')
    first_stages = set(found[index]['sink'] for index in claimed)
    strays = 0
    for cell in sorted(design.cells):
        if design.cells[cell]['type'] != 'TRELLIS_FF' or not matches(cell, SYNCHRONIZER_NAMES):
            continue
        drivers = [design.net_driver(cell, pin) for pin in ('M', 'DI')]
        if cell in first_stages or any(driver and matches(driver[0], SYNCHRONIZER_NAMES) for driver in drivers):
            continue
        print('crossing_check:   FAIL %s is named as a synchronizer but is the first stage of no listed crossing'
              % cell)
        strays += 1
    if not strays:
        print('crossing_check:   none')
    failures += strays

    failures += check_first_stages(design, synchronizer_sinks)

    unlisted = [arc for index, arc in enumerate(found) if index not in claimed]
    print('crossing_check: unlisted crossings')
    for arc in unlisted:
        print('crossing_check:   FAIL %s/%s (%s) to %s/%s (%s), %.3f ns, in no crossing of the table'
              % (arc['source'], arc['source_pin'], arc['from'], arc['sink'], arc['pin'], arc['to'], arc['high']))
    if not unlisted:
        print('crossing_check:   none')
    return failures + len(unlisted)


def bound(kind, source_period, sink_period, low, high):
    """The bound of one synchronizer or group, as text, and whether the delays from low to high meet it."""
    skew = high - low
    if kind == 'bit':
        return 'max <= %.2f' % sink_period, high <= sink_period
    if kind == 'gray':
        # Successive pointer values are one source period apart, and a sample is the old or the new value only
        # if the bits of one change all arrive before any bit of the next, so the spread must stay within the
        # source period as well as the destination period.
        limit = min(source_period, sink_period)
        return 'skew <= %.2f, max <= %.2f' % (limit, 2 * sink_period), skew <= limit and high <= 2 * sink_period
    if kind == 'lutram':
        return 'max <= %.2f' % (2 * sink_period), high <= 2 * sink_period
    if kind == 'reset' and source_period is None:
        return 'skew <= %.2f' % sink_period, skew <= sink_period
    if kind == 'reset':
        return ('skew <= %.2f, max <= %.2f' % (sink_period, source_period),
                skew <= sink_period and high <= source_period)
    if kind == 'stretch':
        return 'max <= %.2f' % (16 * sink_period), high <= 16 * sink_period
    if kind == 'control':
        return 'max <= %.2f' % source_period, high <= source_period
    raise CheckError('unknown kind %s' % kind)


def synchronizer_patterns():
    """Names of the synchronizer stages: the sinks of the bit, Gray and reset crossings and the marked names."""
    patterns = list(SYNCHRONIZER_NAMES)
    for _, _, sinks, _, _, _, kind in CROSSINGS:
        if kind in SYNCHRONIZER_KINDS:
            patterns += [pattern for pattern in sinks if not pattern.startswith('src:')]
    return patterns


def first_stage_problems(cells, extra_stages=()):
    """Each synchronizer's first stage must drive nothing but the data pin of its second stage.

    cells is the cell table of a flattened Yosys or nextpnr netlist. A stage is a flip-flop named as a synchronizer
    stage (or given in extra_stages), and a first stage is one whose data does not come from a stage on its own
    clock. Its output may go to one data pin only, of a flip-flop on the same clock, because anything else can see
    the metastable value. Returns the first stages and, for each one that breaks the rule, the pins it drives."""
    driver = {}
    sinks = {}
    for name, cell in cells.items():
        for pin, bits in cell['connections'].items():
            direction = cell.get('port_directions', {}).get(pin)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == 'output':
                    driver[bit] = (name, pin)
                elif direction in ('input', 'inout'):
                    sinks.setdefault(bit, []).append((name, pin))
    patterns = synchronizer_patterns()
    stages = set(name for name, cell in cells.items()
                 if cell['type'] == 'TRELLIS_FF' and (name in extra_stages or matches(name, patterns)))

    # a stage fed by a stage of another clock is the first stage of a crossing of its own
    def fed_by_stage(name):
        clock = cells[name]['connections'].get('CLK')
        for pin in DATA_PINS:
            for bit in cells[name]['connections'].get(pin, []):
                source = driver.get(bit) if isinstance(bit, int) else None
                if source and source[0] in stages and source[1] == 'Q' \
                        and cells[source[0]]['connections'].get('CLK') == clock:
                    return True
        return False

    first = sorted(name for name in stages if not fed_by_stage(name))
    problems = {}
    for name in first:
        loads = sorted(load for bit in cells[name]['connections'].get('Q', []) if isinstance(bit, int)
                       for load in sinks.get(bit, []))
        clock = cells[name]['connections'].get('CLK')
        if len(loads) == 1 and loads[0][1] in DATA_PINS and cells[loads[0][0]]['type'] == 'TRELLIS_FF' \
                and cells[loads[0][0]]['connections'].get('CLK') == clock:
            continue
        problems[name] = loads
    return first, problems


def describe_loads(loads):
    text = ', '.join('%s/%s' % load for load in loads[:3]) or 'nothing'
    return text + (' and %d more' % (len(loads) - 3) if len(loads) > 3 else '')


def check_first_stages(design, stages):
    print('crossing_check: synchronizer first stages')
    first, problems = first_stage_problems(design.cells, stages)
    for name, loads in sorted(problems.items()):
        print('crossing_check:   FAIL first stage %s drives %s, not only its second stage'
              % (name, describe_loads(loads)))
    print('crossing_check:   %d first stages, %d drive more than their second stage' % (len(first), len(problems)))
    if not first:
        print('crossing_check:   FAIL no synchronizer first stage found')
        return 1
    return len(problems)


def sram_capture_cells(design):
    """Pad to I/O cell delay of every SRAM data pin per bank, and the problems found on the way."""
    problems = []
    pad_arcs = {}
    for ((source, _), (sink, _)), delay in design.arcs.items():
        if sink == source + '$IOL':
            pad_arcs[source] = max(delay, pad_arcs.get(source, 0.0))
    delays = {}
    pads = design.pads()
    for bank in 'ab':
        delays[bank] = []
        for lane in range(36):
            pad = pads.get('sram_%s_dq[%d]' % (bank, lane), 'sram_%s_dq[%d]$tr_io' % (bank, lane))
            cell = pad + '$IOL'
            if cell not in design.cells:
                problems.append('cell %s is missing' % cell)
                continue
            mode = design.cells[cell].get('parameters', {}).get('MODE')
            clock = design.clock_domain(cell, 'CLK')[0]
            if mode != 'IDDRX1_ODDRX1' or clock != 'sram_clk':
                problems.append('%s is in mode %s on %s, not IDDRX1_ODDRX1 on sram_clk' % (cell, mode, clock))
            elif pad not in pad_arcs:
                problems.append('no routed arc from %s to its I/O cell' % pad)
            else:
                delays[bank].append(pad_arcs[pad])
    return delays, problems


def check_sram_capture(design):
    """Every SRAM data pad must enter an I/O cell on sram_clk in DDR input mode, with little routed skew per bank."""
    print('crossing_check: SRAM read capture in the I/O cells')
    delays, problems = sram_capture_cells(design)
    for problem in problems:
        print('crossing_check:   FAIL %s' % problem)
    failures = len(problems)
    for bank in 'ab':
        if not delays[bank]:
            continue
        skew = max(delays[bank]) - min(delays[bank])
        good = len(delays[bank]) == 36 and skew <= CAPTURE_SKEW
        print('crossing_check:   %-4s bank %s %2d pins on sram_clk, pad to I/O cell %.3f to %.3f ns, skew %.3f ns '
              '(skew <= %.2f)' % ('ok' if good else 'FAIL', bank.upper(), len(delays[bank]), min(delays[bank]),
                                  max(delays[bank]), skew, CAPTURE_SKEW))
        failures += not good
    return failures


def main():
    parser = argparse.ArgumentParser(description='Check every clock crossing of the routed design')
    parser.add_argument('--sdf', required=True, help='SDF written by nextpnr after routing')
    parser.add_argument('--routed', required=True, help='JSON netlist written by nextpnr after routing')
    arguments = parser.parse_args()

    sys.setrecursionlimit(20000)
    try:
        print('crossing_check: reading %s' % arguments.sdf)
        arcs, paths = read_sdf(arguments.sdf)
        print('crossing_check:   %d routed arcs, %d cell paths' % (len(arcs), len(paths)))
        print('crossing_check: reading %s' % arguments.routed)
        design = Design(arguments.routed, arcs, paths)
        print('crossing_check:   %d cells' % len(design.cells))
        print('crossing_check: tracing every path between clock domains')
        found = design.crossing_arcs()
        print('crossing_check:   %d crossing arcs' % len(found))
        failures = check(design, found)
        failures += check_sram_capture(design)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print('crossing_check: FAIL: %s' % error)
        return 1

    if failures:
        print('crossing_check: FAIL, %d problems' % failures)
        return 1
    print('crossing_check: PASS, %d crossings, %d arcs' % (len(CROSSINGS), len(found)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
