# Top-level ports of a Yosys JSON netlist

import json


def load_top(path, top=None):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist['modules']
    if top is None:
        tops = [name for name, module in modules.items() if module.get('attributes', {}).get('top')]
        if len(tops) != 1:
            raise SystemExit('%s: expected one top module, found %d' % (path, len(tops)))
        top = tops[0]
    if top not in modules:
        raise SystemExit('%s: module %s is missing' % (path, top))
    return top, modules[top]


def port_bits(module):
    """Return (bit name, direction, port name) for every port bit, in declaration order."""
    result = []
    for name, port in module['ports'].items():
        width = len(port['bits'])
        offset = port.get('offset', 0)
        upto = port.get('upto', 0)
        if width == 1 and offset == 0 and 'offset' not in port:
            result.append((name, port['direction'], name))
            continue
        for index in range(width):
            bit = offset + (width - 1 - index if upto else index)
            result.append(('%s[%d]' % (name, bit), port['direction'], name))
    return result


def top_instances(cells):
    """Module of every top-level instance path, from the scope records that Yosys keeps when it flattens."""
    scopes = {}
    for name, cell in cells.items():
        if cell['type'] == '$scopeinfo' and cell['parameters'].get('TYPE') == 'module':
            attributes = cell['attributes']
            scopes[name] = attributes.get('module_hdlname', attributes.get('module', '?'))
    return dict((name, module) for name, module in scopes.items()
                if not any(name.startswith(other + '.') for other in scopes))
