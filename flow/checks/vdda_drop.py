import argparse
import math
import os
import pathlib
import re
import sys

from verdict import CannotRun, read_block, run

# PHY SHEET
PHY = "serdes_rx_phy"
VDDA_VOLTS = 0.7
VDDA_CURRENT_MA = 15.0
LIMIT = 1.5  # percent of VDDA, the top's share of the 2% static drop

# VDDA BUMPS
# The plan's four pads in a column over the PHY's centre line, a quarter of
# its height apart (um from its lower-left corner), as flow/lim_top/bumps.tcl
# places them. Each 16 um pad feeds every VDDA strap under it.
BUMPS = [(25.0, 13.75), (25.0, 41.25), (25.0, 68.75), (25.0, 96.25)]
PAD = 16.0

STRAP_LAYER = "M9"
PIN_LAYER = "M8"
EDGE = 1e-4  # um, coordinates closer than this are one node


def kit_resistances(platform):
    """Ohms a square of M8 and M9 and ohms a V8 cut."""
    # The kit gives M8 and M9 only in its extraction rules, as kilo-ohms a
    # micron of the narrowest wire, and the via in its set_layer_rc file.
    try:
        rules = (platform / "rcx_patterns.rules").read_text()
        layer_rc = (platform / "setRC.tcl").read_text()
    except OSError as error:
        raise CannotRun(f"kit resistances: {error}")
    sheet = {}
    for layer in (PIN_LAYER, STRAP_LAYER):
        found = re.search(rf"^Metal {layer[1:]} RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n(.+)$", rules, re.M)
        if not found:
            raise CannotRun(f"no resistance of {layer} in {platform / 'rcx_patterns.rules'}")
        sheet[layer] = float(found[2].split()[-1]) * float(found[1]) * 1000
    found = re.search(r"^set_layer_rc -via V8 -resistance ([\d.eE+-]+)", layer_rc, re.M)
    if not found:
        raise CannotRun(f"no resistance of V8 in {platform / 'setRC.tcl'}")
    return sheet[PIN_LAYER], sheet[STRAP_LAYER], float(found[1]) * 1000


def columns(block, net_name):
    """The net's wires on the strap layer, joined into one rectangle a column."""
    net = block.findNet(net_name)
    if net is None:
        raise CannotRun(f"no net {net_name}")
    units = block.getDbUnitsPerMicron()
    spans = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == STRAP_LAYER:
                spans.setdefault((box.xMin(), box.xMax()), []).append((box.yMin(), box.yMax()))
    straps = []
    for (left, right), pieces in spans.items():
        pieces.sort()
        low, high = pieces[0]
        for bottom, top in pieces[1:]:
            if bottom > high:
                straps.append((left / units, low / units, right / units, high / units))
                low = bottom
            high = max(high, top)
        straps.append((left / units, low / units, right / units, high / units))
    return sorted(straps)


