# Snowbrush-BRX ECO held route

import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco_hold: FAIL, {message}", flush=True)
    sys.exit(1)


eco_dir = os.environ.get("ECO_DIR", "")
eco_name = os.environ.get("ECO_NAME", "")
if eco_dir == "" or eco_name == "":
    fail("set ECO_DIR and ECO_NAME")
if not re.fullmatch(r"[a-z][a-z0-9]*", eco_name):
    fail(f"ECO_NAME {eco_name} must be lower-case letters and digits")
prefix = eco_name + "_"
for name in ("eco_global.odb", "eco_global.def", "reports/eco_nets.txt"):
    if not os.path.isfile(os.path.join(eco_dir, name)):
        fail(f"{eco_dir}/{name} is missing")

hold_margin_um = 0.1
near_layers = {"M1", "V1", "M2", "V2", "M3"}

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/settings.tcl")
thread_count = int(tcl("set thread_count"))
signal_layers = tcl("set signal_layers").split()
clock_layers = tcl("set clock_layers").split()

# Read the scratch copy from the DEF
# On the routed database the detailed router rips up and reroutes every net
# in a routing window, guides or not, so an ECO route there reroutes the
# whole die in each pass (runs/r15_eco1.rst). The route therefore runs in a
# copy read from the DEF, in which every held net becomes a special net that
# the router keeps as fixed shapes. The copy is never handed on.
start = time.time()
tech.readLef(tcl("set tech_lef"))
for lef in tcl("set cell_lef_files").split() + tcl("set macro_lef_files").split():
    tech.readLef(lef)
design.readDef(os.path.join(eco_dir, "eco_global.def"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"eco_hold: read the DEF in {time.time() - start:.0f} s", flush=True)

# Nets that the ECO changed
with open(os.path.join(eco_dir, "reports/eco_nets.txt")) as handle:
    changed = [line.strip() for line in handle if line.strip()]
reroute = {}
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"changed net {name} is not in the DEF")
    if net.getWire() is not None:
        fail(f"changed net {name} still has its wire")
    reroute[name] = net

# Nets that the router's check asks to reroute
# eco_check.py lists the held nets of markers that the held route could not
# see (corner spacing to a held wire). The next round reroutes them as well.
extra = []
extra_file = os.path.join(eco_dir, "reports/eco_extra_nets.txt")
if os.path.isfile(extra_file):
    with open(extra_file) as handle:
        extra = [line.strip() for line in handle if line.strip()]
for name in extra:
    net = block.findNet(name)
    if net is None:
        fail(f"{name} of {extra_file} is not in the DEF")
    if net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None:
        fail(f"{name} of {extra_file} is a clock net or has a non-default rule, which the held route keeps")
    if name not in reroute and net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    reroute[name] = net
if extra:
    print(f"eco_hold: rerouting {len(extra)} nets that the check named", flush=True)

# Boxes around the new cells
# A signal net with a wire, via or patch on M1 to M3 within hold_margin_um of
# a new cell is rerouted too, since such a shape can block a new pin's access
# or stand too close to it.
areas = []
margin = round(hold_margin_um * dbu)
for inst in block.getInsts():
    if inst.getName().startswith(prefix):
        box = inst.getBBox()
        areas.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
if len(areas) == 0:
    fail(f"the DEF has no new cell named {prefix}*")
print(f"eco_hold: {len(areas)} new cells", flush=True)


union = (min(a[0] for a in areas), min(a[1] for a in areas), max(a[2] for a in areas), max(a[3] for a in areas))


def overlaps(x0, y0, x1, y1):
    if x0 > union[2] or x1 < union[0] or y0 > union[3] or y1 < union[1]:
        return False
    for (a0, b0, a1, b1) in areas:
        if x0 <= a1 and x1 >= a0 and y0 <= b1 and y1 >= b0:
            return True
    return False


# Collect the shapes of a wire
# The path iterator gives segments (with their extensions) and vias; the
# patches (RECT) are read from the wire's codes, relative to the point before
# them.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = shape.getViaXY()
                shapes.append(("via", via, x, y, box))
            else:
                shapes.append(("rect", shape.getTechLayer()) + box)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            x, y = point[0], point[1]
        elif code == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            dx0, dy0, dx1, dy1 = (wire.getData(index + k) for k in range(4))
            if x is None:
                fail(f"a patch of {wire.getNet().getName()} has no point before it")
            shapes.append(("rect", decoder.getLayer(), x + dx0, y + dy0, x + dx1, y + dy1))
        elif code in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            fail(f"{wire.getNet().getName()} has a short or virtual wire, which the hold cannot copy")
    return shapes


def near_new_cell(shapes):
    for shape in shapes:
        if shape[0] == "via":
            via, box = shape[1], shape[4]
            names = {layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer())}
            if names & near_layers and overlaps(*box):
                return True
        elif shape[1].getName() in near_layers and overlaps(*shape[2:6]):
            return True
    return False


