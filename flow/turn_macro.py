"""Write a copy of a placed database with capture bank 0 mirrored, so that its
pins face away from its channel."""

import sys

import odb

source, target = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().isBlock() and 'u_capture_bank0' in inst.getName():
        inst.setPlacementStatus('PLACED')
        inst.setOrient('R0')
        inst.setPlacementStatus('FIRM')
        print(f'{inst.getName()} turned to R0')
odb.write_db(database, target)