def vias(block, net_name):
    """Centre and cut count of each via array from the pin layer to the strap layer."""
    units = block.getDbUnitsPerMicron()
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            via = box.getBlockVia() or box.getTechVia()
            if (via.getBottomLayer().getName(), via.getTopLayer().getName()) != (PIN_LAYER, STRAP_LAYER):
                continue
            cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT")
            found.append(((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units, cuts))
    return found


def inside(x, y, rect):
    return rect[0] - EDGE <= x <= rect[2] + EDGE and rect[1] - EDGE <= y <= rect[3] + EDGE


def overlap(low, high, other_low, other_high):
    return low < other_high and other_low < high


def solve(count, resistors, sinks, fixed):
    """Node drops in volts, by conjugate gradients on the free nodes."""
    neighbours = [[] for _ in range(count)]
    diagonal = [0.0] * count
    for a, b, ohms in resistors:
        neighbours[a].append((b, 1 / ohms))
        neighbours[b].append((a, 1 / ohms))
        diagonal[a] += 1 / ohms
        diagonal[b] += 1 / ohms

    # A sink that no bump reaches leaves the system without a solution.
    reached = set(fixed)
    queue = list(fixed)
    while queue:
        for other, _ in neighbours[queue.pop()]:
            if other not in reached:
                reached.add(other)
                queue.append(other)
    stranded = [node for node in range(count) if sinks[node] > 0 and node not in reached]
    if stranded:
        return None, stranded
    free = [node for node in range(count) if node in reached and node not in fixed]

    def product(vector):
        result = [0.0] * count
        for node in free:
            result[node] = diagonal[node] * vector[node] - sum(g * vector[other] for other, g in neighbours[node])
        return result

    drop = [0.0] * count
    residual = [sinks[node] if node in free else 0.0 for node in range(count)]
    target = math.sqrt(sum(value * value for value in residual))
    step = [residual[node] / diagonal[node] if node in free else 0.0 for node in range(count)]
    weight = sum(residual[node] * step[node] for node in free)
    for _ in range(10 * count + 100):
        image = product(step)
        alpha = weight / sum(step[node] * image[node] for node in free)
        for node in free:
            drop[node] += alpha * step[node]
            residual[node] -= alpha * image[node]
        if math.sqrt(sum(residual[node] ** 2 for node in free)) <= 1e-12 * target:
            return drop, []
        scaled = [residual[node] / diagonal[node] if node in free else 0.0 for node in range(count)]
        new_weight = sum(residual[node] * scaled[node] for node in free)
        step = [scaled[node] + new_weight / weight * step[node] for node in range(count)]
        weight = new_weight
    raise CannotRun("the grid solve did not converge")


def phy_pins(block):
    """The PHY's outline and its VDDA pins on the pin layer, in um."""
    units = block.getDbUnitsPerMicron()
    phys = [inst for inst in block.getInsts() if inst.getMaster().getName() == PHY]
    if len(phys) != 1:
        raise CannotRun(f"{len(phys)} instances of {PHY}, where the floorplan has one")
    box = phys[0].getBBox()
    outline = (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)
    terminal = phys[0].findITerm("VDDA")
    if terminal is None or terminal.getNet() is None or terminal.getNet().getName() != "VDDA":
        raise CannotRun(f"{phys[0].getName()}/VDDA is not on the net VDDA")
    pins = sorted((rect.xMin() / units, rect.yMin() / units, rect.xMax() / units, rect.yMax() / units)
                  for layer, rect in terminal.getGeometries() if layer.getName() == PIN_LAYER)
    if not pins:
        raise CannotRun(f"{PHY} has no VDDA pin on {PIN_LAYER}")
    return outline, pins


def missing_straps(outline, straps):
    """VDDA takes one M9 column in three over the PHY, so its straps stand at one pitch, and a wider gap is a strap missing."""
    if len(straps) < 2:
        return [f"{len(straps)} VDDA straps over the PHY, where the grid puts one in every three columns"]
    centres = sorted((strap[0] + strap[2]) / 2 for strap in straps)
    pitch = min(high - low for low, high in zip(centres, centres[1:]))
    gaps = []
    for low, high in zip(centres, centres[1:]):
        if high - low > 1.5 * pitch:
            gaps.append(f"no VDDA strap between the {STRAP_LAYER} straps at x {low:.3f} and {high:.3f} um")
    if centres[0] - outline[0] > pitch:
        gaps.append(f"no VDDA strap between the PHY's west edge and x {centres[0]:.3f} um")
    if outline[2] - centres[-1] > pitch:
        gaps.append(f"no VDDA strap between x {centres[-1]:.3f} um and the PHY's east edge")
    return gaps


def measure(path, current_ma, platform):
    pin_sheet, strap_sheet, cut_ohms = kit_resistances(platform)
    block = read_block(path)

    # GRID OVER THE PHY
    outline, pins = phy_pins(block)
    straps = [strap for strap in columns(block, "VDDA") if overlap(strap[0], strap[2], outline[0], outline[2])
              and overlap(strap[1], strap[3], outline[1], outline[3])]
    arrays = vias(block, "VDDA")
    centres = [(outline[0] + x, outline[1] + y) for x, y in BUMPS]
    pads = [(x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2) for x, y in centres]
    print(f"  {len(straps)} VDDA straps on {STRAP_LAYER}, {len(pins)} PHY pins on {PIN_LAYER}, {len(arrays)} via arrays")
    print("  bumps at " + ", ".join(f"({x:.3f}, {y:.3f})" for x, y in centres) + f" um, {PAD:g} um pads")
    print(f"  {STRAP_LAYER} {strap_sheet:.4f} ohm a square, {PIN_LAYER} {pin_sheet:.4f}, V8 {cut_ohms:.2f} ohm a cut")

    landing = []
    for x, y, cuts in arrays:
        strap = next((index for index, strap in enumerate(straps) if inside(x, y, strap)), None)
        pin = next((index for index, pin in enumerate(pins) if inside(x, y, pin)), None)
        if strap is None or pin is None or cuts == 0:
            raise CannotRun(f"the VDDA via at ({x:.3f}, {y:.3f}) um does not join a strap over the PHY to its pin")
        landing.append((strap, pin, round(x, 4), round(y, 4), cuts))

    # STRUCTURE
    findings = missing_straps(outline, straps)
    for (x, y), pad in zip(centres, pads):
        if not any(overlap(pad[0], pad[2], strap[0], strap[2]) and overlap(pad[1], pad[3], strap[1], strap[3])
                   for strap in straps):
            findings.append(f"the bump at ({x:.3f}, {y:.3f}) um lands on no VDDA strap")
    for index, strap in enumerate(straps):
        for pin_index, pin in enumerate(pins):
            crosses = pin[0] <= strap[0] + EDGE and strap[2] <= pin[2] + EDGE \
                and strap[1] <= pin[1] + EDGE and pin[3] <= strap[3] + EDGE
            if crosses and not any(item[:2] == (index, pin_index) for item in landing):
                findings.append(f"no via from the VDDA strap at x {strap[0]:.3f} um to the PHY pin at y {pin[1]:.3f} um")

    # NODES AND RESISTORS
    nodes = {}
    sinks = []
    resistors = []
    fixed = set()

    def node(key):
        if key not in nodes:
            nodes[key] = len(nodes)
            sinks.append(0.0)
        return nodes[key]

    # A strap has a node at each via and at each edge of a pad over it. The
    # nodes under a pad are held at the supply.
    for index, strap in enumerate(straps):
        width = strap[2] - strap[0]
        feeding = [pad for pad in pads if overlap(pad[0], pad[2], strap[0], strap[2])
                   and overlap(pad[1], pad[3], strap[1], strap[3])]
        points = {item[3] for item in landing if item[0] == index}
        for pad in feeding:
            points.update((round(max(pad[1], strap[1]), 4), round(min(pad[3], strap[3]), 4)))
        points = sorted(points)
        for low, high in zip(points, points[1:]):
            resistors.append((node(("strap", index, low)), node(("strap", index, high)),
                              strap_sheet * (high - low) / width))
        fixed.update(node(("strap", index, y)) for y in points
                     if any(pad[1] - EDGE <= y <= pad[3] + EDGE for pad in feeding))

    # The PHY's current is drawn evenly along its pins.
    length = sum(pin[2] - pin[0] for pin in pins)
    for index, pin in enumerate(pins):
        height = pin[3] - pin[1]
        points = sorted({round(pin[0], 4), round(pin[2], 4)} | {item[2] for item in landing if item[1] == index})
        for low, high in zip(points, points[1:]):
            share = current_ma / 1000 * (high - low) / length
            sinks[node(("pin", index, low))] += share / 2
            sinks[node(("pin", index, high))] += share / 2
            resistors.append((node(("pin", index, low)), node(("pin", index, high)), pin_sheet * (high - low) / height))

    for strap, pin, x, y, cuts in landing:
        resistors.append((node(("strap", strap, y)), node(("pin", pin, x)), cut_ohms / cuts))

    # SOLVE
    if not fixed:
        raise CannotRun("no bump lands on a VDDA strap over the PHY")
    drops, stranded = solve(len(nodes), resistors, sinks, fixed)
    keys = {number: key for key, number in nodes.items()}
    if stranded:
        raise CannotRun(f"{len(stranded)} points of the PHY's VDDA pins are fed by no bump, "
                        f"first on the pin at y {pins[keys[stranded[0]][1]][1]:.3f} um")
    worst = max((number for key, number in nodes.items() if key[0] == "pin"), key=lambda number: drops[number])
    pin = pins[keys[worst][1]]
    print(f"  worst PHY pin point at ({keys[worst][2]:.3f}, {(pin[1] + pin[3]) / 2:.3f}) um, "
          f"{drops[worst] * 1000:.3f} mV at {current_ma:g} mA")
    for finding in findings:
        print(f"  {finding}")

    percent = 100 * drops[worst] / VDDA_VOLTS
    return f"{percent:.2f}", percent <= LIMIT and not findings, findings[0] if findings else None


parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
parser.add_argument("odb", help="top database with its power grid")
parser.add_argument("--current-ma", type=float, default=VDDA_CURRENT_MA, help="PHY's VDDA current")
parser.add_argument("--platform", type=pathlib.Path,
                    default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
args = parser.parse_args()
sys.exit(run("vdda_drop", "%", LIMIT, lambda: measure(args.odb, args.current_ma, args.platform)))
