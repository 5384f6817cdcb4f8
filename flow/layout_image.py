"""Layout picture"""

import struct
import sys
import zlib

import odb

COLOURS = {
    "macro": (90, 110, 200),
    "halo": (200, 205, 235),
    "blockage": (235, 215, 170),
    "flop": (210, 60, 60),
    "clock": (240, 160, 0),
    "cell": (60, 150, 80),
    "tap": (170, 170, 170),
    "pin": (0, 0, 0),
    "spare": (220, 0, 200),
    "faded": (215, 215, 215),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    odb_path, png_path = sys.argv[1], sys.argv[2]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 8.0
    spares_only = len(sys.argv) > 4 and sys.argv[4] == "spares"
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * scale) + 1
    height = int(die.dy() / dbu * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, colour, outline=False):
        x0 = max(0, int((box.xMin() - die.xMin()) / dbu * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) / dbu * scale))
        y0 = max(0, int((box.yMin() - die.yMin()) / dbu * scale))
        y1 = min(height - 1, int((box.yMax() - die.yMin()) / dbu * scale))
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                index = (row + x) * 3
                pixels[index:index + 3] = bytes(colour)

    # blockages and macros
    print(f"layout image: {block.getName()} from {odb_path}")
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), COLOURS["blockage"])
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), COLOURS["macro"])

    # standard cells
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        name = master.getName()
        if name.startswith("TAPCELL"):
            kind = "tap"
        elif master.isSequential():
            kind = "flop"
        elif name.startswith(("BUFx4_", "BUFx8_", "BUFx12f_", "ICG")) and "clk" in inst.getName().lower():
            kind = "clock"
        else:
            kind = "cell"
        if inst.getName().startswith("spare_"):
            kind = "spare"
        counts[kind] = counts.get(kind, 0) + 1
        if kind != "spare":
            fill(inst.getBBox(), COLOURS["faded" if spares_only else kind])

    # spares on top, each group outlined in the spares picture
    groups = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") and inst.isPlaced():
            fill(inst.getBBox(), COLOURS["spare"])
            box = inst.getBBox()
            group = inst.getName().split("_")[1]
            x0, y0, x1, y1 = groups.get(group, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            groups[group] = (min(x0, box.xMin()), min(y0, box.yMin()), max(x1, box.xMax()), max(y1, box.yMax()))
    if spares_only:
        margin = 3 * dbu
        for x0, y0, x1, y1 in groups.values():
            fill(odb.Rect(x0 - margin, y0 - margin, x1 + margin, y1 + margin), COLOURS["spare"], outline=True)

    # pins
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                grown = odb.Rect(box.xMin() - dbu // 2, box.yMin() - dbu // 2, box.xMax() + dbu // 2, box.yMax() + dbu // 2)
                fill(grown, COLOURS["pin"])

    write_png(png_path, width, height, pixels)
    print(f"layout image: wrote {png_path} ({width} x {height}), placed {counts}")


main()
