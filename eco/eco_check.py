# Snowbrush-BRX ECO route check

import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco_check: FAIL, {message}", flush=True)
    sys.exit(1)


# Take the database to check
# ECO_CHECK=base checks the start database, ECO_CHECK=eco the spliced
# 7_eco.odb, both over the box of every rerouted wire.
eco_dir = os.environ.get("ECO_DIR", "")
check = os.environ.get("ECO_CHECK", "")
if eco_dir == "" or check not in ("base", "eco"):
    fail("set ECO_DIR, and ECO_CHECK to base or eco")
if check == "base":
    database = os.environ.get("ECO_START", "")
    if database == "":
        fail("set ECO_START for the base check")
else:
    database = os.path.join(eco_dir, "7_eco.odb")
reports = os.path.join(eco_dir, "reports")
for path in (database, os.path.join(reports, "eco_box.txt"), os.path.join(reports, "eco_routed_nets.txt")):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
with open(os.path.join(reports, "eco_box.txt")) as handle:
    box = [int(value) for value in handle.read().split()]
if len(box) != 4:
    fail("reports/eco_box.txt does not hold four coordinates")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/settings.tcl")
tcl(f"set_thread_count {tcl('set thread_count')}")
design.readDb(database)
block = design.getBlock()
# The checker needs no guides, and the final database keeps the base's.
for net in block.getNets():
    net.clearGuides()
# The ECO database has no fill yet (eco_copy.tcl removes it and the
# finishing stage fills the rows again), so the base is checked without its
# fill too.
if check == "base":
    fillers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER")]
    for inst in fillers:
        odb.dbInst.destroy(inst)
    print(f"eco_check: removed {len(fillers)} fillers from the base", flush=True)
tcl(f"set_routing_layers -signal {'-'.join(tcl('set signal_layers').split())} -clock {'-'.join(tcl('set clock_layers').split())}")

# Check the box in tiles
# The checker's memory grows with the box: 41 GB for the 179 by 156 um box of
# r16's first round, 10.9 GB in tiles of 50 um and 2.2 GB for boxes of 2 um
# (r17). Tiles of at most tile_um on a side keep it low enough to run beside
# the base's detailed routing (35 to 38 GB). The base and the ECO database
# are checked in the same tiles.
tile_um = 25
tile = tile_um * block.getDbUnitsPerMicron()
report = os.path.join(reports, f"eco_drc_{check}.rpt")
if os.path.exists(report):
    os.remove(report)
start = time.time()
parts = []
y0 = box[1]
while y0 < box[3]:
    y1 = min(y0 + tile, box[3])
    x0 = box[0]
    while x0 < box[2]:
        x1 = min(x0 + tile, box[2])
        part = f"{report}.{len(parts)}"
        if os.path.exists(part):
            os.remove(part)
        tcl(f"drt::check_drc -box {{{x0} {y0} {x1} {y1}}} -output_file {part}")
        if not os.path.isfile(part):
            fail(f"the checker wrote no report for the tile at {x0} {y0}")
        parts.append(part)
        x0 = x1
    y0 = y1
with open(report, "w") as handle:
    for part in parts:
        with open(part) as piece:
            handle.write(piece.read())
        os.remove(part)
print(f"eco_check: checked the {check} database in {len(parts)} tiles of at most {tile_um} um in {time.time() - start:.0f} s", flush=True)

