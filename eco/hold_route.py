# ============================================================================
# hold_route.py
# Scratch routing session of an ECO
# ============================================================================

# Reads the patched placement from its DEF (the sign-off command's notes on
# ECOs report a crash when such a session starts from the .odb), holds every
# net but the ones to route as special wiring, each released wire and via
# turned into a fixed special shape, and routes only the nets to route
# around them. The router thereby reads no released wire as its own to rip
# up. The wires are written to a DEF, from which eco/def_wires.py makes the
# splice script.
#
# The nets to route are the changed nets, and released nets that block
# them: a held wire on li1 or met1 over a new cell covers the cell's pin
# access, so such nets are rerouted from the start, and a round that ends
# with a violation between a routed and a held net reroutes that held net
# too, in a new round from the first pass. Each round is a session of its
# own (a net released within a session gets guides that the router finds
# unconnected, DRT-0218), so this script exits with status 3 to ask for
# another round, and the caller starts it again. A round runs 20 passes
# while held nets may still be released; one whose violations are all
# among routed nets is repeated once with the flow's 64 passes. Violations
# after that stop the stage.
#
# Rerouted released nets can break the antenna rule where their old wires
# did not (run r22: a clock leaf net on met3 and a long met2 net). Once the
# nets route clean, the flow's antenna repair (the settings of
# flow/antennas.tcl) adds diodes, only in sites that no cell takes, and the
# router connects them; the fillers are taken out of this session first,
# since every site that they take is free in the patched database too.
# The diodes are listed for eco/splice_eco.tcl, which places them there.
#
# Environment: ECO_WORK (the stage's folder: lefs.txt, route_settings.txt,
# placed.def, changed_nets.txt and new_cells.txt in; released_nets.txt and
# passes.txt between rounds; routed.def, routed_nets.txt, diodes.txt,
# hold_drc.rpt and hold_antennas.rpt out) and ECO_THREADS.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

work = os.environ["ECO_WORK"]
threads = int(os.environ["ECO_THREADS"])
AGAIN = 3


def read_list(name, missing_ok=False):
    path = os.path.join(work, name)
    if missing_ok and not os.path.exists(path):
        return []
    return open(path).read().split()


changed = read_list("changed_nets.txt")
released = read_list("released_nets.txt", missing_ok=True)
passes = int((read_list("passes.txt", missing_ok=True) or ["20"])[0])
settings = {}
for line in open(os.path.join(work, "route_settings.txt")):
    key, _, value = line.strip().partition(" ")
    settings[key] = value
if set(settings) != {"fastroute", "adjustment"} or len(settings["adjustment"].split()) != 4:
    sys.exit("hold_route: route_settings.txt is incomplete")
new_cells = read_list("new_cells.txt")

tech = Tech()
for lef in read_list("lefs.txt"):
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(work, "placed.def"))
block = design.getBlock()

fillers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for inst in fillers:
    odb.dbInst.destroy(inst)
print(f"hold_route: {len(fillers)} fillers taken out of the scratch session", flush=True)


def tcl(command):
    # evalTclString reports a Tcl error only on the log, so catch it here
    print(command, flush=True)
    status = design.evalTclString(f"list [catch {{{command}}} ::hold_message] $::hold_message")
    code, _, message = status.partition(" ")
    if code != "0":
        sys.exit(f"hold_route: {command}: {message}")


# ----------------------------------------------------------------------------
# Shapes of the released wires
# ----------------------------------------------------------------------------

def wire_shapes(wire):
    """(layer names, box, via or None, via origin x, y, layer) of each shape
    of a wire; the iterator's shape object is reused, so nothing of it is kept"""
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = []
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                via_box = via.getBBox()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                shapes.append((layers, box, via, box[0] - via_box.xMin(), box[1] - via_box.yMin(), None))
            else:
                layer = shape.getTechLayer()
                shapes.append(({layer.getName()}, box, None, 0, 0, layer))
    return shapes + wire_patches(wire)


def wire_patches(wire):
    """The wire's RECT patches, in the form of wire_shapes. The path
    iterator leaves them out, and a held net without its patches lets the
    router draw another net over them (run r27: a met1 patch at a flop's D
    pin shorted by the rerouted clk_intake)."""
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            layer = decoder.getLayer()
            box = (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
            patches.append(({layer.getName()}, box, None, 0, 0, layer))
    return patches


cell_boxes = []
for name in new_cells:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"hold_route: no new cell {name}")
    box = inst.getBBox()
    cell_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def over_new_cell(shapes):
    for layers, box, *_ in shapes:
        if not layers & {"li1", "met1"}:
            continue
        for cell in cell_boxes:
            if box[0] < cell[2] and box[2] > cell[0] and box[1] < cell[3] and box[3] > cell[1]:
                return True
    return False


# ----------------------------------------------------------------------------
# Every other net held as special wiring
# ----------------------------------------------------------------------------

