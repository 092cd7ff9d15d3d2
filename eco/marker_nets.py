"""Nets of a router marker report that the ECO holds, one a line: the start layout's nets that block a routed one.

    marker_nets.py REPORT IN.def
"""
import re
import sys

report, design = sys.argv[1:3]
names = set()
for line in open(report):
    if line.strip().startswith('srcs:'):
        names.update(re.findall(r'net:(\S+)', line))
routed = set()
inside = False
current = None
for line in open(design):
    if line.startswith('NETS '):
        inside = True
    elif line.startswith('END NETS'):
        break
    elif inside:
        if line.startswith('    - '):
            current = line.split()[1]
        if '+ ROUTED' in line and current in names:
            routed.add(current)
for name in sorted(routed):
    print(name)
