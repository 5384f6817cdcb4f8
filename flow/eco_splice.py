# Spare cell ECO, routed wiring spliced into the patched database

import os
import shutil
import sys

import odb

PREFIX = "eco splice"


def fail(message):
    print(f"{PREFIX}: FAIL {message}")
    sys.exit(1)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


work = os.environ["ECO_WORK"]
results = os.environ["RESULTS_DIR"]
layers = open(os.path.join(work, "route_layers.txt")).read().split()[0]
changed = open(os.path.join(work, "changed_nets.txt")).read().split()

print(f"{PREFIX}: reading {work}/patched.odb and the nets routed on {layers}")
target_db, target = read(os.path.join(work, "patched.odb"))
source_db, source = read(os.path.join(work, f"routed_{layers.replace('-', '_')}.odb"))
tech = target_db.getTech()


def via_in_target(via):
    """The block via of the same name in the patched database, copied over if the router made it."""
    found = target.findVia(via.getName())
    if found is not None:
        return found
    copy = odb.dbVia_create(target, via.getName())
    if via.hasParams():
        copy.setViaParams(via.getViaParams())
    else:
        for box in via.getBoxes():
            layer = tech.findLayer(box.getTechLayer().getName())
            odb.dbBox_create(copy, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    print(f"{PREFIX}: via {via.getName()} copied from the routed nets")
    return copy


def read_routed_nets(path, names):
    """Wiring text of the named nets from a DEF's NETS section, names compared without escapes."""
    wanted = {name.replace("\\", ""): name for name in names}
    entries = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                entry = [line]
            else:
                entry.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                name = text.split()[1].replace("\\", "")
                if name in wanted:
                    entries[wanted[name]] = text
    return entries


def encode(name, text, target_net):
    """Write a DEF net's regular wiring into the net, as the DEF reader does."""
    wiring = text.split("+ ROUTED ", 1)
    if len(wiring) == 1:
        return 0
    tokens = wiring[1].replace("(", " ( ").replace(")", " ) ").split()
    if tokens[-1] == ";":
        tokens.pop()
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    count = 0
    position = 0
    x = y = None
    new_path = True
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            fail(f"{name}: unexpected net option after the wiring: {' '.join(tokens[position:position + 3])}")
        if token == "NEW" or new_path:
            if token == "NEW":
                position += 1
            layer = tech.findLayer(tokens[position])
            if layer is None:
                fail(f"{name}: unknown layer {tokens[position]}")
            encoder.newPath(layer, "ROUTED")
            position += 1
            new_path = False
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]), 0)
            else:
                encoder.addPoint(x, y)
            position = close + 1
            count += 1
        elif token == "RECT":
            close = tokens.index(")", position)
            encoder.addRect(*[int(value) for value in tokens[position + 2:close]])
            position = close + 1
            count += 1
        elif token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            fail(f"{name}: {token} in the routed wiring is not handled")
        else:
            via = target.findVia(token)
            if via is None and source.findVia(token) is not None:
                via = via_in_target(source.findVia(token))
            if via is not None:
                encoder.addVia(via)
            elif tech.findVia(token) is not None:
                encoder.addTechVia(tech.findVia(token))
            else:
                fail(f"{name}: unknown via {token}")
            position += 1
            count += 1
    encoder.end()
    return count


def shapes(net):
    """Every drawn shape of a net's wiring, for comparing two databases."""
    found = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    if net.getWire() is None:
        return found
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            kind = (shape.getTechVia() or shape.getVia()).getName() if shape.isVia() else shape.getTechLayer().getName()
            found.append((kind, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


# Splice the routed wiring of each changed net into the patched database
# The wiring is taken from the routed DEF's text and encoded as the DEF
# reader does, because the Python wire decoder cannot return a patch's
# offsets. The routed database serves for new vias and for the check below.
routed_def = os.path.join(work, f"routed_{layers.replace('-', '_')}.def")
branches = {}
for line in open(os.path.join(work, "branches.txt")).read().splitlines():
    branch, name, anchor = line.split()
    branches[name] = branch
texts = read_routed_nets(routed_def, set(changed) | set(branches.values()))
copied = 0
elements = 0
for name in changed:
    if name in branches:
        continue
    source_net = source.findNet(name)
    target_net = target.findNet(name)
    if source_net is None or target_net is None:
        fail(f"changed net {name} is missing from the {'routed' if source_net is None else 'patched'} database")
    if target_net.getWire() is not None:
        fail(f"changed net {name} has wiring in the patched database")
    if name not in texts:
        fail(f"changed net {name} is not in {routed_def}")
    if "+ ROUTED " not in texts[name]:
        if source_net.getITermCount() + source_net.getBTermCount() > 1:
            fail(f"changed net {name} has no wiring in {routed_def}")
        continue
    held = target_net.isDoNotTouch()
    target_net.setDoNotTouch(False)
    elements += encode(name, texts[name], target_net)
    target_net.setDoNotTouch(held)
    copied += 1
print(f"{PREFIX}: wiring of {copied} nets spliced from {routed_def}, {elements} points, vias and patches")

# Add each branch to the base wiring of its joined net
# The joined net is written again from the patched DEF's text with the
# branch's paths after it, so every base shape stays as it was.
patched_texts = read_routed_nets(os.path.join(work, "patched.def"), set(branches))
expected = {}
for name, branch in sorted(branches.items()):
    target_net = target.findNet(name)
    if name not in patched_texts or "+ ROUTED " not in patched_texts[name]:
        fail(f"joined net {name} has no wiring in patched.def")
    if branch not in texts or "+ ROUTED " not in texts[branch]:
        fail(f"branch {branch} of {name} has no wiring in {routed_def}")
    base_wiring = patched_texts[name].split("+ ROUTED ", 1)[1].rstrip().rstrip(";")
    branch_wiring = texts[branch].split("+ ROUTED ", 1)[1].rstrip().rstrip(";")
    expected[name] = sorted(shapes(target_net) + shapes(source.findNet(branch)))
    held = target_net.isDoNotTouch()
    target_net.setDoNotTouch(False)
    odb.dbWire_destroy(target_net.getWire())
    elements += encode(name, f"+ ROUTED {base_wiring} NEW {branch_wiring} ;", target_net)
    target_net.setDoNotTouch(held)
print(f"{PREFIX}: {len(branches)} joined nets keep their base wiring and gain a branch")

# Check that every spliced net draws the routed shapes exactly
for name, shapes_expected in expected.items():
    if shapes(target.findNet(name)) != shapes_expected:
        fail(f"{name}: the base wiring and the branch differ from the spliced net")
for name in changed:
    if name in branches:
        continue
    routed = shapes(source.findNet(name))
    spliced = shapes(target.findNet(name))
    if routed != spliced:
        fail(f"{name}: {len(routed)} routed shapes, {len(spliced)} spliced, and they differ")
print(f"{PREFIX}: every spliced net draws the routed shapes")

# Write the fill stage of the variant
os.makedirs(results, exist_ok=True)
odb.write_db(target_db, os.path.join(results, "6_1_fill.odb"))
for name in ("6_1_fill.sdc", "6_final.sdc"):
    shutil.copyfile(os.environ["ECO_BASE_SDC"], os.path.join(results, name))
print(f"{PREFIX}: wrote {results}/6_1_fill.odb with the base's SDC")
print(f"{PREFIX}: PASS")
