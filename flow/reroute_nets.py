"""Routed nets that an ECO's detailed route cannot keep, ahead of that route.

openroad -python -exit flow/reroute_nets.py IN_ODB NETS_OUT

Several pins have an M2 shape besides their M1 shapes: the scan flops' D,
SI and SE (SE's is a bar across the cell), the X(N)OR2x1 inputs and the
clock gates' CLK. The full route joins nets to them with M2 wires and VIA23s
on that shape, mostly away from the pin's preferred access point. An ECO's
detailed route builds the pins of each search window from the routed wires
that it finds there and takes only the access points inside the window; in a
window that holds such a joint but none of the pin's access points the pin
has none, and the router stops with DRT-1231. Every failure seen was of this
kind: the kit ECO of run 46 at sched/partial_sums/even_word[3][59]/SE, the
timing ECO of run 51 at sched/path[4].unit/level2[1][5]/SE (sched/net6114),
the kit ECO of run 53 at sched/path[4].unit/word[56]/SE (sched/net6082) and
at input_stage/root_g1[46]/D (input_stage/g1_word[46], an M2 wire that ends
on the D pin's M2 shape 0.11 um from its access point), and a trial route of
run 51's ECO at regs/profile[0].word[1].stored[17]/D. Which windows hold such
a joint cannot be read: the per-pin access points are not readable from
OpenROAD's Python or Tcl here (an opaque pointer comes back), only the
preferred one. So this lists every routed net whose M2 wire or via touches
an instance pin's M2 shape, and the ECO routes those nets afresh; a pin with
M1 shapes alone is joined by a V1 via at an access point, which lies in the
window that holds the via. Exits 1 if the database cannot be read.
"""

import sys

import odb
from openroad import Design, Tech


def main() -> int:
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[2])
        return 1
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    if block is None:
        print(f"reroute nets: no block in {sys.argv[1]}")
        return 1

    # Signal pins with an M2 shape, by master and pin
    shapes = {}
    for lib in design.getDb().getLibs():
        for master in lib.getMasters():
            if master.isBlock():
                continue
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for mpin in mterm.getMPins() for box in mpin.getGeometry()
                         if box.getTechLayer() is not None and box.getTechLayer().getName() == "M2"]
                if boxes:
                    shapes[(master.getName(), mterm.getName())] = boxes

    found = []
    pins = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        iterms = [iterm for iterm in net.getITerms()
                  if (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()) in shapes]
        if not iterms:
            continue
        # M2 points (wire ends, bends and via landings) and segments
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        layer = None
        previous = None
        points = []
        segments = []
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                          odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                previous = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = tuple(decoder.getPoint()[:2])
                if layer == "M2":
                    points.append(point)
                    if previous is not None:
                        segments.append((previous, point))
                previous = point
        touched = None
        for iterm in iterms:
            inst = iterm.getInst()
            transform = inst.getTransform()
            for x0, y0, x1, y1 in shapes[(inst.getMaster().getName(), iterm.getMTerm().getName())]:
                low = odb.Point(x0, y0)
                high = odb.Point(x1, y1)
                transform.apply(low)
                transform.apply(high)
                left, bottom = min(low.x(), high.x()), min(low.y(), high.y())
                right, top = max(low.x(), high.x()), max(low.y(), high.y())
                if any(left <= x <= right and bottom <= y <= top for x, y in points) or any(
                        min(a[0], b[0]) <= right and max(a[0], b[0]) >= left
                        and min(a[1], b[1]) <= top and max(a[1], b[1]) >= bottom for a, b in segments):
                    touched = iterm.getMTerm().getName()
                    break
            if touched:
                break
        if touched:
            found.append(net.getName())
            pins[touched] = pins.get(touched, 0) + 1

    with open(sys.argv[2], "w") as out:
        out.write("".join(name + "\n" for name in found))
    by_pin = ", ".join(f"{count} on {name}" for name, count in sorted(pins.items(), key=lambda item: -item[1]))
    print(f"reroute nets: {len(found)} routed nets touch an M2 pin shape and are routed afresh ({by_pin})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
