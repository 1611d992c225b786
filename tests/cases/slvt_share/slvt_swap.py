import sys

import odb

# Every LVT cell with an SLVT twin takes the twin, as a repair run that
# may use SLVT freely would leave it.
source, damaged = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_ASAP7_75t_L") and not inst.getMaster().isFiller():
        twin = database.findMaster(name[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
print(f"{swapped} cells swapped to SLVT")

odb.write_db(database, damaged)
