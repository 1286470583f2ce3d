#!/usr/bin/env python3
import argparse
import re
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('--layer', default='Metal4')
args = parser.parse_args()

point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
route = re.compile(r'(?:ROUTED|NEW)\s+' + re.escape(args.layer) + r'\s+(\(.*)')
tracks = {}
counts = Counter()
in_nets = False

with open(args.def_file) as lines:
    for line in lines:
        fields = line.split()
        if fields[:1] == ['TRACKS'] and fields[-2] == args.layer:
            tracks[fields[1]] = (int(fields[2]), int(fields[6]))
        elif line.startswith('NETS '):
            in_nets = True
        elif line.startswith('END NETS'):
            break
        elif in_nets:
            found = route.search(line)
            if not found:
                continue
            points = point.findall(found.group(1))
            if len(points) < 2:
                continue
            (x0, y0), (x1, y1) = points[:2]
            if x1 in ('*', x0) and y1 != '*' and y1 != y0:
                axis, position = 'X', int(x0)
            elif y1 in ('*', y0) and x1 != '*' and x1 != x0:
                axis, position = 'Y', int(y0)
            else:
                continue
            start, step = tracks[axis]
            place = 'on' if (position - start) % step == 0 else 'off'
            counts[axis, place] += 1

for axis, name in (('X', 'vertical'), ('Y', 'horizontal')):
    on, off = counts[axis, 'on'], counts[axis, 'off']
    if on + off:
        print(f'{args.layer} {name} wires: {on + off}, on the tracks {on}, off them {off} '
              f'({100.0 * off / (on + off):.1f}%)')
