# Spare cell ECO, pin moves on the routed top

import os
import sys

import odb
from openroad import Design, Tech

PREFIX = "eco patch"


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


def find(finder, name):
    """Look a name up as written and with its brackets escaped, as the database keeps some names."""
    found = finder(name)
    if found is None and "[" in name:
        found = finder(name.replace("[", "\\[").replace("]", "\\]"))
    return found


base_odb = os.environ["ECO_BASE_ODB"]
edits_path = os.environ["ECO_EDITS"]
work = os.environ["ECO_WORK"]
os.makedirs(work, exist_ok=True)

# Read the routed base
print(f"{PREFIX}: reading {base_odb}")
tech = Tech()
design = Design(tech)
design.readDb(base_odb)
block = design.getBlock()
instances_before = len(list(block.getInsts()))

# Apply the pin moves
new_nets = []
moves = []
for number, line in enumerate(open(edits_path).read().splitlines(), 1):
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    if fields[0] == "net" and len(fields) == 2:
        new_nets.append(fields[1])
    elif fields[0] == "pin" and len(fields) == 5:
        moves.append(fields[1:])
    else:
        fail(f"{edits_path}:{number}: unreadable line '{line}'")
if not moves:
    fail(f"{edits_path}: no pin moves")

created = {}
for name in new_nets:
    if find(block.findNet, name) is not None:
        fail(f"new net {name} already exists")
    created[name] = odb.dbNet_create(block, name)

changed = {}
gained = {}
lost = set()
for instance_name, pin, old_name, new_name in moves:
    instance = find(block.findInst, instance_name)
    if instance is None:
        fail(f"no instance {instance_name}")
    iterm = instance.findITerm(pin)
    if iterm is None:
        fail(f"{instance_name} has no pin {pin}")
    current = iterm.getNet()
    if old_name == "-":
        if current is not None:
            fail(f"{instance_name}/{pin} is on {current.getName()}, the edits expect no net")
    else:
        old_net = find(block.findNet, old_name)
        if old_net is None or current is None or current.getName() != old_net.getName():
            fail(f"{instance_name}/{pin} is on {current.getName() if current else 'no net'}, the edits expect {old_name}")
        changed[old_net.getName()] = old_net
        lost.add(old_net.getName())
    new_net = None
    if new_name != "-":
        new_net = created.get(new_name) or find(block.findNet, new_name)
        if new_net is None:
            fail(f"no net {new_name} for {instance_name}/{pin}")
        changed[new_net.getName()] = new_net
        if new_name not in created:
            gained.setdefault(new_net.getName(), []).append((instance.getName(), pin))

    # Lift dont_touch from the spare and its tie net for the move, and set it
    # again after, so that they stay as protected as the free spares.
    objects = [item for item in (instance, current, new_net) if item is not None]
    held = [item.isDoNotTouch() for item in objects]
    for item in objects:
        item.setDoNotTouch(False)
    iterm.disconnect()
    if new_net is not None:
        iterm.connect(new_net)
    for item, state in zip(objects, held):
        item.setDoNotTouch(state)
print(f"{PREFIX}: {len(new_nets)} nets created, {len(moves)} pins moved, {len(changed)} nets changed")

# Release the held nets that the router named, to be routed with the change
release_path = os.environ.get("ECO_RELEASE", "")
released = []
if release_path and os.path.exists(release_path):
    released = open(release_path).read().split()
for name in released:
    net = find(block.findNet, name)
    if net is None:
        fail(f"released net {name} is not in the base")
    if net.isSpecial() or net.getSigType() != "SIGNAL":
        fail(f"released net {name} is a {net.getSigType()} net, which must keep its wiring")
    changed[net.getName()] = net
if released:
    print(f"{PREFIX}: {len(released)} held nets released: {' '.join(released)}")

# Keep the wiring of every net that only gains loads
# Such a net keeps every shape of the base, and only a branch to its new
# pins is routed, so that its wiring above the routed layers stays.
joined = {name: pins for name, pins in gained.items()
          if name not in lost and name not in released and changed[name].getWire() is not None}
with open(os.path.join(work, "joined_nets.txt"), "w") as handle:
    for name, pins in sorted(joined.items()):
        handle.write(" ".join([name] + [f"{instance}:{pin}" for instance, pin in pins]) + "\n")
print(f"{PREFIX}: {len(joined)} joined nets keep their wiring")

# Clear the wiring of every other changed net
cleared = 0
for name, net in sorted(changed.items()):
    if name in joined:
        continue
    if net.isSpecial():
        fail(f"changed net {name} is a special net")
    held = net.isDoNotTouch()
    net.setDoNotTouch(False)
    net.clearGuides()
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
        cleared += 1
    net.setDoNotTouch(held)
print(f"{PREFIX}: wiring of {cleared} nets cleared")

# Check that no cell came or went
instances_after = len(list(block.getInsts()))
if instances_after != instances_before:
    fail(f"{instances_before} instances before the moves, {instances_after} after")

# Write the patched database and its DEF
with open(os.path.join(work, "changed_nets.txt"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(changed)))
design.writeDb(os.path.join(work, "patched.odb"))
odb.write_def(block, os.path.join(work, "patched.def"))
print(f"{PREFIX}: wrote {work}/patched.odb, patched.def and changed_nets.txt")
print(f"{PREFIX}: PASS")
