#!/usr/bin/env python3
import sys
import xml.etree.ElementTree as tree

# markers of a KLayout report database, by category; any marker fails
path = sys.argv[1]
try:
    root = tree.parse(path).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f'markers: cannot read {path} ({error})')
categories = [item.findtext('name') for item in root.iter('category')]
if not categories:
    sys.exit(f'markers: no rule categories in {path}, so the deck did not run')
counts = {}
for item in root.iter('item'):
    category = (item.findtext('category') or '').strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f'{category}: {count} markers')
print(f'{sum(counts.values())} markers in {len(categories)} rule categories')
sys.exit(1 if counts else 0)
