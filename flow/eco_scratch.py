# ============================================================================
# eco_scratch.py  Scratch database for the ECO's detailed route
# ============================================================================

# Run with 'openroad -python'. Reads the repaired database, in which the
# nets that the repair touched have lost their wires, or the merged design
# of an earlier attempt. The nets to route lose any wire they hold, and
# every other routed net becomes a special net that holds its routed shapes.
# The detailed router then takes those shapes as fixed metal and routes only
# the nets to route. With the held nets left as routed nets, its first pass
# visited every net of the block and went at a third of a full route's pace
# (run E1). Only the routed nets' wires leave the scratch copy.
#
# Environment:
#   DMMU_ECO_IN    the repaired database, or an earlier attempt's merged
#                  design (.odb)
#   DMMU_ECO_NETS  the nets to route, one name a line: the touched nets,
#                  or the nets that an earlier attempt's markers named
#   DMMU_ECO_CELLS the new, resized and moved cells, one name a line
#                  (empty after the first attempt)
#   DMMU_ECO_OUT   the scratch design to write (.def)
#   DMMU_ECO_AREAS optional: an earlier attempt's marker boxes,
#                  'layer x1 y1 x2 y2' in um a line; every held net with
#                  metal within DMMU_ECO_AREA_MARGIN um of one, on its
#                  layer or the two on each side, is freed
#   DMMU_ECO_ROUTE the nets to route and merge back, written here: the
#                  nets to route and the freed neighbours
#
# A routed net whose metal on M1, V1 or M2 lies over a new, resized or moved
# cell is freed too and routed again with the touched nets: held as fixed
# metal, such a wire can short a new cell's pin, and the router could not
# move it (2 M2 shorts left in the first ECO round of route R6).
#
# A marker that the router cannot clear names a held net as often as a
# touched one, and a held net's metal cannot move. The make recipe merges an
# attempt's wires, markers and all, and the next attempt routes again the
# nets that the markers name (DMMU_ECO_NETS) and every held net with metal
# near a marker (DMMU_ECO_AREAS). The area matters where a marker names a
# supply net and a net that is already routed: in the first ECO round on
# route R6 a freed clock net stayed short to a VDD via stack on M3, with
# held wires on its other sides (run E11).
#
# The scratch design leaves as DEF: the router stopped with a segmentation
# fault in updateDbAccessPoints, as it wrote its result back, when it read
# the scratch design from a database that held the access points of the
# first route (trial E4 on route R5).

import os
import sys

import odb


