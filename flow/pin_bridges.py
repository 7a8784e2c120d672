"""Routed nets that join one instance pin at two places, ahead of an ECO's route.

openroad -python -exit flow/pin_bridges.py IN_ODB NETS_OUT

The scan flops' SE pin has an M2 bar across the cell besides its M1 shapes,
and the full route sometimes joins the scan-enable net to that bar at two
places more than a cell's pin pitch apart, so that the bar carries the net
between two of its branches. One of the joints is then away from the pin's
access points. An ECO's detailed route builds the pins of each search window
from the routed wires it finds there, and in a window that holds that joint
but none of the pin's access points it stops with DRT-1231 (the timing ECO
of run 51 at sched/path[4].unit/level2[1][5]/SE on sched/net6114, the kit
ECO of run 46 at sched/partial_sums/even_word[3][59]/SE). This lists every
net whose wire, as vias or wire ends on M1 or M2, touches one instance pin's
shapes at points more than 0.2 um apart, so that their wires are taken out
and routed afresh. Exits 1 if the database cannot be read.
"""

import sys

import odb
from openroad import Design, Tech

SPAN = 0.2  # um between two joints on one pin
LAYERS = ("M1", "M2")


def main() -> int:
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[2])
        return 1
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    if block is None:
        print(f"pin bridges: no block in {sys.argv[1]}")
        return 1
    span = int(SPAN * block.getDbUnitsPerMicron())

    # Signal pin shapes on M1 and M2, by master and pin
    shapes = {}
    for lib in design.getDb().getLibs():
        for master in lib.getMasters():
            if master.isBlock():
                continue
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for mpin in mterm.getMPins() for box in mpin.getGeometry()
                         if box.getTechLayer() is not None and box.getTechLayer().getName() in LAYERS]
                if boxes:
                    shapes[(master.getName(), mterm.getName())] = boxes

    found = []
    pins = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        layer = None
        point = None
        joints = []
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                          odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = tuple(decoder.getPoint()[:2])
                if layer in LAYERS:
                    joints.append((layer, point))
            elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA) and point is not None:
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                joints.append((via.getBottomLayer().getName(), point))
        bridged = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            key = (inst.getMaster().getName(), iterm.getMTerm().getName())
            if key not in shapes:
                continue
            transform = inst.getTransform()
            rects = []
            for name, x0, y0, x1, y1 in shapes[key]:
                low = odb.Point(x0, y0)
                high = odb.Point(x1, y1)
                transform.apply(low)
                transform.apply(high)
                rects.append((name, min(low.x(), high.x()), min(low.y(), high.y()),
                              max(low.x(), high.x()), max(low.y(), high.y())))
            on_pin = {p for name, p in joints
                      if any(name == r[0] and r[1] <= p[0] <= r[3] and r[2] <= p[1] <= r[4] for r in rects)}
            if len(on_pin) < 2:
                continue
            xs = [p[0] for p in on_pin]
            ys = [p[1] for p in on_pin]
            if max(xs) - min(xs) > span or max(ys) - min(ys) > span:
                bridged.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        if bridged:
            found.append((net.getName(), bridged))
            pins += len(bridged)

    with open(sys.argv[2], "w") as out:
        out.write("".join(name + "\n" for name, _ in found))
    for name, bridged in found[:10]:
        print(f"pin bridges: {name} joins {', '.join(bridged[:3])} at points more than {SPAN} um apart")
    print(f"pin bridges: {len(found)} routed nets join {pins} pins at two places; their wires go too")
    return 0


if __name__ == "__main__":
    sys.exit(main())
