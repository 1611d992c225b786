"""Drop map of one supply net from sign-off's static IR analysis, as a PNG.

Usage: ir_map.py VOLTAGE_CSV OUT.png NET SUPPLY_V DIE_W DIE_H

VOLTAGE_CSV is sign-off's ir/NET.voltage.csv. Each 2 um bin takes the worst
drop of the instance terminals in it; bins without a terminal (tiles, PHY)
stay grey, and a macro's terminal, a single point among them, is drawn as a
square. Colour runs from green (0 mV) to yellow at the top's 10.5 mV share,
then to red at 30 mV; dark red is above 30 mV.
The script fails on a line it cannot parse and prints the worst bin.
"""
import csv
import struct
import sys
import zlib

BIN = 2.0  # um per bin
SCALE = 3  # pixels per bin
TOP_MV = 30.0
LIMIT_MV = 10.5


def colour(drop_mv):
    if drop_mv > TOP_MV:
        return (140, 0, 0)
    if drop_mv <= LIMIT_MV:
        share = drop_mv / LIMIT_MV
        return (int(230 * share), 170 + int(40 * share), 40)
    share = (drop_mv - LIMIT_MV) / (TOP_MV - LIMIT_MV)
    return (230 + int(25 * share), int(210 * (1.0 - share)), 40)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    source, target, net = sys.argv[1:4]
    supply, die_w, die_h = (float(value) for value in sys.argv[4:7])
    columns = int(die_w / BIN) + 1
    rows = int(die_h / BIN) + 1
    worst = {}
    with open(source, newline="") as handle:
        reader = csv.DictReader(handle)
        for line, record in enumerate(reader, start=2):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                volts = float(record["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{source}:{line}: cannot parse {record}")
            drop = (supply - volts if net != "VSS" else volts) * 1000.0
            key = (min(columns - 1, int(x / BIN)), min(rows - 1, int(y / BIN)))
            worst[key] = max(worst.get(key, drop), drop)
    if not worst:
        sys.exit(f"{source}: no terminals")

    (column, row), drop = max(worst.items(), key=lambda item: item[1])
    over = sum(1 for value in worst.values() if value > LIMIT_MV)
    print(f"ir_map {net}: worst bin {drop:.1f} mV at ({column * BIN:.0f}, {row * BIN:.0f}) um, "
          f"{over} of {len(worst)} bins above {LIMIT_MV} mV")

    # A macro's terminal is one point among grey bins, so it is drawn larger.
    for (column, row), drop in list(worst.items()):
        lonely = all((column + dx, row + dy) not in worst
                     for dx in (-1, 0, 1) for dy in (-1, 0, 1) if dx or dy)
        if lonely:
            for dx in range(-3, 4):
                for dy in range(-3, 4):
                    spot = (column + dx, row + dy)
                    if 0 <= spot[0] < columns and 0 <= spot[1] < rows:
                        worst[spot] = max(worst.get(spot, drop), drop)

    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            drop = worst.get((column, row))
            rgb = (200, 200, 200) if drop is None else colour(drop)
            line.extend([rgb] * SCALE)
        pixels.extend([line] * SCALE)
    write_png(target, columns * SCALE, rows * SCALE, pixels)


if __name__ == "__main__":
    main()
