import sys

import odb

# The VDDA strap third from the PHY's west edge is removed with its vias.
source, damaged = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
phy = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "serdes_rx_phy")
net = block.findNet("VDDA")

columns = sorted({(box.xMin(), box.xMax()) for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == "M9"
                  and box.xMin() >= phy.getBBox().xMin()})
left, right = columns[2]
doomed = [box for swire in net.getSWires() for box in swire.getWires()
          if box.xMin() >= left and box.xMax() <= right
          and (box.isVia() or box.getTechLayer().getName() == "M9")]
for box in doomed:
    odb.dbSBox.destroy(box)
units = block.getDbUnitsPerMicron()
print(f"removed {len(doomed)} shapes at x {left / units:.3f} to {right / units:.3f} um")

odb.write_db(database, damaged)
