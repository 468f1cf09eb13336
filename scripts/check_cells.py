#!/usr/bin/env python3
import re
import sys

# the requirements' size: about 32,000 placed cells, read here as within 10%
target = 32000
tolerance = 0.10

path = sys.argv[1] if len(sys.argv) > 1 else 'build/flow/place_summary.rpt'
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f'placed cells: no placement summary ({error})')
match = re.search(r'^placed cells (\d+),', text, re.M)
if not match:
    sys.exit(f'placed cells: no count in {path}')
cells = int(match.group(1))
off = cells / target - 1
print(f'placed cells {cells}, target about {target}, {100 * off:+.1f}%')
sys.exit(0 if abs(off) <= tolerance else 1)
