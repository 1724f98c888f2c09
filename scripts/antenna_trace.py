#!/usr/bin/env python3
# ============================================================================
# antenna_trace.py
# Metal joined to one gate at each metal step
# ============================================================================

# Traces, in a window of the GDS, the poly shape under a point through the
# contacts, metals and vias up to each metal in turn, and prints the gates,
# the contacted diffusion and the metal areas joined at that step with their
# ratios to the gate area. A step whose net reaches more than 0.16 um2 of
# source or drain counts no ratio, as the stricter antenna reading does.
# Shapes that touch the window's edge are cut there, so the window must hold
# the whole net.

import argparse
import sys

import klayout.db as kdb

LAYERS = [("Activ", 1, 0), ("GatPoly", 5, 0), ("Cont", 6, 0), ("Metal1", 8, 0), ("Via1", 19, 0),
          ("Metal2", 10, 0), ("Via2", 29, 0), ("Metal3", 30, 0), ("Via3", 49, 0), ("Metal4", 50, 0),
          ("Via4", 66, 0), ("Metal5", 67, 0), ("TopVia1", 125, 0), ("TopMetal1", 126, 0)]
STACK = ["GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1"]
DIFFUSION_FLOOR = 0.16


def fail(message):
    print(f"ANTENNA_TRACE FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--gate", nargs=2, type=float, required=True, metavar=("X", "Y"))
    parser.add_argument("--top", default="Metal5")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"cannot read {args.gds}: {error}")
    dbu = layout.dbu
    clip = layout.cell(layout.clip(layout.top_cell().cell_index(), kdb.DBox(*args.window)))
    clip.flatten(True)
    regions = {}
    for name, number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"layer {name} ({number}/{datatype}) is not in {args.gds}")
        regions[name] = kdb.Region(clip.begin_shapes_rec(index))
        regions[name].merge()
    gates = regions["GatPoly"] & regions["Activ"]
    diffusion = regions["Activ"] - regions["GatPoly"]
    probe = kdb.Region(kdb.DBox(args.gate[0] - 0.01, args.gate[1] - 0.01,
                                args.gate[0] + 0.01, args.gate[1] + 0.01).to_itype(dbu))
    if gates.interacting(probe).is_empty():
        fail(f"no gate at ({args.gate[0]}, {args.gate[1]})")
    if args.top not in STACK:
        fail(f"unknown layer {args.top}")

    total = 0.0
    for top in [name for name in STACK if name.startswith(("Metal", "TopMetal"))]:
        levels = STACK[:STACK.index(top) + 1]
        joined = {name: kdb.Region() for name in levels}
        joined["GatPoly"] = regions["GatPoly"].interacting(probe)
        changed = True
        while changed:
            changed = False
            for lower, upper in zip(levels, levels[1:]):
                for source, target in ((lower, upper), (upper, lower)):
                    if joined[source].is_empty():
                        continue
                    grown = regions[target].interacting(joined[source])
                    if grown.count() > joined[target].count():
                        joined[target] = grown
                        changed = True
        gate = gates.interacting(joined["GatPoly"])
        gate_area = gate.area() * dbu * dbu
        contacted = diffusion.interacting(joined["Cont"]).area() * dbu * dbu
        metal_area = joined[top].area() * dbu * dbu
        ratio = 0.0 if contacted > DIFFUSION_FLOOR else metal_area / gate_area
        total += ratio
        print(f"{top:9s} gates {gate.count():3d} {gate_area:8.4f} um2  diffusion {contacted:7.3f} um2  "
              f"{top} {metal_area:9.3f} um2  ratio {ratio:8.2f}  cumulative {total:8.2f}")
        if top == args.top:
            break


main()
