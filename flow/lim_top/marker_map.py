"""Marker map of a detailed route: the router's markers drawn over the die
outline and the tiles, coloured by layer, as a PNG.

Usage: marker_map.py REPORT OUT.png DIE_W DIE_H "x1 y1 x2 y2" ...

REPORT is the detailed router's marker report (5_route_drc.rpt); each tile
box follows in um. The script fails on a report with an unparsed bbox line,
and prints the marker count by layer. Pure Python (zlib), no plotting
package.
"""
import re
import struct
import sys
import zlib

SCALE = 4  # pixels per um
COLOURS = {  # layer group: RGB
    "M2-M4": (30, 110, 230),
    "V2-V4": (30, 110, 230),
    "M5": (0, 160, 80),
    "V5": (0, 160, 80),
    "M6": (230, 140, 0),
    "V6": (220, 30, 30),
    "M7": (220, 30, 30),
}
BBOX = re.compile(r"bbox = \( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)")


def group(layer):
    if layer in ("M2", "M3", "M4", "M1"):
        return "M2-M4"
    if layer in ("V1", "V2", "V3", "V4"):
        return "V2-V4"
    return layer


def main():
    report, out, die_w, die_h = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
    tiles = [tuple(float(v) for v in box.split()) for box in sys.argv[5:]]
    markers = []
    with open(report) as handle:
        for line in handle:
            if "bbox" not in line:
                continue
            match = BBOX.search(line)
            if not match:
                sys.exit(f"marker_map: unparsed line: {line.strip()}")
            x1, y1, x2, y2 = (float(match.group(i)) for i in range(1, 5))
            markers.append(((x1 + x2) / 2, (y1 + y2) / 2, group(match.group(5))))
    width, height = int(die_w * SCALE) + 1, int(die_h * SCALE) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            row = pixels[height - 1 - y]
            row[3 * x:3 * x + 3] = bytes(rgb)

    for x1, y1, x2, y2 in tiles:
        for x in range(int(x1 * SCALE), int(x2 * SCALE) + 1):
            for y in range(int(y1 * SCALE), int(y2 * SCALE) + 1):
                put(x, y, (225, 225, 225))
    for x in range(width):
        put(x, 0, (0, 0, 0))
        put(x, height - 1, (0, 0, 0))
    for y in range(height):
        put(0, y, (0, 0, 0))
        put(width - 1, y, (0, 0, 0))
    counts = {}
    for x, y, name in markers:
        counts[name] = counts.get(name, 0) + 1
        rgb = COLOURS.get(name, (120, 0, 160))
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                put(int(x * SCALE) + dx, int(y * SCALE) + dy, rgb)
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(out, "wb") as handle:
        handle.write(png)
    summary = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    print(f"marker_map: {len(markers)} markers ({summary or 'none'}) -> {out}")


if __name__ == "__main__":
    main()
