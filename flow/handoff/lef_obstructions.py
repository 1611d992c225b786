#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db

# write_abstract_lef obstructs every occupied layer over the whole block, its
# own pins included, and a router finds no access point on a pin under an
# obstruction of the same layer. Each pin is cut out of its layer's
# obstruction with the kit's spacing to a wide shape around it: 0.072 um on
# M4 and M5, and 1.0 um on M9 beside a strap wider than 1 um.
MARGINS = {"M4": 0.072, "M5": 0.072, "M9": 1.0}
UNITS = 1000


def fail(text):
    print(f"lef_obstructions: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def rectangles(section):
    layer = None
    for line in section.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            yield layer, db.Box(*(round(float(value) * UNITS) for value in words[1:5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    macro = re.search(rf"^MACRO {arguments.macro}\n(.*?)^END {arguments.macro}\n", text, re.MULTILINE | re.DOTALL)
    if not macro:
        fail(f"no macro {arguments.macro} in {arguments.source}")
    body = macro.group(1)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.MULTILINE | re.DOTALL)
    if not obstruction:
        fail(f"no obstruction section in {arguments.source}")

    # PIN SHAPES BY LAYER
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.MULTILINE | re.DOTALL):
        for layer, box in rectangles(pin.group(2)):
            if layer not in MARGINS:
                fail(f"pin {pin.group(1)} is on {layer}, which has no spacing here")
            margin = round(MARGINS[layer] * UNITS)
            pins.setdefault(layer, db.Region()).insert(box.enlarged(margin, margin))

    # OBSTRUCTIONS WITHOUT THE PINS
    layers = {}
    for layer, box in rectangles(obstruction.group(1)):
        layers.setdefault(layer, db.Region()).insert(box)
    lines = ["  OBS"]
    cut = 0
    for layer, region in layers.items():
        if layer in pins:
            region = region - pins[layer]
            cut += 1
        lines.append(f"    LAYER {layer} ;")
        for piece in region.merged().decompose_trapezoids_to_region().each():
            box = piece.bbox()
            if piece.area() != box.area():
                fail(f"a piece of the {layer} obstruction is not a rectangle")
            lines.append(f"     RECT  {box.left / UNITS:g} {box.bottom / UNITS:g} {box.right / UNITS:g} {box.top / UNITS:g} ;")
    lines.append("  END")
    missing = sorted(set(pins) - set(layers))
    if missing:
        print(f"lef_obstructions: pins on {' '.join(missing)}, which the abstract does not obstruct")

    new_body = body[:obstruction.start()] + "\n".join(lines) + "\n" + body[obstruction.end():]
    text = text[:macro.start(1)] + new_body + text[macro.end(1):]
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text(text)
    print(f"lef_obstructions: {arguments.target}: pins cut out of {cut} obstructed layers")


if __name__ == "__main__":
    main()
