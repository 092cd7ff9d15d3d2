"""Puts the wiring of the nets that the ECO's scratch route made into the DEF of the ECO database.

    splice_nets.py DESIGN.def ROUTED.def OUT.def [RELEASED]

Every net of ROUTED.def's NETS section replaces the entry of the same name in DESIGN.def, and vias that only
ROUTED.def defines are added. Every other line of DESIGN.def is kept as it is. Only the nets listed in RELEASED may
have wires in DESIGN.def already.
"""
import sys


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + ' '))
    end = lines.index('END ' + name)
    return start, end


def entries(lines):
    result = {}
    order = []
    start = None
    for index, line in enumerate(lines):
        if start is None and line.startswith('    - '):
            start = index
        if start is not None and line.rstrip().endswith(';'):
            name = lines[start].split()[1]
            result[name] = lines[start:index + 1]
            order.append(name)
            start = None
    return result, order


def main():
    design_path, routed_path, output_path = sys.argv[1:4]
    released = set(open(sys.argv[4]).read().split()) if len(sys.argv) > 4 else set()
    design = open(design_path).read().split('\n')
    routed = open(routed_path).read().split('\n')

    net_start, net_end = section(routed, 'NETS')
    routed_nets, _ = entries(routed[net_start + 1:net_end])
    via_start, via_end = section(routed, 'VIAS')
    routed_vias, routed_via_order = entries(routed[via_start + 1:via_end])

    design_via_start, design_via_end = section(design, 'VIAS')
    design_vias, design_via_order = entries(design[design_via_start + 1:design_via_end])
    for name in routed_via_order:
        if name in design_vias and design_vias[name] != routed_vias[name]:
            sys.exit('via {} differs between the two DEFs'.format(name))
    added_vias = [name for name in routed_via_order if name not in design_vias]

    design_net_start, design_net_end = section(design, 'NETS')
    design_nets, design_net_order = entries(design[design_net_start + 1:design_net_end])
    missing = sorted(set(routed_nets) - set(design_nets))
    if missing:
        sys.exit('nets routed in scratch but not in the design: ' + ' '.join(missing[:10]))
    for name in routed_nets:
        if name not in released and any('ROUTED' in line for line in design_nets[name]):
            sys.exit('net {} has wires in the design already'.format(name))

    vias = [line for name in design_via_order + added_vias
            for line in (design_vias.get(name) or routed_vias[name])]
    nets = [line for name in design_net_order for line in (routed_nets.get(name) or design_nets[name])]
    output = (design[:design_via_start] + ['VIAS {} ;'.format(len(design_via_order) + len(added_vias))] + vias
              + design[design_via_end:design_net_start] + [design[design_net_start]] + nets
              + design[design_net_end:])
    with open(output_path, 'w') as stream:
        stream.write('\n'.join(output))
    print('{} nets take their new wiring, {} vias added'.format(len(routed_nets), len(added_vias)))


main()
