#!/usr/bin/env python3
# Placement picture

import argparse
import json
import os
import re
import struct
import sys
import zlib

from netlist_ports import load_top, top_instances

SCALE = 4
BACKGROUND = (250, 250, 250)
EMPTY_TILE = (228, 228, 228)
TEXT = (20, 20, 20)
COLOURS = [
    ('ingress_link', (31, 119, 180)),
    ('egress_link', (255, 127, 14)),
    ('flow_steering', (44, 160, 44)),
    ('context_controller', (214, 39, 40)),
    ('aggregator_slice', (148, 103, 189)),
    ('lock_table', (140, 86, 75)),
    ('dispatch_arbiter', (227, 119, 194)),
    ('host_port', (23, 190, 207)),
    ('clock_reset', (188, 189, 34)),
    ('other', (110, 110, 110)),
]

# 3 by 5 glyphs, one row of three bits per digit, top row first
FONT = {
    'a': '010101111101101', 'b': '110101110101110', 'c': '011100100100011', 'd': '110101101101110',
    'e': '111100110100111', 'f': '111100110100100', 'g': '011100101101011', 'h': '101101111101101',
    'i': '111010010010111', 'j': '001001001101010', 'k': '101101110101101', 'l': '100100100100111',
    'm': '101111111101101', 'n': '110101101101101', 'o': '010101101101010', 'p': '110101110100100',
    'q': '010101101110011', 'r': '110101110101101', 's': '011100010001110', 't': '111010010010010',
    'u': '101101101101111', 'v': '101101101101010', 'w': '101101111111101', 'x': '101101010101101',
    'y': '101101010010010', 'z': '111001010100111', '_': '000000000000111', ' ': '000000000000000',
    '0': '111101101101111', '1': '010110010010111', '2': '110001010100111', '3': '110001010001110',
    '4': '101101111001001', '5': '111100110001110', '6': '011100111101111', '7': '111001010010010',
    '8': '111101111101111', '9': '111101111001110', '(': '010100100100010', ')': '010001001001010',
}


def glyph(character):
    bits = FONT.get(character, FONT[' ']).replace(' ', '0')
    return [bits[row * 3:row * 3 + 3] for row in range(5)]


def write_png(path, width, height, pixels):
    """Write 8-bit RGB rows with zlib, as the PNG format defines."""
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b'IEND', b''))


def unit_scopes(netlist_path):
    """Top-level instance paths and their modules, from the scope records of the synthesized netlist."""
    _, module = load_top(netlist_path)
    return top_instances(module['cells'])


def main():
    parser = argparse.ArgumentParser(description='Draw the placement of a routed nextpnr-ecp5 design as a PNG, '
                                     'one colour per top-level unit.')
    parser.add_argument('routed')
    parser.add_argument('--netlist', required=True, help='the synthesized netlist, for the instance hierarchy')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    scopes = unit_scopes(args.netlist)
    names = [name for name, _ in COLOURS]
    with open(args.routed) as handle:
        routed = json.load(handle)
    cells = list(routed['modules'].values())[0]['cells']

    # count cells per tile and unit
    tiles = {}
    width = height = 0
    placed = 0
    for name, cell in cells.items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
        if not bel:
            continue
        match = re.match(r'X(\d+)/Y(\d+)/', bel)
        if not match:
            sys.exit('placement_picture: BEL %s of %s does not parse' % (bel, name))
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        unit = 'other'
        for path, module in scopes.items():
            if name.startswith(path + '.'):
                unit = module if module in names else 'other'
                break
        counts = tiles.setdefault((x, y), {})
        counts[unit] = counts.get(unit, 0) + 1
        placed += 1
    if not placed:
        sys.exit('placement_picture: %s has no placed cell' % args.routed)

    # draw the tiles, then the legend below them
    legend_height = 12 * ((len(COLOURS) + 1) // 2) + 8
    image_width, image_height = width * SCALE, height * SCALE + legend_height
    pixels = bytearray(BACKGROUND * (image_width * image_height))

    def fill(left, top, size_x, size_y, colour):
        for row in range(top, min(top + size_y, image_height)):
            start = (row * image_width + left) * 3
            pixels[start:start + size_x * 3] = bytes(colour) * size_x

    colour_of = dict(COLOURS)
    for x in range(width):
        for y in range(height):
            fill(x * SCALE, y * SCALE, SCALE - 1, SCALE - 1, EMPTY_TILE)
    for (x, y), counts in tiles.items():
        unit = max(sorted(counts), key=lambda key: counts[key])
        fill(x * SCALE, y * SCALE, SCALE - 1, SCALE - 1, colour_of[unit])
    for index, (name, colour) in enumerate(COLOURS):
        left = 6 + (index % 2) * (image_width // 2)
        top = height * SCALE + 6 + 12 * (index // 2)
        fill(left, top, 8, 8, colour)
        for position, character in enumerate(name):
            for row, bits in enumerate(glyph(character)):
                for column, bit in enumerate(bits):
                    if bit == '1':
                        fill(left + 12 + position * 8 + column * 2, top + row * 2 - 1, 2, 2, TEXT)

    write_png(args.output, image_width, image_height, pixels)
    size = os.path.getsize(args.output)
    print('placement_picture: %d cells on %d tiles, %s (%d bytes)' % (placed, len(tiles), args.output, size))
    if size > 100 * 1024:
        sys.exit('placement_picture: %s is larger than 100 KB' % args.output)


if __name__ == '__main__':
    main()
