# Detailed route of an ECO's nets alone on a routed database
# (openroad -python, run by mk/eco.mk)
#
# A detailed route in a fresh session rips up and routes again every net
# that has wires, over the whole die, in its first iteration (runs/eco.rst:
# 45 minutes and 6,268 violations for 488 changed nets on the top). Here
# only the ECO's nets have wires and guides for the router: every other
# signal net's wire is detached from its net for the route, and the nets
# whose wires lie near the ECO's guides get special copies of their shapes,
# which the router takes as fixed. After the route the copies go and each
# wire is attached to its net again; the script fails if any of them
# changed.
#
# Environment:
#   XPMC_ECO_INPUT   database whose ECO nets have global route guides
#   XPMC_ECO_OUTPUT  database written when the ECO nets route clean
#   XPMC_ECO_NETS    file with the names of the nets to route, one a line
#   XPMC_ECO_CELLS   file with the names of the cells that the ECO placed or resized
#   XPMC_ECO_DRC     the router's violation report
#   XPMC_ECO_THREADS threads
#   XPMC_ECO_MARGIN_UM  how far around the guides the shapes are copied

import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"ECO ROUTE FAIL: {message}", flush=True)
    sys.exit(1)


def env(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


def wire_shapes(wire):
    """The wire's segments and vias: (layer or via, box or origin)"""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                shapes.append((via, item.getViaXY(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
            else:
                shapes.append((item.getTechLayer(), None, (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    return shapes


tech = Tech()
design = Design(tech)
design.readDb(env("XPMC_ECO_INPUT"))
block = design.getBlock()
units = block.getDbUnitsPerMicron()
margin = int(float(env("XPMC_ECO_MARGIN_UM")) * units)

names = []
with open(env("XPMC_ECO_NETS")) as file:
    names = sorted({line.strip() for line in file if line.strip()})
if not names:
    fail("no net to route")
touched = {}
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in the database")
    if net.isSpecial():
        fail(f"net {name} is special")
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        # nothing to route (see the stubs below)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        net.clearGuides()
        print(f"ECO ROUTE net {name} has one pin and is not routed", flush=True)
        continue
    if not net.getGuides():
        fail(f"net {name} has no global route guides")
    touched[name] = net

# Guides given by the ECO (XPMC_ECO_GUIDES, optional): "NET LAYER X1 Y1 X2 Y2"
# in microns, which replace the global router's guides of that net
guide_file = os.environ.get("XPMC_ECO_GUIDES", "")
if guide_file:
    given = {}
    with open(guide_file) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 6:
                fail(f"guide line not understood: {line.strip()}")
            name, layer_name = fields[:2]
            if name not in touched:
                fail(f"guide for {name}, which is not an ECO net")
            layer = block.getTech().findLayer(layer_name)
            if layer is None:
                fail(f"guide layer {layer_name} is not in the technology")
            x1, y1, x2, y2 = (int(round(float(value) * units)) for value in fields[2:])
            given.setdefault(name, []).append((layer, odb.Rect(x1, y1, x2, y2)))
    for name, boxes in given.items():
        touched[name].clearGuides()
        for layer, rect in boxes:
            odb.dbGuide.create(touched[name], layer, layer, rect, False)
        print(f"ECO ROUTE {name}: {len(boxes)} given guides", flush=True)

# Held wires on the ECO's cells
# The repair places new cells and resizes others under wires that it does not
# touch, and an M1 or M2 wire of another net across such a cell's pins gives
# the router a short that it cannot clear while that wire is held (10 M2
# shorts after four iterations on the second ECO of runs/top_eco.rst). Those
# nets are routed again too, in their guides from the first global route.
cell_file = env("XPMC_ECO_CELLS")
cell_boxes = []
with open(cell_file) as file:
    for line in file:
        name = line.strip()
        if not name:
            continue
        inst = block.findInst(name)
        if inst is None:
            fail(f"ECO cell {name} is not in the database")
        box = inst.getBBox()
        cell_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
CELL_BIN = 10 * units
cell_bins = {}
for cell_box in cell_boxes:
    x1, y1, x2, y2 = cell_box
    for ix in range(x1 // CELL_BIN, x2 // CELL_BIN + 1):
        for iy in range(y1 // CELL_BIN, y2 // CELL_BIN + 1):
            cell_bins.setdefault((ix, iy), []).append(cell_box)


def on_cell(box):
    bx1, by1, bx2, by2 = box
    for ix in range(bx1 // CELL_BIN, bx2 // CELL_BIN + 1):
        for iy in range(by1 // CELL_BIN, by2 // CELL_BIN + 1):
            for x1, y1, x2, y2 in cell_bins.get((ix, iy), ()):
                if bx1 < x2 and bx2 > x1 and by1 < y2 and by2 > y1:
                    return True
    return False


LOW_LAYERS = {"M1", "M2"}
ripped = []
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in touched or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    for owner, origin, box in wire_shapes(wire):
        if origin is None:
            low = owner.getName() in LOW_LAYERS
        else:
            low = owner.getBottomLayer().getName() in LOW_LAYERS
        if low and on_cell(box):
            ripped.append(net)
            break
# A net with one pin has nothing to route: its wire (a stub left by a
# buffer without load) goes, and with it the guides that the router would
# otherwise try to reach its pin in (DRT-0222 on two such far clock buffers
# in a second round on the clean build of b71b539).
stubs = [net for net in ripped if len(net.getITerms()) + len(net.getBTerms()) < 2]
for net in stubs:
    odb.dbWire_destroy(net.getWire())
    net.clearGuides()
ripped = [net for net in ripped if len(net.getITerms()) + len(net.getBTerms()) >= 2]
if stubs:
    print(f"ECO ROUTE stub wires of one-pin nets on ECO cells removed: {len(stubs)}", flush=True)
for net in ripped:
    if not net.getGuides():
        fail(f"net {net.getName()} crosses an ECO cell and has no global route guides")
    touched[net.getName()] = net
print(f"ECO ROUTE {len(cell_boxes)} ECO cells, {len(ripped)} more nets with M1 or M2 wires on them", flush=True)

# The region that the router works in: the ECO nets' guides and a margin
saved_guides = {}
region = []
for net in touched.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    for guide in net.getGuides():
        box = guide.getBox()
        region.append((box.xMin() - margin, box.yMin() - margin,
                       box.xMax() + margin, box.yMax() + margin))


BIN = 20 * units
bins = {}
for region_box in region:
    x1, y1, x2, y2 = region_box
    for ix in range(x1 // BIN, x2 // BIN + 1):
        for iy in range(y1 // BIN, y2 // BIN + 1):
            bins.setdefault((ix, iy), []).append(region_box)


def near_box(box):
    bx1, by1, bx2, by2 = box
    for ix in range(bx1 // BIN, bx2 // BIN + 1):
        for iy in range(by1 // BIN, by2 // BIN + 1):
            for x1, y1, x2, y2 in bins.get((ix, iy), ()):
                if bx1 <= x2 and bx2 >= x1 and by1 <= y2 and by2 >= y1:
                    return True
    return False


def signature(wire):
    return hash(tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())))


held_index = {}


def index_shape(layer, box, name):
    x1, y1, x2, y2 = box
    for ix in range(x1 // BIN, x2 // BIN + 1):
        for iy in range(y1 // BIN, y2 // BIN + 1):
            held_index.setdefault((layer, ix, iy), []).append((box, name))


def overlaps(layer, box):
    """Held segments on the same layer that share area with box"""
    x1, y1, x2, y2 = box
    found = set()
    for ix in range(x1 // BIN, x2 // BIN + 1):
        for iy in range(y1 // BIN, y2 // BIN + 1):
            for (hx1, hy1, hx2, hy2), name in held_index.get((layer, ix, iy), ()):
                if x1 < hx2 and x2 > hx1 and y1 < hy2 and y2 > hy1:
                    found.add(name)
    return found


# The copies go on one special net of their own: the router reads special
# wires only on special nets, and it crashed writing access points back
# (dbITerm::setAccessPoint) when the held nets themselves were special.
obstruction_net = odb.dbNet_create(block, "eco_route_held_shapes")
obstruction_net.setSpecial()
obstruction_wire = odb.dbSWire_create(obstruction_net, "ROUTED")


def copy_shapes(shapes):
    """Special copies of a wire's segments and vias"""
    swire = obstruction_wire
    for owner, origin, box in shapes:
        if origin is not None:
            odb.dbSBox_create(swire, owner, origin[0], origin[1], "NONE")
        else:
            odb.dbSBox_create(swire, owner, *box, "NONE")


held = {}
copied_nets = 0
copied_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            fail(f"net {net.getName()} has no wires and is not an ECO net")
        # a net with one pin or none: the router must not try to reach it
        net.clearGuides()
        continue
    # The guides go for the route and come back after it, so that a second
    # ECO round's incremental global route starts from a complete set (one
    # without them left three nets of the second round on the clean build of
    # b71b539 with no guides at all).
    saved_guides[net.getName()] = [
        (guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
         guide.isJumper(), guide.isConnectedToTerm())
        for guide in net.getGuides()]
    net.clearGuides()
    if net.getSWires():
        fail(f"signal net {net.getName()} has special wires")
    # The shapes of every held wire are read, and those of a wire that comes
    # near the ECO's guides anywhere are copied. (A net's pins can lie far
    # from its wires, for example at a port, so their box is no measure.)
    shapes = wire_shapes(wire)
    copied = any(near_box(box) for _, _, box in shapes)
    if copied:
        copy_shapes(shapes)
        copied_shapes += len(shapes)
        copied_nets += 1
    for owner, origin, box in shapes:
        if origin is None:
            index_shape(owner.getName(), box, net.getName())
    held[net.getName()] = (net, wire, signature(wire), copied)
    wire.detach()
print(f"ECO ROUTE nets to route: {len(touched)}, held: {len(held)}, "
      f"copied as obstructions: {copied_nets} nets, {copied_shapes} shapes", flush=True)

drc = env("XPMC_ECO_DRC")
if os.path.exists(drc):
    os.remove(drc)
# The flow's own route arguments (ORFS detail_route.tcl as configured here)
design.evalTclString(f"set_thread_count {int(env('XPMC_ECO_THREADS'))}")
design.evalTclString("set_routing_layers -signal M2-M7")
# A router error ends the process with exit code 1
design.evalTclString(
    f"if {{[catch {{detailed_route -output_drc {drc} -verbose 1 -droute_end_iter 64}} message]}} "
    f"{{ puts \"ECO ROUTE FAIL: $message\"; exit 1 }}")

violations = 0
if os.path.exists(drc):
    with open(drc) as file:
        violations = sum(1 for line in file if line.strip().startswith("violation type:"))

# Held nets get their own wires back, and the copies go
# Own check for shorts: no segment of an ECO net may share area with a held
# segment on its layer (the router's own report sees only what it was given)
shorts = []
for name, net in touched.items():
    wire = net.getWire()
    if wire is None:
        continue
    for owner, origin, box in wire_shapes(wire):
        if origin is None:
            for other in overlaps(owner.getName(), box):
                shorts.append((name, other, owner.getName(), box))
print(f"ECO ROUTE segments of ECO nets on held segments: {len(shorts)}", flush=True)
for name, other, layer, box in shorts[:10]:
    print(f"ECO ROUTE short: {name} on {other}, {layer} at "
          f"({box[0] / units:.3f}, {box[1] / units:.3f}) - ({box[2] / units:.3f}, {box[3] / units:.3f})", flush=True)

changed = []
odb.dbNet_destroy(obstruction_net)
for name, (net, wire, before, copied) in held.items():
    if net.getWire() is not None:
        fail(f"the route gave held net {name} a wire")
    wire.attach(net)
    if signature(net.getWire()) != before:
        changed.append(name)
if changed:
    fail(f"the wires of {len(changed)} held nets changed, for example {changed[:5]}")
restored = 0
for name, guides in saved_guides.items():
    net = block.findNet(name)
    for layer, via_layer, box, congested, jumper, to_term in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)
        restored += 1
print(f"ECO ROUTE guides restored: {restored} on {len(saved_guides)} held nets", flush=True)
unrouted = [name for name, net in touched.items()
            if len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is None]
print(f"ECO ROUTE violations: {violations}, unrouted ECO nets: {len(unrouted)}", flush=True)
if violations:
    fail(f"{violations} routing violations, see {drc}")
if shorts:
    fail(f"{len(shorts)} segments of ECO nets lie on held segments")
if unrouted:
    fail(f"unrouted ECO nets: {unrouted[:10]}")
design.writeDb(env("XPMC_ECO_OUTPUT"))
print("ECO ROUTE DONE", flush=True)
