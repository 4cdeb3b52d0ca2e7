# ---------------------------------------------------------------------------
# route_hold.py  Hold every routed net but those that are to be routed again
# ---------------------------------------------------------------------------
# openroad -python route_hold.py ROUTED.odb TARGETS HELD.odb
#
# Reads the routed top and the nets of the detailed router's last
# violations, as route_targets.tcl lists them in TARGETS, and writes a copy
# in which every signal net is held but the targets: the nets that a
# violation names, and the nets that have no wire and two pins or more
# (those that repair_routed.tcl touched). A held net's wire shapes
# (segments, vias and the router's patches) are copied into special wiring
# of the same net, the net is marked special, and its global route guides
# are dropped; the targets lose their wires. In that copy the global router
# counts the held wires as blockages and routes only the targets, and the
# detailed router routes only those, around wires that it cannot move
# (flow/tsb/route_clear.tcl), instead of reworking the whole die. Each held
# net keeps its own wire, and the integer property HELD_PROPERTY records its
# wire's length in entries, by which route_clear.tcl releases it and checks
# that it is unchanged.
#
# A line of TARGETS that is not a net name, a named net that the block
# lacks, or no target at all stops the script.
import re
import sys
import time

import odb

HELD_PROPERTY = "clear_held_entries"
OPCODE_MASK = 0x1F
WOP_PATH, WOP_SHORT, WOP_JUNCTION, WOP_X, WOP_Y = 0, 1, 2, 4, 5
WOP_VIA, WOP_TECH_VIA, WOP_RECT = 7, 8, 14
WOP_VIA_EXIT_TOP = 0x80


def fail(message):
    sys.exit(f"route_hold: {message}")


def read_targets(path):
    """Net names that route_targets.tcl wrote after its count line."""
    with open(path) as targets:
        lines = [line.rstrip("\n") for line in targets]
    if not lines or not re.fullmatch(r"violations \d+", lines[0]):
        fail(f"{path} does not start with a 'violations N' line")
    names = []
    for number, name in enumerate(lines[1:], 2):
        if not name or re.search(r"\s", name):
            fail(f"line {number} of {path} is no net name: '{name}'")
        names.append(name)
    return names


def main():
    if len(sys.argv) != 4:
        fail("usage: route_hold.py ROUTED.odb TARGETS HELD.odb")
    source, targets, target = sys.argv[1:]
    names = read_targets(targets)

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    layers = {layer.getId(): layer for layer in tech.getLayers()}
    tech_vias = {via.getId(): via for via in tech.getVias()}
    block_vias = {via.getId(): via for via in block.getVias()}

    routed_again = {}
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"violating net {name} not found")
        if not net.isSpecial():
            routed_again[name] = net
    named = len(routed_again)
    for net in block.getNets():
        if (not net.isSpecial() and net.getWire() is None
                and len(net.getITerms()) + len(net.getBTerms()) >= 2):
            routed_again[net.getName()] = net
    if not routed_again:
        fail(f"no net of the violations in {targets} and no unwired net to route again")

    def previous_point(wire, index):
        """Point and layer that a patch at INDEX + 1 is drawn from, found by
        walking back through the wire's codes as odb's own decoder does."""
        x = y = layer = None
        while True:
            raw = wire.getOpcode(index)
            opcode = raw & OPCODE_MASK
            if opcode in (WOP_PATH, WOP_SHORT):
                if layer is None:
                    layer = layers[wire.getData(index)]
                index -= 1
            elif opcode == WOP_JUNCTION:
                index = wire.getData(index)
            elif opcode == WOP_X:
                if x is None:
                    x = wire.getData(index)
                index -= 1
            elif opcode == WOP_Y:
                if y is None:
                    y = wire.getData(index)
                index -= 1
            elif opcode in (WOP_VIA, WOP_TECH_VIA):
                if layer is None:
                    via = (block_vias if opcode == WOP_VIA else tech_vias)[wire.getData(index)]
                    layer = via.getTopLayer() if raw & WOP_VIA_EXIT_TOP else via.getBottomLayer()
                index -= 1
            else:
                index -= 1
            if x is not None and y is not None and layer is not None:
                return x, y, layer
            if index < 0:
                fail(f"no point before a patch of net {wire.getNet().getName()}")

    started = time.time()
    held = shapes = patches = 0
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed_again:
            continue
        wire = net.getWire()
        net.clearGuides()
        entries = wire.length() if wire is not None else 0
        odb.dbIntProperty_create(net, HELD_PROPERTY, entries)
        held += 1
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        box = via.getBBox()
                        odb.dbSBox_create(swire, via, shape.xMin() - box.xMin(),
                                          shape.yMin() - box.yMin(), "NONE")
                    else:
                        odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                          shape.xMax(), shape.yMax(), "NONE")
                    shapes += 1
            # The path iterator leaves out the router's patches.
            for index in range(entries):
                if wire.getOpcode(index) & OPCODE_MASK == WOP_RECT:
                    x, y, layer = previous_point(wire, index - 1)
                    x1, y1, x2, y2 = (wire.getData(index + k) for k in range(4))
                    odb.dbSBox_create(swire, layer, x + min(x1, x2), y + min(y1, y2),
                                      x + max(x1, x2), y + max(y1, y2), "NONE")
                    patches += 1
        net.setSpecial()

    for net in routed_again.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print(f"[INFO FLW-0920] {held} nets held ({shapes} shapes, {patches} patches) in "
          f"{time.time() - started:.0f} s; {len(routed_again)} nets to route again, {named} of them "
          f"named by the report: " + " ".join(sorted(routed_again)[:200]))
    odb.write_db(db, target)


main()
