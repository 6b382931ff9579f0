import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb

ASPECT_RATIO = 1.25
ASPECT_TOLERANCE = 0.01
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 2.0
MAX_CHANNEL_UM = 40.0
KEEPOUT_UM = 150.0
KEEPOUT_FROM_EAST = 0.40
KEEPOUT_FROM_SOUTH = 0.35
POLAR_CORNER_UM = 60.0
GRID_TOLERANCE_UM = 0.01
BLOCKED_LAYERS = ("met1", "met2", "met3", "met4")
SECTOR_ORIENTATIONS = {"u_sector0": "R0", "u_sector1": "MY", "u_sector2": "R180", "u_sector3": "MX"}
SRAM_ORIENTATIONS = {
    "u_map0.u_ram.u_sram": "R0",
    "u_map1.u_ram.u_sram": "R0",
    "u_map2.u_ram.u_sram": "R0",
    "u_map3.u_ram.u_sram": "R0",
    "u_history.u_ram0.u_sram": "MY",
    "u_history.u_ram1.u_sram": "R0",
}
TOP_EDGES = {
    "S": ("hit_valid", "hit_chan", "trig_clk", "trig_rst_n"),
    "N": ("trig_word",),
    "W": ("fab_clk", "fab_rst_n", "ahb_"),
    "E": ("scan_en", "test_mode", "scan_in", "scan_out"),
}
SECTOR_EDGES = {
    "WN": ("trig_clk", "trig_rst_n", "sector_id", "patch_valid", "patch_code", "report_", "hot_threshold",
           "scan_en", "test_mode", "scan_in", "scan_out"),
    "E": ("ringh_",),
    "N": ("ringv_",),
    "NE": ("polar_",),
}
SYNCHRONIZERS = ("trg_sync", "trg_reset_sync")
PHYSICAL_ONLY = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SCAN_FLOP = re.compile(r"__s(e)?df")
FLOP = re.compile(r"__(e)?df")
PASS_THROUGH = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")

results = []


def report(item, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item:<13} {text}", flush=True)


# SETTINGS

def make_variables(config, names):
    """Values of make variables after the configuration has been read by make itself."""
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as rules:
        rules.write("print-%:\n\t@echo '$*=$($*)'\n")
    try:
        output = subprocess.run(
            ["make", "--no-print-directory", "-s", "-f", config, "-f", rules.name]
            + [f"print-{name}" for name in names],
            check=True, capture_output=True, text=True).stdout
    finally:
        os.unlink(rules.name)
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


# RTL HIERARCHY

def synchronizer_paths(rtl_dir, top):
    """Hierarchical names of every trg_sync and trg_reset_sync instance below the top module."""
    modules = {}
    for name in sorted(os.listdir(rtl_dir)):
        if not name.endswith(".sv"):
            continue
        text = re.sub(r"//.*", "", open(os.path.join(rtl_dir, name)).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)
    found = []

    def walk(module, prefix):
        for match in instance.finditer(modules.get(module, "")):
            kind, name = match.groups()
            if kind in SYNCHRONIZERS:
                found.append(prefix + name)
            elif kind in modules:
                walk(kind, prefix + name + ".")

    if top not in modules:
        raise LookupError(f"module {top} not found in {rtl_dir}")
    walk(top, "")
    return found


# DATABASE HELPERS

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def pin_edge(block, bterm):
    """Die edge that the port's pin touches, or None when it is unplaced or inside."""
    boxes = pin_boxes(bterm)
    if not boxes or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
        return None, None
    x0, y0, x1, y1 = box_um(block, block.getDieArea())
    px0, py0, px1, py1 = box_um(block, boxes[0])
    center = ((px0 + px1) / 2, (py0 + py1) / 2)
    if abs(py0 - y0) < GRID_TOLERANCE_UM:
        return "S", center
    if abs(py1 - y1) < GRID_TOLERANCE_UM:
        return "N", center
    if abs(px0 - x0) < GRID_TOLERANCE_UM:
        return "W", center
    if abs(px1 - x1) < GRID_TOLERANCE_UM:
        return "E", center
    return None, center


def layer_height(layer):
    """Routing level of a metal, or of the metal above a cut."""
    if layer.getType() == "CUT":
        return layer.getUpperLayer().getRoutingLevel()
    return layer.getRoutingLevel()


