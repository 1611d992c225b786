import sys

import odb

# The two west tiles move 2 um further west, so the channel between west and
# east tiles grows by 2 um.
source, damaged = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "lim_tile"]
tiles.sort(key=lambda inst: inst.getBBox().xMin())
shift = 2 * block.getDbUnitsPerMicron()
for inst in tiles[:2]:
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x - shift, y)
    inst.setPlacementStatus("FIRM")

odb.write_db(database, damaged)
