# ============================================================================
# eco_scratch.py  Scratch database for the ECO's detailed route
# ============================================================================

# Run with 'openroad -python'. Reads the repaired database, in which the
# nets that the repair touched have lost their wires, and turns every other
# routed net into a special net that holds its routed shapes. The detailed
# router then takes those shapes as fixed metal and routes only the touched
# nets. With the held nets left as routed nets, its first pass visited every
# net of the block and went at a third of a full route's pace (run E1).
# Only the touched nets' wires leave the scratch copy.
#
# Environment:
#   DMMU_ECO_IN    the repaired database (.odb)
#   DMMU_ECO_NETS  the touched nets, one name a line
#   DMMU_ECO_OUT   the scratch design to write (.def)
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
    return shapes


def hold_net(net):
    """Replace the routed wire of a net by special wiring of the same shapes,
    and return how many there are."""
    shapes = wire_shapes(net.getWire())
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

    held = 0
    shapes = 0
    unrouted = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        if name in touched:
            continue
        if net.getWire() is None:
            # A net with two or more pins and no wire would be routed here
            # and then lost at the merge, so it is an error.
            if net.getITermCount() + net.getBTermCount() > 1:
                unrouted.append(name)
            continue
        shapes += hold_net(net)
        held += 1
    if unrouted:
        print(f"eco_scratch: error: {len(unrouted)} untouched nets have no wire, first {unrouted[0]}")
        sys.exit(1)

    print(f"eco_scratch: {len(touched)} nets to route; "
          f"{held} nets held as special wiring with {shapes} shapes")
    odb.write_def(block, os.environ["DMMU_ECO_OUT"])


main()
