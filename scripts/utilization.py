#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Cell and macro utilization of the routed database
# ============================================================================
#
# openroad -python -exit scripts/utilization.py [DATABASE]

import os
import sys

import odb

DEFAULT_DATABASE = "build/flow/final/machakos_div.odb"
TARGET = 53.0

# The target is a whole percentage that sizes the outline once, at RTL
# freeze. One point either side is about 48,000 um2 of the core, 4 to 5% of
# the routed cell area, so a figure beyond it means that the routed cells no
# longer match the area the outline was sized for.
LOW, HIGH = 52.0, 54.0

# Die width step of the power grid: five supply pins a net, 110 um straps
WIDTH_STEP = 550.0


def fail(message):
    print(f"UTILIZATION FAIL {message}")
    sys.exit(1)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_DATABASE
    if not os.path.isfile(path):
        fail(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no design")

    # Areas, fill and decap left out
    scale = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale
    cell_area = 0.0
    macro_area = 0.0
    cells = macros = fillers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            fillers += 1
        elif master.isBlock():
            macros += 1
            macro_area += area
        else:
            cells += 1
            cell_area += area
    if core_area <= 0 or macros == 0 or cells == 0:
        fail(f"{path} has core {core_area:.0f} um2, {macros} macros, {cells} cells")
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    utilization = 100.0 * (cell_area + macro_area) / core_area

    # Report
    print(f"database      {path} ({routed} routed nets)")
    print(f"cells         {cells:8d}  {cell_area:12.0f} um2")
    print(f"macros        {macros:8d}  {macro_area:12.0f} um2")
    print(f"fill, decap   {fillers:8d}  not counted")
    print(f"core                    {core_area:12.0f} um2")
    print(f"utilization             {utilization:12.2f} %  (target {TARGET:g}%, band {LOW:g} to {HIGH:g}%)")

    # Outline that gives the target: the core needs the routed area over the
    # target, the die keeps this database's margins round the core. The first
    # line is the exact 3:2 rectangle. The second keeps the die width a
    # multiple of WIDTH_STEP, since five supply pins a net lie a fifth of the
    # width apart on a 110 um strap pitch, and sets the height to suit.
    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    margin_x = (die.dx() - core.dx()) / unit
    margin_y = (die.dy() - core.dy()) / unit
    needed = (cell_area + macro_area) / (TARGET / 100.0)
    # (1.5 h - margin_x) (h - margin_y) = needed, solved for the die height h
    a, b, c = 1.5, -(1.5 * margin_y + margin_x), margin_x * margin_y - needed
    height = (-b + (b * b - 4 * a * c) ** 0.5) / (2 * a)
    print(f"outline {TARGET:g}%    {1.5 * height:8.0f} x {height:6.0f} um die, 3:2, core {needed:10.0f} um2")
    width = WIDTH_STEP * round(1.5 * height / WIDTH_STEP)
    height = needed / (width - margin_x) + margin_y
    print(f"outline {TARGET:g}%    {width:8.0f} x {height:6.0f} um die, width a multiple of {WIDTH_STEP:g} um "
          f"({width / height:.3f}:1)")
    if routed == 0:
        fail(f"{path} has no routed net, and the target applies to the routed database")
    if not LOW <= utilization <= HIGH:
        fail(f"{utilization:.2f}% outside {LOW:g} to {HIGH:g}%")
    print(f"UTILIZATION PASS {utilization:.2f}%")


if __name__ == "__main__":
    main()
