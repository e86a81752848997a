#!/usr/bin/env python3
"""Cell density of a placed database in square bins, and the densest bins' occupants.

Run with openroad -python -no_init -exit scripts/density_map.py DATABASE [BIN_UM].
Density is the area of the standard cells whose centre lies in a bin over the
bin's area; tap and filler cells are left out and macros are drawn as ##.
"""

import collections
import re
import sys

import odb


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: density_map.py DATABASE [BIN_UM]')
    size_um = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    step = int(size_um * dbu)
    columns = (core.xMax() - core.xMin()) // step + 1
    rows = (core.yMax() - core.yMin()) // step + 1
    area = collections.Counter()
    owners = collections.defaultdict(collections.Counter)
    blocked = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            for i in range(max(0, (box.xMin() - core.xMin()) // step), min(columns, (box.xMax() - core.xMin()) // step + 1)):
                for j in range(max(0, (box.yMin() - core.yMin()) // step), min(rows, (box.yMax() - core.yMin()) // step + 1)):
                    blocked.add((i, j))
            continue
        if master.getName().startswith(('FILLER', 'TAPCELL')):
            continue
        i = ((box.xMin() + box.xMax()) // 2 - core.xMin()) // step
        j = ((box.yMin() + box.yMax()) // 2 - core.yMin()) // step
        cell_area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
        area[(i, j)] += cell_area
        name = inst.getName().replace('\\', '')
        owner = '.'.join(name.split('.')[:2]) if '.' in name else re.sub(r'\d+', 'N', name.split('_')[0]) or 'unnamed'
        owners[(i, j)][owner] += cell_area
    if not area:
        sys.exit(f'{sys.argv[1]} has no placed standard cells')
    full = step * step
    print(f'density in % of {size_um:g} um bins from the core origin, north at the top, ## macro')
    for j in reversed(range(rows)):
        print(''.join(' ##' if (i, j) in blocked else '%3d' % min(99, round(100 * area[(i, j)] / full))
                      for i in range(columns)))
    print('densest bins: x, y of the lower left corner in um, density, largest occupants by area')
    for (i, j), total in sorted(area.items(), key=lambda item: -item[1])[:12]:
        share = ', '.join(f'{owner} {100 * part / total:.0f}%' for owner, part in owners[(i, j)].most_common(3))
        print(f'{i * size_um:6.0f} {j * size_um:6.0f} {100 * total / full:4.0f}%  {share}')


if __name__ == '__main__':
    main()
