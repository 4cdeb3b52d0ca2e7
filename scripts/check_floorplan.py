# ---------------------------------------------------------------------------
# check_floorplan.py  Placed slice against floorplan and scan targets
# ---------------------------------------------------------------------------
# Run inside OpenROAD, which provides odb:
#   openroad -python -no_splash -exit scripts/check_floorplan.py --odb DB --config CONFIG
import argparse
import re
import sys

import odb

# ===========================================================================
# Targets
# ===========================================================================
UTILIZATION   = 53.0
UTIL_MARGIN   = 2.0
UTIL_GROWTH   = 1.9
SRAM_MASTER   = "fakeregfile_64x64"
SRAM_COUNT    = 8
SRAM_ORIENT   = "R0"
CHANNEL_UM    = 7.5
CLEAR_UM      = 7.5
EDGE_GAP_UM   = 2.2
SRAM_ROWS     = 2
CHANNEL_FILL  = 0.25
PIN_LAYER     = "M4"
EAST_PINS     = re.compile(r"^store_")
DATA_BUS_BITS = 8
CHAINS        = 4
TOP_LAYER     = "M5"
SLVT_SHARE    = 32.0
FIRST_STAGE   = re.compile(r"sync.*stage\\?\[0\\?\]")
BUFFERS       = ("BUF", "INV", "HB")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def note(message):
    print("      " + message)


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFERS)


def is_scan(inst):
    return inst.findITerm("SI") is not None and inst.getMaster().isSequential()


def reach(net):
    """Scan inputs and output ports that a net feeds through buffers."""
    scan_inputs, ports, stack, seen = [], [], [net], set()
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and is_scan(inst):
                scan_inputs.append(inst)
            elif is_buffer(inst):
                stack += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return scan_inputs, ports


def source_port(net, cache):
    """The input port that drives a net through buffers, or None."""
    key = net.getId()
    if key not in cache:
        cache[key] = None
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if inputs:
            cache[key] = inputs[0]
        elif len(drivers) == 1 and is_buffer(drivers[0].getInst()):
            feed = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
            if feed and feed[0].getNet():
                cache[key] = source_port(feed[0].getNet(), cache)
    return cache[key]


def cells_of(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.getITerms()]


def is_before_tree(block):
    """True before the clock tree: no clock buffer has been added yet."""
    return not any(net.getSigType() == "CLOCK" and net.getName().startswith("clknet")
                   for net in block.getNets())


