#!/usr/bin/env python3
# Pin plan generator and checker

import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
TOOL = "scripts/pinplan.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Side and VCCIO of each bank. Bank 8 holds the configuration pins, follows the flash supply and
# is never used by the design.
BANKS = {
    0: ("top left", 3.3),
    1: ("top right", 3.3),
    2: ("upper right", 3.3),
    3: ("lower right", 2.5),
    4: ("bottom right", 3.3),
    6: ("lower left", 2.5),
    7: ("upper left", 3.3),
    8: ("bottom left", None),
}
CONFIG_BANK = 8
LVDS_OUTPUT_BANKS = (2, 3, 6, 7)
IO_VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}

LVDS_IN = {"IO_TYPE": "LVDS", "DIFFRESISTOR": "100"}
LVDS_OUT = {"IO_TYPE": "LVDS"}
CMOS25_IN = {"IO_TYPE": "LVCMOS25"}
CMOS33 = {"IO_TYPE": "LVCMOS33"}
CMOS33_FAST = {"IO_TYPE": "LVCMOS33", "SLEWRATE": "FAST"}
CMOS33_PULLUP = {"IO_TYPE": "LVCMOS33", "PULLMODE": "UP"}


def link_side(left, right, split):
    return lambda bit: left if bit < split else right


# port: width (None for a scalar), direction, IOBUF attributes, allowed banks per bit, role, frequency
PORTS = {
    "ref_clk": (None, "input", LVDS_IN, lambda bit: (6,), "pll_reference", 100),
    "rx_clk": (8, "input", LVDS_IN, link_side((6,), (3,), 4), "clock_input", 250),
    "rx_d0": (8, "input", LVDS_IN, link_side((6,), (3,), 4), None, None),
    "rx_d1": (8, "input", LVDS_IN, link_side((6,), (3,), 4), None, None),
    "tx_clk": (4, "output", LVDS_OUT, link_side((6,), (3,), 2), "lvds_output", None),
    "tx_d0": (4, "output", LVDS_OUT, link_side((6,), (3,), 2), "lvds_output", None),
    "tx_d1": (4, "output", LVDS_OUT, link_side((6,), (3,), 2), "lvds_output", None),
    "tx_ready": (4, "input", CMOS25_IN, link_side((6,), (3,), 2), None, None),
    "sram_a_clk": (None, "output", CMOS33_FAST, lambda bit: (0,), None, None),
    "sram_a_addr": (19, "output", CMOS33_FAST, lambda bit: (0,), None, None),
    "sram_a_dq": (36, "inout", CMOS33_FAST, lambda bit: (0, 7), None, None),
    "sram_a_ce_n": (None, "output", CMOS33_FAST, lambda bit: (0,), None, None),
    "sram_a_we_n": (None, "output", CMOS33_FAST, lambda bit: (0,), None, None),
    "sram_a_oe_n": (None, "output", CMOS33_FAST, lambda bit: (0,), None, None),
    "sram_a_adv_n": (None, "output", CMOS33_FAST, lambda bit: (0,), None, None),
    "sram_a_cen_n": (None, "output", CMOS33_FAST, lambda bit: (0,), None, None),
    "sram_b_clk": (None, "output", CMOS33_FAST, lambda bit: (1,), None, None),
    "sram_b_addr": (19, "output", CMOS33_FAST, lambda bit: (1,), None, None),
    "sram_b_dq": (36, "inout", CMOS33_FAST, lambda bit: (1, 2), None, None),
    "sram_b_ce_n": (None, "output", CMOS33_FAST, lambda bit: (1,), None, None),
    "sram_b_we_n": (None, "output", CMOS33_FAST, lambda bit: (1,), None, None),
    "sram_b_oe_n": (None, "output", CMOS33_FAST, lambda bit: (1,), None, None),
    "sram_b_adv_n": (None, "output", CMOS33_FAST, lambda bit: (1,), None, None),
    "sram_b_cen_n": (None, "output", CMOS33_FAST, lambda bit: (1,), None, None),
    "qspi_sclk": (None, "input", CMOS33, lambda bit: (4,), None, None),
    "qspi_cs_n": (None, "input", CMOS33_PULLUP, lambda bit: (4,), None, None),
    "qspi_io": (4, "inout", CMOS33, lambda bit: (4,), None, None),
    "host_irq_n": (None, "output", CMOS33, lambda bit: (4,), None, None),
    "reset_n": (None, "input", CMOS33_PULLUP, lambda bit: (4,), None, None),
    "status": (6, "output", CMOS33, lambda bit: (4,), None, None),
}

