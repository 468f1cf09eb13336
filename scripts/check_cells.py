#!/usr/bin/env python3
import re
import sys

# The planned size, corrected to the measured count and derived from its parts in the
# specification (section Cell count); 5% either way shows growth or loss. The requirements'
# estimate was about 32,000 placed cells.
planned = 45400
tolerance = 0.05

path = sys.argv[1] if len(sys.argv) > 1 else 'build/flow/place_summary.rpt'
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f'placed cells: no placement summary ({error})')
match = re.search(r'^placed cells (\d+),', text, re.M)
if not match:
    sys.exit(f'placed cells: no count in {path}')
cells = int(match.group(1))
off = cells / planned - 1
print(f'placed cells {cells}, planned {planned}, {100 * off:+.1f}% (at most {100 * tolerance:.0f}% either way)')
sys.exit(0 if abs(off) <= tolerance else 1)
