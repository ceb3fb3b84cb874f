#!/usr/bin/env python3
"""Writes a flat netlist without its scan_out port and the buffers that drive it, for a check against a reference
that has no scan outputs."""
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r'module\s+wue\s*\((.*?)\);', text, re.S)
ports = [p.strip() for p in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('drop-scan-outputs: the module has no scan_out port')
text = text[:header.start(1)] + ', '.join(p for p in ports if p != 'scan_out') + text[header.end(1):]
text, declared = re.subn(r'^\s*output\s+\[47:0\]\s+scan_out;\n', '', text, flags=re.M)
text, drivers = re.subn(r'^\s*\w+\s+\S+\s+\(\s*\.Y\(scan_out\[\d+\]\),\s*\.A\([^)]*\)\s*\);\n', '', text, flags=re.M)
if declared != 1 or drivers != 48 or 'scan_out' in text:
    sys.exit(f'drop-scan-outputs: found {declared} declarations and {drivers} drivers of scan_out, not 1 and 48')
sys.stdout.write(text)