# The frozen pin assignment. Boards are built from it, so no row may ever change.
PIN_TABLE = """
[reference clock]
ref_clk W2

[ingress link 0]
rx_clk[0] H3
rx_d0[0] N3
rx_d1[0] P6

[ingress link 1]
rx_clk[1] H2
rx_d0[1] L2
rx_d1[1] K1

[ingress link 2]
rx_clk[2] K2
rx_d0[2] P2
rx_d1[2] T2

[ingress link 3]
rx_clk[3] K3
rx_d0[3] P4
rx_d1[3] R3

[egress link 0]
tx_clk[0] V4
tx_d0[0] R4
tx_d1[0] W4
tx_ready[0] U6

[egress link 1]
tx_clk[1] V1
tx_d0[1] T3
tx_d1[1] V3
tx_ready[1] U1

[ingress link 4]
rx_clk[4] H24
rx_d0[4] N24
rx_d1[4] P21

[ingress link 5]
rx_clk[5] H25
rx_d0[5] L25
rx_d1[5] K26

[ingress link 6]
rx_clk[6] K25
rx_d0[6] P25
rx_d1[6] T25

[ingress link 7]
rx_clk[7] K24
rx_d0[7] P23
rx_d1[7] R24

[egress link 2]
tx_clk[2] V23
tx_d0[2] R23
tx_d1[2] W23
tx_ready[2] U21

[egress link 3]
tx_clk[3] V26
tx_d0[3] T24
tx_d1[3] V24
tx_ready[3] U26

[context SRAM A, clock and controls]
sram_a_clk C9
sram_a_ce_n D8
sram_a_we_n D9
sram_a_oe_n E10
sram_a_adv_n D10
sram_a_cen_n C10

[context SRAM A, address]
sram_a_addr[0] D6
sram_a_addr[1] C6
sram_a_addr[2] B6
sram_a_addr[3] A5
sram_a_addr[4] A6
sram_a_addr[5] A8
sram_a_addr[6] A9
sram_a_addr[7] B8
sram_a_addr[8] C8
sram_a_addr[9] E8
sram_a_addr[10] B10
sram_a_addr[11] A10
sram_a_addr[12] A11
sram_a_addr[13] C11
sram_a_addr[14] B11
sram_a_addr[15] E11
sram_a_addr[16] D11
sram_a_addr[17] A12
sram_a_addr[18] A13

[context SRAM A, data]
sram_a_dq[0] A2
sram_a_dq[1] A3
sram_a_dq[2] B4
sram_a_dq[3] A4
sram_a_dq[4] D5
sram_a_dq[5] C5
sram_a_dq[6] E6
sram_a_dq[7] C2
sram_a_dq[8] C1
sram_a_dq[9] C4
sram_a_dq[10] C3
sram_a_dq[11] D4
sram_a_dq[12] D3
sram_a_dq[13] B1
sram_a_dq[14] B3
sram_a_dq[15] D2
sram_a_dq[16] E1
sram_a_dq[17] E3
sram_a_dq[18] D1
sram_a_dq[19] F2
sram_a_dq[20] F1
sram_a_dq[21] E4
sram_a_dq[22] F3
sram_a_dq[23] F5
sram_a_dq[24] F4
sram_a_dq[25] H6
sram_a_dq[26] J6
sram_a_dq[27] K6
sram_a_dq[28] H4
sram_a_dq[29] L5
sram_a_dq[30] K5
sram_a_dq[31] J4
sram_a_dq[32] M6
sram_a_dq[33] M4
sram_a_dq[34] K4
sram_a_dq[35] L4

[context SRAM B, clock and controls]
sram_b_clk D18
sram_b_ce_n D19
sram_b_we_n C18
sram_b_oe_n D17
sram_b_adv_n E17
sram_b_cen_n B17

[context SRAM B, address]
sram_b_addr[0] E21
sram_b_addr[1] B21
sram_b_addr[2] C21
sram_b_addr[3] A21
sram_b_addr[4] A22
sram_b_addr[5] A18
sram_b_addr[6] A19
sram_b_addr[7] C19
sram_b_addr[8] B19
sram_b_addr[9] E19
sram_b_addr[10] C17
sram_b_addr[11] A16
sram_b_addr[12] A17
sram_b_addr[13] B16
sram_b_addr[14] C16
sram_b_addr[15] D16
sram_b_addr[16] E16
sram_b_addr[17] A14
sram_b_addr[18] A15

[context SRAM B, data]
sram_b_dq[0] A24
sram_b_dq[1] A25
sram_b_dq[2] A23
sram_b_dq[3] B23
sram_b_dq[4] C22
sram_b_dq[5] D22
sram_b_dq[6] D21
sram_b_dq[7] C25
sram_b_dq[8] C26
sram_b_dq[9] C23
sram_b_dq[10] C24
sram_b_dq[11] D23
sram_b_dq[12] D24
sram_b_dq[13] B26
sram_b_dq[14] B24
sram_b_dq[15] D25
sram_b_dq[16] E26
sram_b_dq[17] E24
sram_b_dq[18] D26
sram_b_dq[19] F25
sram_b_dq[20] F26
sram_b_dq[21] E23
sram_b_dq[22] F24
sram_b_dq[23] F22
sram_b_dq[24] F23
sram_b_dq[25] H21
sram_b_dq[26] J21
sram_b_dq[27] K21
sram_b_dq[28] H23
sram_b_dq[29] L22
sram_b_dq[30] K22
sram_b_dq[31] J23
sram_b_dq[32] M21
sram_b_dq[33] M23
sram_b_dq[34] K23
sram_b_dq[35] L23

[host port]
qspi_sclk AA22
qspi_cs_n AA23
qspi_io[0] AB24
qspi_io[1] AA24
qspi_io[2] AB25
qspi_io[3] AA25
host_irq_n AE25
reset_n AD25
status[0] AF25
status[1] AE26
status[2] AD26
status[3] AC26
status[4] AB26
status[5] AA26
"""


