#!/usr/bin/env python3
# Floorplan regions

import argparse
import collections
import csv
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REGIONS = os.path.join(ROOT, 'flow', 'floorplan.csv')

# bel types that a region holds, and the cell types placed on them
KINDS = {
    'logic': {'TRELLIS_COMB': 'TRELLIS_COMB', 'TRELLIS_FF': 'TRELLIS_FF', 'TRELLIS_RAMW': 'TRELLIS_RAMW'},
    'memory': {'DP16KD': 'DP16KD'},
}
BEL_TYPES = sorted(set(bel for kind in KINDS.values() for bel in kind.values()))

# A region holding more than this share of its logic cells at the planned unit sizes is too small.
PLANNED_FILL = 0.85


def read_regions(path=REGIONS):
    """Rows of the region table, with the instance prefixes split and the numbers parsed."""
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith('#')]
    regions = []
    for row in csv.DictReader(lines):
        try:
            region = {
                'name': row['region'].strip(),
                'kind': row['kind'].strip(),
                'instances': row['instances'].split(),
                'box': tuple(int(row[key]) for key in ('x0', 'y0', 'x1', 'y1')),
                'planned': int(row['planned']),
            }
        except (KeyError, TypeError, ValueError) as error:
            raise SystemExit('floorplan: %s row %r does not parse (%s)' % (path, row, error))
        x0, y0, x1, y1 = region['box']
        if region['kind'] not in KINDS and region['kind'] != 'pin' or not region['instances'] or x0 > x1 or y0 > y1:
            raise SystemExit('floorplan: %s row %s is not valid' % (path, region['name']))
        regions.append(region)
    names = [region['name'] for region in regions]
    if len(set(names)) != len(names) or not regions:
        raise SystemExit('floorplan: %s has no rows or a region name twice' % path)
    for kind in KINDS:
        owners = collections.Counter(instance for region in regions if region['kind'] == kind
                                     for instance in region['instances'])
        twice = [instance for instance, count in owners.items() if count > 1]
        if twice:
            raise SystemExit('floorplan: %s gives %s more than one %s region' % (path, ', '.join(twice), kind))
    return regions


def pin_groups(regions):
    """Block RAM pin groups in table order, each with its instance prefixes and boxes.

    Pin rows that name the same instances form one group, whose cells fill the block RAM sites of its boxes in
    the order of the rows and, within a box, from left to right."""
    groups = collections.OrderedDict()
    for region in regions:
        if region['kind'] == 'pin':
            key = tuple(region['instances'])
            groups.setdefault(key, {'name': region['name'], 'instances': region['instances'], 'boxes': []})
            groups[key]['boxes'].append(region['box'])
    owners = collections.Counter(instance for group in groups.values() for instance in group['instances'])
    twice = [instance for instance, count in owners.items() if count > 1]
    if twice:
        raise SystemExit('floorplan: %s in more than one pin group' % ', '.join(twice))
    return list(groups.values())


def pin_sites(group, sites):
    """The block RAM sites of a pin group in fill order, from a list of (x, y, name) sites."""
    ordered = []
    for box in group['boxes']:
        ordered += sorted((site for site in sites if inside(box, site[0], site[1])), key=lambda site: (site[1], site[0]))
    return ordered


def pin_group_of(groups, cell_name):
    for group in groups:
        if any(cell_name.startswith(prefix + '.') for prefix in group['instances']):
            return group
    return None


