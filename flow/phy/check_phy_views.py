#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

NAME = "serdes_rx_phy"

# The PHY sheet
WIDTH = 50.0
HEIGHT = 110.0
CLOCK_TO_OUTPUT_PS = 40.0
LAUNCHED = ["rx_data", "rx_valid"]
PINS = {
    "rx_clk": ("output", 1), "rx_valid": ("output", 1), "rx_data": ("output", 128),
    "rx_locked": ("output", 1), "reg_req": ("input", 1), "reg_write": ("input", 1),
    "reg_addr": ("input", 8), "reg_wdata": ("input", 16), "reg_ack": ("output", 1),
    "reg_rdata": ("output", 16), "rst_n": ("input", 1), "rx_p": ("input", 1), "rx_n": ("input", 1),
}
ANALOG = ["rx_p", "rx_n"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDDA": "POWER"}
SIGNAL_LAYER = "M4"
SUPPLY_LAYER = "M8"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
M4_SPACING = 0.024
CUT_BACK_LIMIT = 0.5

# Kit corners and the kit Liberty that each must match
KIT_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
EPSILON = 1e-6

failures = []


def report(ok, text):
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


def expand(pins):
    result = {}
    for name, (direction, width) in pins.items():
        names = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in names:
            result[bit] = direction
    return result


# LEF

def read_lef(path):
    tokens = re.sub(r"#.*", "", path.read_text()).replace(";", " ; ").split()
    macro = {"pins": {}, "obs": {}}
    position = 0
    found = False

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def shapes(stop):
        nonlocal position
        layer = None
        result = {}
        while tokens[position] != stop:
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                result.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        position += 1
        return result

    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO" and tokens[position + 1] == NAME:
            found = True
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == NAME):
                word = tokens[position]
                if word == "PIN":
                    name = tokens[position + 1]
                    position += 2
                    pin = {"shapes": {}}
                    while not (tokens[position] == "END" and tokens[position + 1] == name):
                        if tokens[position] == "PORT":
                            position += 1
                            for layer, rects in shapes("END").items():
                                pin["shapes"].setdefault(layer, []).extend(rects)
                        else:
                            words = statement()
                            pin[words[0]] = words[1:]
                    position += 2
                    macro["pins"][name] = pin
                elif word == "OBS":
                    position += 1
                    for layer, rects in shapes("END").items():
                        macro["obs"].setdefault(layer, []).extend(rects)
                else:
                    words = statement()
                    macro[words[0]] = words[1:]
            break
        position += 1
    if not found:
        raise ValueError(f"no MACRO {NAME}")
    return macro


def uncovered(obstructions, width, height):
    """Cells of the outline that no obstruction covers, from the rectangles' own coordinates."""
    xs = sorted({0.0, width, *[x for rect in obstructions for x in (rect[0], rect[2])]})
    ys = sorted({0.0, height, *[y for rect in obstructions for y in (rect[1], rect[3])]})
    xs = [x for x in xs if 0.0 <= x <= width]
    ys = [y for y in ys if 0.0 <= y <= height]
    holes = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if x2 - x1 < EPSILON or y2 - y1 < EPSILON:
                continue
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in obstructions):
                holes.append((x1, y1, x2, y2))
    return holes


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] + margin - EPSILON and b[0] < a[2] + margin - EPSILON
            and a[1] < b[3] + margin - EPSILON and b[1] < a[3] + margin - EPSILON)


