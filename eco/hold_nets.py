"""DEF of the ECO for its detailed route: every routed net is held as a special net with the same shapes.

The router then routes only the nets that lost their wires, and checks their wiring against the held shapes, which
it can neither move nor take as its own work (the recipe of 'signoff help closing', ECOs). Each shape keeps its exact
extent: ends carry their extension explicitly, and the COREWIRE shape stops the router from adding its own. Usage:

    hold_nets.py IN.def OUT.def TECH.lef KEEPOUT [RELEASE]

Some nets are routed again instead of held, and OUT.def.released lists them. A held wire over a new cell's pins or its
M2 shapes is fixed to the router as much as the cell is, and it did not report the shorts between them (an M2 clock
wire over a new gate's pin in the first trial). So a net with wires or vias on M1 or M2 within reach of a new cell's
outline (one a line in KEEPOUT: name, then its box in DEF units) is released, and so is every net listed in RELEASE (those that a
router marker names).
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


class Keepout:
    """New cells' outlines, with the reach of an M1 wire or a via's M1 enclosure around them."""
    REACH = 72
    BUCKET = 2000

    def __init__(self, path):
        self.buckets = {}
        for line in open(path):
            words = line.split()
            if len(words) != 5:
                continue
            box = tuple(int(value) for value in words[1:5])
            for bx in range((box[0] - self.REACH) // self.BUCKET, (box[2] + self.REACH) // self.BUCKET + 1):
                for by in range((box[1] - self.REACH) // self.BUCKET, (box[3] + self.REACH) // self.BUCKET + 1):
                    self.buckets.setdefault((bx, by), []).append(box)

    def near(self, left, bottom, right, top):
        for bx in range(left // self.BUCKET, right // self.BUCKET + 1):
            for by in range(bottom // self.BUCKET, top // self.BUCKET + 1):
                for box in self.buckets.get((bx, by), ()):
                    if (left < box[2] + self.REACH and box[0] - self.REACH < right
                            and bottom < box[3] + self.REACH and box[1] - self.REACH < top):
                        return True
        return False

    def touches(self, converted):
        """True if the special net's wires on M1 or M2, or its vias onto them, come near a new cell."""
        for match in re.finditer(r'NEW (M1|M2) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) (-?\d+) \) '
                                 r'\( (-?\d+) (-?\d+) (-?\d+) \)', converted.replace('+ ROUTED ', 'NEW ')):
            width, x1, y1, e1, x2, y2, e2 = (int(value) for value in match.groups()[1:])
            half = width // 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2) - max(e1, e2), x1 + half, max(y1, y2) + max(e1, e2))
            else:
                box = (min(x1, x2) - max(e1, e2), y1 - half, max(x1, x2) + max(e1, e2), y1 + half)
            if self.near(*box):
                return True
        for match in re.finditer(r'NEW (?:M1|M2) 0 \( (-?\d+) (-?\d+) \) \S+', converted.replace('+ ROUTED ', 'NEW ')):
            x, y = int(match.group(1)), int(match.group(2))
            if self.near(x, y, x, y):
                return True
        return False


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
    source, target, tech, keepout_path = sys.argv[1:5]
    release = set(open(sys.argv[5]).read().split()) if len(sys.argv) > 5 else set()
    keepout = Keepout(keepout_path)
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
    released = []
    for first, last, text in entries(lines[net_start + 1:net_end]):
        entry = lines[net_start + 1 + first:net_start + 2 + last]
        name = text.split()[1]
        converted = special(text, widths, rules)
        # a clock net stays held: the legaliser kept the new cells off clock wires (eco/eco.tcl)
        clock = '+ USE CLOCK' in text
        if name in release or (converted is not None and not clock and keepout.touches(converted)):
            kept.append(unrouted(entry))
            released.append(name)
        elif converted is None:
            kept.append('\n'.join(entry))
        else:
            held.append(converted)
    missing = release - set(released)
    if missing:
        sys.exit('nets to release that the design does not have: ' + ' '.join(sorted(missing)))
    with open(target + '.released', 'w') as stream:
        stream.write('\n'.join(released) + ('\n' if released else ''))

    count = int(lines[special_start].split()[1])
    output = (lines[:special_start] + ['SPECIALNETS {} ;'.format(count + len(held))]
              + lines[special_start + 1:special_end] + held + lines[special_end:net_start]
              + ['NETS {} ;'.format(len(kept))] + kept + lines[net_end:])
    with open(target, 'w') as stream:
        stream.write('\n'.join(output))
    print('{} nets held as special nets, {} left to route, {} of them released'.format(len(held), len(kept),
                                                                                    len(released)))


main()