class PlanError(Exception):
    pass


def say(message):
    print("pinplan: " + message, flush=True)


def parse_pin_table(text):
    groups = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("[") and line.endswith("]"):
            groups.append((line[1:-1], []))
            continue
        fields = line.split()
        if len(fields) != 2 or not groups:
            raise PlanError("pin table line %d not understood: %r" % (number, line))
        groups[-1][1].append((fields[0], fields[1]))
    return groups


def split_signal(signal):
    match = re.fullmatch(r"([a-z0-9_]+)(?:\[(\d+)\])?", signal)
    if not match:
        return None, None
    bit = match.group(2)
    return match.group(1), (int(bit) if bit is not None else None)


def expected_signals():
    signals = []
    for port, (width, *_rest) in PORTS.items():
        if width is None:
            signals.append(port)
        else:
            signals.extend("%s[%d]" % (port, bit) for bit in range(width))
    return signals


def expected_attributes(signal):
    port, _bit = split_signal(signal)
    return dict(PORTS[port][2])


def expected_frequencies():
    frequencies = {}
    for signal in expected_signals():
        port, _bit = split_signal(signal)
        if PORTS[port][5] is not None:
            frequencies[signal] = PORTS[port][5]
    return frequencies


class Device:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise PlanError("Trellis database %s not found (install prjtrellis or pass --iodb)" % path)
        with open(path) as handle:
            database = json.load(handle)
        if PACKAGE not in database.get("packages", {}):
            raise PlanError("package %s missing from %s" % (PACKAGE, path))
        metadata = {}
        for entry in database["pio_metadata"]:
            metadata[(entry["row"], entry["col"], entry["pio"])] = entry
        self.pins = {}
        self.by_site = {}
        for pin, location in database["packages"][PACKAGE].items():
            site = (location["row"], location["col"], location["pio"])
            if site not in metadata:
                raise PlanError("pin %s has no pio metadata in %s" % (pin, path))
            entry = metadata[site]
            self.pins[pin] = {
                "row": site[0],
                "col": site[1],
                "pio": site[2],
                "bank": entry["bank"],
                "function": entry.get("function", ""),
            }
            self.by_site[site] = pin

    def complement(self, pin):
        info = self.pins[pin]
        partner = {"A": "B", "C": "D"}.get(info["pio"])
        if partner is None:
            return None
        return self.by_site.get((info["row"], info["col"], partner))

    def bel(self, pin):
        info = self.pins[pin]
        return "X%d/Y%d/PIO%s" % (info["col"], info["row"], info["pio"])

    def pad_order(self, pin):
        info = self.pins[pin]
        return (info["row"], info["col"], info["pio"])


