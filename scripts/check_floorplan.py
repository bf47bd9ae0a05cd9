"""Hold a placed ltm_slice to the floorplan and scan targets, or a routed ltm_top to the M6 bands (run in openroad -python)."""

import argparse
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("check_floorplan: FAIL, no odb module (run it with openroad -python)")

UTILIZATION = (0.50, 0.56)
ASPECT = (1.8, 2.2)
CHANNEL_UM = (17.0, 19.0)
KEEPOUT_ALLOWANCE = 0.02
SLVT_SHARE = 0.25
CHAINS = 8
ROUTING_LAYERS = ("M2", "M6")
SUPPLY_LAYER = "M6"
RESERVED_M6_SHARE = 1 / 3
SOUTH_PINS = re.compile(r"^(ev_|scan_)")
NORTH_PINS = re.compile(r"^(pc_|rb_|timestamp|decay_tick$|clk$|rst_n$|slice_id)")
THROUGH_CELLS = re.compile(r"^(BUF|INV|HB)")

faults = []


def fail(message):
    faults.append(message)
    print(f"check_floorplan FAIL: {message}")


def span(low, high, um):
    return f"{low / um:.3f} to {high / um:.3f}"


def settings(paths):
    found = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def pin_edge(inst):
    """The side of a placed macro on which all its signal pins lie, or None."""
    box = inst.getBBox()
    transform = inst.getTransform()
    sides = set()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                if xs[0] == box.xMin():
                    sides.add("west")
                elif xs[1] == box.xMax():
                    sides.add("east")
                elif ys[0] == box.yMin():
                    sides.add("south")
                elif ys[1] == box.yMax():
                    sides.add("north")
                else:
                    sides.add("inside")
    return sides.pop() if len(sides) == 1 else None


def check_outline(block, config, um):
    die = block.getDieArea()
    core = block.getCoreArea()
    for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
        wanted = [float(value) for value in config.get(name, "").split()]
        actual = [box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um]
        if len(wanted) != 4 or any(abs(a - w) > 0.001 for a, w in zip(actual, wanted)):
            fail(f"{name} is {actual}, the outline says {wanted}")
    aspect = die.dx() / die.dy()
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fail(f"die aspect {aspect:.2f}, not about 2:1")
    print(f"check_floorplan: die {die.dx() / um:.3f} x {die.dy() / um:.3f} um, aspect {aspect:.2f}")


def check_cells(block, um):
    core = block.getCoreArea()
    area = 0
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            continue
        area += master.getWidth() * master.getHeight()
        if not master.isBlock():
            cells += 1
            slvt += master.getName().endswith("_SL")
    utilization = area / core.area()
    print(f"check_floorplan: utilization {100 * utilization:.1f}% of the core, {cells} cells,"
          f" {100 * slvt / max(cells, 1):.1f}% SLVT")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail(f"utilization {100 * utilization:.1f}% is outside {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")
    if slvt > SLVT_SHARE * cells:
        fail(f"SLVT on {slvt} of {cells} cells, over {SLVT_SHARE:.0%}")


def check_macros(block, um):
    core = block.getCoreArea()
    banks = {}
    quantile = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "fakeregfile_128x64":
            match = re.search(r"g_bank\\?\[(\d)\\?\]\.histogram_bank\.macro([01])\.", inst.getName())
            if not match:
                fail(f"{inst.getName()} is in no bank")
                continue
            banks.setdefault(int(match.group(1)), {})[int(match.group(2))] = inst
        elif master == "fakeram7_128x64":
            quantile.append(inst)
    if sorted(banks) != [0, 1, 2, 3] or any(sorted(pair) != [0, 1] for pair in banks.values()):
        fail(f"bank macros found {sorted((bank, sorted(pair)) for bank, pair in banks.items())}")
        return []
    if len(quantile) != 1:
        fail(f"{len(quantile)} quantile table macros")
        return []

    # Banks west to east in one row, each pair facing its channel
    row_y = {inst.getBBox().yMin() for pair in banks.values() for inst in pair.values()}
    if len(row_y) != 1:
        fail("the bank macros are not in one row")
    middle = (core.yMin() + core.yMax()) / 2
    row = banks[0][0].getBBox()
    if abs((row.yMin() + row.yMax()) / 2 - middle) > 0.1 * core.dy():
        fail("the macro row is not across the middle of the core")
    east_end = core.xMin()
    for bank in range(4):
        west, east = banks[bank][0], banks[bank][1]
        for inst, orient, edge in ((west, "MY", "east"), (east, "R0", "west")):
            if inst.getOrient() != orient:
                fail(f"{inst.getName()} is {inst.getOrient()}, expected {orient}")
            if pin_edge(inst) != edge:
                fail(f"{inst.getName()} has its pins on the {pin_edge(inst)} side, expected {edge}")
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / um
        if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
            fail(f"bank {bank} channel is {channel:.2f} um")
        if west.getBBox().xMin() < east_end:
            fail(f"bank {bank} is not east of bank {bank - 1}")
        east_end = east.getBBox().xMax()

    # Quantile table at the middle of the spine edge
    table = quantile[0].getBBox()
    if not 0 <= core.yMax() - table.yMax() <= 0.27 * um or abs((table.xMin() + table.xMax()) / 2 - (core.xMin() + core.xMax()) / 2) > 5 * um:
        fail(f"{quantile[0].getName()} is not at the middle of the north edge")
    if table.yMin() <= row.yMax():
        fail("the quantile table is not north of the macro row")
    return [inst for pair in banks.values() for inst in pair.values()] + quantile