def check_lef(path):
    macro = read_lef(path)
    size = macro.get("SIZE", [])
    ok = len(size) == 3 and abs(float(size[0]) - WIDTH) < EPSILON and abs(float(size[2]) - HEIGHT) < EPSILON
    report(ok, f"LEF size {' '.join(size)} is {WIDTH:g} x {HEIGHT:g} um")
    report(macro.get("CLASS") == ["BLOCK"], f"LEF class {' '.join(macro.get('CLASS', []))} is BLOCK")
    width = float(size[0]) if len(size) == 3 else WIDTH
    height = float(size[2]) if len(size) == 3 else HEIGHT

    signals = {name: pin for name, pin in macro["pins"].items() if pin.get("USE", [""])[0] not in SUPPLIES.values()}
    wrong_edge = []
    for name, pin in signals.items():
        layers = set(pin["shapes"])
        rects = [rect for rects in pin["shapes"].values() for rect in rects]
        base = name.split("[")[0]
        edge = 0.0 if base in ANALOG else width
        on_edge = rects and all(abs(rect[0] - edge) < EPSILON or abs(rect[2] - edge) < EPSILON for rect in rects)
        inside = all(0 <= rect[0] and rect[2] <= width and 0 <= rect[1] and rect[3] <= height for rect in rects)
        if layers != {SIGNAL_LAYER} or not on_edge or not inside:
            wrong_edge.append(name)
    report(not wrong_edge, f"signal pins on {SIGNAL_LAYER} at their edge (analog west, digital east)"
           + (f": wrong {', '.join(wrong_edge[:8])}" if wrong_edge else ""))

    # Supplies on M8 only
    for net, use in SUPPLIES.items():
        pin = macro["pins"].get(net)
        ok = pin is not None and pin.get("USE") == [use] and set(pin["shapes"]) == {SUPPLY_LAYER}
        report(ok, f"supply pin {net} ({use}) on {SUPPLY_LAYER}")

    # Obstruction: every routing layer covered, cut back only around pins on their own layer
    for layer in BLOCKED_LAYERS:
        pin_rects = [rect for pin in signals.values() for rect in pin["shapes"].get(layer, [])]
        holes = uncovered(macro["obs"].get(layer, []), width, height)
        stray = [hole for hole in holes if not any(overlaps(hole, rect, CUT_BACK_LIMIT) for rect in pin_rects)]
        area = sum((hole[2] - hole[0]) * (hole[3] - hole[1]) for hole in stray)
        report(not stray, f"obstruction covers {layer} but for pin cut-backs"
               + (f": {area:.2f} um2 open away from pins" if stray else ""))
    blocked = [name for name, pin in signals.items()
               for rect in pin["shapes"].get(SIGNAL_LAYER, [])
               if any(overlaps(rect, obs, M4_SPACING) for obs in macro["obs"].get(SIGNAL_LAYER, []))]
    report(not blocked, f"obstruction on {SIGNAL_LAYER} cut back at least {M4_SPACING} um around every pin"
           + (f": blocked {', '.join(blocked[:8])}" if blocked else ""))
    return {name: pin.get("DIRECTION", ["?"])[0].lower() for name, pin in signals.items()}


# LIBERTY

