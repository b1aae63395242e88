# Floorplan regions

import collections
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), 'scripts'))
import floorplan_regions as floorplan

regions = floorplan.read_regions(os.environ.get('FLOORPLAN_REGIONS', floorplan.REGIONS))

# count the bels of each tile and list the block RAM sites
grid = collections.defaultdict(collections.Counter)
sites = []
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    grid[(location.x, location.y)][ctx.getBelType(bel)] += 1
    if ctx.getBelType(bel) == 'DP16KD':
        sites.append((location.x, location.y, str(bel)))

# sort the packed cells by region
# A flip-flop follows the LUT that drives it, because nextpnr may pack the two as one cluster, and a cluster whose
# cells lie in different regions cannot be legalised. Carry chains are left free for the same reason, since the
# packer adds cells named $nextpnr_CCU2C_N to them. Either conflict keeps HeAP in its first iteration for good.
# LUT RAM is left free as well. The static placer's strict legaliser never rips up one cluster for another, so a
# LUT RAM block held in a region that other units' LUT RAM and carry chains have filled is never placed.
def lut_ram(cell):
    if cell.type == 'TRELLIS_RAMW':
        return True
    try:
        return cell.type == 'TRELLIS_COMB' and str(cell.params['MODE']) in ('DPRAM', 'RAMW_BLOCK')
    except KeyError:
        return False


def own_region(name, kind, cell):
    if '$CCU2_COMB' in name or lut_ram(cell):
        return None
    for region_kind, types in floorplan.KINDS.items():
        if kind in types:
            return floorplan.region_of(regions, region_kind, name)
    return None


def feeding_comb(cell):
    for port_name, port in cell.ports:
        if port_name in ('DI', 'M') and port.net is not None and port.net.driver.cell is not None \
                and port.net.driver.cell.type == 'TRELLIS_COMB':
            return port.net.driver.cell
    return None


groups = floorplan.pin_groups(regions)
pinned = collections.defaultdict(list)
members = collections.defaultdict(list)
cells = collections.defaultdict(collections.Counter)
names = []
for name, cell in ctx.cells:
    names.append(name)
    kind = cell.type
    group = floorplan.pin_group_of(groups, name) if kind == 'DP16KD' else None
    if group:
        pinned[group['name']].append((name, cell))
        continue
    if kind not in floorplan.KINDS['logic'] and kind not in floorplan.KINDS['memory']:
        continue
    driver = feeding_comb(cell) if kind == 'TRELLIS_FF' else None
    region = own_region(driver.name, driver.type, driver) if driver is not None else own_region(name, kind, cell)
    key = region['name'] if region else None
    cells[key][kind] += 1
    if region:
        members[key].append(name)

# refuse a floorplan that cannot hold the design
errors = floorplan.check(grid, regions, cells, 'packed')
errors += floorplan.check_pins(groups, sites, dict((key, len(value)) for key, value in pinned.items()))
for region in regions:
    for prefix in region['instances']:
        if not any(name.startswith(prefix + '.') for name in names):
            errors.append('instance %s of region %s has no cell' % (prefix, region['name']))
for error in errors:
    print('floorplan: FAIL: ' + error)
if errors:
    raise SystemExit('floorplan: %d errors' % len(errors))

# fix each pinned block RAM to its site, in name order
# The block RAMs fill 98% of the sites, so the placer would scatter a unit's blocks over the whole die.
for group in groups:
    ordered = sorted(pinned[group['name']], key=lambda member: member[0])
    for (name, cell), site in zip(ordered, floorplan.pin_sites(group, sites)):
        cell.setAttr('BEL', site[2])
print('floorplan: %d block RAMs fixed to their sites' % sum(len(names) for names in pinned.values()))

# constrain each cell to its region
boxes = [region for region in regions if region['kind'] != 'pin']
for region in boxes:
    x0, y0, x1, y1 = region['box']
    ctx.createRectangularRegion(region['name'], x0, y0, x1, y1)
    for name in members[region['name']]:
        ctx.constrainCellToRegion(name, region['name'])
print('floorplan: %d cells constrained to %d regions' % (sum(len(names) for names in members.values()), len(boxes)))