start = time.time()
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"hold_route: changed net {name} not in the DEF")
    if net.getWire() is not None:
        sys.exit(f"hold_route: changed net {name} still has a wire")

route = list(changed) + released
routed = set(route)
held = {}
shape_count = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial():
        continue
    wire = net.getWire()
    if name in routed:
        if wire is not None:
            odb.dbWire.destroy(wire)
        continue
    if wire is not None:
        shapes = wire_shapes(wire)
        if over_new_cell(shapes):
            route.append(name)
            routed.add(name)
            odb.dbWire.destroy(wire)
            print(f"hold_route: {name} crosses a new cell on li1 or met1, rerouted", flush=True)
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        for layers, box, via, x, y, layer in shapes:
            if via is not None:
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox.create(swire, layer, *box, "NONE")
            shape_count += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held[name] = net
print(f"hold_route: {len(held)} nets held as special wiring with {shape_count} shapes, "
      f"{len(route)} nets to route ({time.time() - start:.0f} s)", flush=True)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

tcl(f"set_thread_count {threads}")
tcl(f"source {settings['fastroute']}")
for layer, adjustment in zip(["met1", "met2", "met3", "met4"], settings["adjustment"].split()):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")

drc = os.path.join(work, "hold_drc.rpt")
if os.path.exists(drc):
    os.remove(drc)
print(f"hold_route: {len(route)} nets to route ({len(released)} released by earlier rounds), "
      f"{passes} passes", flush=True)
# The held wiring counts as blockage, so the grid reads as full where the
# released routing is dense; the guides are only the router's starting
# corridors here
tcl("global_route -allow_congestion -verbose")
tcl(f"detailed_route -droute_end_iter {passes} -verbose 1 -output_drc {drc}")

blocking = []
violations = 0
if os.path.exists(drc):
    for line in open(drc):
        if line.startswith("violation type"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            for name in re.findall(r"net:(\S+)", line):
                if name in held and name not in blocking:
                    blocking.append(name)
print(f"hold_route: {violations} violations, {len(blocking)} held nets among them", flush=True)

if violations:
    if not blocking and passes == 64:
        sys.exit("hold_route: the nets to route did not route clean")
    with open(os.path.join(work, "released_nets.txt"), "w") as out:
        out.write("".join(name + "\n" for name in released + blocking))
    with open(os.path.join(work, "passes.txt"), "w") as out:
        out.write("20\n" if blocking else "64\n")
    for name in blocking:
        print(f"hold_route: {name} blocks a routed net, rerouted in the next round", flush=True)
    sys.exit(AGAIN)

# ----------------------------------------------------------------------------
# Antennas of the routed nets
# ----------------------------------------------------------------------------

antenna_report = os.path.join(work, "hold_antennas.rpt")


def antenna_nets():
    count = int(design.evalTclString(f"check_antennas -report_file {antenna_report}"))
    print(f"hold_route: {count} nets break the antenna rule", flush=True)
    return count


diodes = []
if antenna_nets():
    def place(inst):
        x, y = inst.getLocation()
        return (x, y, str(inst.getOrient()))

    places = {inst.getName(): place(inst) for inst in block.getInsts()}
    tcl("repair_antennas -iterations 5 -ratio_margin 30")
    for inst in block.getInsts():
        name = inst.getName()
        if name not in places:
            diodes.append(inst)
        elif places[name] != place(inst):
            sys.exit(f"hold_route: antenna repair moved {name}")
    print(f"hold_route: {len(diodes)} diodes added", flush=True)
    if os.path.exists(drc):
        os.remove(drc)
    tcl(f"detailed_route -droute_end_iter 64 -verbose 1 -output_drc {drc}")
    if os.path.exists(drc) and any(line.startswith("violation type") for line in open(drc)):
        sys.exit("hold_route: the route with the diodes has violations")
    if antenna_nets():
        sys.exit("hold_route: antenna violations remain after the repair")
with open(os.path.join(work, "diodes.txt"), "w") as out:
    for inst in diodes:
        terms = [term for term in inst.getITerms() if term.getNet() is not None and term.getSigType() == "SIGNAL"]
        if len(terms) != 1:
            sys.exit(f"hold_route: diode {inst.getName()} has {len(terms)} signal connections")
        x, y = inst.getLocation()
        out.write(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} "
                  f"{inst.getOrient()} {terms[0].getMTerm().getName()} {terms[0].getNet().getName()}\n")
        if terms[0].getNet().getName() not in routed:
            sys.exit(f"hold_route: diode {inst.getName()} on a net that was not routed here")

odb.write_def(block, os.path.join(work, "routed.def"))
with open(os.path.join(work, "routed_nets.txt"), "w") as out:
    out.write("".join(name + "\n" for name in route))
print(f"hold_route: routed.def written, {len(route)} nets routed "
      f"({len(changed)} changed, {len(route) - len(changed)} released nets rerouted)", flush=True)