def check_assignment(assignment, device, io_types=None):
    """Return the rule violations of a list of (signal, pin) pairs, with IO types from the table unless given."""
    violations = []
    wanted = expected_signals()
    placed = {}
    owner = {}

    for signal, pin in assignment:
        port, bit = split_signal(signal)
        if port not in PORTS:
            violations.append("%s: not a port of event_aggregator" % signal)
            continue
        width = PORTS[port][0]
        if (width is None) != (bit is None) or (bit is not None and bit >= width):
            violations.append("%s: no such bit of port %s" % (signal, port))
            continue
        if signal in placed:
            violations.append("%s: placed twice (%s and %s)" % (signal, placed[signal], pin))
            continue
        placed[signal] = pin
        if pin in owner:
            violations.append("%s: pin %s already carries %s" % (signal, pin, owner[pin]))
        else:
            owner[pin] = signal

    for signal in wanted:
        if signal not in placed:
            violations.append("%s: not placed" % signal)

    bank_types = {}
    for signal, pin in placed.items():
        port, bit = split_signal(signal)
        _width, _direction, attributes, banks, role, _frequency = PORTS[port]
        io_type = (io_types or {}).get(signal, attributes["IO_TYPE"])
        if io_type not in IO_VCCIO:
            violations.append("%s: IO type %s is not used by this design" % (signal, io_type))
            continue
        if pin not in device.pins:
            violations.append("%s: pin %s does not exist in %s" % (signal, pin, PACKAGE))
            continue
        info = device.pins[pin]
        bank = info["bank"]
        bank_types.setdefault(bank, set()).add((io_type, signal))

        if bank == CONFIG_BANK:
            violations.append("%s: pin %s is a configuration pin (bank 8)" % (signal, pin))
        if bank not in banks(bit):
            violations.append("%s: pin %s is in bank %d, required %s" %
                              (signal, pin, bank, " or ".join(str(b) for b in banks(bit))))
        if info["function"].startswith("VREF"):
            violations.append("%s: pin %s is the bank %d reference pin %s, kept free" %
                              (signal, pin, bank, info["function"]))

        if io_type == "LVDS":
            if info["pio"] not in ("A", "C"):
                violations.append("%s: LVDS on pin %s, which is the complement (pio %s) of its pair" %
                                  (signal, pin, info["pio"]))
            else:
                partner = device.complement(pin)
                if partner is None:
                    violations.append("%s: pin %s has no complement pin in %s" % (signal, pin, PACKAGE))
                elif partner in owner:
                    violations.append("%s: complement %s of pin %s carries %s" %
                                      (signal, partner, pin, owner[partner]))
        if role == "lvds_output" and (io_type != "LVDS" or info["pio"] != "A" or bank not in LVDS_OUTPUT_BANKS):
            violations.append("%s: true LVDS output needs the A pin of an A/B pair in banks 2, 3, 6 or 7, "
                              "pin %s is pio %s of bank %d" % (signal, pin, info["pio"], bank))
        if role == "clock_input" and not re.match(r"(PCLKT|GR_PCLK)\d_\d$", info["function"]):
            violations.append("%s: pin %s (%s) is not a PCLK or GR_PCLK true pin" %
                              (signal, pin, info["function"] or "no function"))
        if role == "pll_reference" and info["function"] != "LLC_GPLL0T_IN":
            violations.append("%s: pin %s (%s) is not the LLC_GPLL0T_IN input of the lower left PLL" %
                              (signal, pin, info["function"] or "no function"))

    for bank, uses in sorted(bank_types.items()):
        planned = BANKS.get(bank, (None, None))[1]
        for io_type, signal in sorted(uses, key=lambda use: use[1]):
            if planned is None:
                violations.append("%s: bank %d has no VCCIO planned for %s" % (signal, bank, io_type))
            elif IO_VCCIO[io_type] != planned:
                violations.append("%s: %s needs VCCIO %.1f V, bank %d is at %.1f V" %
                                  (signal, io_type, IO_VCCIO[io_type], bank, planned))

    return violations