MARKER = re.compile(r"violation type: ([^\n]+)\n\tsrcs: ([^\n]*)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_markers(path):
    with open(path) as handle:
        text = handle.read()
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        fail(f"{path} has {text.count('violation type:')} markers, of which {len(markers)} could be read")
    return markers


markers = read_markers(report)
print(f"eco_check: {len(markers)} markers in the {check} database", flush=True)
if check == "base":
    sys.exit(0)

# Compare with the start database
# The checker also reports markers in the base layout, which the sign-off
# deck passes, so only a marker that the base does not have can fail.
base_report = os.path.join(reports, "eco_drc_base.rpt")
if not os.path.isfile(base_report):
    fail(f"{base_report} is missing; run the base check first")
base = {(kind, layer, x0, y0, x1, y1) for kind, _, x0, y0, x1, y1, layer in read_markers(base_report)}
with open(os.path.join(reports, "eco_routed_nets.txt")) as handle:
    routed = {line.strip() for line in handle if line.strip()}

candidates = [m for m in markers if (m[0], m[6], m[2], m[3], m[4], m[5]) not in base]

# Check each new marker again in a box centred on it
# The checker's markers depend on where its box lies: in r17, every marker on
# a single net that the tiles found, and a few others, were gone when the
# checker ran on a box of 4 um centred on them, while the corner spacing
# markers between a rerouted and a held wire, which the sign-off deck finds
# (M3.S.6), stayed. A marker counts only if the centred box finds it again,
# with the same type, layer and box; the others are listed as not confirmed.
confirm_um = 2
half = confirm_um * block.getDbUnitsPerMicron()
new = []
unconfirmed = []
start = time.time()
for marker in candidates:
    cx = round((float(marker[2]) + float(marker[4])) / 2 * block.getDbUnitsPerMicron())
    cy = round((float(marker[3]) + float(marker[5])) / 2 * block.getDbUnitsPerMicron())
    part = f"{report}.confirm"
    if os.path.exists(part):
        os.remove(part)
    tcl(f"drt::check_drc -box {{{cx - half} {cy - half} {cx + half} {cy + half}}} -output_file {part}")
    if not os.path.isfile(part):
        fail(f"the checker wrote no report for the box centred on the marker at {marker[2]} {marker[3]}")
    again = {(kind, layer, x0, y0, x1, y1) for kind, _, x0, y0, x1, y1, layer in read_markers(part)}
    os.remove(part)
    if (marker[0], marker[6], marker[2], marker[3], marker[4], marker[5]) in again:
        new.append(marker)
    else:
        unconfirmed.append(marker)
with open(os.path.join(reports, "eco_drc_unconfirmed.rpt"), "w") as handle:
    for kind, sources, x0, y0, x1, y1, layer in unconfirmed:
        handle.write(f"{kind} on {layer} at ({x0}, {y0}) - ({x1}, {y1}): {sources}\n")
print(f"eco_check: {len(candidates)} markers that the base does not have, {len(new)} found again in a box of {2 * confirm_um} um centred on them in {time.time() - start:.0f} s (reports/eco_drc_unconfirmed.rpt lists the other {len(unconfirmed)})", flush=True)


def read_names(name):
    path = os.path.join(reports, name)
    if not os.path.isfile(path):
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def write_names(name, names):
    with open(os.path.join(reports, name), "w") as handle:
        handle.write("".join(n + "\n" for n in sorted(names)))


# A held net of a new marker is shown to the router in the next round, as a
# fixed route that its checker judges. A net that was shown in this round
# and is still in a new marker is rerouted in the next round, unless it is a
# clock net or has a non-default rule: those stay shown, and the next round
# reroutes the marker's other net, among many. The nets named by earlier
# rounds stay named.
shown = read_names("eco_shown_nets.txt")
special = read_names("eco_special_nets.txt")
extra = read_names("eco_extra_nets.txt")
shown_before = set(shown)
added_shown = set()
added_extra = set()
with open(os.path.join(reports, "eco_drc_new.rpt"), "w") as handle:
    for kind, sources, x0, y0, x1, y1, layer in new:
        handle.write(f"{kind} on {layer} at ({x0}, {y0}) - ({x1}, {y1}): {sources}\n")
        for source in sources.split():
            if not source.startswith("net:") or source[4:] in routed:
                continue
            name = source[4:]
            net = block.findNet(name)
            if net is None:
                fail(f"the checker names net {name}, which the database lacks")
            if name in shown_before and name not in special:
                if net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None:
                    print(f"eco_check: {name} stays shown, a clock net or a net with a non-default rule")
                    continue
                added_extra.add(name)
            elif name not in shown:
                added_shown.add(name)
# The router's fix of a marker moves its rerouted wire a little, often onto
# another held wire that it cannot judge, so the held nets with a shape
# within show_margin_um of a confirmed marker are shown as well. A net with
# more than show_pin_limit pins is shown only if a marker names it, since a
# large shown net makes every routing window that it crosses heavier.
show_margin_um = 0.5
show_pin_limit = 32
bucket = 2 * block.getDbUnitsPerMicron()
margin = round(show_margin_um * block.getDbUnitsPerMicron())
buckets = {}
for _, _, x0, y0, x1, y1, _ in new:
    box = (round(float(x0) * 1000) - margin, round(float(y0) * 1000) - margin,
           round(float(x1) * 1000) + margin, round(float(y1) * 1000) + margin)
    for bx in range(box[0] // bucket, box[2] // bucket + 1):
        for by in range(box[1] // bucket, box[3] // bucket + 1):
            buckets.setdefault((bx, by), []).append(box)
near = set()
if buckets:
    if block.getDbUnitsPerMicron() != 1000:
        fail("the marker boxes are read at 1000 database units per micron")
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    for net in block.getNets():
        name = net.getName()
        if name in routed or name in shown or name in added_shown or name in special or net.isSpecial() \
                or net.getWire() is None or len(net.getITerms()) > show_pin_limit:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        hit = False
        while not hit and paths.getNextPath(path):
            while not hit and paths.getNextShape(item):
                shape = item.shape
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                for bx in range(x0 // bucket, x1 // bucket + 1):
                    for by in range(y0 // bucket, y1 // bucket + 1):
                        for box in buckets.get((bx, by), ()):
                            if x0 <= box[2] and x1 >= box[0] and y0 <= box[3] and y1 >= box[1]:
                                hit = True
        if hit:
            near.add(name)
added_near = near - added_extra
shown = (shown | added_shown | added_near) - added_extra
extra |= added_extra
write_names("eco_shown_nets.txt", shown)
write_names("eco_extra_nets.txt", extra)
if new:
    fail(f"{len(new)} markers that the base does not have, found again, with {len(added_shown)} more held nets to show from the markers, {len(added_near)} within {show_margin_um} um of them, and {len(added_extra)} shown nets to reroute (reports/eco_drc_new.rpt)")
print(f"eco_check: PASS, no marker beyond the base's {len(base)} in the box", flush=True)
