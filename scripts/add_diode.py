# ============================================================================
# add_diode.py
# Bad input for the base-layer check: one diode added
# ============================================================================
#
# python3 scripts/add_diode.py IN.gds OUT.gds X Y
#
# X and Y (um) give the diode's origin in the top cell.

import sys

import klayout.db as kdb

DIODE = "sg13g2_antennanp"

source, target = sys.argv[1:3]
x, y = (float(value) for value in sys.argv[3:5])

layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
diode = layout.cell(DIODE)
if diode is None:
    sys.exit(f"add_diode: {source} holds no {DIODE}")

top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(x, y)))
layout.write(target)
print(f"add_diode: {DIODE} at ({x:g}, {y:g}) um in {top.name} into {target}")
