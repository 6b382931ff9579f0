import os
import re
import sys

import odb
from openroad import Design, Tech

# Routes the nets that have no wires, with every other net held. For the global route each net with
# wires is special, with a copy of its shapes as special wires, so that the global router counts them as
# used tracks and routes only the rest. The detailed router crashed writing access points with the
# copies in place, so the held nets enter it as ordinary nets with their wires and no guides, which it
# leaves as they are. Each round checks that no held net's shapes changed.
#
# With ECO_REROUTE = all, the first round routes every signal net again from a global route with the
# partition's own layer adjustments (ECO_GLOBAL_ROUTE_TCL), and only the clock nets are held. That is
# the route of the release: routing the changed nets alone around the frozen wires did not converge.
#
# A round ends with the violations that the router left. Their nets, held ones and clock nets
# included, lose their wires and are routed in the next round: a violation between a held clock wire
# and its own cell or a supply rail cannot be mended while the wire is held. Once a round is clean, the nets of
# gate pins that break the antenna rules get a diode beside the pin and are routed again.
ROUNDS = 6
ANTENNA_ROUNDS = 3

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_ROUTE_IN"])
block = design.getBlock()
threads = os.environ["ECO_THREADS"]
first_iterations = int(os.environ["ECO_ROUTE_ITERATIONS"])
work = os.environ["ECO_ROUTE_WORK"]
design.evalTclString(f"set_thread_count {threads}")
reroute = os.environ.get("ECO_REROUTE", "changed")
if reroute not in ("changed", "all"):
    sys.exit(f"held_route: ECO_REROUTE is {reroute}, not changed or all")
design.evalTclString("set_routing_layers -signal met1-met4 -clock met3-met4")


def adjust_layers(first):
    """Held wires are real, so held rounds leave every track to the router. A route of every signal
    net takes the adjustments of the partition's own global route."""
    for layer in ("met1", "met2", "met3", "met4"):
        design.evalTclString(f"set_global_routing_layer_adjustment {layer} 0.0")
    if first and reroute == "all":
        with open(os.environ["ECO_GLOBAL_ROUTE_TCL"]) as stream:
            lines = [line for line in stream if line.startswith("set_global_routing_layer_adjustment ")]
        if len(lines) != 4:
            sys.exit(f"held_route: {len(lines)} layer adjustments in ECO_GLOBAL_ROUTE_TCL, not 4")
        for line in lines:
            design.evalTclString(line)


if reroute == "all":
    released = 0
    for net in block.getNets():
        if net.getSigType() == "SIGNAL" and not net.isSpecial() and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
            released += 1
    print(f"held_route: every signal net routed again, {released} of them with frozen wires", flush=True)


# CLOCK WIRES OVER NEW CELLS
# The frozen route ran clock wires on met1 across sites that were empty then. A new cell on such a
# site has its pins under a held wire that the detailed router may not move, and make-signoff-9's
# route stayed level at about 175 met1 shorts and spacing violations after 21 passes. Each clock net
# with a met1 shape over a new cell (one not in the frozen database's cell list) is routed again with
# the signal nets; every other clock net keeps its frozen wires. A clock wire cannot overlap the supply
# rails, so a shape inside the cell's outline lies between them, over its pins.
def met1_shapes(net):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "met1":
                        x, y = part.point.x(), part.point.y()
                        shapes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            elif shape.getTechLayer().getName() == "met1":
                shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


frozen_path = os.path.join(work, "frozen_status.txt")
if not os.path.exists(frozen_path):
    sys.exit(f"held_route: {frozen_path} is missing, so the new cells are unknown")
frozen_cells = set()
with open(frozen_path) as stream:
    for line in stream:
        # A Tcl list of name and status: a name with brackets or a dollar sign comes in braces.
        name, _ = line.rstrip("\n").rsplit(" ", 1)
        if name.startswith("{") and name.endswith("}"):
            name = name[1:-1]
        frozen_cells.add(name)
missing = [name for name in frozen_cells if block.findInst(name) is None]
if len(missing) > len(frozen_cells) // 100:
    sys.exit(f"held_route: {len(missing)} cells of {frozen_path} are not in the database, {missing[:3]}")
new_boxes = []
for inst in block.getInsts():
    if inst.getName() not in frozen_cells:
        box = inst.getBBox()
        new_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not new_boxes:
    sys.exit("held_route: no new cell in the database")
