#!/usr/bin/env python3
"""Compare a grade's abstract with its reference block's: same die, same pins.

Usage: compare_pins.py GRADE.lef REFERENCE.lef

The die size, the pins' order, and each pin's direction, use, layers and
rectangles must be equal. Antenna figures are left out: they come from each
block's own routing. Prints one PASS or FAIL line a figure and exits 1 on any
FAIL, or when a file cannot be read whole.
"""
import re
import sys


def read_lef(path):
    """Return (macro name, size, [(pin, direction, use, [(layer, rect)])])."""
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    macro = size = None
    pins = []
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.rstrip(';').split()
        if not words or line.startswith('#'):
            continue
        key = words[0]
        if key == 'MACRO':
            if macro is not None:
                raise ValueError(f'{path}:{number}: a second MACRO')
            macro = words[1]
        elif key == 'SIZE' and pin is None:
            size = (words[1], words[3])
        elif key == 'PIN':
            if pin is not None:
                raise ValueError(f'{path}:{number}: PIN inside PIN {pin[0]}')
            pin = [words[1], None, None, []]
        elif pin is None:
            continue
        elif key == 'DIRECTION':
            pin[1] = words[1]
        elif key == 'USE':
            pin[2] = words[1]
        elif key == 'PORT':
            in_port = True
        elif key == 'LAYER' and in_port:
            layer = words[1]
        elif key == 'RECT' and in_port:
            if layer is None or len(words) != 5:
                raise ValueError(f'{path}:{number}: unreadable RECT')
            pin[3].append((layer, tuple(f'{float(w):.3f}' for w in words[1:])))
        elif key == 'END' and len(words) == 1 and in_port:
            in_port = False
            layer = None
        elif key == 'END' and len(words) == 2 and words[1] == pin[0]:
            if pin[1] is None or pin[2] is None or not pin[3]:
                raise ValueError(f'{path}:{number}: pin {pin[0]} without direction, use or shapes')
            pins.append((pin[0], pin[1], pin[2], sorted(pin[3])))
            pin = None
        elif key in ('POLYGON', 'VIA'):
            raise ValueError(f'{path}:{number}: {key} in pin {pin[0]} is not read by this check')
    if macro is None or size is None or pin is not None or not pins:
        raise ValueError(f'{path}: no whole MACRO with a SIZE and pins')
    return macro, size, pins


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        grade = read_lef(sys.argv[1])
        reference = read_lef(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f'FAIL: {error}')
        return 1
    failures = 0

    def judge(ok, message):
        nonlocal failures
        print(('PASS: ' if ok else 'FAIL: ') + message)
        failures += not ok

    judge(grade[1] == reference[1],
          f'die {grade[1][0]} x {grade[1][1]} um against {reference[0]}\'s {reference[1][0]} x {reference[1][1]} um')
    names = [p[0] for p in grade[2]]
    reference_names = [p[0] for p in reference[2]]
    judge(names == reference_names,
          f'{len(names)} pins in the order of {reference[0]}\'s {len(reference_names)}')
    by_name = {p[0]: p for p in reference[2]}
    differ = []
    for pin in grade[2]:
        other = by_name.get(pin[0])
        if other is None or pin[1:] != other[1:]:
            differ.append(pin[0])
    judge(not differ, f'direction, use, layers and shapes of every pin equal {reference[0]}\'s'
          + (f'; {len(differ)} differ: {", ".join(differ[:5])}' if differ else ''))
    shapes = sum(len(p[3]) for p in grade[2])
    print(f'compare_pins: {grade[0]} against {reference[0]}, {len(names)} pins, {shapes} shapes, '
          f'{failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
