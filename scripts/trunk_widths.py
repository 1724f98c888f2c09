#!/usr/bin/env python3
# ============================================================================
# trunk_widths.py
# Clock trunk wire widths of the routed database
# ============================================================================
#
# openroad -python -exit scripts/trunk_widths.py [DATABASE [CLOCK_PORT ...]] [--report FILE] [--run SIGNOFF_RUN]

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_file import ReportFile  # noqa: E402

DEFAULT_DATABASE = "build/flow/final/machakos_div.odb"
CLOCK_PORTS = ("core_clk", "reg_clk")
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
FACTOR = 2.0

# The router draws the stub that enters a cell pin at default width (a DEF
# TAPER), since the pin itself is narrower than the rule. Such a stub is
# listed and accepted when it ends on the pin and is at most this long (um)
# in all. In run 022 the stub into the first balance cell of core_clk took
# three pieces (0.84, 0.48 and 0.34 um, Metal2) from the via to the pin, so
# a stub is the run of narrow pieces joined end to end, not one piece.
PIN_TAPER_UM = 3.0


def fail(message):
    print(f"TRUNK_WIDTHS FAIL {message}")
    sys.exit(1)


def trunk_nets(block, port):
    """Nets from a clock port to the first buffer, through clock gates."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"port {port} is missing or unconnected")
    nets = []
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop()
        nets.append(net)
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(CLOCK_GATES):
                pending.append(iterm.getInst().findITerm("GCLK").getNet())
    return nets


def segments(net):
    """Each straight piece of a net's routing: layer, rule width or None, ends."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = rule = previous = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return found
        # A path carries a rule only when a RULE step follows it
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer, rule, previous = decoder.getLayer(), None, None
        elif step == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if step == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and tuple(point) != previous:
                found.append((layer, rule.getWidth() if rule else None, previous, tuple(point)))
            previous = tuple(point)
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if step == odb.dbWireDecoder.VIA else decoder.getTechVia()
            top, bottom = via.getTopLayer(), via.getBottomLayer()
            layer = bottom if layer == top else top


def on_pin(net, point, margin):
    x, y = point
    boxes = [t.getBBox() for t in net.getITerms()] + [t.getBBox() for t in net.getBTerms()]
    return any(b.xMin() - margin <= x <= b.xMax() + margin and b.yMin() - margin <= y <= b.yMax() + margin
               for b in boxes)


def taper_pieces(net, pieces, narrow, dbu):
    """Indices of narrow pieces that form a pin taper.

    Narrow pieces that share an end point are joined into runs. A run is a
    taper when one of its ends lies on a pin of the net and its pieces add
    up to at most PIN_TAPER_UM.
    """
    parent = {index: index for index in narrow}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_point = {}
    for index in narrow:
        for point in pieces[index][2:]:
            by_point.setdefault(point, []).append(index)
    for members in by_point.values():
        for other in members[1:]:
            parent[root(other)] = root(members[0])
    runs = {}
    for index in narrow:
        runs.setdefault(root(index), []).append(index)
    found = set()
    for members in runs.values():
        total = sum(abs(pieces[i][3][0] - pieces[i][2][0]) + abs(pieces[i][3][1] - pieces[i][2][1]) for i in members)
        touches = any(on_pin(net, point, pieces[i][1] or pieces[i][0].getWidth())
                      for i in members for point in pieces[i][2:])
        if touches and total <= PIN_TAPER_UM * dbu:
            found.update(members)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=DEFAULT_DATABASE)
    parser.add_argument("ports", nargs="*")
    parser.add_argument("--report")
    parser.add_argument("--run", default="build/signoff/machakos_div")
    options = parser.parse_args()
    path = options.database
    ports = options.ports or CLOCK_PORTS
    if not os.path.isfile(path):
        fail(f"{path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no design")
    dbu = block.getDbUnitsPerMicron()

    # Every segment of every trunk net against its layer's default width
    problems = []
    report = ReportFile(options.report, "Clock trunk widths of machakos_div", path, options.run)
    report.add(f"Every wire segment of the nets from {' and '.join(ports)} to the first buffer level, read from the "
               "routed")
    report.add(f"database, is listed with its width and its layer's default width, ends in um. Each must be at "
               f"least {FACTOR:g}")
    report.add(f"times the default, except a pin taper of at most {PIN_TAPER_UM:g} um that ends on a cell pin.")
    report.add("")
    columns = f"{'net':<28} {'layer':<10} {'from':>19} {'to':>19} {'length':>7} {'width':>6} {'default':>7}  result"
    report.add(columns)
    print(columns)
    for port in ports:
        for net in trunk_nets(block, port):
            if net.getWire() is None:
                problems.append(f"{net.getName()} has no routed wire, so {path} is not routed")
                continue
            pieces = segments(net)
            if not pieces:
                problems.append(f"{net.getName()} has no wire segment")
            narrow = [i for i, (layer, width, start, end) in enumerate(pieces)
                      if (layer.getWidth() if width is None else width) < FACTOR * layer.getWidth()]
            tapers = taper_pieces(net, pieces, narrow, dbu)
            for index, (layer, width, start, end) in enumerate(pieces):
                default = layer.getWidth()
                width = default if width is None else width
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                result = "ok"
                if index in narrow:
                    result = "pin taper" if index in tapers else "NARROW"
                    if index not in tapers:
                        problems.append(f"{net.getName()} {layer.getName()} at {width / dbu:.2f} um")
                ends = [f"({x / dbu:.2f} {y / dbu:.2f})" for x, y in (start, end)]
                line = (f"{net.getName():<28} {layer.getName():<10} {ends[0]:>19} {ends[1]:>19} {length / dbu:7.2f} "
                        f"{width / dbu:6.2f} {default / dbu:7.2f}  {result}")
                print(line)
                report.add(line)

    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} trunk segment(s) or net(s) below {FACTOR:g} x default width or unrouted")
    report.write()
    print(f"TRUNK_WIDTHS PASS every trunk segment at least {FACTOR:g} x default width")


if __name__ == "__main__":
    main()