def barred(layer):
    """A metal of the keep-out's blockage, or a cut that lands on one."""
    if layer.getType() == "CUT":
        return layer.getLowerLayer().getName() in BLOCKED_LAYERS or layer.getUpperLayer().getName() in BLOCKED_LAYERS
    return layer.getName() in BLOCKED_LAYERS


def via_boxes(kind, name, via, x, y):
    for box in via.getBoxes():
        yield kind, name, box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def layout_shapes(block):
    """Every shape that the block draws outside its cells: kind, owner, layer and box in database units.
    A via gives one box for each of its layers."""
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    yield from via_boxes("special via", name, sbox.getTechVia() or sbox.getBlockVia(),
                                         *sbox.getViaXY())
                else:
                    yield "special wire", name, sbox.getTechLayer(), (sbox.xMin(), sbox.yMin(), sbox.xMax(),
                                                                      sbox.yMax())
        wire = net.getWire()
        if wire is None:
            continue
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while walker.getNextPath(path):
            while walker.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    yield from via_boxes("via", name, shape.getTechVia() or shape.getVia(), *shape.getViaXY())
                else:
                    yield "wire", name, shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for bterm in block.getBTerms():
        for box in pin_boxes(bterm):
            yield "pin", bterm.getName(), box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for fill in block.getFills():
        rect = fill.getRect()
        yield "metal", "fill", fill.getTechLayer(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def scan_sinks(net):
    """Scan inputs and ports that the net reaches through buffers: register SCD and partition scan_in pins."""
    sinks = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            pin = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster()
            if pin == "SCD" or (master.isBlock() and pin.startswith("scan_in")):
                sinks.append(iterm)
            elif iterm.isInputSignal() and PASS_THROUGH.search(master.getName()):
                pending += [other.getNet() for other in iterm.getInst().getITerms()
                            if other.isOutputSignal() and other.getNet() is not None]
    return sinks, ports


def clock_port(inst):
    """The clock port behind a register, through clock gates and buffers."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        iterm = drivers[0].findITerm("CLK") or drivers[0].findITerm("A")
        if iterm is None:
            return None
    return None


# CHECKS

def check_outline(block, level):
    if level == "sector":
        x0, y0, x1, y1 = box_um(block, block.getDieArea())
        name = block.getName()
    else:
        sectors = [inst for inst in block.getInsts() if inst.getMaster().getName() == "trg_sector"]
        if not sectors:
            report("outline", False, "no trg_sector instance")
            return
        master = sectors[0].getMaster()
        x0, y0, x1, y1 = 0, 0, microns(block, master.getWidth()), microns(block, master.getHeight())
        name = master.getName()
    ratio = (x1 - x0) / (y1 - y0)
    passed = abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE
    report("outline", passed, f"{name} {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.4f}:1 (target {ASPECT_RATIO}:1 within 1%)")


def check_utilization(block):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.search(master.getName()) or PORT_BUFFER.match(inst.getName()):
            continue
        cells += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * cells / core_area
    passed = abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
    report("utilization", passed, f"{cells:.0f} um2 of cells over {core_area:.0f} um2 of core, {percent:.1f}% "
           f"(target {UTILIZATION_PCT:.0f}% +-{UTILIZATION_TOLERANCE:.0f})")


def check_channels(block, settings):
    boxes = {}
    for name in SECTOR_ORIENTATIONS:
        inst = block.findInst(name)
        if inst is None:
            report("channels", False, f"{name} not found")
            return
        boxes[name] = box_um(block, inst.getBBox())
    pairs = [("u_sector0", "u_sector1", 0), ("u_sector3", "u_sector2", 0),
             ("u_sector0", "u_sector3", 1), ("u_sector1", "u_sector2", 1)]
    gaps = []
    for first, second, axis in pairs:
        gaps.append(boxes[second][axis] - boxes[first][axis + 2])
    setting = float(settings.get("TOP_CHANNEL") or "nan")

    # Cells in the channels
    west = max(boxes["u_sector0"][2], boxes["u_sector3"][2])
    east = min(boxes["u_sector1"][0], boxes["u_sector2"][0])
    south = max(boxes["u_sector0"][3], boxes["u_sector1"][3])
    north = min(boxes["u_sector3"][1], boxes["u_sector2"][1])
    array = [min(box[0] for box in boxes.values()), min(box[1] for box in boxes.values()),
             max(box[2] for box in boxes.values()), max(box[3] for box in boxes.values())]
    channels = [(west, array[1], east, array[3]), (array[0], south, array[2], north)]
    cells = [inst.getName() for inst in block.getInsts() if inst.getName() not in boxes
             and any(overlaps(box_um(block, inst.getBBox()), channel) for channel in channels)]

    passed = all(0 < gap <= MAX_CHANNEL_UM for gap in gaps) and setting <= MAX_CHANNEL_UM and not cells
    text = ", ".join(f"{gap:.2f}" for gap in gaps)
    held = f"{len(cells)} cells in them ({cells[0]} ...)" if cells else "no cell in them"
    report("channels", passed, f"gaps {text} um, TOP_CHANNEL {setting:g} um (at most {MAX_CHANNEL_UM:g}), {held}")


def check_keepout(block, settings):
    x0, y0, x1, y1 = box_um(block, block.getDieArea())
    center_x = x1 - KEEPOUT_FROM_EAST * (x1 - x0)
    center_y = y0 + KEEPOUT_FROM_SOUTH * (y1 - y0)
    half = KEEPOUT_UM / 2
    expected = (center_x - half, center_y - half, center_x + half, center_y + half)
    problems = []

    held = (float(settings.get("TOP_KEEPOUT_SIZE") or "nan"), float(settings.get("TOP_KEEPOUT_FROM_EAST") or "nan"),
            float(settings.get("TOP_KEEPOUT_FROM_SOUTH") or "nan"))
    if held != (KEEPOUT_UM, KEEPOUT_FROM_EAST, KEEPOUT_FROM_SOUTH):
        problems.append(f"settings {held}")

    def same(box):
        return all(abs(a - b) <= GRID_TOLERANCE_UM for a, b in zip(box, expected))

    def covers(box):
        return box[0] <= expected[0] + GRID_TOLERANCE_UM and box[1] <= expected[1] + GRID_TOLERANCE_UM \
            and box[2] >= expected[2] - GRID_TOLERANCE_UM and box[3] >= expected[3] - GRID_TOLERANCE_UM

    hard = [blockage for blockage in block.getBlockages()
            if not blockage.isSoft() and same(box_um(block, blockage.getBBox()))]
    if not hard:
        problems.append("no hard placement blockage")
    for layer in BLOCKED_LAYERS:
        if not any(obstruction.getBBox().getTechLayer() and obstruction.getBBox().getTechLayer().getName() == layer
                   and covers(box_um(block, obstruction.getBBox())) for obstruction in block.getObstructions()):
            problems.append(f"no {layer} routing blockage")

    cells = [inst.getName() for inst in block.getInsts() if overlaps(box_um(block, inst.getBBox()), expected)]
    if cells:
        problems.append(f"{len(cells)} cells inside ({cells[0]} ...)")

    dbu = block.getDbUnitsPerMicron()
    inside = [(kind, name, layer.getName()) for kind, name, layer, box in layout_shapes(block)
              if barred(layer) and overlaps([value / dbu for value in box], expected)]
    if inside:
        kind, name, layer = inside[0]
        problems.append(f"{len(inside)} met1-met4 shapes inside ({kind} {name} on {layer} ...)")

    text = "{:.2f} {:.2f} {:.2f} {:.2f} um".format(*expected)
    report("keepout", not problems, text + ("" if not problems else ": " + "; ".join(problems)))


def check_band(block):
    """Band B: map SRAM row below, partition array above, history SRAMs and keep-out inside."""
    maps = [box_um(block, block.findInst(name).getBBox()) for name in SRAM_ORIENTATIONS
            if name.startswith("u_map") and block.findInst(name)]
    histories = [box_um(block, block.findInst(name).getBBox()) for name in SRAM_ORIENTATIONS
                 if name.startswith("u_history") and block.findInst(name)]
    sectors = [box_um(block, block.findInst(name).getBBox()) for name in SECTOR_ORIENTATIONS if block.findInst(name)]
    if len(maps) != 4 or len(histories) != 2 or len(sectors) != 4:
        report("band_b", False, "macros missing")
        return
    bottom = max(box[3] for box in maps)
    top = min(box[1] for box in sectors)
    below = min(box[1] for box in histories) - bottom
    above = top - max(box[3] for box in histories)
    x0, y0, x1, y1 = box_um(block, block.getDieArea())
    center_y = y0 + KEEPOUT_FROM_SOUTH * (y1 - y0)
    inside = bottom <= center_y - KEEPOUT_UM / 2 and center_y + KEEPOUT_UM / 2 <= top
    passed = below >= MAX_CHANNEL_UM and above >= MAX_CHANNEL_UM and inside
    report("band_b", passed, f"{bottom:.2f} to {top:.2f} um, history SRAMs {below:.2f} um above the map row and "
           f"{above:.2f} um below the array, keep-out {'inside' if inside else 'outside'}")


def check_pins(block, level):
    edges = TOP_EDGES if level == "top" else SECTOR_EDGES
    x0, y0, x1, y1 = box_um(block, block.getDieArea())
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [edge for edge, prefixes in edges.items() if name.startswith(prefixes)]
        if not wanted:
            wrong.append(f"{name} has no edge in the plan")
            continue
        edge, center = pin_edge(block, bterm)
        count += 1
        if edge is None:
            wrong.append(f"{name} not on the boundary")
        elif wanted[0] == "NE":
            distance = y1 - center[1] if edge == "E" else x1 - center[0]
            if edge not in ("N", "E") or distance > POLAR_CORNER_UM:
                wrong.append(f"{name} on {edge}, {distance:.1f} um from the NE corner")
        elif wanted[0] == "WN":
            if edge != "W" or center[1] < (y0 + y1) / 2:
                wrong.append(f"{name} on {edge} at y {center[1]:.1f}, not on the north half of W")
        elif edge != wanted[0]:
            wrong.append(f"{name} on {edge}, not {wanted[0]}")
    text = f"{count} ports on their edges" if not wrong else f"{len(wrong)} wrong: " + ", ".join(wrong[:4])
    report("pins", not wrong and count > 0, text)


def check_orientations(block):
    wrong = []
    for name, orient in list(SECTOR_ORIENTATIONS.items()) + list(SRAM_ORIENTATIONS.items()):
        inst = block.findInst(name)
        if inst is None:
            wrong.append(f"{name} missing")
        elif inst.getOrient() != orient or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            wrong.append(f"{name} {inst.getOrient()} not {orient}")
    boxes = {name: box_um(block, block.findInst(name).getBBox()) for name in SECTOR_ORIENTATIONS
             if block.findInst(name)}
    if len(boxes) == 4:
        corners = {"u_sector0": (0, 0), "u_sector1": (1, 0), "u_sector2": (1, 1), "u_sector3": (0, 1)}
        middle_x = sum(box[0] + box[2] for box in boxes.values()) / 8
        middle_y = sum(box[1] + box[3] for box in boxes.values()) / 8
        for name, (east, north) in corners.items():
            box = boxes[name]
            if (box[0] > middle_x) != bool(east) or (box[1] > middle_y) != bool(north):
                wrong.append(f"{name} in the wrong corner")
    report("orientation", not wrong, "partitions R0 MY R180 MX from south-west, SRAMs as planned"
           if not wrong else ", ".join(wrong))


def check_layers(block, level, settings, routed):
    wanted = "met4" if level == "sector" else "met5"
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != wanted:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')!r}")
    tech = block.getDataBase().getTech()
    limit = tech.findLayer("met4").getRoutingLevel()
    if routed:
        ceiling = tech.findLayer(wanted).getRoutingLevel()
        above = [(kind, name, layer.getName()) for kind, name, layer, _ in layout_shapes(block)
                 if layer_height(layer) > ceiling]
        if above:
            kind, name, layer = above[0]
            problems.append(f"{len(above)} shapes above {wanted} ({kind} {name} on {layer} ...)")
    if level == "sector" and not routed:
        for bterm in block.getBTerms():
            for box in pin_boxes(bterm):
                if box.getTechLayer().getRoutingLevel() > limit:
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
        for net in block.getNets():
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = shape.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > limit:
                        problems.append(f"{net.getName()} strap on {layer.getName()}")
                        break
    elif level == "top":
        masters = {inst.getMaster() for inst in block.getInsts() if inst.getMaster().getName() == "trg_sector"}
        for master in masters:
            shapes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            shapes += list(master.getObstructions())
            for box in shapes:
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    problems.append(f"trg_sector uses {layer.getName()}")
                    break
    report("layers", not problems, f"{wanted} at most" + ("" if not problems else ": " + "; ".join(problems[:4])))


def check_routed(block):
    signal = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    wired = sum(1 for net in signal if net.getWire() is not None)
    report("routed", wired > 0, f"{wired} of {len(signal)} signal nets carry wires")


def check_scan(block, level, synchronizers):
    problems = []
    scan = []
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if SCAN_FLOP.search(master):
            scan.append(inst)
        elif FLOP.search(master):
            plain.append(inst)

    def synchronizer(inst):
        return inst.getName().startswith(tuple(path + "." for path in synchronizers))

    for inst in plain:
        if not synchronizer(inst):
            problems.append(f"{inst.getName()} is no scan flop")
    for inst in scan:
        if synchronizer(inst):
            problems.append(f"synchronizer {inst.getName()} is a scan flop")
    kept = sum(1 for inst in plain if synchronizer(inst))
    report("scan_flops", not problems,
           f"{len(scan)} scan flops, {kept} synchronizer flops kept" if not problems
           else f"{len(problems)} wrong: " + ", ".join(problems[:4]))

    problems = []
    visited = set()
    chains = []
    count = 8 if level == "top" else 4
    for chain in range(count):
        port = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if port is None or end is None or port.getNet() is None:
            problems.append(f"chain {chain} has no ports")
            continue
        net = port.getNet()
        registers = 0
        partitions = 0
        clocks = set()
        for _ in range(100000):
            sinks, ports = scan_sinks(net)
            if not sinks and end.getName() in ports:
                break
            if len(sinks) != 1:
                problems.append(f"chain {chain} forks or stops at {net.getName()}")
                break
            iterm = sinks[0]
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                if inst.getName() in visited:
                    problems.append(f"chain {chain} meets {inst.getName()} twice")
                    break
                visited.add(inst.getName())
                registers += 1
                clocks.add(clock_port(inst))
                net = inst.findITerm("Q").getNet()
            else:
                partitions += 1
                clocks.add("trig_clk")
                net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
            if net is None:
                problems.append(f"chain {chain} ends open after {inst.getName()}")
                break
        if len(clocks) > 1:
            problems.append(f"chain {chain} mixes {sorted(clocks)}")
        chains.append(f"{registers}+{partitions}p" if level == "top" else str(registers))
    missing = [inst.getName() for inst in scan if inst.getName() not in visited]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain ({missing[0]} ...)")
    report("chains", not problems, "lengths " + " ".join(chains) if not problems
           else "; ".join(problems[:4]))


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("top", "sector"), required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--util-odb")
    parser.add_argument("--routed", action="store_true")
    arguments = parser.parse_args()

    for path in (arguments.config, arguments.odb, arguments.rtl, arguments.util_odb):
        if path and not os.path.exists(path):
            report("inputs", False, f"{path} not found")
            sys.exit(1)

    try:
        names = ["MAX_ROUTING_LAYER", "TOP_CHANNEL", "TOP_KEEPOUT_SIZE", "TOP_KEEPOUT_FROM_EAST",
                 "TOP_KEEPOUT_FROM_SOUTH"]
        settings = make_variables(arguments.config, names)
        if not settings.get("MAX_ROUTING_LAYER"):
            raise LookupError(f"MAX_ROUTING_LAYER not set by {arguments.config}")
        top = "trg_top" if arguments.level == "top" else "trg_sector"
        synchronizers = synchronizer_paths(arguments.rtl, top)
        database = odb.dbDatabase.create()
        odb.read_db(database, arguments.odb)
        block = database.getChip().getBlock()
    except (OSError, LookupError, subprocess.CalledProcessError, AttributeError) as error:
        report("inputs", False, str(error))
        sys.exit(1)

    if arguments.routed:
        check_routed(block)
    check_outline(block, arguments.level)
    if arguments.level == "sector":
        # Starting utilization is a figure of the placed netlist, so a routed database alone is not judged.
        if arguments.util_odb or not arguments.routed:
            util_block = block
            if arguments.util_odb:
                util_database = odb.dbDatabase.create()
                odb.read_db(util_database, arguments.util_odb)
                util_block = util_database.getChip().getBlock()
            check_utilization(util_block)
    else:
        check_channels(block, settings)
        check_keepout(block, settings)
        check_band(block)
        check_orientations(block)
    check_pins(block, arguments.level)
    check_layers(block, arguments.level, settings, arguments.routed)
    check_scan(block, arguments.level, synchronizers)

    sys.exit(0 if all(results) else 1)


main()
