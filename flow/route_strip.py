# Pick the start of a continued detailed route, and list the nets whose wires the continued route must take off
#
# Run by `make route-continue` with openroad -python, before flow/route_continue.tcl, and by `make eco` before
# flow/eco_route.tcl. A continued route's first three
# passes run in the router's incremental mode, which also finds a net's pins from the ends of its wires. A pin whose
# M2 shape crosses the edge of a router box, with a wire end on the part in one box and every access point in the
# other, then has no access point in that box and the router stops with DRT-1231 (run r30: the scan-enable pin
# u_aes_core.candidate_base[158]$_DFF_P_/SE, whose M2 shape runs from x 243.373 to 244.391 um across the box edge at
# 243.39 um, its one access point at 244.377 um; run r12 stopped the same way in the ECO's route). The boxes of those
# passes are 7 GCells wide, from GCell 0, -2 and -5. The wires of every net with such a pin are taken off, so that the
# incremental passes route the net again from its guides. Only each pin's preferred access point is read (the
# Python API does not give the others), which lists more nets than need it, never fewer.
#
# Environment: RESULTS_DIR. Writes RESULTS_DIR/5_2_route_start.odb (a copy of the router's last saved pass, or the
# start of a continue that stopped before its first pass) and RESULTS_DIR/5_2_route_strip.txt. With MEE_STRIP_DB and
# MEE_STRIP_LIST it reads that database instead and writes that list (the ECO's route, `make eco`).
import bisect
import glob
import os
import re
import shutil
import sys

import odb


def fail(message):
    print(f"route_strip: {message}")
    sys.exit(1)


results = os.environ.get("RESULTS_DIR", "")
if not results or not os.path.isdir(results):
    fail(f"RESULTS_DIR is not a folder: '{results}'")
if os.environ.get("MEE_STRIP_DB"):
    # Another stage's database (the ECO's global routes), listed into MEE_STRIP_LIST
    start = os.environ["MEE_STRIP_DB"]
    listing = os.environ.get("MEE_STRIP_LIST", "")
    if not listing:
        fail("MEE_STRIP_DB is given without MEE_STRIP_LIST")
    if not os.path.isfile(start):
        fail(f"cannot read {start}")
else:
    start = os.path.join(results, "5_2_route_start.odb")
    listing = os.path.join(results, "5_2_route_strip.txt")
    passes = []
    for path in glob.glob(os.path.join(results, "route_snapshots", "drt_iter*.odb")):
        found = re.search(r"drt_iter(\d+)\.odb$", path)
        if found:
            passes.append((int(found.group(1)), path))
    if passes:
        number, path = max(passes)
        shutil.copyfile(path, start)
        print(f"route_strip: start from pass {number} of the last session ({path})")
    elif os.path.isfile(start):
        print(f"route_strip: no saved pass; start from {start}, the start of a continue that stopped before its first pass")
    else:
        fail(f"no saved pass in {results}/route_snapshots and no {start}")

db = odb.dbDatabase.create()
odb.read_db(db, start)
block = db.getChip().getBlock()
if block is None:
    fail(f"{start} holds no block")
grid = block.getGCellGrid()
if grid is None:
    fail(f"{start} has no GCell grid")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
if len(grid_x) < 8 or len(grid_y) < 8:
    fail(f"GCell grid of {len(grid_x)} by {len(grid_y)} is too small to read")

# Box edges of the router's passes 0 to 2: boxes of 7 GCells that start at GCell 0, -2 and -5
BOX_SIZE = 7
OFFSETS = (0, -2, -5)
edges_x = sorted({grid_x[i] for offset in OFFSETS for i in range(1, len(grid_x)) if (i - offset) % BOX_SIZE == 0})


def edges_inside(low, high):
    first = bisect.bisect_right(edges_x, low)
    result = []
    for edge in edges_x[first:]:
        if edge >= high:
            break
        result.append(edge)
    return result


def wire_ends_on_m2(net, cache={}):
    """Points where the net's wire ends a segment on M2 or has a via to M2."""
    key = net.getId()
    if key in cache:
        return cache[key]
    points = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            if path.layer is not None and path.layer.getName() == "M2":
                points.append((path.point.x(), path.point.y()))
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    layers = set()
                    if via is not None:
                        for box in via.getBoxes():
                            if box.getTechLayer() is not None:
                                layers.add(box.getTechLayer().getName())
                    if "M2" in layers:
                        points.append((shape.point.x(), shape.point.y()))
                elif shape.layer is not None and shape.layer.getName() == "M2":
                    points.append((shape.point.x(), shape.point.y()))
    cache[key] = points
    return points


def transformed(transform, x, y):
    point = odb.Point(x, y)
    transform.apply(point)
    return point.x(), point.y()


strip = {}
read = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        continue
    transform = inst.getTransform()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        shapes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M2":
                    x0, y0 = transformed(transform, box.xMin(), box.yMin())
                    x1, y1 = transformed(transform, box.xMax(), box.yMax())
                    shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if not shapes:
            continue
        read += 1
        access = []
        for point in iterm.getPrefAccessPoints():
            x, y = point.getPoint()
            access.append(transformed(transform, x, y)[0])
        at_risk = False
        for x0, y0, x1, y1 in shapes:
            for edge in edges_inside(x0, x1):
                for low, high in ((x0, edge), (edge, x1)):
                    if any(low <= x <= high for x in access):
                        continue
                    if any(low <= x <= high and y0 <= y <= y1 for x, y in wire_ends_on_m2(net)):
                        at_risk = True
                        break
                if at_risk:
                    break
            if at_risk:
                break
        if at_risk:
            strip.setdefault(net.getName(), []).append(f"{inst.getName()}/{iterm.getMTerm().getName()}")

without_guides = [name for name in strip if len(list(block.findNet(name).getGuides())) == 0]
if without_guides:
    fail(f"{len(without_guides)} nets to strip have no global-routing guides, e.g. {without_guides[:3]}")
pins = sum(len(found) for found in strip.values())
with open(listing, "w") as out:
    out.write("# generated by flow/route_strip.py: nets whose wires a continued route takes off, each with its pins at risk\n")
    for name in sorted(strip):
        out.write(" ".join([name] + strip[name]) + "\n")
print(f"route_strip: {read} pins with M2 shapes on routed nets read, {pins} at risk on {len(strip)} nets ({listing})")
