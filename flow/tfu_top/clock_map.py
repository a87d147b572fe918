# Run as: openroad -python -exit flow/tfu_top/clock_map.py ODB STA_TSV PNG
# Each core_clk register of the top as a dot coloured by its clock arrival
# in one sign-off corner's sta.tsv (its "sink" rows): blue 60 ps or more
# before the registers' mean, red 60 ps or more after it.

import struct
import sys
import zlib

import numpy
import odb

PIXELS_PER_UM = 4
SPAN_PS = 60.0
BANK_COLOUR = (40, 40, 60)
SRAM_COLOUR = (30, 70, 40)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def read_arrivals(path):
    arrivals = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sink" or fields[1] != "core_clk":
                continue
            instance = fields[2].rsplit("/", 1)[0]
            arrivals[instance] = float(fields[3]) * 1000.0
    if not arrivals:
        sys.exit(f"clock_map: no core_clk sink rows in {path}")
    return arrivals


def colour_of(offset):
    # Blue through white to red
    level = max(-1.0, min(1.0, offset / SPAN_PS))
    if level < 0:
        shade = int(255 * (1 + level))
        return (shade, shade, 255)
    shade = int(255 * (1 - level))
    return (255, shade, shade)


def main():
    odb_path, tsv_path, png_path = sys.argv[1], sys.argv[2], sys.argv[3]
    arrivals = read_arrivals(tsv_path)
    mean = sum(arrivals.values()) / len(arrivals)

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = PIXELS_PER_UM / dbu
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def fill(x0, y0, x1, y1, colour):
        left = int((x0 - die.xMin()) * scale)
        bottom = int((y0 - die.yMin()) * scale)
        right = max(left + 1, int((x1 - die.xMin()) * scale))
        top = max(bottom + 1, int((y1 - die.yMin()) * scale))
        image[bottom:top, left:right] = colour

    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.getName() == "tfu_bank":
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), BANK_COLOUR)
        elif master.getName().startswith("fakeram7_"):
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), SRAM_COLOUR)
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name not in arrivals:
            continue
        x, y = inst.getLocation()
        size = int(1.5 * dbu)
        fill(x, y, x + size, y + size, colour_of(arrivals[name] - mean))
        placed += 1
    if placed < len(arrivals):
        sys.exit(f"clock_map: {len(arrivals) - placed} of {len(arrivals)} registers not found in {odb_path}")

    write_png(png_path, image)
    print(f"Clock map: {png_path}, {placed} registers, mean {mean:.1f} ps, colour span +/- {SPAN_PS:.0f} ps")


main()