def check_pins(groups, sites, counts):
    """Report each pin group's fill and fail when a group lacks sites or two groups share one.

    sites lists the device's block RAM sites as (x, y, name), and counts maps a group name to its cells."""
    errors = []
    taken = collections.Counter()
    for group in groups:
        own = pin_sites(group, sites)
        taken.update(site[2] for site in own)
        used = counts.get(group['name'], 0)
        print('  %-20s %-7s %8d %8d' % (group['name'], 'pin', used, len(own)))
        if used > len(own):
            errors.append('pin group %s has %d block RAMs for %d sites' % (group['name'], used, len(own)))
        if not own:
            errors.append('pin group %s holds no block RAM site' % group['name'])
    shared = sorted(name for name, count in taken.items() if count > 1)
    if shared:
        errors.append('block RAM sites in more than one pin group: %s' % ', '.join(shared))
    return errors


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region_of(regions, kind, cell_name):
    """The region of this kind whose instance prefix the cell name starts with, or None."""
    for region in regions:
        if region['kind'] == kind and any(cell_name.startswith(prefix + '.') for prefix in region['instances']):
            return region
    return None


def capacities(grid, box):
    """Bels of each type inside a box, from a grid of {(x, y): {bel type: count}}."""
    counts = collections.Counter()
    for (x, y), bels in grid.items():
        if inside(box, x, y):
            for bel in BEL_TYPES:
                counts[bel] += bels.get(bel, 0)
    return counts


def max_flow(capacity, source, sink):
    """Edmonds-Karp on a small dict-of-dicts graph."""
    flow = 0
    residual = collections.defaultdict(dict)
    for node, edges in capacity.items():
        for target, amount in edges.items():
            residual[node][target] = residual[node].get(target, 0) + amount
            residual[target].setdefault(node, 0)
    while True:
        parent = {source: None}
        queue = collections.deque([source])
        while queue and sink not in parent:
            node = queue.popleft()
            for target, amount in residual[node].items():
                if amount > 0 and target not in parent:
                    parent[target] = node
                    queue.append(target)
        if sink not in parent:
            return flow
        path = []
        node = sink
        while parent[node] is not None:
            path.append((parent[node], node))
            node = parent[node]
        push = min(residual[a][b] for a, b in path)
        for a, b in path:
            residual[a][b] -= push
            residual[b][a] += push
        flow += push


def fits(grid, regions, demand, bel):
    """Whether the cells of one bel type fit their regions together, overlaps included.

    demand maps a region name (or None for unconstrained cells) to a cell count. The bels are grouped by
    the set of regions that contain them, and a flow from the regions through those groups must carry
    every cell."""
    boxes = dict((region['name'], region['box']) for region in regions if region['name'] in demand)
    groups = collections.Counter()
    for (x, y), bels in grid.items():
        count = bels.get(bel, 0)
        if count:
            groups[frozenset(name for name, box in boxes.items() if inside(box, x, y))] += count
    graph = collections.defaultdict(dict)
    for name, count in demand.items():
        graph['source'][('region', name)] = count
        for members, count in groups.items():
            if name is None or name in members:
                graph[('region', name)][('group', members)] = count
    for members, count in groups.items():
        graph[('group', members)]['sink'] = count
    return max_flow(graph, 'source', 'sink') == sum(demand.values())


def check(grid, regions, cells, label):
    """Report the fill of each region and fail when the cells cannot be placed.

    cells maps a region name (or None) to a Counter of bel types."""
    errors = []
    print('floorplan: %s cells against region capacity' % label)
    print('  %-20s %-7s %8s %8s %6s %8s %8s' % ('Region', 'Kind', 'Cells', 'Bels', 'Fill', 'FF', 'RAMW'))
    for region in regions:
        if region['kind'] == 'pin':
            continue
        room = capacities(grid, region['box'])
        need = cells.get(region['name'], collections.Counter())
        if region['kind'] == 'logic':
            used, total = need['TRELLIS_COMB'], room['TRELLIS_COMB']
            extra = ('%8d %8d' % (need['TRELLIS_FF'], need['TRELLIS_RAMW']))
        else:
            used, total = need['DP16KD'], room['DP16KD']
            extra = ''
        fill = float(used) / total if total else float('inf')
        print('  %-20s %-7s %8d %8d %5.0f%% %s' % (region['name'], region['kind'], used, total, 100 * fill, extra))
        if total == 0:
            errors.append('region %s holds no %s bel' % (region['name'], region['kind']))
    for bel in BEL_TYPES:
        demand = dict((name, counter[bel]) for name, counter in cells.items() if counter[bel])
        if demand and not fits(grid, regions, demand, bel):
            errors.append('the %s cells do not fit their regions together' % bel)
    return errors