def read_touched(path):
    """Names of the nets that the router must route."""
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def patch_shapes(wire):
    """The router's patches of a wire, as (box, layer, None). The path
    iterator leaves them out, and the scratch routes of run S6 saw none of
    the held nets' minimum-area patches. A patch's four offsets count from
    the point before it, on the layer reached there, and are the data of
    its own entry and the three after it."""
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == decoder.POINT:
            point = decoder.getPoint()
        elif opcode == decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif opcode == decoder.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            box = odb.Rect(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            shapes.append((box, layer, None))
    return shapes


def wire_shapes(wire):
    """The routed shapes of a wire: (box, layer, None) or (box, None, (via, x, y))."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = shape.getViaXY()
                shapes.append((box, None, (via, x, y)))
            else:
                shapes.append((box, shape.getTechLayer(), None))
    return shapes + patch_shapes(wire)


class CellBoxes:
    """Boxes of the changed cells, binned on a coarse grid for lookup."""

    BIN = 5000

    def __init__(self, block, names):
        self.bins = {}
        self.count = 0
        for name in names:
            inst = block.findInst(name)
            if inst is None:
                print(f"eco_scratch: error: changed cell {name} is not in the block")
                sys.exit(1)
            box = inst.getBBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for key in self.keys(*rect):
                self.bins.setdefault(key, []).append(rect)
            self.count += 1

    def keys(self, x1, y1, x2, y2):
        for column in range(x1 // self.BIN, x2 // self.BIN + 1):
            for row in range(y1 // self.BIN, y2 // self.BIN + 1):
                yield (column, row)

    def overlaps(self, x1, y1, x2, y2):
        for key in self.keys(x1, y1, x2, y2):
            for cx1, cy1, cx2, cy2 in self.bins.get(key, ()):
                if x1 < cx2 and cx1 < x2 and y1 < cy2 and cy1 < y2:
                    return True
        return False


def layer_order(block):
    """Each technology layer's place from the bottom (M1, V1, M2, ...)."""
    return {layer.getName(): index for index, layer in enumerate(block.getTech().getLayers())}


def shape_layers(layer, via, order):
    """The places of the layers that a shape occupies: a wire's own layer,
    or a via's bottom, cut and top layers."""
    if via is None:
        return {order[layer.getName()]}
    bottom = order[via[0].getBottomLayer().getName()]
    top = order[via[0].getTopLayer().getName()]
    return set(range(bottom, top + 1))


class MarkerAreas(CellBoxes):
    """Earlier markers' boxes, grown by a margin, binned for lookup, each
    with the layers that can take part in it: its own layer and the two
    layers on each side (a via layer and a metal layer).

    A held net is freed only for metal on those layers. In the second
    attempt of trial E20 on route R9 a box test on every layer freed 234
    nets around 5 M2 markers, the clock's root net among them for its M5
    and M6 wires overhead, and left 8 markers, 5 of them on that net. The
    make recipe sets the margin (DMMU_ECO_AREA_MARGIN, in um) and widens it
    from one attempt to the next: in dense logic a margin of 0.5 um frees
    39 nets around those 5 markers, and 2 um frees 193."""

    LAYER_REACH = 2

    def __init__(self, block):
        self.bins = {}
        self.count = 0
        path = os.environ.get("DMMU_ECO_AREAS", "")
        if not path:
            return
        order = layer_order(block)
        scale = block.getDbUnitsPerMicron()
        margin = int(float(os.environ["DMMU_ECO_AREA_MARGIN"]) * scale)
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 5 or fields[0] not in order:
                    print(f"eco_scratch: error: marker box not understood: {line.strip()}")
                    sys.exit(1)
                place = order[fields[0]]
                layers = set(range(place - self.LAYER_REACH, place + self.LAYER_REACH + 1))
                x1, y1, x2, y2 = (int(round(float(value) * scale)) for value in fields[1:])
                rect = (x1 - margin, y1 - margin, x2 + margin, y2 + margin, layers)
                for key in self.keys(*rect[:4]):
                    self.bins.setdefault(key, []).append(rect)
                self.count += 1
        self.order = order

    def overlaps_on(self, x1, y1, x2, y2, layers):
        for key in self.keys(x1, y1, x2, y2):
            for cx1, cy1, cx2, cy2, marker_layers in self.bins.get(key, ()):
                if x1 < cx2 and cx1 < x2 and y1 < cy2 and cy1 < y2 and layers & marker_layers:
                    return True
        return False


def near_marker(shapes, areas):
    """Whether a wire has metal or a via within the margin of a marker, on
    a layer that can take part in it."""
    if not areas.count:
        return False
    for box, layer, via in shapes:
        layers = shape_layers(layer, via, areas.order)
        if areas.overlaps_on(box.xMin(), box.yMin(), box.xMax(), box.yMax(), layers):
            return True
    return False


PIN_LAYERS = ("M1", "V1", "M2")


def over_changed_cell(shapes, cells):
    """Whether a wire has metal of the pin layers over a changed cell."""
    for box, layer, via in shapes:
        if via is not None:
            layers = [via[0].getBottomLayer().getName(), via[0].getTopLayer().getName()]
        else:
            layers = [layer.getName()]
        if not any(name in PIN_LAYERS for name in layers):
            continue
        if cells.overlaps(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            return True
    return False


def hold_net(net, shapes):
    """Replace the routed wire of a net by special wiring of the same shapes,
    and return how many there are."""
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for box, layer, via in shapes:
        if via is not None:
            odb.dbSBox_create(swire, via[0], via[1], via[2], "NONE")
        else:
            odb.dbSBox_create(swire, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    return len(shapes)


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["DMMU_ECO_IN"])
    block = database.getChip().getBlock()
    touched = read_touched(os.environ["DMMU_ECO_NETS"])

    missing = [name for name in touched if block.findNet(name) is None]
    if missing:
        print(f"eco_scratch: error: {len(missing)} touched nets are not in the block, first {missing[0]}")
        sys.exit(1)

    # A marker can name a supply net, which no attempt routes.
    special = sorted(name for name in touched if block.findNet(name).isSpecial())
    touched.difference_update(special)
    if special:
        print(f"eco_scratch: {len(special)} special nets among the nets to route are left as they are: {' '.join(special)}")

    cells = CellBoxes(block, read_touched(os.environ["DMMU_ECO_CELLS"]))
    areas = MarkerAreas(block)
    held = 0
    shapes = 0
    freed = []
    unrouted = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        if name in touched:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            continue
        if net.getWire() is None:
            # A net with two or more pins and no wire would be routed here
            # and then lost at the merge, so it is an error.
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(name)
            continue
        net_shapes = wire_shapes(net.getWire())
        if near_marker(net_shapes, areas) or over_changed_cell(net_shapes, cells):
            odb.dbWire_destroy(net.getWire())
            freed.append(name)
            continue
        shapes += hold_net(net, net_shapes)
        held += 1
    if unrouted:
        print(f"eco_scratch: error: {len(unrouted)} untouched nets have no wire, first {unrouted[0]}")
        sys.exit(1)
    if not touched and not freed:
        print("eco_scratch: error: no net to route")
        sys.exit(1)

    print(f"eco_scratch: {len(touched)} touched nets and {len(freed)} freed nets "
          f"(metal over the {cells.count} changed cells or near {areas.count} markers) to route; "
          f"{held} nets held as special wiring with {shapes} shapes")
    with open(os.environ["DMMU_ECO_ROUTE"], "w") as handle:
        for name in sorted(touched) + sorted(freed):
            handle.write(name + "\n")
    odb.write_def(block, os.environ["DMMU_ECO_OUT"])


main()
