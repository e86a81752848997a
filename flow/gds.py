#!/usr/bin/env python3
"""Stream the routed block to GDS with the kit's layer map and cell layouts."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--top', default='wear_evm')
    args = parser.parse_args()

    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7')
    technology = db.Technology()
    technology.load(os.path.join(platform, 'KLayout', 'asap7.lyt'))
    options = technology.load_layout_options

    # Absolute LEF paths, because the technology file's own count from the
    # DEF's folder and a wrong one drops the vias with only a warning.
    lefs = [os.path.join(platform, 'lef', 'asap7_tech_1x_201209.lef')]
    lefs += [os.path.join(platform, 'lef', f'asap7sc7p5t_28_{flavour}_1x_220121a.lef') for flavour in ('L', 'R', 'SL')]
    lefs += [os.path.join(platform, 'lef', f'{ram}.lef')
             for ram in ('fakeram7_2048x39', 'fakeram_256x128', 'fakeram7_64x256', 'fakeram7_128x64')]
    for lef in lefs:
        if not os.path.exists(lef):
            sys.exit(f'missing {lef}')
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f'{args.def_file} has no cell {args.top}')

    # cell layouts replace the LEF abstracts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA_'):
            cell.clear()
    cells = sorted(glob.glob(os.path.join(platform, 'gds', 'asap7sc7p5t_28_*_220121a.gds')))
    if not cells:
        sys.exit('no cell GDS in the kit')
    for name in cells:
        layout.read(name)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    # The kit ships no layout for the fakerams, so they stay black boxes.
    failures = 0
    for cell in streamed.each_cell():
        if cell.is_empty() and not re.match(r'fakeram', cell.name):
            print(f'cell {cell.name} has no layout')
            failures += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f'orphan cell {cell.name}')
            failures += 1
    if failures:
        sys.exit(f'{failures} cells without layout or parent')

    streamed.write(args.output)
    print(f'wrote {args.output}')


if __name__ == '__main__':
    main()