BIN = 20000
bins = {}
for index, (x_min, y_min, x_max, y_max) in enumerate(new_boxes):
    for bx in range(x_min // BIN, x_max // BIN + 1):
        for by in range(y_min // BIN, y_max // BIN + 1):
            bins.setdefault((bx, by), []).append(index)
clock_released = []
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.isSpecial() or net.getWire() is None:
        continue
    crossing = False
    for x_min, y_min, x_max, y_max in met1_shapes(net):
        for bx in range(x_min // BIN, x_max // BIN + 1):
            for by in range(y_min // BIN, y_max // BIN + 1):
                for index in bins.get((bx, by), []):
                    nx_min, ny_min, nx_max, ny_max = new_boxes[index]
                    if x_min < nx_max and x_max > nx_min and y_min < ny_max and y_max > ny_min:
                        crossing = True
    if crossing:
        clock_released.append(net)
for net in clock_released:
    odb.dbWire_destroy(net.getWire())
print(f"held_route: {len(new_boxes)} new cells, {len(clock_released)} clock nets with met1 wires over them "
      f"routed again", flush=True)


def routable(net):
    return net.getSigType() in ("SIGNAL", "CLOCK") and not net.isSpecial()


def hold():
    held = []
    for net in block.getNets():
        if not routable(net) or net.getWire() is None:
            continue
        copy = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        part = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(part):
                shape = part.shape
                point = part.point
                if shape.isVia() and shape.getTechVia() is not None:
                    odb.dbSBox_create(copy, shape.getTechVia(), point.x(), point.y(), "NONE")
                elif shape.isVia():
                    odb.dbSBox_create(copy, shape.getVia(), point.x(), point.y(), "NONE")
                else:
                    odb.dbSBox_create(copy, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
        net.setSpecial()
        net.clearGuides()
        held.append(net)
    return held


def release(held):
    lost = []
    for net in held:
        for copy in list(net.getSWires()):
            odb.dbSWire_destroy(copy)
        net.clearSpecial()
        if net.getWire() is None:
            lost.append(net.getName())
    if lost:
        sys.exit(f"held_route: {len(lost)} held nets lost their wires, {' '.join(lost[:5])}")


def signature(net):
    """The wire's shapes, in order."""
    wire = net.getWire()
    if wire is None:
        return None
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(part):
            shape = part.shape
            shapes.append((shape.isVia(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return tuple(shapes)


def violation_nets(report):
    names = set()
    count = 0
    with open(report) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                count += 1
            match = re.match(r"\s*srcs:\s*(.*)$", line)
            if match:
                for source in match.group(1).split():
                    if source.startswith("net:"):
                        names.add(source[4:])
    return count, names


# ANTENNA DIODES
# A diode goes on the nearest free sites to the reported gate pin's cell, in the same row or the
# ones beside it.
site_width = block.getRows()[0].getSite().getWidth()
diode_master = block.getDb().findMaster("sky130_fd_sc_hd__diode_2")
diode_count = 0


def add_diode(inst, net):
    global diode_count
    box = inst.getBBox()
    width = diode_master.getWidth()
    taken = []
    for other in block.getInsts():
        other_box = other.getBBox()
        if abs(other_box.yMin() - box.yMin()) <= 2 * box.dy() and abs(other_box.xMin() - box.xMin()) < 60000:
            taken.append((other_box.yMin(), other_box.xMin(), other_box.xMax()))
    best = None
    for row in block.getRows():
        row_box = row.getBBox()
        if abs(row_box.yMin() - box.yMin()) > 2 * box.dy():
            continue
        spans = sorted((x_min, x_max) for y, x_min, x_max in taken if y == row_box.yMin())
        for step in range(0, 60):
            for x in (box.xMin() - step * site_width, box.xMax() + step * site_width):
                x = row_box.xMin() + (x - row_box.xMin()) // site_width * site_width
                if x < row_box.xMin() or x + width > row_box.xMax():
                    continue
                if any(x < x_max and x + width > x_min for x_min, x_max in spans):
                    continue
                distance = abs(x - box.xMin()) + abs(row_box.yMin() - box.yMin())
                if best is None or distance < best[0]:
                    best = (distance, x, row_box.yMin(), row.getOrient())
            if best is not None and best[0] <= step * site_width:
                break
    if best is None:
        sys.exit(f"held_route: no site for a diode beside {inst.getName()}")
    diode_count += 1
    diode = odb.dbInst_create(block, diode_master, f"eco_antenna_{diode_count}")
    diode.setOrient(best[3])
    diode.setLocation(best[1], best[2])
    diode.setPlacementStatus("PLACED")
    diode.findITerm("DIODE").connect(net)


def antenna_pins(report):
    pins = []
    net_name = None
    pin = None
    with open(report) as stream:
        for line in stream:
            match = re.match(r"^Net: (\S+)", line)
            if match:
                net_name = match.group(1)
                pin = None
                continue
            match = re.match(r"^\s+Pin:\s+(\S+)", line)
            if match:
                pin = match.group(1)
                continue
            if "VIOLATED" in line and pin is not None and (net_name, pin) not in pins:
                pins.append((net_name, pin))
    return pins


# ROUNDS
rerouted = set()
rounds = 0
antenna_rounds = 0
violations = 0
antenna_count = 0
report = os.path.join(work, "route_drc.rpt")
while True:
    to_route = [net.getName() for net in block.getNets() if routable(net) and net.getWire() is None
                and net.getITermCount() + net.getBTermCount() > 1]
    rerouted.update(to_route)
    adjust_layers(rounds == 0)
    # The flow's own global route starts from the detailed router's pin access, and so does this one.
    # It runs before the held nets become special, since its write-back crashed on them.
    design.evalTclString("pin_access")
    held = hold()
    print(f"held_route: round {rounds}, {len(held)} nets held, {len(to_route)} nets to route", flush=True)
    design.evalTclString(f"global_route -allow_congestion -congestion_iterations 50 -verbose "
                         f"-congestion_report_file {work}/route_congestion_{rounds}.rpt")
    release(held)
    before = {net.getName(): signature(net) for net in held}
    if first_iterations == 0:
        sys.exit(0)
    iterations = first_iterations if rounds == 0 else max(first_iterations // 2, 1)
    design.evalTclString(f"detailed_route -output_drc {report} -drc_report_iter_step 5 "
                         f"-droute_end_iter {iterations} -verbose 1")
    changed = [name for name, old in before.items() if signature(block.findNet(name)) != old]
    if changed:
        sys.exit(f"held_route: the detailed route changed {len(changed)} held nets, {' '.join(changed[:5])}")
    violations, named = violation_nets(report)
    rounds += 1
    print(f"held_route: round {rounds - 1} ends with {violations} violations on {len(named)} nets", flush=True)
    if violations:
        if rounds >= ROUNDS:
            break
        unknown = [name for name in named if block.findNet(name) is None]
        if unknown:
            sys.exit(f"held_route: the violation report names {len(unknown)} nets that are not in the database, "
                     f"{' '.join(sorted(unknown)[:5])}")
        for name in named:
            net = block.findNet(name)
            if routable(net) and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        continue

    antenna_report = os.path.join(work, f"antennas_{antenna_rounds}.log")
    design.evalTclString(f"check_antennas -report_file {antenna_report}")
    pins = antenna_pins(antenna_report)
    antenna_count = len({net for net, _ in pins})
    print(f"held_route: antenna check {antenna_rounds}, {antenna_count} nets", flush=True)
    if not pins or antenna_rounds >= ANTENNA_ROUNDS or rounds >= ROUNDS:
        break
    for net_name, pin in pins:
        inst_name, pin_name = pin.rsplit("/", 1)
        inst = block.findInst(inst_name)
        net = block.findNet(net_name)
        if inst is None or net is None or inst.findITerm(pin_name) is None:
            sys.exit(f"held_route: antenna report names {pin} on {net_name}, which is not in the database")
        add_diode(inst, inst.findITerm(pin_name).getNet())
        if inst.findITerm(pin_name).getNet().getWire() is not None:
            odb.dbWire_destroy(inst.findITerm(pin_name).getNet().getWire())
    antenna_rounds += 1

with open(os.path.join(work, "held_route_summary.txt"), "w") as stream:
    stream.write(f"held_route_rounds {rounds}\n")
    stream.write(f"antenna_rounds {antenna_rounds}\n")
    stream.write(f"antenna_diodes {diode_count}\n")
    stream.write(f"nets_routed {len(rerouted)}\n")
    stream.write(f"clock_nets_routed {len(clock_released)}\n")
    stream.write(f"route_violations {violations}\n")
    stream.write(f"antenna_nets {antenna_count}\n")
odb.write_db(block.getDb(), os.environ["ECO_ROUTE_OUT"])
if violations or antenna_count:
    sys.exit(f"held_route: {violations} violations and {antenna_count} antenna nets are left")