def break_design(block, tech, settings):
    """Plant one fault of each kind, to show that the check catches them."""
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: inst.getBBox().xMin())
    for inst in srams[1], srams[3]:
        inst.setPlacementStatus("PLACED")
    srams[3].setOrient("MX")
    x, y = srams[1].getLocation()
    srams[1].setLocation(x + 3 * block.getDbUnitsPerMicron(), y)

    bterm = block.findBTerm("store_valid")
    box = bterm.getBPins()[0].getBoxes()[0]
    layer, width, low, high = box.getTechLayer(), box.xMax() - box.xMin(), box.yMin(), box.yMax()
    odb.dbBPin.destroy(bterm.getBPins()[0])
    pin = odb.dbBPin.create(bterm)
    die = block.getDieArea()
    odb.dbBox.create(pin, layer, die.xMin(), low, die.xMin() + width, high)
    pin.setPlacementStatus("FIRM")

    flops = [inst for inst in block.getInsts() if is_scan(inst)]
    flops[len(flops) // 2].findITerm("SI").disconnect()

    settings["MAX_ROUTING_LAYER"] = "M7"

    for iterm in cells_of(block)[0].getITerms():
        if iterm.getSigType() == "POWER":
            iterm.disconnect()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="plant faults in memory; the check must then fail")
    args = parser.parse_args()

    settings = read_config(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    if args.broken:
        break_design(block, tech, settings)

    insts = list(block.getInsts())
    srams = sorted((inst for inst in insts if inst.getMaster().isBlock()), key=lambda inst: inst.getBBox().xMin())
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # =======================================================================
    # Flow settings
    # =======================================================================
    print("Flow settings")
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        fail(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    if set(settings.get("CORNERS", "").split()) != {"slow", "fast"}:
        fail(f"CORNERS is '{settings.get('CORNERS')}', not slow and fast")
    chains_set = len(settings.get("SCAN_IN_PORTS", "").split())
    if chains_set != CHAINS:
        fail(f"SCAN_IN_PORTS names {chains_set} chains, not {CHAINS}")
    note(f"routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
         f"corners {settings.get('CORNERS')}, threshold flavours {settings.get('ASAP7_USE_VT')}")

    # =======================================================================
    # Legality and supplies
    # =======================================================================
    print("Legality and supplies")
    grid = tech.getManufacturingGrid() or 1
    for inst in srams:
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        if not inside:
            fail(f"{inst.getName()} lies outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            fail(f"{inst.getName()} is off the manufacturing grid")
    rows = {}
    for inst in srams:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for row in rows.values():
        for first, second in zip(row, row[1:]):
            if first.getBBox().xMax() > second.getBBox().xMin():
                fail(f"{first.getName()} overlaps {second.getName()}")
    for low, high in zip(sorted(rows), sorted(rows)[1:]):
        if rows[low][0].getBBox().yMax() > high:
            fail(f"the register file rows at {low / dbu:.3f} and {high / dbu:.3f} um overlap")
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
    open_supply = []
    for inst in insts:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                open_supply.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if open_supply:
        fail(f"{len(open_supply)} supply pins are on no net, first {open_supply[0]}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") and not net.getSWires():
            fail(f"supply net {net.getName()} has no wires")
    note(f"{len(srams)} macros inside the core and apart, every supply pin on a net")

    # =======================================================================
    # Utilization
    # =======================================================================
    print("Utilization")
    die_area = die.dx() * die.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    utilization = 100.0 * used / die_area
    note(f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {len(cells)} cells and {len(srams)} macros, "
         f"{utilization:.1f}% of the die")
    # The target holds for the final slice. The clock tree and the repairs
    # after placement added 1.9 points in run 005 (50.4% placed, 52.3%
    # final), so a placed database is judged with that growth added.
    if is_before_tree(block):
        expected = utilization + UTIL_GROWTH
        note(f"{expected:.1f}% expected after the tree and repair (+{UTIL_GROWTH} points)")
    else:
        expected = utilization
    if abs(expected - UTILIZATION) > UTIL_MARGIN:
        fail(f"utilization {expected:.1f}% is not within {UTIL_MARGIN} points of {UTILIZATION}%")

    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    note(f"SLVT {slvt} cells, {share:.1f}%")
    if share > SLVT_SHARE:
        fail(f"SLVT share {share:.1f}% is over {SLVT_SHARE}%")

    # =======================================================================
    # Register files, channels and keep-outs
    # =======================================================================
    print("Register files")
    if len(srams) != SRAM_COUNT or any(inst.getMaster().getName() != SRAM_MASTER for inst in srams):
        fail(f"{len(srams)} macros, expected {SRAM_COUNT} of {SRAM_MASTER}")
    channel = round(CHANNEL_UM * dbu)
    clear = round(CLEAR_UM * dbu)
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu)
    if len(rows) != SRAM_ROWS or any(len(row) != SRAM_COUNT // SRAM_ROWS for row in rows.values()):
        fail(f"register files stand in {len(rows)} rows of {[len(row) for row in rows.values()]}, "
             f"expected {SRAM_ROWS} of {SRAM_COUNT // SRAM_ROWS}")
    south_row, north_row = min(rows), max(rows)
    previous = {}
    for inst in srams:
        box = inst.getBBox()
        row = box.yMin()
        if inst.getOrient() != SRAM_ORIENT:
            fail(f"{inst.getName()} is {inst.getOrient()}, not {SRAM_ORIENT}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if row == north_row and (core.yMax() - box.yMax() > EDGE_GAP_UM * dbu or box.yMax() > core.yMax()):
            fail(f"{inst.getName()} is not along the north edge of the core")
        if row == south_row and (box.yMin() - core.yMin() > EDGE_GAP_UM * dbu or box.yMin() < core.yMin()):
            fail(f"{inst.getName()} is not along the south edge of the core")
        if row not in (south_row, north_row):
            fail(f"{inst.getName()} is out of both rows")
        west = previous.get(row, die.xMin() + clear)
        if box.xMin() - west < channel:
            fail(f"{inst.getName()} leaves {(box.xMin() - west) / dbu:.3f} um on its west side, "
                 f"less than {CHANNEL_UM} um")
        previous[row] = box.xMax()

        blocked = [blockage for blockage in block.getBlockages()
                   if blockage.getBBox().xMin() <= box.xMin() - channel and blockage.getBBox().xMax() >= box.xMin()
                   and blockage.getBBox().yMin() <= box.yMin() and blockage.getBBox().yMax() >= box.yMax()]
        if not blocked:
            fail(f"the pin channel of {inst.getName()} has no placement blockage")
        inside = 0
        intruders = []
        for cell in cells:
            cell_box = cell.getBBox()
            if cell_box.xMax() > box.xMin() - halo_x and cell_box.xMin() < box.xMax() + halo_x and \
                    cell_box.yMax() > box.yMin() - halo_y and cell_box.yMin() < box.yMax() + halo_y:
                intruders.append(cell.getName())
            if cell_box.xMin() >= box.xMin() - channel and cell_box.xMax() <= box.xMin() and \
                    cell_box.yMin() >= box.yMin() and cell_box.yMax() <= box.yMax():
                inside += cell.getMaster().getWidth() * cell.getMaster().getHeight()
        if intruders:
            fail(f"{len(intruders)} cells lie within the keep-out of {inst.getName()}, such as {intruders[0]}")
        fill = inside / float(channel * (box.yMax() - box.yMin()))
        if fill > CHANNEL_FILL:
            fail(f"cells fill {100 * fill:.0f}% of the pin channel of {inst.getName()}")
        note(f"{inst.getName()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {inst.getOrient()}, "
             f"channel {100 * fill:.0f}% filled")
    for row, east in previous.items():
        if die.xMax() - east < clear:
            fail(f"the register file row at {row / dbu:.3f} um ends {(die.xMax() - east) / dbu:.3f} um "
                 f"from the east edge, less than {CLEAR_UM} um")

    # =======================================================================
    # Pins
    # =======================================================================
    print("Pins")
    layer = tech.findLayer(PIN_LAYER)
    tracks = block.findTrackGrid(layer).getGridY()
    pitch = tracks[1] - tracks[0]
    band_top = max(rows) if rows else core.yMax()
    band_bottom = rows[min(rows)][0].getBBox().yMax() if rows else core.yMin()
    centres = {"west": [], "east": []}
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            fail(f"{name} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        edge = "east" if EAST_PINS.match(name) else "west"
        on_edge = box.xMax() == die.xMax() if edge == "east" else box.xMin() == die.xMin()
        if not on_edge:
            fail(f"{name} is not on the {edge} edge")
        if box.getTechLayer().getName() != PIN_LAYER:
            fail(f"{name} is on {box.getTechLayer().getName()}, not {PIN_LAYER}")
        centre = (box.yMin() + box.yMax()) // 2
        if (centre - tracks[0]) % pitch:
            fail(f"{name} is off the {PIN_LAYER} tracks")
        if box.yMax() > band_top or box.yMin() < band_bottom:
            fail(f"{name} lies outside the logic band")
        centres[edge].append(centre)
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = centre
    for edge, values in centres.items():
        values.sort()
        closest = min((b - a for a, b in zip(values, values[1:])), default=pitch)
        if closest < pitch:
            fail(f"two {edge} pins are {closest / dbu:.3f} um apart, less than one track")
        note(f"{len(values)} pins on the {edge} edge, from {values[0] / dbu:.3f} to {values[-1] / dbu:.3f} um")
    for bus, bits in buses.items():
        if len(bits) < DATA_BUS_BITS:
            continue
        # One step through the bus, of one or two tracks, and one split at
        # most, where a bus is divided between the two register file rows.
        steps = [abs(bits[index + 1] - bits[index]) for index in sorted(bits)[:-1]]
        common = max(set(steps), key=steps.count)
        if common not in (pitch, 2 * pitch) or len(steps) - steps.count(common) > 1:
            fail(f"{bus} is not at an even pitch of one or two tracks ({sorted(set(steps))[:3]} dbu)")

    # =======================================================================
    # Scan
    # =======================================================================
    print("Scan")
    flops = [inst for inst in insts if is_scan(inst)]
    plain = [inst.getName() for inst in cells
             if inst.getMaster().isSequential() and not is_scan(inst)
             and not inst.getMaster().getName().startswith("ICG")]
    if plain:
        fail(f"{len(plain)} registers without scan, such as {plain[0]}")
    cache = {}
    off_enable = [inst.getName() for inst in flops
                  if not inst.findITerm("SE").getNet()
                  or source_port(inst.findITerm("SE").getNet(), cache) != "scan_en"]
    if off_enable:
        fail(f"{len(off_enable)} scan enables not driven from scan_en, such as {off_enable[0]}")

    member = {}
    lengths = []
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None or start.getNet() is None:
            fail(f"scan_in[{chain}] drives nothing")
            continue
        scan_inputs, _ = reach(start.getNet())
        length, ending = 0, None
        while len(scan_inputs) == 1 and length <= len(flops):
            flop = scan_inputs[0]
            if flop.getId() in member:
                fail(f"chain {chain} runs into chain {member[flop.getId()]} at {flop.getName()}")
                break
            member[flop.getId()] = chain
            length += 1
            output = flop.findITerm("QN").getNet()
            if output is None:
                fail(f"chain {chain} stops at {flop.getName()}, whose QN is open")
                break
            scan_inputs, ports = reach(output)
            ends = [port for port in ports if port.startswith("scan_out")]
            if ends:
                ending = (flop, ends)
                break
        if len(scan_inputs) > 1:
            fail(f"chain {chain} forks after {length} flops")
        if ending is None:
            fail(f"chain {chain} breaks after {length} flops")
            continue
        flop, ends = ending
        if ends != [f"scan_out[{chain}]"] or scan_inputs:
            fail(f"chain {chain} ends on {ends}")
        if FIRST_STAGE.search(flop.getName()):
            fail(f"chain {chain} ends on a synchronizer's first stage, {flop.getName()}")
        lengths.append(length)
        note(f"chain {chain}: {length} flops, from scan_in[{chain}] to {ends[0]}, last {flop.getName()}")
    if len(member) != len(flops):
        fail(f"{len(flops) - len(member)} of {len(flops)} scan flops are in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} differ by more than one")

    # =======================================================================
    # Routing layers
    # =======================================================================
    print("Routing layers")
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    above = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            above |= {box.getTechLayer().getName() for box in pin.getBoxes()
                      if box.getTechLayer().getRoutingLevel() > top}
    for net in block.getNets():
        for swire in net.getSWires():
            above |= {box.getTechLayer().getName() for box in swire.getWires()
                      if not box.isVia() and box.getTechLayer().getRoutingLevel() > top}
    if above:
        fail(f"pins or supply wires on {sorted(above)}, above {TOP_LAYER}")
    else:
        note(f"pins and supply wires on {TOP_LAYER} and below")

    print(f"{len(failures)} failures" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  the check could not run: {error!r}")
        sys.exit(1)