def planned_cells(regions):
    """Cells of each region at the planned unit sizes, with a margin so that they fill no more than PLANNED_FILL."""
    cells = {}
    for region in regions:
        if region['kind'] == 'pin':
            continue
        count = int(round(region['planned'] / PLANNED_FILL)) if region['kind'] == 'logic' else region['planned']
        bel = 'TRELLIS_COMB' if region['kind'] == 'logic' else 'DP16KD'
        cells[region['name']] = collections.Counter({bel: count})
    return cells


def grid_sites(grid):
    """Block RAM sites of a grid as (x, y, name)."""
    return [(x, y, '%d,%d' % (x, y)) for (x, y), bels in sorted(grid.items()) if bels.get('DP16KD')]


def read_grid(path):
    with open(path) as handle:
        raw = json.load(handle)
    return dict((tuple(int(value) for value in key.split(',')), bels) for key, bels in raw.items())


def draw(grid, regions, output):
    """Picture of the regions over the logic and block RAM sites, one colour per region."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from placement_picture import glyph, write_png
    scale = 6
    palette = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
               (227, 119, 194), (23, 190, 207), (188, 189, 34), (127, 127, 127), (174, 199, 232), (255, 187, 120),
               (152, 223, 138), (255, 152, 150), (197, 176, 213), (196, 156, 148), (247, 182, 210),
               (158, 218, 229)]
    width = max(x for x, _ in grid) + 1
    height = max(y for _, y in grid) + 1
    logic = [region for region in regions if region['kind'] == 'logic']
    legend_rows = (len(logic) + 1) // 2
    image_width, image_height = width * scale, height * scale + 14 * legend_rows + 10
    pixels = bytearray((250, 250, 250) * (image_width * image_height))

    def fill(left, top, size_x, size_y, colour):
        for row in range(max(top, 0), min(top + size_y, image_height)):
            start = (row * image_width + left) * 3
            pixels[start:start + size_x * 3] = bytes(colour) * size_x

    # draw the sites, then each logic region, then the block RAM sites on top
    for (x, y), bels in grid.items():
        if bels.get('TRELLIS_COMB'):
            fill(x * scale, y * scale, scale - 1, scale - 1, (225, 225, 225))
    colours = dict((region['name'], palette[index % len(palette)]) for index, region in enumerate(logic))

    # colour each tile by the smallest region that holds it, then outline every region in its colour
    def area(region):
        x0, y0, x1, y1 = region['box']
        return (x1 - x0 + 1) * (y1 - y0 + 1)

    smallest_first = sorted(logic, key=area)
    for (x, y), bels in grid.items():
        if not bels.get('TRELLIS_COMB'):
            continue
        owner = next((region for region in smallest_first if inside(region['box'], x, y)), None)
        if owner:
            shade = tuple((3 * value + 255) // 4 for value in colours[owner['name']])
            fill(x * scale, y * scale, scale - 1, scale - 1, shade)
    for region in logic:
        x0, y0, x1, y1 = region['box']
        colour = colours[region['name']]
        fill(x0 * scale, y0 * scale, (x1 - x0 + 1) * scale, 2, colour)
        fill(x0 * scale, (y1 + 1) * scale - 2, (x1 - x0 + 1) * scale, 2, colour)
        for y in range(y0 * scale, (y1 + 1) * scale):
            fill(x0 * scale, y, 2, 1, colour)
            fill((x1 + 1) * scale - 2, y, 2, 1, colour)
    pinned = {}
    for group in pin_groups(regions):
        owner = next((region for region in logic if set(group['instances']) & set(region['instances'])), None)
        for x, y, _ in pin_sites(group, grid_sites(grid)):
            pinned[(x, y)] = tuple(value // 2 for value in colours[owner['name']]) if owner else (90, 90, 90)
    for (x, y), bels in grid.items():
        if bels.get('DP16KD'):
            fill(x * scale, y * scale, scale - 1, scale - 1, pinned.get((x, y), (20, 20, 20)))
    for index, region in enumerate(logic):
        left = 6 + (index % 2) * (image_width // 2)
        top = height * scale + 8 + 14 * (index // 2)
        fill(left, top, 9, 9, colours[region['name']])
        for position, character in enumerate(region['name']):
            for row, bits in enumerate(glyph(character)):
                for column, bit in enumerate(bits):
                    if bit == '1':
                        fill(left + 14 + position * 8 + column * 2, top + row * 2, 2, 2, (20, 20, 20))
    write_png(output, image_width, image_height, pixels)
    print('floorplan: %d regions drawn to %s' % (len(logic), output))


def netlist_cells(netlist_path, regions):
    """Cells of each region in a synthesized netlist, in the bel types that nextpnr packs them into."""
    with open(netlist_path) as handle:
        modules = json.load(handle)['modules']
    top = [module for module in modules.values() if module.get('attributes', {}).get('top')]
    if len(top) != 1:
        raise SystemExit('floorplan: %s has no single top module' % netlist_path)
    cells = collections.defaultdict(collections.Counter)
    for name, cell in top[0]['cells'].items():
        kind = cell['type']
        if kind == 'DP16KD':
            region = region_of(regions, 'memory', name)
            cells[region['name'] if region else None]['DP16KD'] += 1
            group = pin_group_of(pin_groups(regions), name)
            if group:
                cells['pins'][group['name']] += 1
            continue
        region = region_of(regions, 'logic', name)
        key = region['name'] if region else None
        if kind == 'LUT4':
            cells[key]['TRELLIS_COMB'] += 1
        elif kind == 'CCU2C':
            cells[key]['TRELLIS_COMB'] += 2
        elif kind == 'TRELLIS_DPR16X4':
            cells[key]['TRELLIS_COMB'] += 4
            cells[key]['TRELLIS_RAMW'] += 1
        elif kind == 'TRELLIS_FF':
            cells[key]['TRELLIS_FF'] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description='Check the floorplan regions against the device grid at the '
                                     'planned unit sizes and, given a netlist, at its own sizes, and draw them.')
    parser.add_argument('--grid', required=True, help='bel counts per tile, written by flow/device_grid.py')
    parser.add_argument('--regions', default=REGIONS)
    parser.add_argument('--netlist', help='synthesized netlist whose cells must fit the regions')
    parser.add_argument('--picture', help='PNG to draw the regions into')
    args = parser.parse_args()

    grid = read_grid(args.grid)
    regions = read_regions(args.regions)
    for region in regions:
        x0, y0, x1, y1 = region['box']
        if not any(inside(region['box'], x, y) for x, y in grid):
            raise SystemExit('floorplan: region %s lies outside the device' % region['name'])
    errors = check(grid, regions, planned_cells(regions), 'planned sizes with a margin of %d%%,'
                   % round(100 * (1 / PLANNED_FILL - 1)))
    groups = pin_groups(regions)
    if args.netlist:
        cells = netlist_cells(args.netlist, regions)
        pins = cells.pop('pins', collections.Counter())
        errors += ['netlist: ' + error for error in check(grid, regions, cells, 'synthesized')]
        print('floorplan: synthesized block RAMs against their pinned sites')
        errors += ['netlist: ' + error for error in check_pins(groups, grid_sites(grid), pins)]
    else:
        errors += check_pins(groups, grid_sites(grid), {})
    if args.picture:
        draw(grid, regions, args.picture)
    for error in errors:
        print('floorplan: FAIL: ' + error)
    if errors:
        sys.exit(1)
    print('floorplan: every region holds its cells')


if __name__ == '__main__':
    main()
