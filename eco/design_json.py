"""Writes the design description of the patched sources, with every path under their folder, for signoff."""
import json
import sys

source, folder, output = sys.argv[1], sys.argv[2].rstrip('/') + '/', sys.argv[3]
design = json.load(open(source))
design['files'] = [folder + name for name in design['files']]
design['inc'] = [folder + name for name in design.get('inc') or []]
bench = design['bench']
for key in ('files', 'inc', 'data'):
    bench[key] = [folder + name for name in bench.get(key) or []]
# the bench reads its cases from the project's root unless told otherwise
bench['plusargs'] = [arguments + ' +cases=' + folder + 'tests/cases/' for arguments in bench['plusargs']]
with open(output, 'w') as stream:
    json.dump(design, stream, indent=1)
    stream.write('\n')
