#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db

# The layout must match its abstract in size within one LEF unit.
TOLERANCE = 0.001


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    failures = []

    def fail(text):
        print(f"CHECK {arguments.name} FAIL: {text}")
        failures.append(text)

    for level in arguments.levels:
        gds = arguments.views / level / f"{level}.gds"
        lef = arguments.views / level / f"{level}.lef"
        if not gds.is_file() or gds.stat().st_size == 0 or not lef.is_file() or lef.stat().st_size == 0:
            fail(f"missing or empty view {gds} or {lef}")
            continue

        # ABSTRACT
        text = lef.read_text()
        macro = re.search(rf"^MACRO {level}\n(.*?)^END {level}\n", text, re.MULTILINE | re.DOTALL)
        size = macro and re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.MULTILINE)
        if not size:
            fail(f"{lef} has no macro {level} with a size")
            continue
        width, height = float(size.group(1)), float(size.group(2))
        pins = set(re.findall(r"^  PIN (\S+)$", macro.group(1), re.MULTILINE))

        # LAYOUT
        layout = db.Layout()
        try:
            layout.read(str(gds))
        except RuntimeError as error:
            fail(f"{gds} does not read: {error}")
            continue
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            fail(f"{gds} has top cells {tops}, not {level}")
            continue
        top = layout.cell(level)
        box = top.dbbox()
        if (abs(box.left) > TOLERANCE or abs(box.bottom) > TOLERANCE
                or abs(box.right - width) > TOLERANCE or abs(box.top - height) > TOLERANCE):
            fail(f"{gds} spans {box}, {lef} gives 0 0 {width:g} {height:g}")

        # Pin labels lie in the top cell itself, not in the cells below.
        labels = set()
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text.string)
        missing = sorted(pins - labels)
        extra = sorted(labels - pins)
        if missing:
            fail(f"{gds} has no label for {len(missing)} pins of {lef}: {' '.join(missing[:5])}")
        if extra:
            fail(f"{gds} has {len(extra)} labels that {lef} has no pin for: {' '.join(extra[:5])}")
        print(f"CHECK {arguments.name} {gds}: {box.width():g} x {box.height():g} um, {len(labels)} pin labels")

    if failures:
        sys.exit(1)
    print(f"CHECK {arguments.name} read to the end")


if __name__ == "__main__":
    main()
