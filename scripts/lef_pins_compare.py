#!/usr/bin/env python3
"""usage: lef_pins_compare.py REFERENCE.lef OTHER.lef"""

import re
import sys


def read_pins(path):
    pins = {}
    name = None
    lines = []
    with open(path) as lef:
        for line in lef:
            text = line.strip()
            if name is None:
                match = re.match(r'PIN\s+(\S+)$', text)
                if match:
                    name = match.group(1)
                    lines = []
                continue
            if text == 'END ' + name:
                pins[name] = lines
                name = None
                continue
            lines.append(' '.join(text.split()))
    if name is not None:
        raise ValueError(f'{path}: pin {name} has no END')
    return pins


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    try:
        reference = read_pins(sys.argv[1])
        other = read_pins(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f'LEF PINS FAIL {error}')
        return 1
    if not reference:
        print(f'LEF PINS FAIL no pin in {sys.argv[1]}')
        return 1

    # PIN BY PIN
    failures = 0
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            print(f'mismatch: {name} is missing from {sys.argv[2]}')
            failures += 1
        elif name not in reference:
            print(f'mismatch: {name} is not in {sys.argv[1]}')
            failures += 1
        elif reference[name] != other[name]:
            print(f'mismatch: {name} differs in direction, use or shapes')
            failures += 1
    if failures:
        print(f'LEF PINS FAIL {failures} of {len(reference)} pins differ')
        return 1
    print(f'LEF PINS PASS {len(reference)} pins equal, shapes included')
    return 0


if __name__ == '__main__':
    sys.exit(main())
