"""Map of the full-die DRC check's counted markers over the die, as a PNG.

Usage: drc_map.py CHECK_OUT OUT.png DIE_W DIE_H [X1 Y1 X2 Y2] ...

CHECK_OUT is the folder that drc_full.py wrote (deck.lyrdb, gaps.lyrdb and
stock/); the tiles' boxes follow, four numbers each, in um. Rules with markers in the stock block
are left out. Rules with up to 50 markers are drawn red and large, M5.S.2
orange, and the rest as small blue points. Pure Python (zlib).
"""
import re
import struct
import sys
import xml.etree.ElementTree as ElementTree
import zlib

SCALE = 4  # pixels per um
FEW = 50


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def markers(path):
    """Yields (rule, x, y) for each item of a KLayout report database."""
    names = {}
    for _, element in ElementTree.iterparse(path):
        if element.tag == "category" and element.find("name") is not None:
            name = element.findtext("name")
            names[name] = name.strip() or element.findtext("description", "").split(":")[0].strip()
        elif element.tag == "item":
            rule = names[element.findtext("category", "").strip("'")]
            text = element.find("values/value").text.split(":", 1)[1]
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
            if len(numbers) < 2:
                raise SystemExit(f"{path}: no place in '{text}'")
            xs, ys = numbers[0::2], numbers[1::2]
            yield rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            element.clear()


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    folder, target = sys.argv[1:3]
    die_w, die_h = float(sys.argv[3]), float(sys.argv[4])
    numbers = [float(value) for value in sys.argv[5:]]
    if len(numbers) % 4:
        sys.exit("a tile box needs four numbers")
    tiles = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]

    stock = set()
    found = {}
    for label in ("deck", "gaps"):
        for rule, _, _ in markers(f"{folder}/stock/{label}.lyrdb"):
            stock.add(f"{label}/{rule}")
        for rule, x, y in markers(f"{folder}/{label}.lyrdb"):
            key = f"{label}/{rule}"
            if key not in stock:
                found.setdefault(key, []).append((x, y))

    width, height = int(die_w * SCALE) + 1, int(die_h * SCALE) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x, y, colour, radius):
        column, row = int(x * SCALE), height - 1 - int(y * SCALE)
        for r in range(max(0, row - radius), min(height, row + radius + 1)):
            for c in range(max(0, column - radius), min(width, column + radius + 1)):
                pixels[r][c] = colour

    for x1, y1, x2, y2 in tiles:
        for row in range(height - 1 - int(y2 * SCALE), height - int(y1 * SCALE)):
            for column in range(int(x1 * SCALE), int(x2 * SCALE) + 1):
                if 0 <= row < height and 0 <= column < width:
                    pixels[row][column] = (215, 215, 215)

    # Many-marker rules first, so the few stand on top
    order = sorted(found, key=lambda key: -len(found[key]))
    for key in order:
        if len(found[key]) <= FEW:
            colour, radius = (220, 30, 30), 4
        elif key.endswith("M5.S.2"):
            colour, radius = (240, 140, 0), 2
        else:
            colour, radius = (60, 120, 220), 0
        for x, y in found[key]:
            paint(x, y, colour, radius)
        print(f"{key} {len(found[key])}")

    write_png(target, width, height, pixels)


if __name__ == "__main__":
    main()
