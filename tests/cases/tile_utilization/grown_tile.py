import sys

import odb

# A thousand BUFx24 (437 um2) are added at the core's centre, as a repair
# run that grew the tile by 3% of its core would.
source, damaged = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
master = database.findMaster("BUFx24_ASAP7_75t_L")
core = block.getCoreArea()
for index in range(1000):
    inst = odb.dbInst.create(block, master, f"grown_{index}")
    inst.setLocation(core.xCenter(), core.yCenter())
    inst.setPlacementStatus("PLACED")

odb.write_db(database, damaged)