def check_keepouts(block, macros, um):
    row = macros[0].getBBox()
    core = block.getCoreArea()
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    # Each gap between two banks, and the ends of the row, must be held by a hard blockage.
    edges = sorted(inst.getBBox().xMin() for inst in macros[:8])
    ends = sorted(inst.getBBox().xMax() for inst in macros[:8])
    gaps = [(core.xMin(), edges[0])] + [(ends[i], edges[i + 1]) for i in (1, 3, 5)] + [(ends[7], core.xMax())]
    for x0, x1 in gaps:
        if x1 - x0 > 0 and not any(box.xMin() <= x0 and box.xMax() >= x1 and box.yMin() <= row.yMin()
                                   and box.yMax() >= row.yMax() for box in blockages):
            fail(f"no keep-out over the gap {x0 / um:.2f} to {x1 / um:.2f} um beside the macro row")

    # No cell inside a macro or a keep-out. After global placement a few cells still overlap their edges until
    # the detailed placement, so a database whose cells are not yet on rows gets a small allowance.
    rows = {row.getOrigin()[1] for row in block.getRows()}
    site = block.getRows()[0].getSite().getWidth()
    inside = 0
    cells = 0
    legal = True
    keepouts = blockages + [macro.getBBox() for macro in macros]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType().startswith(("CORE_WELLTAP", "ENDCAP")) \
                or not inst.isPlaced():
            continue
        cells += 1
        x, y = inst.getLocation()
        legal = legal and y in rows and (x - core.xMin()) % site == 0
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if any(k.xMin() < x < k.xMax() and k.yMin() < y < k.yMax() for k in keepouts):
            inside += 1
    allowance = 0 if legal else int(KEEPOUT_ALLOWANCE * cells)
    print(f"check_floorplan: {inside} cells in macros or keep-outs, {allowance} allowed"
          f" ({'legal' if legal else 'global'} placement)")
    if inside > allowance:
        fail(f"{inside} cells lie in a macro or a keep-out")