# Choose the neighbours
start = time.time()
neighbours = []
clock_near = []
kept = {}
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if name in reroute or net.isSpecial() or wire is None:
        continue
    shapes = wire_shapes(wire)
    near = near_new_cell(shapes)
    if near and net.getSigType() == "SIGNAL" and net.getNonDefaultRule() is None:
        odb.dbWire.destroy(wire)
        reroute[name] = net
        neighbours.append(name)
        continue
    if near:
        clock_near.append(name)
    kept[name] = shapes
print(f"eco_hold: rerouting {len(changed)} changed nets, {len(neighbours)} neighbours within {hold_margin_um} um and {len(extra)} named by the check", flush=True)
for name in clock_near:
    print(f"eco_hold: {name} passes a new cell but is not rerouted (clock or non-default rule)")

# Take the rerouted nets' guides from the ECO database
source_db = odb.dbDatabase.create()
odb.read_db(source_db, os.path.join(eco_dir, "eco_global.odb"))
source_block = source_db.getChip().getBlock()
guides = 0
for name, net in reroute.items():
    source = source_block.findNet(name)
    if source is None or len(source.getGuides()) == 0:
        fail(f"{name} has no guides in eco_global.odb")
    for guide in source.getGuides():
        layer = tech.getTech().findLayer(guide.getLayer().getName())
        via_layer = guide.getViaLayer()
        if via_layer is not None:
            via_layer = tech.getTech().findLayer(via_layer.getName())
        copy = odb.dbGuide.create(net, layer, via_layer, guide.getBox(), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        guides += 1
odb.dbDatabase.destroy(source_db)
print(f"eco_hold: copied {guides} guides", flush=True)

# Nets that an earlier round's check named, shown to the router as fixed
# routes, and shown nets that it found a pin without access point on
def read_names(name):
    path = os.path.join(eco_dir, "reports", name)
    if not os.path.isfile(path):
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


special_file = os.path.join(eco_dir, "reports/eco_special_nets.txt")
special_names = read_names("eco_special_nets.txt")
shown_names = read_names("eco_shown_nets.txt") - special_names
for name in shown_names:
    if block.findNet(name) is None:
        fail(f"shown net {name} is not in the DEF")
# The rounds never list a rerouted net as shown, but hints made on another
# base can, when this base puts the net near a new cell. It is then
# rerouted, and not shown.
rerouted_shown = sorted(shown_names & set(reroute))
if rerouted_shown:
    print(f"eco_hold: {len(rerouted_shown)} listed shown nets are rerouted in this round, not shown: {' '.join(rerouted_shown)}", flush=True)
    shown_names -= set(rerouted_shown)


D = odb.dbWireDecoder


# Show a net to the router as a fixed route
# The router's checker does not judge corner spacing (LEF58_CORNERSPACING)
# between a route and a special net's shapes (runs/r17_eco1_shown.rst), so a
# shown net keeps its wire as a routed net, encoded again with the wire type
# FIXED. The router judges it as a route and leaves it in place.
def encode_fixed(net):
    """Encode the net's wire again with every path typed FIXED, code by code."""
    source = net.getWire()
    codes = []
    decoder = D()
    decoder.begin(source)
    while True:
        code = decoder.next()
        if code == D.END_DECODE:
            break
        if code in (D.PATH, D.JUNCTION):
            start_at = decoder.getLayer() if code == D.PATH else decoder.getJunctionValue()
            rule = None
            if decoder.peek() == D.RULE:
                decoder.next()
                rule = decoder.getRule()
            codes.append(("path" if code == D.PATH else "junction", start_at, rule))
        elif code == D.POINT:
            codes.append(("point", decoder.getJunctionId()) + tuple(decoder.getPoint()[:2]))
        elif code == D.POINT_EXT:
            codes.append(("point_ext", decoder.getJunctionId()) + tuple(decoder.getPoint_ext()[:3]))
        elif code == D.TECH_VIA:
            codes.append(("tech_via", decoder.getJunctionId(), decoder.getTechVia()))
        elif code == D.VIA:
            codes.append(("via", decoder.getJunctionId(), decoder.getVia()))
        elif code == D.RECT:
            index = decoder.getJunctionId()
            codes.append(("rect",) + tuple(source.getData(index + k) for k in range(4)))
        elif code == D.ITERM:
            codes.append(("iterm", decoder.getITerm()))
        elif code == D.BTERM:
            codes.append(("bterm", decoder.getBTerm()))
        else:
            fail(f"{net.getName()} has wire code {code}, which the hold cannot encode again")
    length = source.length()
    odb.dbWire.destroy(source)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for item in codes:
        kind = item[0]
        if kind in ("path", "junction"):
            start_at = item[1] if kind == "path" else junctions[item[1]]
            if item[2] is None:
                encoder.newPath(start_at, "FIXED")
            else:
                encoder.newPath(start_at, "FIXED", item[2])
        elif kind == "point":
            junctions[item[1]] = encoder.addPoint(item[2], item[3])
        elif kind == "point_ext":
            junctions[item[1]] = encoder.addPoint(item[2], item[3], item[4], 0)
        elif kind == "tech_via":
            junctions[item[1]] = encoder.addTechVia(item[2])
        elif kind == "via":
            junctions[item[1]] = encoder.addVia(item[2])
        elif kind == "rect":
            encoder.addRect(*item[1:5])
        elif kind == "iterm":
            encoder.addITerm(item[1])
        else:
            encoder.addBTerm(item[1])
    encoder.end()
    if wire.length() != length:
        fail(f"{net.getName()} has {wire.length()} codes typed FIXED, {length} before")
    return wire


def shape_keys(shapes):
    keys = []
    for shape in shapes:
        if shape[0] == "via":
            keys.append(("via", shape[1].getName()) + tuple(shape[2:4]) + tuple(shape[4]))
        else:
            keys.append(("rect", shape[1].getName()) + tuple(shape[2:6]))
    return sorted(keys)


def wire_codes(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


# Hold every other net
fixed_codes = {}
start = time.time()
held = 0
held_shapes = 0
fixed = []
for name, shapes in kept.items():
    net = block.findNet(name)
    wire = net.getWire()
    if name in shown_names:
        wire = encode_fixed(net)
        if shape_keys(wire_shapes(wire)) != shape_keys(shapes):
            fail(f"{name} has other shapes once typed FIXED")
        fixed.append(name)
        fixed_codes[name] = wire_codes(wire)
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox.create(swire, shape[1], shape[2], shape[3], "NONE")
        else:
            odb.dbSBox.create(swire, shape[1], shape[2], shape[3], shape[4], shape[5], "NONE")
    held_shapes += len(shapes)
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
kept = None
if len(fixed) != len(shown_names):
    fail(f"{len(shown_names) - len(fixed)} shown nets have no wire")
print(f"eco_hold: showed {len(fixed)} nets as fixed routes and held {held} nets with {held_shapes} shapes in {time.time() - start:.0f} s", flush=True)

with open(os.path.join(eco_dir, "reports/eco_routed_nets.txt"), "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(reroute)))

# Route in detail
tcl(f"set_thread_count {thread_count}")
tcl(f"set_routing_layers -signal {'-'.join(signal_layers)} -clock {'-'.join(clock_layers)}")
# A marker that the router cannot clear stands, in r16, beside a held wire
# from the fourth pass on, so the route stops after end_iter passes and the
# held signal nets of its markers are rerouted in the next round.
end_iter = 24
report = os.path.join(eco_dir, "reports/eco_route_drc.rpt")
for old in os.listdir(os.path.join(eco_dir, "reports")):
    if old.startswith("eco_route_drc.rpt"):
        os.remove(os.path.join(eco_dir, "reports", old))
result = tcl(f"if {{[catch {{detailed_route -output_drc {report} -drc_report_iter_step 1 -droute_end_iter {end_iter} -verbose 1}} message]}} {{ set message }} else {{ set message routed }}")
if result != "routed":
    # A pin without access point (DRT-1231) on a shown net: hold that net as
    # special in the next round, as the router cannot use its fixed route.
    access = re.search(r"Pin (\S+) does not have access point", result)
    if access is None:
        fail(f"detailed routing stopped: {result}")
    # The router writes the instance's name as the database holds it, with
    # the DEF's escapes (g_port\[1\]...); an unescaped name is taken too.
    pin = access.group(1)
    inst_name, _, term_name = pin.rpartition("/")
    inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
    iterm = inst.findITerm(term_name) if inst is not None else None
    if iterm is None or iterm.getNet() is None:
        fail(f"detailed routing stopped on pin {pin}, which the DEF does not connect: {result}")
    name = iterm.getNet().getName()
    if name not in shown_names:
        fail(f"detailed routing stopped on pin {pin} of {name}, which is not a shown net")
    with open(special_file, "w") as handle:
        handle.write("".join(n + "\n" for n in sorted(special_names | {name})))
    fail(f"detailed routing stopped on pin {pin} without access point, with 1 more nets held as special ({name})")
markers = int(tcl("drt::detailed_route_num_drvs"))
# The router must leave the fixed routes as they were.
for name, codes in fixed_codes.items():
    wire = block.findNet(name).getWire()
    if wire is None or wire_codes(wire) != codes:
        fail(f"detailed routing changed the fixed route of {name}")
print(f"eco_hold: the {len(fixed_codes)} fixed routes are unchanged", flush=True)
design.writeDb(os.path.join(eco_dir, "eco_held.odb"))
if markers > 0:
    if not os.path.isfile(report):
        fail(f"detailed routing left {markers} violations and wrote no report {report}")
    with open(report) as handle:
        text = handle.read()
    blocking = set()
    for line in text.splitlines():
        if line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:") and source[4:] not in reroute:
                    net = block.findNet(source[4:])
                    if net is not None and net.getSigType() == "SIGNAL" and net.getNonDefaultRule() is None:
                        blocking.add(source[4:])
    merged = set(extra) | blocking
    with open(extra_file, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(merged)))
    # A shown net that the next round reroutes is no longer shown.
    with open(os.path.join(eco_dir, "reports/eco_shown_nets.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(read_names("eco_shown_nets.txt") - blocking)))
    fail(f"detailed routing left {markers} violations, with {len(merged) - len(extra)} more held nets to reroute (see {report})")
print("eco_hold: routed clean", flush=True)
