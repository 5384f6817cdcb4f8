# Spare cell ECO, every other net held as special wiring

import os
import sys

import odb
from openroad import Design, Tech

PREFIX = "eco hold"


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


def find(finder, name):
    """Look a name up as written and with its brackets escaped, as the database keeps some names."""
    found = finder(name)
    if found is None and "[" in name:
        found = finder(name.replace("[", "\\[").replace("]", "\\]"))
    return found


work = os.environ["ECO_WORK"]
changed = set(open(os.path.join(work, "changed_nets.txt")).read().split())

# Read the patched top from its DEF
tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(work, "patched.def"))
block = design.getBlock()
print(f"{PREFIX}: read {work}/patched.def, {len(changed)} changed nets")

# Give each joined net's new pins a branch net from its driver
# The joined net is held with its base wiring, and the branch is routed
# from the driver pin, which both then share.
joined = {}
for line in open(os.path.join(work, "joined_nets.txt")).read().splitlines():
    fields = line.split()
    joined[fields[0]] = [field.rsplit(":", 1) for field in fields[1:]]
branches = {}
joined_names = set()
with open(os.path.join(work, "branches.txt"), "w") as handle:
    for index, (name, pins) in enumerate(sorted(joined.items())):
        net = find(block.findNet, name)
        if net is None or net.getWire() is None:
            fail(f"joined net {name} is missing or has no wiring in the patched DEF")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"joined net {name} has {len(drivers)} driver pins, the branch needs one")
        branch = odb.dbNet_create(block, f"eco_branch_{index}")
        moved = drivers + [find(block.findInst, instance).findITerm(pin) for instance, pin in pins]
        for iterm in moved:
            objects = [iterm.getInst(), net]
            protected = [item.isDoNotTouch() for item in objects]
            for item in objects:
                item.setDoNotTouch(False)
            iterm.disconnect()
            iterm.connect(branch)
            for item, state in zip(objects, protected):
                item.setDoNotTouch(state)
        branches[branch.getName()] = name
        joined_names.add(net.getName())
        anchor = drivers[0]
        handle.write(f"{branch.getName()} {name} {anchor.getInst().getName()}:{anchor.getMTerm().getName()}\n")
print(f"{PREFIX}: {len(branches)} branch nets for the joined nets")

# Turn each held net's wiring into special wiring of the same shapes
held = 0
shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
paths = odb.dbWirePathItr()
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getName() in branches:
        continue
    if net.getName() in changed and net.getName() not in joined_names:
        if net.getWire() is not None:
            fail(f"changed net {net.getName()} still has wiring")
        continue
    wire = net.getWire()
    net.setSpecial()
    held += 1
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                odb.dbSBox_create(special, shape.getTechVia() or shape.getVia(), x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(special, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
missing = changed - {net.getName() for net in block.getNets()}
if missing:
    fail(f"{len(missing)} changed nets are not in the DEF, first {sorted(missing)[0]}")
print(f"{PREFIX}: {held} nets held as special wiring, {shapes} shapes")

odb.write_def(block, os.path.join(work, "held.def"))
print(f"{PREFIX}: wrote {work}/held.def")
print(f"{PREFIX}: PASS")
