# Device grid

import collections
import json
import os

# nextpnr passes no arguments to a script, so the make recipe names the output
output = os.environ['DEVICE_GRID']
tiles = collections.defaultdict(collections.Counter)
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    tiles['%d,%d' % (location.x, location.y)][ctx.getBelType(bel)] += 1
with open(output, 'w') as handle:
    json.dump(dict((key, dict(counts)) for key, counts in sorted(tiles.items())), handle, indent=0, sort_keys=True)
print('device_grid: %d tiles written to %s' % (len(tiles), output))
