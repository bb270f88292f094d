#!/usr/bin/env python3
"""Where a detailed route's markers stand, from the router's marker report
(route_drc.rpt-N.rpt of the top's route stage): counts by area of the top,
the fullest 3 um boxes, the rule types and the layers. A probe used on the
hub crossing (runs/top_clean.rst). A report with a violation whose box is
not read, or with no violation at all, stops it with exit status 1."""
import collections
import re
import sys

BOX = re.compile(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)')


def area(x, y):
    if 109 <= x <= 123.5 and 210 <= y <= 240:
        return 'spine, y = 210 to 240 um'
    if 109 <= x <= 123.5:
        return 'rest of the spine'
    return 'elsewhere'


def main(path):
    kinds, boxes = [], []
    for line in open(path):
        if line.startswith('violation type:'):
            kinds.append(line.split(':', 1)[1].strip())
        elif 'bbox' in line:
            match = BOX.search(line)
            if not match:
                sys.exit(f'{path}: unread box line: {line.strip()}')
            boxes.append(match.groups())
    if not kinds or len(kinds) != len(boxes):
        sys.exit(f'{path}: {len(kinds)} violations, {len(boxes)} boxes read')
    areas, cells, layers = collections.Counter(), collections.Counter(), collections.Counter()
    for x0, y0, x1, y1, layer in boxes:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        areas[area(x, y)] += 1
        cells[f'x {int(x // 3 * 3)}-{int(x // 3 * 3 + 3)}, y {int(y // 3 * 3)}-{int(y // 3 * 3 + 3)}'] += 1
        layers[layer] += 1
    print(f'{len(boxes)} markers')
    for name, count in areas.most_common():
        print(f'  {count} {name}')
    print('  fullest 3 um boxes:', cells.most_common(4))
    print('  types:', collections.Counter(kinds).most_common(6))
    print('  layers:', layers.most_common(6))


if __name__ == '__main__':
    main(sys.argv[1])
