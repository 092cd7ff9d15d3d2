"""DEF of the ECO for its detailed route: every routed net is held as a special net with the same shapes.

The router then routes only the nets that lost their wires, and checks their wiring against the held shapes, which
it can neither move nor take as its own work (the recipe of 'signoff help closing', ECOs). Each shape keeps its exact
extent: ends carry their extension explicitly, and the COREWIRE shape stops the router from adding its own. Usage:

    hold_nets.py IN.def OUT.def TECH.lef [RELEASE]

A held net that a router marker names next to a net being routed can block its pin (a wire of the start layout over
a new cell's pin). Nets listed in RELEASE, one a line, are routed again instead of held.
"""
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def entries(lines):
    """Net entries of a NETS section: (first line index, last line index, text)."""
    start = None
    for index, line in enumerate(lines):
        if start is None and line.startswith('    - '):
            start = index
        if start is not None and line.rstrip().endswith(';'):
            yield start, index, ' '.join(lines[start:index + 1])
            start = None


def unrouted(entry):
    """A net entry without its wiring."""
    text = '\n'.join(entry)
    head = text[:text.index('+ ROUTED')] if '+ ROUTED' in text else text.rstrip().rstrip(';')
    return head.rstrip() + ' ;'


def non_default_widths(lines):
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if line.startswith('    - ') and len(words) == 2:
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
            rules[name][words[2]] = int(words[words.index('WIDTH') + 1])
    return rules


def special(text, widths, rules):
    """The special net of a regular net entry with routing, or None for a net without wires."""
    tokens = TOKEN.findall(text.strip().rstrip(';'))
    if 'ROUTED' not in tokens:
        return None
    routed = tokens.index('ROUTED')
    head = tokens[:routed - 1]
    rule = {}
    if 'NONDEFAULTRULE' in head:
        position = head.index('NONDEFAULTRULE')
        rule = rules[head[position + 1]]
        del head[position - 1:position + 2]
    wiring = tokens[routed + 1:]
    paths = []
    current = []
    for token in wiring:
        if token == 'NEW':
            paths.append(current)
            current = []
        else:
            current.append(token)
    paths.append(current)

    out = []
    rects = []
    for path in paths:
        layer = path[0]
        taper = len(path) > 1 and path[1] == 'TAPER'
        width = widths[layer] if taper or layer not in rule else rule[layer]
        position = 2 if taper else 1
        points = []
        last = None
        while position < len(path):
            token = path[position]
            if token == '(':
                close = path.index(')', position)
                values = path[position + 1:close]
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                last = (x, y)
                points.append((x, y, extension))
                position = close + 1
            elif token == 'RECT':
                close = path.index(')', position + 1)
                left, bottom, right, top = (int(value) for value in path[position + 2:close])
                rects.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
                position = close + 1
            else:
                out.append('NEW {} 0 ( {} {} ) {}'.format(layer, last[0], last[1], token))
                position += 1
        if len(points) == 2:
            (x1, y1, e1), (x2, y2, e2) = points
            out.append('NEW {} {} + SHAPE COREWIRE ( {} {} {} ) ( {} {} {} )'.format(layer, width, x1, y1, e1, x2, y2, e2))
        elif len(points) > 2:
            raise ValueError('path with {} points in {}'.format(len(points), tokens[1]))
    for layer, left, bottom, right, top in rects:
        # a patch as a wire across its even side, so that the centre line lies on the grid
        if (top - bottom) % 2 == 0:
            middle = (top + bottom) // 2
            out.append('NEW {} {} + SHAPE COREWIRE ( {} {} 0 ) ( {} {} 0 )'.format(
                layer, top - bottom, left, middle, right, middle))
        elif (right - left) % 2 == 0:
            middle = (right + left) // 2
            out.append('NEW {} {} + SHAPE COREWIRE ( {} {} 0 ) ( {} {} 0 )'.format(
                layer, right - left, middle, bottom, middle, top))
        else:
            middle = (top + bottom + 1) // 2
            out.append('NEW {} {} + SHAPE COREWIRE ( {} {} 0 ) ( {} {} 0 )'.format(
                layer, top - bottom + 1, left, middle, right, middle))
    if not out:
        return None
    out[0] = '+ ROUTED ' + out[0][4:]
    return '    ' + ' '.join(head) + '\n      ' + '\n      '.join(out) + ' ;'


def default_widths(path, units):
    widths = {}
    layer = None
    routing = False
    for line in open(path):
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            layer, routing = words[1], False
        elif words[:2] == ['TYPE', 'ROUTING']:
            routing = True
        elif routing and words[:1] == ['WIDTH'] and layer not in widths:
            widths[layer] = int(round(float(words[1]) * units))
    return widths


def main():
    source, target, tech = sys.argv[1:4]
    release = set(open(sys.argv[4]).read().split()) if len(sys.argv) > 4 else set()
    lines = open(source).read().split('\n')
    units = int(next(line for line in lines if line.startswith('UNITS DISTANCE MICRONS')).split()[3])
    widths = default_widths(tech, units)
    rules = non_default_widths(lines[lines.index(next(line for line in lines if line.startswith('NONDEFAULTRULES'))):])
    net_start = next(index for index, line in enumerate(lines) if line.startswith('NETS '))
    net_end = lines.index('END NETS')
    special_start = next(index for index, line in enumerate(lines) if line.startswith('SPECIALNETS '))
    special_end = lines.index('END SPECIALNETS')

    kept = []
    held = []
    released = 0
    for first, last, text in entries(lines[net_start + 1:net_end]):
        entry = lines[net_start + 1 + first:net_start + 2 + last]
        if text.split()[1] in release:
            kept.append(unrouted(entry))
            released += 1
            continue
        converted = special(text, widths, rules)
        if converted is None:
            kept.append('\n'.join(entry))
        else:
            held.append(converted)
    if released != len(release):
        sys.exit('{} of the {} nets to release are not in the design'.format(len(release) - released, len(release)))

    count = int(lines[special_start].split()[1])
    output = (lines[:special_start] + ['SPECIALNETS {} ;'.format(count + len(held))]
              + lines[special_start + 1:special_end] + held + lines[special_end:net_start]
              + ['NETS {} ;'.format(len(kept))] + kept + lines[net_end:])
    with open(target, 'w') as stream:
        stream.write('\n'.join(output))
    print('{} nets held as special nets, {} left to route, {} of them released'.format(len(held), len(kept), released))


main()
