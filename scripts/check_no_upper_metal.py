#!/usr/bin/env python3
"""usage: check_no_upper_metal.py GDS [KIT_LYT]"""

import os
import re
import sys

import klayout.db as db

UPPER_LAYERS = ('M8', 'M9', 'V7', 'V8')


def fail(message):
    print(f'check_no_upper_metal: FAIL: {message}')
    sys.exit(1)


# GDS layer numbers of the upper layers, from the LEF/DEF layer map of the
# kit's KLayout technology. Any datatype of those numbers counts.
def upper_layer_numbers(lyt_path):
    try:
        with open(lyt_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f'cannot read {lyt_path}: {error}')
    found = re.search(r'<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>', text, re.S)
    if not found:
        fail(f'{lyt_path} has no LEF/DEF layer map')
    numbers = {}
    for entry in re.findall(r"'([^']*)'", found.group(1)):
        parsed = re.fullmatch(r'\s*([^.:\s]+)(\.\S+)?\s*:\s*(\d+)/(\d+)\s*', entry)
        if not parsed:
            fail(f'unparsed layer map entry {entry!r} in {lyt_path}')
        name, _, number, _ = parsed.groups()
        if name in UPPER_LAYERS:
            numbers.setdefault(name, set()).add(int(number))
    missing = [name for name in UPPER_LAYERS if name not in numbers]
    if missing:
        fail(f'{lyt_path} maps no GDS layer for {", ".join(missing)}')
    return numbers


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip())
        sys.exit(2)
    gds_path = sys.argv[1]
    if len(sys.argv) == 3:
        lyt_path = sys.argv[2]
    else:
        flow_home = os.environ.get('FLOW_HOME')
        if not flow_home:
            fail('FLOW_HOME is not set, so the kit layer map cannot be found')
        lyt_path = os.path.join(flow_home, 'platforms', 'asap7', 'KLayout', 'asap7.lyt')
    numbers = upper_layer_numbers(lyt_path)
    name_of = {number: name for name, values in numbers.items() for number in values}

    if not os.path.isfile(gds_path):
        fail(f'{gds_path} does not exist')
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except Exception as error:
        fail(f'cannot read {gds_path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f'{gds_path} has {len(tops)} top cells')
    top = tops[0]
    if top.bbox().empty():
        fail(f'{gds_path} top cell {top.name} is empty')

    # Every cell counts, whether the top cell instantiates it or not.
    shapes = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer not in name_of:
            continue
        count = 0
        for cell in layout.each_cell():
            count += cell.shapes(layer_index).size()
        if count:
            box = top.dbbox_per_layer(layer_index)
            print(f'check_no_upper_metal: {count} shapes on {name_of[info.layer]} '
                  f'({info.layer}/{info.datatype}), top-level extent {box}')
            shapes += count
    if shapes:
        fail(f'{gds_path} holds {shapes} shapes above M7')
    layers = sorted({(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()})
    print(f'check_no_upper_metal: PASS: {gds_path} ({top.name}, {len(layers)} layers) has no shape on '
          + ', '.join(f'{name} ({"/".join(str(n) for n in sorted(numbers[name]))})' for name in UPPER_LAYERS))


if __name__ == '__main__':
    main()
