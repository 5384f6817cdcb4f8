# Integration guide layout figures

import json
import sys

import odb


def box_of(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


def inside(box, outline):
    return outline[0] <= box[0] and box[2] <= outline[2] and outline[1] <= box[1] and box[3] <= outline[3]


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"integration layout: FAIL {path} holds no block")
    return database, chip.getBlock()


def main():
    top_path, partition_path, out_path = sys.argv[1:4]

    # read the top and its partitions
    print(f"integration layout: reading {top_path}", flush=True)
    database, block = read_block(top_path)
    figures = {
        "database": top_path,
        "block": block.getName(),
        "dbu": block.getDbUnitsPerMicron(),
        "die": box_of(block.getDieArea()),
        "routing_layers": [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"],
        "partitions": [],
        "pins": [],
        "straps": [],
        "joins": [],
    }
    supply_pin_layers = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        figures["partitions"].append({
            "name": inst.getName(),
            "master": master.getName(),
            "box": box_of(inst.getBBox()),
            "orient": inst.getOrient(),
            "size": [master.getWidth(), master.getHeight()],
        })
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                for mpin in mterm.getMPins():
                    supply_pin_layers.update(shape.getTechLayer().getName() for shape in mpin.getGeometry()
                                             if shape.getTechLayer() is not None)

    # collect every pin shape
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                figures["pins"].append({
                    "name": bterm.getName(),
                    "use": bterm.getSigType(),
                    "layer": shape.getTechLayer().getName(),
                    "box": box_of(shape),
                })

    # collect the supply straps and rails
    # Leave out the fill on the supply nets, and keep a via only where it
    # lands on a partition's supply pin layer inside the partition, which is
    # where the top's grid joins the partitions.
    outlines = [partition["box"] for partition in figures["partitions"]]
    joins = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    bottom = via.getBottomLayer().getName()
                    if bottom in supply_pin_layers and any(inside(box_of(shape), outline) for outline in outlines):
                        key = (net.getName(), bottom, via.getTopLayer().getName())
                        joins[key] = joins.get(key, 0) + 1
                    continue
                if shape.getWireShapeType() not in ("FOLLOWPIN", "STRIPE"):
                    continue
                figures["straps"].append({
                    "net": net.getName(),
                    "layer": shape.getTechLayer().getName(),
                    "kind": shape.getWireShapeType(),
                    "box": box_of(shape),
                })
    figures["joins"] = [{"net": net, "bottom": bottom, "top": top, "vias": count}
                        for (net, bottom, top), count in sorted(joins.items())]

    # read the partition's outline from its own database
    if partition_path:
        print(f"integration layout: reading {partition_path}", flush=True)
        _, partition_block = read_block(partition_path)
        figures["partition_database"] = {
            "database": partition_path,
            "block": partition_block.getName(),
            "dbu": partition_block.getDbUnitsPerMicron(),
            "die": box_of(partition_block.getDieArea()),
        }

    with open(out_path, "w") as handle:
        json.dump(figures, handle)
    print(f"integration layout: {len(figures['pins'])} pin shapes, {len(figures['straps'])} supply wires, "
          f"{len(figures['partitions'])} partitions", flush=True)


main()
