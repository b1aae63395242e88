# Placement before routing

import json
import os

# Write the placement in the layout of nextpnr's --write output, so that a run that never finishes routing still
# gets a placement picture.
output = os.environ['PLACEMENT_DUMP']
cells = {}
for name, cell in ctx.cells:
    if cell.bel:
        cells[name] = {'attributes': {'NEXTPNR_BEL': str(cell.bel)}}
with open(output, 'w') as handle:
    json.dump({'modules': {'placed': {'cells': cells}}}, handle)
print('placement_dump: %d placed cells written to %s' % (len(cells), output))
