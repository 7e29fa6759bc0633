#!/usr/bin/env python3
# Outline and pins of a placed DEF or a built LEF against a released LEF
import sys
from collections import Counter
from fractions import Fraction

DEF_SECTIONS = set('VIAS REGIONS COMPONENTS PINS SPECIALNETS NETS BLOCKAGES GROUPS FILLS STYLES SLOTS '
                   'NONDEFAULTRULES PROPERTYDEFINITIONS PINPROPERTIES SCANCHAINS'.split())
IGNORED = set('VERSION BUSBITCHARS DIVIDERCHAR NAMESCASESENSITIVE MANUFACTURINGGRID CLASS FOREIGN SYMMETRY SITE '
              'PROPERTY SOURCE EEQ LEQ FIXEDMASK SHAPE TAPERRULE MUSTJOIN NET SPECIAL NETEXPR SUPPLYSENSITIVITY '
              'GROUNDSENSITIVITY'.split())
ORIENT = {'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'W': (0, -1, 1, 0), 'E': (0, 1, -1, 0),
          'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1), 'FW': (0, 1, 1, 0), 'FE': (0, -1, -1, 0)}
SUPPLY = ('POWER', 'GROUND')
SHOWN = 20


class Unreadable(Exception):
    pass


class Lines:
    def __init__(self, path):
        self.path, self.number = path, 0

    def __iter__(self):
        for self.number, line in enumerate(open(self.path), 1):
            words = line.split('#')[0].replace(';', ' ; ').replace('(', ' ( ').replace(')', ' ) ').split()
            if words:
                yield words

    def fail(self, text):
        raise Unreadable(f'{self.path}:{self.number}: {text}')

def points(words):
    return [int(value) for part in ' '.join(words).split('(')[1:] for value in part.split(')')[0].split()]

def new_pin():
    return {'direction': None, 'use': 'SIGNAL', 'shapes': []}

def read_lef(lines):
    design, blocks = {'units': None, 'origin': (0, 0), 'pins': {}}, []
    for words in lines:
        key, block = words[0], blocks[-1] if blocks else 'LIBRARY'
        if key == 'END':
            del blocks[-1:]
        elif block in ('OBS', 'UNITS') and key != 'DATABASE':
            continue
        elif block == 'LIBRARY' and (key == 'UNITS' or key == 'MACRO' and 'name' not in design):
            blocks.append(key)
            if key == 'MACRO':
                design['name'] = words[1]
        elif block == 'UNITS' and key == 'DATABASE':
            design['units'] = int(words[2])
        elif block == 'MACRO' and key in ('SIZE', 'ORIGIN'):
            design[key.lower()] = tuple(Fraction(text) for text in words[1:-1] if text != 'BY')
        elif block == 'MACRO' and key in ('PIN', 'OBS') or block == 'PIN' and key == 'PORT':
            blocks.append(key)
            pin = design['pins'].setdefault(words[1], new_pin()) if key == 'PIN' else pin
        elif block == 'PIN' and key in ('DIRECTION', 'USE'):
            pin[key.lower()] = words[1]
        elif block == 'PORT' and key == 'LAYER':
            layer = words[1]
        elif block == 'PORT' and key == 'RECT':
            pin['shapes'].append((layer, tuple(Fraction(text) for text in words[-5:-1])))
        elif key not in IGNORED and not key.startswith('ANTENNA'):
            lines.fail(f'not read in {block}: {" ".join(words)}')
    if blocks or not design['units'] or len(design.get('size', ())) != 2:
        lines.fail('ends inside a block, or has no UNITS or SIZE')
    (width, height), (x, y) = design['size'], design['origin']
    design['outline'] = (-x, -y, width - x, height - y)
    return design

def read_def(lines):
    design, section, pin = {'units': None, 'pins': {}}, None, None
    for words in lines:
        key = words[0]
        if section is None and key in DEF_SECTIONS:
            section, count = key, int(words[1]) if key == 'PINS' else None
        elif section not in (None, 'PINS'):
            section = None if words[:2] == ['END', section] else section
        elif section is None and key == 'DESIGN':
            design['name'] = words[1]
        elif section is None and key == 'UNITS':
            design['units'] = int(words[3])
        elif section is None and key == 'DIEAREA':
            design['outline'] = tuple(Fraction(value, design['units']) for value in points(words))
        elif section is None:
            continue
        elif words == ['END', 'PINS']:
            if pin is not None or count != len(design['pins']):
                lines.fail(f'PINS gives {count} pins and holds {len(design["pins"])}, or ends inside one')
            section = None
        else:
            if key == '-':
                pin, ports, words = design['pins'].setdefault(words[1], new_pin()), [[]], words[2:]
            text, *clauses = ' '.join(words[:-1] if words[-1] == ';' else words).split('+')
            if pin is None or text.strip():
                lines.fail(f'not read in PINS: {" ".join(words)}')
            for key, *values in (clause.split() or [''] for clause in clauses):
                if key == 'PORT':
                    ports.append([])
                elif key == 'LAYER' and len(points(values)) == 4:
                    ports[-1].append((values[0], points(values)))
                elif key in ('FIXED', 'PLACED', 'COVER') and values[-1] in ORIENT and ports[-1] is not None:
                    (x, y), (a, b, c, d) = points(values), ORIENT[values[-1]]
                    for layer, (x0, y0, x1, y1) in ports[-1]:
                        xs, ys = (x + a * x0 + b * y0, x + a * x1 + b * y1), (y + c * x0 + d * y0, y + c * x1 + d * y1)
                        rect = (min(xs), min(ys), max(xs), max(ys))
                        pin['shapes'].append((layer, tuple(Fraction(value, design['units']) for value in rect)))
                    ports[-1] = None
                elif key in ('DIRECTION', 'USE'):
                    pin[key.lower()] = values[0]
                elif key not in IGNORED and not key.startswith('ANTENNA'):
                    lines.fail(f'not read in PINS: + {key} {" ".join(values)}')
            if words[-1] == ';' and (any(ports) or not pin['shapes']):
                lines.fail('pin has a shape that is not placed')
            pin = pin if words[-1] != ';' else None
    if section or 'outline' not in design:
        lines.fail(f'ends inside {section}, or has no DIEAREA')
    return design

def read(path):
    lines = Lines(path)
    try:
        head = open(path).read(1 << 16)
        kind = 'DEF' if 'DIEAREA' in head else 'LEF' if 'MACRO' in head else lines.fail('neither a DEF nor a LEF')
        return kind, (read_def if kind == 'DEF' else read_lef)(lines)
    except OSError as error:
        raise Unreadable(f'{path}: {error.strerror}')
    except (ValueError, IndexError, KeyError, TypeError) as error:
        lines.fail(f'not read ({type(error).__name__} {error})')

def shapes_text(shapes, units):
    values = lambda rect: ' '.join(f'{float(value * units):.15g}' for value in rect)
    return ', '.join(f'{layer} ({values(rect)})' for layer, rect in sorted(shapes)) or 'nothing'

# The placed DEF gives each supply pin as the ends of its straps and rails at
# the edges, where the released LEF has whole straps and no rails. In that
# form a shape on a strap layer, clipped to the outline, must lie on a strap
# and span its width, and every strap must be met by one.
def pin_difference(ref, pin, units, outline=None):
    notes = [f'{key} {pin[key]} here, {ref[key]} in reference' for key in ('direction', 'use') if pin[key] != ref[key]]
    extra, missing = Counter(pin['shapes']) - Counter(ref['shapes']), Counter(ref['shapes']) - Counter(pin['shapes'])
    if outline:
        layers, met, extra = {layer for layer, _ in ref['shapes']}, set(), Counter()
        for layer, rect in [shape for shape in pin['shapes'] if shape[0] in layers]:
            rect = tuple(max(rect[i], outline[i]) for i in (0, 1)) + tuple(min(rect[i], outline[i]) for i in (2, 3))
            straps = {index for index, (strap_layer, strap) in enumerate(ref['shapes']) if strap_layer == layer
                      and strap[0] <= rect[0] and strap[1] <= rect[1] and rect[2] <= strap[2] and rect[3] <= strap[3]
                      and (rect[0::2] == strap[0::2] or rect[1::2] == strap[1::2])}
            met |= straps
            extra.update([] if straps else [(layer, rect)])
        missing = Counter(shape for index, shape in enumerate(ref['shapes']) if index not in met)
    if extra or missing:
        extra, missing = sorted(extra.elements()), sorted(missing.elements())
        notes.append(f'{shapes_text(extra[:SHOWN], units)} here, {shapes_text(missing[:SHOWN], units)} in reference'
                     + (f' ({len(extra)} and {len(missing)} shapes)' if max(len(extra), len(missing)) > 1 else ''))
    return '; '.join(notes)

def compare(kind, ref, design):
    units, failed = ref['units'], []

    def rule(name, difference, text):
        print(f'FAIL {name}: {difference}' if difference else f'PASS {name}: {text}')
        failed.extend([name] if difference else [])

    def pin_rule(name, names, check):
        differences = [(pin, text) for pin in names if (text := check(pin))]
        rule(name, differences and f'{len(differences)} of {len(names)} differ', f'{len(names)} match')
        for pin, text in differences[:SHOWN]:
            print(f'FAIL pin {pin}: {text}')
        if len(differences) > SHOWN:
            print(f'FAIL pin list: {len(differences) - SHOWN} more not shown')

    outlines = [shapes_text([(side.get('name'), side['outline'])], units) for side in (design, ref)]
    rule('outline', (design.get('name'), design['outline']) != (ref['name'], ref['outline'])
         and f'{outlines[0]} here, {outlines[1]} in reference', outlines[1])

    signals, supplies = ([{name for name, pin in side['pins'].items() if (pin['use'] in SUPPLY) == supply}
                          for side in (ref, design)] for supply in (False, True))
    missing, extra = (' '.join(sorted(names)[:SHOWN]) or 'none' for names in (signals[0] - signals[1], signals[1] - signals[0]))
    rule('signal pin count', signals[0] != signals[1] and f'{len(signals[1])} here, {len(signals[0])} in reference, '
         f'missing {missing}, extra {extra}', len(signals[0]))
    pin_rule('signal pins', sorted(signals[0] & signals[1]),
             lambda name: pin_difference(ref['pins'][name], design['pins'][name], units))

    if kind == 'DEF' and not supplies[1]:
        print('note: the DEF has no supply pins in its PINS section, so supply pins were not compared in the DEF form')
        return failed
    if kind == 'DEF':
        layers = [{layer for name in names for layer, _ in side['pins'][name]['shapes']}
                  for side, names in zip((ref, design), supplies)]
        print(f'note: supply pins of the DEF compared as edge shapes on the straps, '
              f'their shapes on {" ".join(sorted(layers[1] - layers[0])) or "no other layer"} not compared')
    outline = ref['outline'] if kind == 'DEF' else None
    pin_rule('supply pins', sorted(supplies[0] | supplies[1]), lambda name:
             'missing here' if name not in supplies[1] else 'not a supply pin in reference' if name not in supplies[0]
             else pin_difference(ref['pins'][name], design['pins'][name], units, outline))
    return failed

def main():
    if len(sys.argv) != 3:
        sys.exit('usage: check_outline.py REFERENCE.lef CANDIDATE.def|CANDIDATE.lef')
    try:
        kinds, (ref, design) = zip(*(read(path) for path in sys.argv[1:]))
        if kinds[0] != 'LEF':
            raise Unreadable(f'{sys.argv[1]}: the reference must be a LEF abstract')
    except Unreadable as error:
        print(f'FAIL read: {error}\nOUTLINE FAIL')
        return 1
    for path, kind, side in zip(sys.argv[1:], kinds, (ref, design)):
        print(f'{path}: {kind} of {side.get("name")}, {side["units"]} units a micron, {len(side["pins"])} pins')
    failed = compare(kinds[1], ref, design)
    print(f'OUTLINE FAIL: {", ".join(failed)}' if failed else 'OUTLINE PASS')
    return 1 if failed else 0

if __name__ == '__main__':
    sys.exit(main())
