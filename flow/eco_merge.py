# ============================================================================
# eco_merge.py  Routed ECO nets into the repaired database
# ============================================================================

# Run with 'openroad -python'. Copies the wires of the nets that the scratch
# route routed into the repaired database, and writes the result as a
# database. Every other net keeps the wire that the repaired database holds.
#
# Run S6 merged through DEF instead: the repaired design went out with
# write_def and came back with read_def, with the routed nets' entries
# spliced in. That design held 21,167 M2 minimum-area and 22,310 V1
# enclosure faults and 19 missing wires on nets that the ECO never touched,
# where the route before the ECO had no marker. A database never leaves
# OpenDB here, so the untouched nets cannot change.
#
# Usage: eco_merge.py REPAIRED.odb ROUTED.def NETS.txt MERGED.odb
#   REPAIRED.odb  the repaired design, whose nets to merge have no wire or
#                 an old one
#   ROUTED.def    the scratch design after its detailed route
#   NETS.txt      the nets to merge, one name a line
#   MERGED.odb    the database to write

import sys

import odb


class MergeError(Exception):
    pass


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_scratch(repaired_path, def_path):
    """The scratch DEF in a database that holds the repaired design's
    technology and libraries, so that no LEF needs to be found."""
    database = odb.dbDatabase.create()
    odb.read_db(database, repaired_path)
    odb.dbChip_destroy(database.getChip())
    odb.read_def(database.getTech(), def_path)
    if database.getChip() is None:
        raise MergeError(f"{def_path} could not be read")
    return database.getChip().getBlock()


def target_rule(rule, block):
    """The repaired design's layer rule of the same non-default rule."""
    name = rule.getNonDefaultRule().getName()
    tech = block.getTech()
    target = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
    if target is None:
        raise MergeError(f"non-default rule {name} is missing")
    layer_rule = target.getLayerRule(tech.findLayer(rule.getLayer().getName()))
    if layer_rule is None:
        raise MergeError(f"non-default rule {name} has no rule on {rule.getLayer().getName()}")
    return layer_rule


def block_via(via, block):
    """The repaired design's via of the same name, created if the router
    generated it in the scratch route."""
    target = block.findVia(via.getName())
    if target is None:
        target = odb.dbVia.copy(block, via)
        print(f"eco_merge: via {via.getName()} created")
    return target


def copy_wire(source, net, block):
    """Re-encode a wire of the scratch design on a net of the repaired one.
    Junctions refer to earlier entries of the stream, so each entry's new
    index is kept by its old one."""
    tech = block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    path = None

    # A path's rule arrives as the entry after the path itself
    def open_path(rule):
        kind, layer, wire_type, junction = path
        extra = [] if rule is None else [rule]
        if kind == decoder.PATH:
            encoder.newPath(layer, wire_type, *extra)
        elif kind == decoder.JUNCTION:
            encoder.newPath(junctions[junction], wire_type, *extra)
        elif kind == decoder.SHORT:
            encoder.newPathShort(junctions[junction], layer, wire_type, *extra)
        else:
            encoder.newPathVirtualWire(junctions[junction], layer, wire_type, *extra)

    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if path is not None and opcode != decoder.RULE:
            open_path(None)
            path = None

        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            junction = None if opcode == decoder.PATH else decoder.getJunctionValue()
            path = (opcode, layer, decoder.getWireType(), junction)
        elif opcode == decoder.RULE:
            if path is None:
                raise MergeError(f"net {net.getName()}: a rule outside a path")
            open_path(target_rule(decoder.getRule(), block))
            path = None
        elif opcode == decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == decoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise MergeError(f"technology via {decoder.getTechVia().getName()} is missing")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == decoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia(), block))
        elif opcode == decoder.RECT:
            # The decoder's getRect returns through reference arguments,
            # which the binding drops. A patch's four offsets are the data
            # of its own entry and the three after it.
            index = decoder.getJunctionId()
            encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode == decoder.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            target = None if inst is None else inst.findITerm(iterm.getMTerm().getName())
            if target is None:
                raise MergeError(f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is missing")
            encoder.addITerm(target)
        elif opcode == decoder.BTERM:
            bterm = block.findBTerm(decoder.getBTerm().getName())
            if bterm is None:
                raise MergeError(f"port {decoder.getBTerm().getName()} is missing")
            encoder.addBTerm(bterm)
        else:
            raise MergeError(f"net {net.getName()}: wire entry {opcode} not understood")

    if path is not None:
        open_path(None)
    encoder.end()


def merge(repaired_path, routed_path, nets_path, merged_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, repaired_path)
    block = database.getChip().getBlock()
    scratch = read_scratch(repaired_path, routed_path)

    names = read_names(nets_path)
    if not names:
        raise MergeError(f"{nets_path} names no net")
    for name in names:
        net = block.findNet(name)
        routed = scratch.findNet(name)
        if net is None or routed is None:
            raise MergeError(f"net {name} is missing from a design")
        if routed.isSpecial() or routed.getWire() is None:
            raise MergeError(f"net {name} has no routing in the scratch design")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        copy_wire(routed.getWire(), net, block)

    odb.write_db(database, merged_path)
    print(f"eco_merge: {len(names)} nets taken from the scratch route into {merged_path}")


def main():
    if len(sys.argv) != 5:
        print("usage: eco_merge.py REPAIRED.odb ROUTED.def NETS.txt MERGED.odb")
        sys.exit(2)
    try:
        merge(*sys.argv[1:5])
    except MergeError as error:
        print(f"eco_merge: error: {error}")
        sys.exit(1)


main()
