#!/usr/bin/env python3
"""Write signoff's routing markers as a router report, for a marker round of the region route.

usage: flow/signoff_markers.py VIOLATIONS REPORT

VIOLATIONS is the list that signoff's routing check writes (routing/violations.txt in its run
folder), one marker a line: "KIND/LAYER: NET and NET at X Y um"; lines that begin with # are
comments. REPORT gets one router-style
entry for each, with both nets as sources and a box of 10 nm around the point, which is what
flow/eco_incremental.tcl reads (marker_nets in flow/load.tcl, and the boxes grown by 1 um).
A line that does not parse stops the script.
"""
import re
import sys

LINE = re.compile(r'^(?P<kind>[^/:]+)/(?P<layer>\w+): (?P<a>\S+) and (?P<b>\S+) at (?P<x>-?[0-9.]+) (?P<y>-?[0-9.]+) um$')


def convert(lines):
    entries = []
    for number, line in enumerate(lines, 1):
        line = line.rstrip('\n')
        if not line.strip() or line.startswith('#'):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f'line {number} does not parse: {line!r}')
        x, y = float(match['x']), float(match['y'])
        entries.append(
            f"violation type: {match['kind']}\n"
            f"\tsrcs: net:{match['a']} net:{match['b']}\n"
            f"\tbbox = ({x - 0.005:.4f}, {y - 0.005:.4f}) - ({x + 0.005:.4f}, {y + 0.005:.4f}) on Layer {match['layer']}\n")
    if not entries:
        raise ValueError('no marker in the list')
    return entries


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as stream:
        entries = convert(stream.readlines())
    with open(sys.argv[2], 'w') as stream:
        stream.write(''.join(entries))
    print(f'signoff markers: {len(entries)} written to {sys.argv[2]}')


if __name__ == '__main__':
    main()
