# -----------------------------------------------------------------------------
# route_changed.py : metal-only edits routed with other wiring held
# -----------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

source, target, report_path = sys.argv[1:4]
edit_paths = sys.argv[4:]
threads = int(os.environ.get("ECO_THREADS", "4"))
attempt = int(os.environ.get("ECO_ATTEMPT", "1"))

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def signal_nets():
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]


# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

# Each line is 'connect INSTANCE PIN NET', 'net NAME' (a new net) or
# 'reroute NET' (wiring only, for a neighbour in the way). A net named twice
# is routed once. Do-not-touch is
# released on the instance and on both nets of a reconnection, and on nothing
# else.
changed = set()
lines = [(path, number, line) for path in edit_paths for number, line in enumerate(open(path), 1)]
for path, number, line in lines:
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "net" and len(words) == 2:
        if block.findNet(words[1]) is not None:
            sys.exit(f"route_changed: {path}:{number}: net {words[1]} exists")
        odb.dbNet_create(block, words[1])
        changed.add(words[1])
    elif words[0] == "reroute" and len(words) == 2:
        if block.findNet(words[1]) is None:
            sys.exit(f"route_changed: {path}:{number}: no net {words[1]}")
        changed.add(words[1])
    elif words[0] == "connect" and len(words) == 4:
        instance = block.findInst(words[1])
        net = block.findNet(words[3])
        if instance is None or net is None:
            sys.exit(f"route_changed: {path}:{number}: no instance or net in '{line.strip()}'")
        iterm = instance.findITerm(words[2])
        if iterm is None:
            sys.exit(f"route_changed: {path}:{number}: no pin {words[2]} on {words[1]}")
        instance.setDoNotTouch(False)
        old = iterm.getNet()
        if old is not None:
            old.setDoNotTouch(False)
            changed.add(old.getName())
            iterm.disconnect()
        net.setDoNotTouch(False)
        iterm.connect(net)
        changed.add(net.getName())
    else:
        sys.exit(f"route_changed: {path}:{number}: cannot read '{line.strip()}'")
if not changed:
    sys.exit("route_changed: no edits")

# -----------------------------------------------------------------------------
# Held wiring
# -----------------------------------------------------------------------------

# A router in a new session takes routed nets as new work, so every other
# net's wiring is detached and stands as special wiring of the same shapes
# while the changed nets are routed. The detached wires are put back after,
# and the old guides, which the detailed router would take as work, go.
held = []
for net in signal_nets():
    name = net.getName()
    wire = net.getWire()
    net.clearGuides()
    if name in changed:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.getTechVia():
                odb.dbSBox_create(swire, box.getTechVia(), shape.point.x(), shape.point.y(), "NONE")
            elif box.getVia():
                odb.dbSBox_create(swire, box.getVia(), shape.point.x(), shape.point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    wire.detach()
    net.setSpecial()
    held.append((net, wire, swire))
print(f"route_changed: {len(changed)} nets to route, {len(held)} nets held")

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# The router crashes writing pin access over the access points that the
# database keeps from the first routing, so they are cleared.
for instance in block.getInsts():
    for iterm in instance.getITerms():
        iterm.clearPrefAccessPoints()
design.evalTclString("""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
                        $mpin clearPinAccess $index
                    }
                }
            }
        }
    }
""")

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal Metal2-Metal5")


def marker_nets(report):
    nets = set()
    count = 0
    for line in open(report):
        if line.strip().startswith("violation type:"):
            count += 1
        if line.strip().startswith("srcs:"):
            nets.update(word[4:] for word in line.split() if word.startswith("net:"))
    return count, nets


drc_path = f"{report_path}.drc"
design.evalTclString("global_route -verbose")

# The flow's antenna check reads 138 to 177 where the strict deck reads 205 to
# 214 on the SRAM input nets of run antenna-01, so the global router puts in
# jumps wherever a changed net reaches 60% of the kit's ratio.
design.evalTclString("repair_antennas -jumper_only -ratio_margin 40")
design.evalTclString(f"detailed_route -droute_end_iter 10 -verbose 1 -output_drc {drc_path}")
markers, marker_names = marker_nets(drc_path)
held_names = {net.getName() for net, wire, swire in held if net.getSigType() != "CLOCK"}
released = sorted(marker_names & held_names)
print(f"route_changed: attempt {attempt}, {markers} markers, {len(released)} held nets in them")

# A held net that the router meets in a marker is routed again with the
# changed nets in a new attempt from the start, at most twice. Clock nets
# stay held.
if markers and released and attempt < 3:
    extra = f"{report_path}.reroute{attempt + 1}"
    with open(extra, "w") as handle:
        handle.write("".join(f"reroute {name}\n" for name in released))
    os.environ["ECO_ATTEMPT"] = str(attempt + 1)
    sys.stdout.flush()
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", sys.argv[0], *sys.argv[1:], extra])

# -----------------------------------------------------------------------------
# Held wiring restored
# -----------------------------------------------------------------------------

for net, wire, swire in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)

unrouted = sorted(name for name in changed if block.findNet(name).getWire() is None)

with open(report_path, "w") as handle:
    for name in sorted(changed):
        handle.write(f"{'unrouted' if name in unrouted else 'routed'} {name}\n")
    handle.write(f"markers {markers}\n")

design.writeDb(target)
if unrouted or markers:
    sys.exit(f"route_changed: {len(unrouted)} of {len(changed)} changed nets unrouted, {markers} router markers")
print(f"route_changed: {len(changed)} changed nets routed, no router marker")
