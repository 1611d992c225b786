# Writes clean.gds and bad.gds for the full-die DRC check: klayout -b -r make_layouts.py -rd out=DIR
import os

import pya

WIRES = {
    # case: (GDS layer, wire width, legal gap, short gap), sizes in nm
    "m2_end_to_side": (20, 18, 25, 20),
    "m3_parallel": (30, 18, 18, 14),
    "m3_tip_to_tip": (30, 18, 31, 20),
    "m6_tip_to_tip": (60, 32, 40, 30),
    "m7_tip_to_tip": (70, 32, 40, 30),
}


def write(path, bad):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_case")

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(layer, 0)).insert(pya.Box(left, bottom, right, top_edge))

    x = 0
    for case, (layer, width, legal, short) in WIRES.items():
        gap = short if bad else legal
        if case == "m2_end_to_side":
            # a horizontal M2 wire whose end faces the side of a vertical M2 stub
            box(layer, x, 0, x + 1000, width)
            box(layer, x + 1000 + gap, -500, x + 1000 + gap + 100, 500 + width)
        elif case == "m3_parallel":
            # two vertical M3 wires of equal length, so the gap's corners meet their ends
            box(layer, x, 0, x + width, 1000)
            box(layer, x + width + gap, 0, x + 2 * width + gap, 1000)
        elif layer in (30, 70):
            # vertical wires end to end on one track
            box(layer, x, 0, x + width, 1000)
            box(layer, x, 1000 + gap, x + width, 2000 + gap)
        else:
            # horizontal wires end to end on one track
            box(layer, x, 0, x + 1000, width)
            box(layer, x + 1000 + gap, 0, x + 2000 + gap, width)
        x += 4000

    # an M6 wire with a jog in the bad layout, a straight one in the clean
    jog = 16 if bad else 0
    points = [(x, 0), (x + 1000, 0), (x + 1000, jog), (x + 2000, jog), (x + 2000, jog + 32),
              (x + 1000, jog + 32), (x + 1000, 32), (x, 32)]
    polygon = pya.Polygon([pya.Point(px, py) for px, py in points])
    top.shapes(layout.layer(60, 0)).insert(polygon)
    layout.write(path)


out = globals().get("out") or os.environ.get("out")
if not out:
    raise SystemExit("give -rd out=DIR")
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "clean.gds"), False)
write(os.path.join(out, "bad.gds"), True)