def parse_groups(text):
    """Liberty as nested groups: (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;)')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"unreadable Liberty near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            stack.pop()
        elif match.group(2):
            kind, argument = match.group(2), match.group(3).strip().strip('"')
            if match.group(4) == "{":
                group = (kind, argument, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(kind, []).append(argument)
        else:
            stack[-1][2][match.group(5)] = match.group(6).strip().strip('"')
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def liberty_header(path):
    text = path.read_text()
    library = children(parse_groups(text[:text.find("cell (")] if "cell (" in text else text), "library")[0]
    conditions = children(library, "operating_conditions")
    return {
        "time_unit": library[2].get("time_unit"),
        "capacitive_load_unit": library[2].get("capacitive_load_unit", [None])[0],
        "voltage_unit": library[2].get("voltage_unit"),
        "nom_voltage": float(library[2].get("nom_voltage", "nan")),
        "nom_temperature": float(library[2].get("nom_temperature", "nan")),
        "operating_conditions": conditions[0][1] if conditions else None,
    }


def time_scale_ps(unit):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(ps|ns)", unit or "")
    if not match:
        raise ValueError(f"unknown time unit {unit}")
    return float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


def table_values(group):
    values = " ".join(group[2].get("values", []))
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values)]


def check_liberty(path, corner, kit):
    library = children(parse_groups(path.read_text()), "library")[0]
    header = liberty_header(path)
    for key in ("time_unit", "capacitive_load_unit", "voltage_unit", "nom_voltage", "nom_temperature",
                "operating_conditions"):
        report(header[key] == kit[key], f"{corner}: {key} {header[key]} as the kit's {kit[key]}")
    scale = time_scale_ps(header["time_unit"])

    cells = [cell for cell in children(library, "cell") if cell[1] == NAME]
    report(len(cells) == 1, f"{corner}: one cell {NAME}")
    if not cells:
        return {}
    cell = cells[0]
    pg_pins = {pin[1] for pin in children(cell, "pg_pin")}
    report(pg_pins == set(SUPPLIES), f"{corner}: supply pins {', '.join(sorted(pg_pins))}")

    widths = {}
    for kind in children(library, "type"):
        widths[kind[1]] = int(kind[2].get("bit_width", "0"))
    pins = {}
    timing = {}
    for port in children(cell, "pin") + children(cell, "bus"):
        width = widths.get(port[2].get("bus_type"), 0) if port[0] == "bus" else 1
        direction = port[2].get("direction")
        names = [port[1]] if port[0] == "pin" else [f"{port[1]}[{bit}]" for bit in range(width)]
        for name in names:
            pins[name] = direction
        arcs = children(port, "timing") + [arc for bit in children(port, "pin") for arc in children(bit, "timing")]
        timing[port[1]] = arcs

    for name, arcs in timing.items():
        if name in LAUNCHED:
            delays = []
            for arc in arcs:
                if arc[2].get("related_pin") != "rx_clk" or arc[2].get("timing_type") != "rising_edge":
                    delays.append(float("nan"))
                    continue
                for table in children(arc, "cell_rise") + children(arc, "cell_fall"):
                    delays += [value * scale for value in table_values(table)]
            ok = len(arcs) == 1 and delays and all(abs(delay - CLOCK_TO_OUTPUT_PS) < 0.01 for delay in delays)
            seen = sorted({round(delay, 2) for delay in delays})
            report(ok, f"{corner}: {name} launched {CLOCK_TO_OUTPUT_PS:g} ps after rising rx_clk"
                   + ("" if ok else f" (arcs {len(arcs)}, delays {seen} ps)"))
        else:
            report(not arcs, f"{corner}: {name} has no timing arc" + (f" ({len(arcs)} found)" if arcs else ""))
    return pins


# RTL STUB

def stub_pins(path):
    with tempfile.TemporaryDirectory() as scratch:
        netlist = pathlib.Path(scratch) / "stub.json"
        script = f"read_slang {path} --top {NAME}; write_json {netlist}"
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            raise ValueError(run.stderr.strip().splitlines()[-1] if run.stderr.strip() else "yosys failed")
        module = json.loads(netlist.read_text())["modules"][NAME]
    pins = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        for bit in ([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]):
            pins[bit] = port["direction"]
    return pins


def compare(found, source):
    expected = expand(PINS)
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if found[name] != expected[name])
    ok = not missing and not extra and not turned
    detail = "; ".join(f"{label} {', '.join(names[:6])}" for label, names in
                       (("missing", missing), ("extra", extra), ("wrong direction", turned)) if names)
    report(ok, f"{source}: the sheet's {len(expected)} signal pins and directions" + (f": {detail}" if detail else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold the receive PHY's views to its sheet.")
    parser.add_argument("--lef", default=f"views/{NAME}.lef")
    for corner in CORNERS:
        parser.add_argument(f"--lib-{corner}", default=f"views/{NAME}_{corner}.lib")
    parser.add_argument("--stub", default=f"rtl/{NAME}.sv")
    options = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    checks = [("LEF", options.lef, lambda path: check_lef(path))]
    for corner, kit_corner in CORNERS.items():
        def liberty(path, corner=corner, kit_corner=kit_corner):
            if not flow_home:
                raise ValueError("FLOW_HOME is not set, so the kit's Liberty can't be read")
            kit = liberty_header(pathlib.Path(flow_home) / KIT_LIBERTY.format(corner=kit_corner))
            return check_liberty(path, corner, kit)
        checks.append((f"Liberty {corner}", getattr(options, f"lib_{corner}"), liberty))
    checks.append(("RTL stub", options.stub, stub_pins))

    for label, name, check in checks:
        path = pathlib.Path(name)
        if not path.is_file():
            report(False, f"{label} {name} exists")
            continue
        try:
            pins = check(path)
        except (ValueError, IndexError, KeyError, OSError) as error:
            report(False, f"{label} {name} can be read: {error}")
            continue
        compare(pins, f"{label} {name}")

    print(f"{'FAIL' if failures else 'PASS'}: {NAME} views, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
