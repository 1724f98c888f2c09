# ============================================================================
# move_cell.py
# Bad input for the base-layer check: one cell moved
# ============================================================================
#
# openroad -python -exit scripts/move_cell.py IN.odb OUT.odb

import sys

import odb

source, target = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# First placed logic cell by name, one site to the east
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() == "PLACED"]
if not cells:
    sys.exit(f"move_cell: no placed standard cell in {source}")
inst = min(cells, key=lambda cell: cell.getName())
site = inst.getMaster().getSite().getWidth()
x, y = inst.getLocation()
inst.setLocation(x + site, y)

odb.write_db(db, target)
scale = block.getDbUnitsPerMicron()
print("move_cell: %s (%s) from (%g, %g) to (%g, %g) um into %s"
      % (inst.getName(), inst.getMaster().getName(), x / scale, y / scale, (x + site) / scale, y / scale, target))
