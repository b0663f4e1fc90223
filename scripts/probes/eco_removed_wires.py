# Probe for runs/eco-route-stop.rst: the nets whose wires the ECO took off, by their distance from the pin where
# its detailed routing stops. Run with openroad -python. BEFORE names the base variant's 6_final.odb, AFTER the
# ECO's 5_eco_grt.odb, PIN the stopping pin as DRT-1231 gives it, and RADIUS (um, 5 by default) the distance
# within which nets are listed.
import math
import os

import odb


def block_of(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def wire_boxes(wire):
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            layer = shape.layer.getName() if shape.layer else shape.via.getName()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), layer))
    return boxes


def distance(box, x, y):
    dx = max(box[0] - x, x - box[2], 0)
    dy = max(box[1] - y, y - box[3], 0)
    return math.hypot(dx, dy)


def pins_of(net):
    names = [f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms()]
    return ", ".join(sorted(names)[:4]) + (", ..." if len(names) > 4 else "")


after = block_of(os.environ["AFTER"])
units = after.getDbUnitsPerMicron()
radius = float(os.environ.get("RADIUS", "5"))
name = os.environ["PIN"]
pin = after.findITerm(name) or after.findITerm(name.replace("\\", ""))
if pin is None:
    raise SystemExit(f"no pin {name} in {os.environ['AFTER']}")
box = pin.getBBox()
x = (box.xMin() + box.xMax()) / 2
y = (box.yMin() + box.yMax()) / 2
print(f"pin {name} at {x / units:.3f} {y / units:.3f} um, net {pin.getNet().getName()}")

# nets wired before the ECO and without wires after it
before = block_of(os.environ["BEFORE"])
removed = []
for net in before.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    twin = after.findNet(net.getName())
    if twin is not None and twin.getWire() is not None:
        continue
    boxes = sorted((distance(shape, x, y) / units, shape[4]) for shape in wire_boxes(net.getWire()))
    gap, layer = boxes[0] if boxes else (math.inf, "")
    removed.append((gap, layer, net.getName(), "gone" if twin is None else "unwired", pins_of(net),
                    pins_of(twin) if twin is not None else ""))
removed.sort()
print(f"nets wired before the ECO and not after it: {len(removed)}")
for gap, layer, net_name, state, pins, pins_after in removed:
    if gap > radius:
        break
    print(f"  {net_name} ({state}): former wiring {gap:.2f} um from the pin on {layer}")
    print(f"    pins before the ECO: {pins}")
    print(f"    pins after the ECO:  {pins_after}")
