#!/usr/bin/env python3
"""Outline and pins of the strip top's abstract (or placed DEF) against its
slot and pin plan, as the specification's Strip top gives them:

    check_strip_lef.py LEF_OR_DEF PIN_ORDER_CSV

The outline lies inside the 128 x 400 um slot and the 48,900 um2 goal; every
signal pin lies on the west edge, in the pin order file's order from north
to south; each lane's pins lie in its quarter of the height (lane 0 at the
north); the register port and scan stand above lane 0's pins, and core_clk
and core_rst_n between lanes 1 and 2; the supply pins run on M9 over at
least 90% of the height. One PASS or FAIL line a rule, then STRIP LEF PASS
or FAIL. A file that cannot be read fails."""
import csv
import re
import sys

from check_outline import Unreadable, read

SLOT = (128, 400)
AREA = 48900


def main(path, order_path):
    failures = []

    def report(ok, rule, text):
        print(f'{"PASS" if ok else "FAIL"} {rule}: {text}')
        if not ok:
            failures.append(rule)

    try:
        kind, design = read(path)
        order = [row['pin'] for row in csv.DictReader(open(order_path))]
    except (Unreadable, OSError, KeyError) as error:
        print(f'FAIL read: {error}')
        print('STRIP LEF FAIL: read')
        return 1
    x0, y0, x1, y1 = design['outline']
    width, height = x1 - x0, y1 - y0
    report(width <= SLOT[0] and height <= SLOT[1], 'slot',
           f'{float(width):.3f} x {float(height):.3f} um in the {SLOT[0]} x {SLOT[1]} um slot')
    report(width * height <= AREA, 'outline', f'{float(width * height):.1f} um2, at most {AREA:,}')

    signal = {name: pin for name, pin in design['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    centre = {}
    off_edge = []
    for name, pin in signal.items():
        if not pin['shapes']:
            off_edge.append(name)
            continue
        rects = [rect for _, rect in pin['shapes']]
        if min(rect[0] for rect in rects) != x0:
            off_edge.append(name)
        centre[name] = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
    report(signal and not off_edge, 'west edge',
           f'{len(signal) - len(off_edge)} of {len(signal)} signal pins on the west edge {off_edge[:5]}')

    placed = sorted(centre, key=lambda name: (-centre[name], name))
    report(placed == order, 'pin order',
           f'{len(placed)} pins north to south against {len(order)} in {order_path}')

    lanes = {}
    for lane in range(4):
        top, bottom = y1 - height * lane / 4, y1 - height * (lane + 1) / 4
        names = [name for name in centre if name.startswith(f'lane{lane}_')]
        outside = [name for name in names if not bottom <= centre[name] <= top]
        report(names and not outside, f'lane {lane} quarter',
               f'{len(names)} pins, {len(outside)} outside y {float(bottom):.2f} to {float(top):.2f} um {outside[:5]}')
        if names:
            lanes[lane] = (min(centre[name] for name in names), max(centre[name] for name in names))
    if len(lanes) == 4:
        port = [name for name in centre if re.match(r'(mgmt_|scan_)', name)]
        low = [name for name in port if centre[name] <= lanes[0][1]]
        report(port and not low, 'register port and scan', f'{len(port)} pins, {len(low)} at or below lane 0 {low[:5]}')
        clock = [name for name in ('core_clk', 'core_rst_n') if name in centre]
        wrong = [name for name in clock if not lanes[2][1] < centre[name] < lanes[1][0]]
        report(len(clock) == 2 and not wrong, 'clock pins', f'{len(clock)} found, {len(wrong)} outside lanes 1 and 2')
    else:
        report(False, 'register port and clock pins', 'a lane has no pins')

    for use in ('POWER', 'GROUND'):
        rects = [rect for pin in design['pins'].values() if pin['use'] == use
                 for layer, rect in pin['shapes'] if layer == 'M9']
        span = (max(rect[3] for rect in rects) - min(rect[1] for rect in rects)) if rects else 0
        report(rects and span >= height * 9 / 10, f'{use.lower()} pins',
               f'{len(rects)} M9 shapes over {float(span):.1f} of {float(height):.1f} um')

    print(f'STRIP LEF {"FAIL: " + ", ".join(failures) if failures else "PASS"}')
    return 1 if failures else 0


if __name__ == '__main__':
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
