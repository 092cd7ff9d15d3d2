"""Puts the wiring of the nets that the ECO's scratch route made into the ECO's database, for openroad -python.

    splice_nets.py DESIGN.odb ROUTED.def OUT.odb [RELEASED]

Every net of ROUTED.def's NETS section gets its wiring there; nets listed in RELEASED lose their old wires first, and
any other net must have none. The database keeps its hierarchy, which a database read from DEF would lose.
"""
import re
import sys

import odb

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def net_entries(path):
    lines = open(path).read().split('\n')
    start = next(index for index, line in enumerate(lines) if line.startswith('NETS '))
    end = lines.index('END NETS')
    entry = []
    for line in lines[start + 1:end]:
        if line.startswith('    - '):
            entry = [line]
        else:
            entry.append(line)
        if line.rstrip().endswith(';'):
            yield ' '.join(entry)


def encode(block, tech, net, text):
    tokens = TOKEN.findall(text.strip().rstrip(';'))
    if 'ROUTED' not in tokens:
        return False
    rule = None
    if 'NONDEFAULTRULE' in tokens:
        rule = block.findNonDefaultRule(tokens[tokens.index('NONDEFAULTRULE') + 1])
    wiring = tokens[tokens.index('ROUTED') + 1:]
    paths = [[]]
    for token in wiring:
        if token == 'NEW':
            paths.append([])
        else:
            paths[-1].append(token)

    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        layer = tech.findLayer(path[0])
        taper = len(path) > 1 and path[1] == 'TAPER'
        if rule is not None and not taper:
            encoder.newPath(layer, 'ROUTED', rule.getLayerRule(layer))
        else:
            encoder.newPath(layer, 'ROUTED')
        position = 2 if taper else 1
        last = None
        while position < len(path):
            token = path[position]
            if token == '(':
                close = path.index(')', position)
                values = path[position + 1:close]
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                last = (x, y)
                if len(values) > 2:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                position = close + 1
            elif token == 'RECT':
                close = path.index(')', position + 1)
                encoder.addRect(*(int(value) for value in path[position + 2:close]))
                position = close + 1
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                elif block.findVia(token) is not None:
                    encoder.addVia(block.findVia(token))
                else:
                    sys.exit('via {} of net {} is not in the database'.format(token, net.getName()))
                position += 1
    encoder.end()
    return True


def main():
    design_path, routed_path, output_path = sys.argv[1:4]
    released = set(open(sys.argv[4]).read().split()) if len(sys.argv) > 4 else set()
    database = odb.dbDatabase.create()
    odb.read_db(database, design_path)
    block = database.getChip().getBlock()
    tech = database.getTech()

    spliced = 0
    for text in net_entries(routed_path):
        name = text.split()[1]
        net = block.findNet(name)
        if net is None:
            sys.exit('net {} of the scratch route is not in the database'.format(name))
        if 'ROUTED' not in text:
            continue
        if net.getWire() is not None:
            if name not in released:
                sys.exit('net {} has wires in the database already'.format(name))
            odb.dbWire.destroy(net.getWire())
        encode(block, tech, net, text)
        spliced += 1
    odb.write_db(database, output_path)
    print('{} nets take their new wiring, {} of them released start nets'.format(spliced, len(released)))


main()
