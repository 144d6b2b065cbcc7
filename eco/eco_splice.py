# Snowbrush-BRX ECO splice

import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco_splice: FAIL, {message}", flush=True)
    sys.exit(1)


eco_dir = os.environ.get("ECO_DIR", "")
if eco_dir == "":
    fail("set ECO_DIR")
for name in ("eco_global.odb", "eco_held.odb", "reports/eco_routed_nets.txt"):
    if not os.path.isfile(os.path.join(eco_dir, name)):
        fail(f"{eco_dir}/{name} is missing")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/settings.tcl")
tcl(f"set_thread_count {tcl('set thread_count')}")

# Read the ECO database and the held route's scratch copy
# Each rerouted net gets the wire of the scratch copy, code by code. Every
# other net keeps the wire of the start database.
design.readDb(os.path.join(eco_dir, "eco_global.odb"))
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
tech_vias = {via.getName(): via for via in block.getTech().getVias()}

held_db = odb.dbDatabase.create()
odb.read_db(held_db, os.path.join(eco_dir, "eco_held.odb"))
held_block = held_db.getChip().getBlock()

with open(os.path.join(eco_dir, "reports/eco_routed_nets.txt")) as handle:
    routed = [line.strip() for line in handle if line.strip()]

D = odb.dbWireDecoder


def block_via(via):
    target = block.findVia(via.getName())
    if target is None:
        fail(f"via {via.getName()} of the held route is not in the ECO database")
    return target


def copy_wire(source, target_net):
    decoder = D()
    decoder.begin(source)
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    codes = 0
    while True:
        code = decoder.next()
        if code == D.END_DECODE:
            break
        codes += 1
        if code in (D.PATH, D.JUNCTION):
            rule = None
            if decoder.peek() == D.RULE:
                fail(f"{target_net.getName()} has a non-default rule, which the splice does not copy")
            if code == D.PATH:
                encoder.newPath(layers[decoder.getLayer().getName()], decoder.getWireType())
            else:
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif code == D.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif code == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()[:3]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext, 0)
        elif code == D.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech_vias[decoder.getTechVia().getName()])
        elif code == D.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif code == D.RECT:
            index = decoder.getJunctionId()
            encoder.addRect(*(source.getData(index + k) for k in range(4)))
        elif code == D.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif code == D.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"{target_net.getName()} has wire code {code}, which the splice does not copy")
    encoder.end()
    return codes


# Compare a copy with its source, code by code
# Layers and technology vias have the same numbers in both databases, since
# both read the same LEFs in the same order. Pins and block vias are
# compared by name.

def same_codes(source, copy, name):
    if source.length() != copy.length():
        fail(f"the copy of {name} has {copy.length()} codes, the held route's wire {source.length()}")
    decoder = D()
    decoder.begin(source)
    kinds = {}
    while True:
        code = decoder.next()
        if code == D.END_DECODE:
            break
        kinds[decoder.getJunctionId()] = code
    for index in range(source.length()):
        if source.getOpcode(index) != copy.getOpcode(index):
            fail(f"the copy of {name} differs from the held route's wire at code {index}")
        kind = kinds.get(index)
        if kind in (D.ITERM, D.BTERM, D.VIA):
            continue
        if source.getData(index) != copy.getData(index):
            fail(f"the copy of {name} differs from the held route's wire in the data of code {index}")


copied = 0
for name in routed:
    net = block.findNet(name)
    source_net = held_block.findNet(name)
    if net is None or source_net is None:
        fail(f"net {name} is missing from one of the databases")
    source = source_net.getWire()
    if source is None:
        fail(f"the held route left {name} without a wire")
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    copy_wire(source, net)
    same_codes(source, net.getWire(), name)
    copied += 1
print(f"eco_splice: copied the wires of {copied} nets", flush=True)

# Write the box of the rerouted nets' guides, 1 um wider, for eco_check.py
# The box follows the guides rather than the new wires, so that it stays the
# same from round to round while the rerouted nets do, and the check of the
# start database is not repeated. Every rerouted wire must lie inside it.
margin = block.getDbUnitsPerMicron()
box = None
for name in routed:
    for guide in block.findNet(name).getGuides():
        rect = guide.getBox()
        edges = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        box = edges if box is None else (min(box[0], edges[0]), min(box[1], edges[1]), max(box[2], edges[2]), max(box[3], edges[3]))
if box is None:
    fail("the rerouted nets have no guides in eco_global.odb")
box = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
for name in routed:
    decoder = D()
    decoder.begin(block.findNet(name).getWire())
    while True:
        code = decoder.next()
        if code == D.END_DECODE:
            break
        if code in (D.POINT, D.POINT_EXT):
            x, y = (decoder.getPoint() if code == D.POINT else decoder.getPoint_ext())[:2]
            if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                fail(f"a wire point of {name} at {x} {y} lies outside the box of the guides {box}")
with open(os.path.join(eco_dir, "reports/eco_box.txt"), "w") as handle:
    handle.write(" ".join(str(value) for value in box) + "\n")

# Check the antennas on the spliced wires
# The kit's technology LEF carries no antenna rules. A violation here would
# need another route, so the stage stops on one.
tcl(f"set_routing_layers -signal {'-'.join(tcl('set signal_layers').split())} -clock {'-'.join(tcl('set clock_layers').split())}")
antenna_nets = int(tcl(f"check_antennas -report_file {eco_dir}/reports/eco_antenna.rpt"))
if antenna_nets > 0:
    fail(f"{antenna_nets} nets break the antenna rules, see {eco_dir}/reports/eco_antenna.rpt")
design.writeDb(os.path.join(eco_dir, "7_eco.odb"))
print("eco_splice: wrote 7_eco.odb", flush=True)