def table_assignment():
    return [row for _group, rows in parse_pin_table(PIN_TABLE) for row in rows]


def format_attributes(attributes):
    order = ["IO_TYPE", "DIFFRESISTOR", "PULLMODE", "SLEWRATE"]
    keys = sorted(attributes, key=lambda key: (order.index(key) if key in order else len(order), key))
    return " ".join("%s=%s" % (key, attributes[key]) for key in keys)


def render_lpf():
    lines = [
        "# Generated by %s from its pin table. Do not edit: change the table and regenerate." % TOOL,
        "# Device LFE5U-85F-8BG554 (package %s)." % PACKAGE,
    ]
    frequencies = expected_frequencies()
    for group, rows in parse_pin_table(PIN_TABLE):
        lines.append("")
        lines.append("# %s" % group)
        for signal, pin in rows:
            lines.append('LOCATE COMP "%s" SITE "%s";' % (signal, pin))
            lines.append('IOBUF PORT "%s" %s;' % (signal, format_attributes(expected_attributes(signal))))
            if signal in frequencies:
                lines.append('FREQUENCY PORT "%s" %d MHZ;' % (signal, frequencies[signal]))
    return "\n".join(lines) + "\n"


def parse_lpf(path):
    """Return the LOCATE, IOBUF and FREQUENCY entries of an LPF and its unreadable lines."""
    locates, iobufs, frequencies, problems = [], [], [], []
    with open(path) as handle:
        text = handle.read()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            locates.append((match.group(1), match.group(2), number))
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)*)\s*;', line)
        if match:
            attributes = dict(item.split("=", 1) for item in match.group(2).split())
            iobufs.append((match.group(1), attributes, number))
            continue
        match = re.fullmatch(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', line, re.IGNORECASE)
        if match:
            frequencies.append((match.group(1), float(match.group(2)), number))
            continue
        problems.append("line %d not understood: %s" % (number, line))
    return locates, iobufs, frequencies, problems


def check_lpf(path, device):
    if not os.path.isfile(path):
        raise PlanError("constraint file %s not found" % path)
    say("checking %s against the pin table and %s" % (path, PACKAGE))
    locates, iobufs, frequencies, violations = parse_lpf(path)

    assignment = [(signal, pin) for signal, pin, _number in locates]
    io_types = {signal: attributes.get("IO_TYPE", "none") for signal, attributes, _number in iobufs}
    violations += check_assignment(assignment, device, io_types)

    table = dict(table_assignment())
    for signal, pin, number in locates:
        if signal in table and table[signal] != pin:
            violations.append("%s: line %d places it on %s, the pin table on %s" % (signal, number, pin, table[signal]))

    seen = {}
    for signal, attributes, number in iobufs:
        if signal not in table:
            violations.append("line %d: IOBUF for unknown signal %s" % (number, signal))
            continue
        if signal in seen:
            violations.append("%s: second IOBUF on line %d" % (signal, number))
        seen[signal] = attributes
        wanted = expected_attributes(signal)
        if attributes != wanted:
            violations.append("%s: line %d sets %s, expected %s" %
                              (signal, number, format_attributes(attributes), format_attributes(wanted)))
    for signal in table:
        if signal not in seen:
            violations.append("%s: no IOBUF with its IO_TYPE" % signal)

    wanted = expected_frequencies()
    found = {}
    for signal, value, number in frequencies:
        if signal in found:
            violations.append("%s: second FREQUENCY on line %d" % (signal, number))
        found[signal] = value
        if signal not in wanted or abs(wanted[signal] - value) > 1e-6:
            violations.append("%s: line %d constrains it to %g MHz, expected %s" %
                              (signal, number, value, wanted.get(signal, "no constraint")))
    for signal in wanted:
        if signal not in found:
            violations.append("%s: no FREQUENCY constraint" % signal)
    return violations


def check_log(path, device):
    if not os.path.isfile(path):
        raise PlanError("nextpnr log %s not found" % path)
    say("checking nextpnr log %s" % path)
    violations = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    table = dict(table_assignment())
    placed = {}
    # an instantiated buffer keeps its own name, which the log ties to its port first
    ports = {}
    for number, line in enumerate(lines, 1):
        if "unconstrained" in line.lower():
            violations.append("line %d reports an unconstrained IO: %s" % (number, line.strip()))
        match = re.search(r"Info: (\S+) feeds TRELLIS_IO (\S+), removing \$nextpnr_[io]+buf \1\.$", line)
        if match:
            ports[match.group(2)] = match.group(1)
        match = re.search(r"pin '(.+)' constrained to Bel '([^']+)'", line)
        if match:
            cell, bel = match.group(1), match.group(2)
            signal = cell[:-len("$tr_io")] if cell.endswith("$tr_io") else ports.get(cell, cell)
            if signal in placed:
                violations.append("%s: placed twice in the log" % signal)
            placed[signal] = bel
    for signal, pin in table.items():
        if signal not in placed:
            violations.append("%s: no pin placement in the log" % signal)
        elif placed[signal] != device.bel(pin):
            violations.append("%s: placed at %s, pin %s is %s" % (signal, placed[signal], pin, device.bel(pin)))
    for signal in placed:
        if signal not in table:
            violations.append("%s: placed in the log but not in the pin table" % signal)
    if not any("Program finished normally" in line for line in lines):
        violations.append("the log does not end with a normal finish")
    return violations


def summary(device):
    used = {}
    for signal, pin in table_assignment():
        bank = device.pins[pin]["bank"]
        used[bank] = used.get(bank, 0) + 1
        if expected_attributes(signal)["IO_TYPE"] == "LVDS":
            used[bank] += 1
    available = {}
    for info in device.pins.values():
        available[info["bank"]] = available.get(info["bank"], 0) + 1
    return used, available


def signal_of_pin(device):
    names = {}
    for signal, pin in table_assignment():
        port, _bit = split_signal(signal)
        io_type = expected_attributes(signal)["IO_TYPE"]
        direction = PORTS[port][1]
        names[pin] = (signal, direction, io_type)
        if io_type == "LVDS":
            names[device.complement(pin)] = (signal + ", complement", direction, io_type)
    return names


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def render_table(device):
    used, available = summary(device)
    names = signal_of_pin(device)
    table = dict(table_assignment())
    lines = [
        ".. Generated by %s from its pin table. Do not edit: change the table and regenerate." % TOOL,
        "",
        "Link pins",
        "~~~~~~~~~",
        "",
        "Each pair is listed by its true pin. The bank tables give its complement.",
        "",
    ]
    rows = [("Link", "Bank", "Clock", "Clock function", "Lane 0", "Lane 1", "Ready")]
    for link in range(8):
        clock = table["rx_clk[%d]" % link]
        rows.append(("ingress %d" % link, str(device.pins[clock]["bank"]), clock, device.pins[clock]["function"],
                     table["rx_d0[%d]" % link], table["rx_d1[%d]" % link], "-"))
    for link in range(4):
        clock = table["tx_clk[%d]" % link]
        rows.append(("egress %d" % link, str(device.pins[clock]["bank"]), clock, device.pins[clock]["function"] or "-",
                     table["tx_d0[%d]" % link], table["tx_d1[%d]" % link], table["tx_ready[%d]" % link]))
    lines += simple_table(rows)

    for bank in sorted(available):
        side, vccio = BANKS[bank]
        supply = "%.1f V" % vccio if vccio is not None else "configuration"
        title = "Bank %d, %s, %s, %d of %d I/O used" % (bank, side, supply, used.get(bank, 0), available[bank])
        lines += [title, "~" * len(title), ""]
        rows = [("Ball", "Pad", "Function", "Signal", "Direction", "I/O type")]
        for pin in sorted((p for p in device.pins if device.pins[p]["bank"] == bank), key=device.pad_order):
            function = device.pins[pin]["function"] or "-"
            if pin in names:
                signal, direction, io_type = names[pin]
            elif bank == CONFIG_BANK:
                signal, direction, io_type = "configuration", "-", "-"
            else:
                signal, direction, io_type = "spare", "-", "-"
            rows.append((pin, device.bel(pin), function, signal, direction, io_type))
        lines += simple_table(rows)
    return "\n".join(lines)


def write(path, text):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    say("wrote %s" % path)


def report(violations):
    for violation in violations:
        print("pinplan: VIOLATION " + violation, flush=True)
    if violations:
        say("FAIL, %d violations" % len(violations))
        return 1
    say("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the frozen pin table and write the LPF and the pin table document.")
    parser.add_argument("--iodb", default=DEFAULT_IODB, help="Trellis iodb.json of the LFE5U-85F")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "event_aggregator.lpf"),
                        help="LPF to write")
    parser.add_argument("--table", default=os.path.join(ROOT, "doc", "pin_table.rst"),
                        help="pin table document to write")
    parser.add_argument("--check", metavar="LPF", help="verify an existing LPF instead of writing files")
    parser.add_argument("--check-log", metavar="LOG", help="verify the pin placement in a nextpnr log")
    arguments = parser.parse_args()

    try:
        say("reading %s" % arguments.iodb)
        device = Device(arguments.iodb)
        table = table_assignment()
        say("pin table: %d signals, checking against %s" % (len(table), PACKAGE))
        violations = check_assignment(table, device)
        if violations:
            say("the pin table itself breaks the rules")
            return report(violations)
        used, available = summary(device)
        for bank in sorted(available):
            say("bank %d: %d of %d I/O used" % (bank, used.get(bank, 0), available[bank]))
        say("total: %d of %d I/O used" % (sum(used.values()), sum(available.values())))

        if arguments.check:
            return report(check_lpf(arguments.check, device))
        if arguments.check_log:
            return report(check_log(arguments.check_log, device))

        write(arguments.lpf, render_lpf())
        write(arguments.table, render_table(device))
        return report([])
    except PlanError as error:
        print("pinplan: ERROR " + str(error), file=sys.stderr, flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