def check_pins(block, um):
    die = block.getDieArea()
    chains_x = die.dx() / CHAINS
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"pin {name} is not placed")
            continue
        box = pins[0].getBBox()
        if SOUTH_PINS.match(name):
            side = "south"
            good = box.yMin() == die.yMin()
        elif NORTH_PINS.match(name):
            side = "north"
            good = box.yMax() == die.yMax()
        else:
            fail(f"pin {name} has no side in the plan")
            continue
        if not good:
            fail(f"pin {name} is not on the {side} edge")
        chain = re.match(r"^scan_(?:in|out)\[(\d+)\]$", name)
        if chain:
            x = (box.xMin() + box.xMax()) / 2 - die.xMin()
            if int(x // chains_x) != int(chain.group(1)):
                fail(f"pin {name} is not below its chain's eighth of the slice")
        for pin in pins:
            for pin_box in pin.getBoxes():
                if pin_box.getTechLayer().getRoutingLevel() > 6:
                    fail(f"pin {name} is on {pin_box.getTechLayer().getName()}")


def reached(net, seen):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    scan_inputs = []
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            scan_inputs.append(inst)
        elif THROUGH_CELLS.match(master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    more_inputs, more_ports = reached(output.getNet(), seen)
                    scan_inputs += more_inputs
                    ports += more_ports
    return scan_inputs, ports


def check_chains(block):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    chained = set()
    lengths = []
    for chain in range(CHAINS):
        head = block.findBTerm(f"scan_in[{chain}]")
        if head is None or head.getNet() is None:
            fail(f"scan_in[{chain}] is missing or unconnected")
            continue
        net = head.getNet()
        length = 0
        while True:
            scan_inputs, ports = reached(net, set())
            if len(scan_inputs) == 1:
                flop = scan_inputs[0]
                if flop.getName() in chained:
                    fail(f"chain {chain} meets {flop.getName()} twice")
                    break
                chained.add(flop.getName())
                length += 1
                net = flop.findITerm("QN").getNet()
                if net is None:
                    fail(f"chain {chain} stops at {flop.getName()}, whose QN is open")
                    break
            elif not scan_inputs and f"scan_out[{chain}]" in ports:
                break
            else:
                fail(f"chain {chain} forks or ends wrongly after {length} flops:"
                     f" {len(scan_inputs)} scan inputs, ports {ports}")
                break
        lengths.append(length)
    print(f"check_floorplan: {len(lengths)} scan chains of {min(lengths, default=0)} to"
          f" {max(lengths, default=0)} flops, {len(chained)} of {len(flops)} scan flops")
    if flops - chained:
        fail(f"{len(flops - chained)} scan flops are on no chain, such as {sorted(flops - chained)[0]}")


def check_layers(block, config, tech):
    if (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")) != ROUTING_LAYERS:
        fail(f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')},"
             f" expected {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    top = tech.findLayer(ROUTING_LAYERS[1]).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    fail(f"{net.getName()} has a shape on {layer.getName()}")
                    break


def check_m6(block, tech, um):
    m6 = tech.findLayer("M6")
    die = block.getDieArea()
    grid = block.findTrackGrid(m6)
    tracks = sorted(grid.getGridY()) if grid else []
    if not tracks:
        fail("no M6 tracks")
        return
    bands = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() and box.getTechLayer().getName() == "M6":
            if box.xMin() > die.xMin() or box.xMax() < die.xMax():
                fail(f"an M6 obstruction does not span the slice ({box.xMin() / um:.2f} to {box.xMax() / um:.2f} um)")
            bands.append((box.yMin(), box.yMax()))
    reserved = [y for y in tracks if any(y0 <= y <= y1 for y0, y1 in bands)]
    share = len(reserved) / len(tracks)
    print(f"check_floorplan: {len(reserved)} of {len(tracks)} M6 tracks reserved ({100 * share:.1f}%)"
          f" in {len(bands)} bands")
    if share < RESERVED_M6_SHARE:
        fail(f"only {100 * share:.1f}% of the M6 tracks are reserved")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M6" and any(
                        box.yMin() < y1 and y0 < box.yMax() for y0, y1 in bands):
                    fail(f"an M6 strap of {net.getName()} runs in a reserved band at {box.yMin() / um:.2f} um")
                    return


def check_supply_pins(block):
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"no supply pin {name}")
            continue
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {SUPPLY_LAYER}:
            fail(f"supply pin {name} is on {sorted(layers) or 'no layer'}, expected {SUPPLY_LAYER}")


def placed(inst, rect):
    """A rectangle of an instance's master in the block's coordinates."""
    transform = inst.getTransform()
    corners = [odb.Point(rect.xMin(), rect.yMin()), odb.Point(rect.xMax(), rect.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return odb.Rect(xs[0], ys[0], xs[1], ys[1])


def slice_bands(block, m6):
    """The y-ranges that the hardened blocks leave open on M6, merged, in the top's coordinates."""
    spans = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        covered = sorted((box.yMin(), box.yMax()) for box in master.getObstructions()
                         if box.getTechLayer() == m6)
        if not covered:
            fail(f"{master.getName()} has no M6 obstruction, so its bands are unknown")
            continue
        reached = 0
        for low, high in covered + [(master.getHeight(), master.getHeight())]:
            if low > reached:
                rect = placed(inst, odb.Rect(0, reached, master.getWidth(), low))
                spans.append((rect.yMin(), rect.yMax()))
            reached = max(reached, high)
    bands = []
    for low, high in sorted(spans):
        if bands and low <= bands[-1][1]:
            bands[-1] = (bands[-1][0], max(high, bands[-1][1]))
        else:
            bands.append((low, high))
    return bands


class BandShapes:
    """Collects the top's own M6 shapes that reach into a band, each with its location."""

    SHOWN = 20

    def __init__(self, bands, um):
        self.bands = bands
        self.um = um
        self.found = {}

    def add(self, kind, owner, box):
        for low, high in self.bands:
            if box.yMin() < high and low < box.yMax():
                place = (f"{owner}: {kind} at x {span(box.xMin(), box.xMax(), self.um)},"
                         f" y {span(box.yMin(), box.yMax(), self.um)} um, in the band {span(low, high, self.um)}")
                self.found.setdefault(kind, []).append((place, box.xMin(), box.xMax()))
                return

    def report(self):
        for kind, places in self.found.items():
            for place, _, _ in places[:self.SHOWN]:
                fail(place)
            if len(places) > self.SHOWN:
                west = min(place[1] for place in places)
                east = max(place[2] for place in places)
                fail(f"{len(places) - self.SHOWN} more M6 {kind}s in bands, all {len(places)} between x"
                     f" {span(west, east, self.um)} um")


def via_boxes(via, origin, layer):
    x, y = origin
    for box in via.getBoxes():
        if box.getTechLayer() == layer:
            yield odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def check_top_routing(block, m6, shapes):
    # Signal wires and vias
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    counted = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                counted += 1
                if not shape.isVia():
                    if shape.getTechLayer() == m6:
                        shapes.add("wire", net.getName(), shape.getBox())
                    continue
                via = shape.getTechVia() or shape.getVia()
                for box in via_boxes(via, shape.getViaXY(), m6):
                    shapes.add("via", f"{net.getName()} {via.getName()}", box)

        # The path iterator skips patches, so their RECT entries are read from the wire itself.
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.RECT and decoder.getLayer() == m6:
                entry = decoder.getJunctionId()
                x, y = wire.getCoord(entry)
                offsets = [wire.getData(entry + k) for k in range(4)]
                shapes.add("patch", net.getName(),
                           odb.Rect(x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))

    # Power grid
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                counted += 1
                if not box.isVia():
                    if box.getTechLayer() == m6:
                        shapes.add("special wire", net.getName(), box)
                    continue
                via = box.getTechVia() or box.getBlockVia()
                for via_box in via_boxes(via, box.getViaXY(), m6):
                    shapes.add("special via", f"{net.getName()} {via.getName()}", via_box)

    # Pins, fill, and the cells' and slices' own M6
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == m6:
                    shapes.add("pin", bterm.getName(), box)
    for fill in block.getFills():
        if fill.getTechLayer() == m6:
            shapes.add("fill", "metal fill", fill.getRect())
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            boxes = [box for box in master.getObstructions() if box.getTechLayer() == m6]
            boxes += [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                      for box in mpin.getGeometry() if box.getTechLayer() == m6]
            masters[master.getName()] = boxes
        for box in masters[master.getName()]:
            shapes.add("instance shape", f"{inst.getName()} ({master.getName()})", placed(inst, box))
    if not counted:
        fail("the top has no wires, so it is not routed")
    return counted


def check_top_obstructions(block, m6, bands, um):
    """Every band is reserved over the core, and no other M6 obstruction of the top reaches into one."""
    core = block.getCoreArea()
    reserved = {band: [] for band in bands}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != m6:
            continue
        band = (box.yMin(), box.yMax())
        if band in reserved:
            reserved[band].append((box.xMin(), box.xMax()))
        elif any(box.yMin() < high and low < box.yMax() for low, high in bands):
            fail(f"an M6 obstruction at x {span(box.xMin(), box.xMax(), um)}, y {span(box.yMin(), box.yMax(), um)} um"
                 f" reaches into a band")
    for (low, high), pieces in reserved.items():
        reached = core.xMin()
        for west, east in sorted(pieces) + [(core.xMax(), core.xMax())]:
            if west > reached:
                fail(f"the band {span(low, high, um)} um is not blocked for the top's router from x"
                     f" {span(reached, min(west, core.xMax()), um)} um")
            reached = max(reached, east)
            if reached >= core.xMax():
                break


def lef_layout(path, macro):
    """SIZE and the PIN and OBS rectangles, by layer, of one macro of a LEF."""
    size = None
    rects = {"PIN": {}, "OBS": {}}
    geometry = None
    layer = None
    inside = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
        return None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1:2] == [macro]
            continue
        if not inside:
            continue
        if words[:2] == ["END", macro]:
            inside = False
        elif geometry is None:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PORT" or words[0] == "OBS":
                geometry = "PIN" if words[0] == "PORT" else "OBS"
                layer = None
        elif words[0] == "END":
            geometry = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            numbers = words[3:7] if words[1] == "MASK" else words[1:5]
            try:
                x0, y0, x1, y1 = (float(value) for value in numbers)
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
                continue
            rects[geometry].setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] != "CLASS":
            fail(f"{path}:{number}: cannot read '{line.strip()}' in {geometry}")
    if size is None:
        fail(f"{path} has no macro {macro} with a SIZE")
        return None
    return size, rects


def check_top_lef(path, block, bands, um):
    known = len(faults)
    die = block.getDieArea()
    layout = lef_layout(path, block.getName())
    if layout is None:
        return
    size, rects = layout
    if abs(size[0] - die.dx() / um) > 0.001 or abs(size[1] - die.dy() / um) > 0.001:
        fail(f"{path} has SIZE {size[0]} by {size[1]}, the die is {die.dx() / um} by {die.dy() / um} um")
    open_bands = [((low - die.yMin()) / um, (high - die.yMin()) / um) for low, high in bands]

    for geometry, kind in (("OBS", "obstruction"), ("PIN", "pin shape")):
        for x0, y0, x1, y1 in rects[geometry].get("M6", []):
            for low, high in open_bands:
                if y0 < high - 0.0005 and low + 0.0005 < y1:
                    fail(f"{path}: an M6 {kind} at x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f} um covers the band"
                         f" {low:.3f} to {high:.3f}")

    # Outside the bands the top's own M6 must stay blocked, over the whole width.
    blocked = rects["OBS"].get("M6", [])
    edges = sorted({0.0, size[1]} | {y for rect in blocked for y in (rect[1], rect[3])}
                   | {y for band in open_bands for y in band})
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        if high - low < 0.0005 or any(band_low <= middle <= band_high for band_low, band_high in open_bands):
            continue
        reached = 0.0
        for x0, y0, x1, y1 in sorted(rect for rect in blocked if rect[1] <= middle <= rect[3]):
            if x0 > reached + 0.0005:
                break
            reached = max(reached, x1)
        if reached < size[0] - 0.0005:
            fail(f"{path}: M6 is open outside the bands at x {reached:.3f}, y {low:.3f} to {high:.3f} um")
    if len(faults) == known:
        print(f"check_floorplan: {path} leaves M6 open in {len(open_bands)} bands,"
              f" {', '.join(f'{low:.3f} to {high:.3f}' for low, high in open_bands)} um")


def check_top(database, lef):
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        sys.exit(f"check_floorplan: FAIL, cannot read {database}")
    block = db.getChip().getBlock()
    m6 = db.getTech().findLayer("M6")
    um = block.getDbUnitsPerMicron()

    bands = slice_bands(block, m6)
    if not bands:
        fail("no slice leaves an M6 band open")
    else:
        print(f"check_floorplan: {len(bands)} M6 bands from the slices,"
              f" {', '.join(span(low, high, um) for low, high in bands)} um")
        shapes = BandShapes(bands, um)
        counted = check_top_routing(block, m6, shapes)
        shapes.report()
        kinds = ", ".join(f"{len(places)} {kind}" for kind, places in shapes.found.items())
        print(f"check_floorplan: {counted} routing shapes of the top, {sum(map(len, shapes.found.values()))}"
              f" of them on M6 in a band{f' ({kinds})' if kinds else ''}")
        check_top_obstructions(block, m6, bands, um)
        check_top_lef(lef, block, bands, um)

    if faults:
        sys.exit(f"check_floorplan: {len(faults)} faults in {database} and {lef}")
    print(f"check_floorplan: {database} and {lef} keep the M6 bands open")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", help="placed slice, or routed top with --top-lef (.odb)")
    parser.add_argument("--config", help="the slice's flow configuration")
    parser.add_argument("--outline", help="the slice's outline")
    parser.add_argument("--top-lef", help="the top's abstract LEF, to check a routed top and its LEF for the M6 bands")
    args = parser.parse_args()

    if args.top_lef:
        check_top(args.database, args.top_lef)
        return
    if not args.config or not args.outline:
        parser.error("a slice needs --config and --outline")

    config = settings([args.config, args.outline])
    depth = int(config.get("COLLISION_DEPTH", "0"))
    if not 4 <= depth <= 16:
        fail(f"COLLISION_DEPTH {depth} is outside 4 to 16")

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None:
        sys.exit(f"check_floorplan: FAIL, cannot read {args.database}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()

    check_outline(block, config, um)
    check_cells(block, um)
    macros = check_macros(block, um)
    if macros:
        check_keepouts(block, macros, um)
    check_pins(block, um)
    check_chains(block)
    check_layers(block, config, tech)
    check_m6(block, tech, um)
    check_supply_pins(block)

    if faults:
        sys.exit(f"check_floorplan: {len(faults)} faults in {args.database}")
    print(f"check_floorplan: {args.database} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
