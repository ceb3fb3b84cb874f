#!/usr/bin/env python3
"""States of an eqcheck report's differences, one register or input a line (state, name, value), for the ECO patch
script to replay."""
import json
import sys

report = json.load(open(sys.argv[1]))
differences = report['comparison']['differences']
if not differences:
    sys.exit('witness: the report holds no difference')
for number, difference in enumerate(differences):
    for name, value in sorted(difference['witness'].items()):
        name = name[:-2] if name.endswith(':q') else name
        print(f'{sys.argv[2]}.{number}\t{name}\t{int(value)}')
