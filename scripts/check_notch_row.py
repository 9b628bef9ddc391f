#!/usr/bin/env python3
"""The last row under the notch holds no logic east of the notch's corner.

Its VDD rail lies on the notch's edge, where no strap reaches it inside the outline, so the grade keeps the
row to taps, end caps and fill there, and an ECO on the grade must keep it so.
"""

import argparse
import re
import sys

# masters allowed in the row: taps, end caps, fill and decap
ALLOWED = re.compile(r'^(TAPCELL|FILLER|DECAP|ENDCAP)')


def cell_widths(paths):
    widths = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*MACRO\s+(\S+)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
                if match and name:
                    widths[name] = float(match.group(1))
    return widths


def read_def(path):
    rows = set()
    cells = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    if not match:
        sys.exit(f'FAIL notch row: no UNITS in {path}')
    units = int(match.group(1))
    match = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    if not match:
        sys.exit(f'FAIL notch row: no rectangular DIEAREA in {path}')
    die_x1, die_y1 = int(match.group(3)), int(match.group(4))
    # the notch: the placement blockage in the die's northeast corner
    notch = [(int(x0) / units, int(y0) / units)
             for x0, y0, x1, y1 in re.findall(r'^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;',
                                             text, re.M)
             if int(x1) == die_x1 and int(y1) == die_y1]
    for y in re.findall(r'^ROW \S+ \S+ -?\d+ (-?\d+) ', text, re.M):
        rows.add(int(y) / units)
    section = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        sys.exit(f'FAIL notch row: no COMPONENTS in {path}')
    for name, master, x, y in re.findall(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)',
                                         section.group(1), re.M):
        cells.append((name, master, int(x) / units, int(y) / units))
    return notch, sorted(rows), cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='cell LEFs, for the widths')
    args = parser.parse_args()

    widths = cell_widths(args.lef)
    notch, rows, cells = read_def(args.def_file)
    if len(notch) != 1:
        sys.exit(f'FAIL notch row: {len(notch)} placement blockages in the northeast corner, not the one notch')
    notch_x, notch_y = notch[0]
    below = [y for y in rows if y < notch_y]
    if not below:
        sys.exit('FAIL notch row: no row under the notch')
    row_y = max(below)

    logic = []
    kept = 0
    for name, master, x, y in cells:
        if abs(y - row_y) > 1e-6:
            continue
        if master not in widths:
            sys.exit(f'FAIL notch row: no width for {master} of {name}')
        if x + widths[master] <= notch_x + 1e-6:
            continue
        if ALLOWED.match(master):
            kept += 1
        else:
            logic.append(f'{name} ({master}) at {x:.3f} {y:.3f} um')
    for line in logic:
        print(f'  logic {line}')
    if logic:
        sys.exit(f'FAIL notch row: {len(logic)} logic cells in the row at y {row_y:.3f} um east of x {notch_x:.3f} um')
    print(f'PASS notch row: the row at y {row_y:.3f} um holds no logic east of x {notch_x:.3f} um, '
          f'{kept} taps, end caps and fill')


if __name__ == '__main__':
    main()
