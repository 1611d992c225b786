#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import subprocess
import sys

SETTINGS = ["DIE_AREA", "CORE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "TILE_UTILIZATION", "TILE_SCAN_CHAINS", "TILE_BANK_PATTERN",
            "TILE_HALF_PATTERN", "TILE_SCAN_EXCLUDE"]
MEMORIES = {"fakeregfile_64x64", "fakeram7_128x64", "fakeram7_256x32"}
LAYERS = ["M1", "M2", "M3", "M4", "M5"]
WEST_GROUPS = ("scan_", "rst_n", "seq_", "cfg_")
MIDDLE_GROUPS = ("gth_", "srv_")
EAST_GROUPS = ("gate_", "prb_", "sts_")
UTILIZATION_BELOW = 10.0  # points below the target that a placed tile may sit, before tree and repair
TRACK = 0.048  # M4 pitch: memory pins sit on tracks


def settings(config):
    """Values of the flow's settings, as make reads them."""
    program = f"include {config}\n" + "".join(f"$(info {name}=$({name}))\n" for name in SETTINGS) + "all: ;\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "all"], input=program,
                            text=True, capture_output=True, check=True)
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def sizes(lef_dir):
    found = {}
    for lef in pathlib.Path(lef_dir).glob("*.lef"):
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S | re.M):
            found[name] = (float(width), float(height))
    return found


def statements(text, section):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return [item.strip() for item in body[1].split(";") if item.strip().startswith("-")] if body else []


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for item in statements(text, "COMPONENTS"):
        name, master = item.split()[1:3]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", item)
        components[name.replace("\\", "")] = (master, int(place[1]) / units, int(place[2]) / units, place[3]) \
            if place else (master, None, None, None)
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        use = re.search(r"\+ USE (\w+)", item)
        pins[name] = (int(place[1]) / units if place else None, int(place[2]) / units if place else None,
                      layer[1] if layer else None, use[1] if use else "SIGNAL")
    nets = {}
    for item in statements(text, "NETS"):
        nets[item.split()[1]] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
    return die, components, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    setting = settings(args.config)
    size = sizes(args.lef_dir)
    die, components, pins, nets = read_def(args.def_file)
    failures = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # ROUTING LAYERS
    check(setting["MAX_ROUTING_LAYER"] == "M5", f"top routing layer {setting['MAX_ROUTING_LAYER']}, must be M5")
    check(setting["MIN_ROUTING_LAYER"] in LAYERS, f"bottom routing layer {setting['MIN_ROUTING_LAYER']}, within M1 to M5")
    high = sorted({pin[2] for pin in pins.values() if pin[2] not in LAYERS})
    check(not high, f"pins on layers above M5: {high or 'none'}")

    # OUTLINE AND UTILIZATION
    check([float(value) for value in setting["DIE_AREA"].split()] == die, f"DEF die {die} matches DIE_AREA")
    core = [float(value) for value in setting["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unplaced = sorted(name for name, (_, x, _, _) in components.items() if x is None)
    check(not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    used = sum(size[master][0] * size[master][1] for master, *_ in components.values())
    utilization = 100 * used / core_area
    target = float(setting["TILE_UTILIZATION"])
    check(target - UTILIZATION_BELOW <= utilization <= target,
          f"utilization {utilization:.1f}% of the core, between {target - UTILIZATION_BELOW:g}% and {target:g}%")

    # MEMORY COLUMNS
    memories = {name: value for name, value in components.items() if value[0] in MEMORIES}
    banks = {}
    for name, (master, x, y, orient) in memories.items():
        if master == "fakeregfile_64x64":
            match = re.search(setting["TILE_BANK_PATTERN"], name)
            check(bool(match), f"bank {name} named by TILE_BANK_PATTERN")
            if match:
                banks[match[2], int(match[1])] = (name, x, y, orient)
    check(len(banks) == 8, f"{len(banks)} of 8 banks found")
    width, height = size["fakeregfile_64x64"]
    for half, column_x, orient in ((0, core[0], "FN"), (1, core[2] - width, "N")):
        stack = [banks.get((kind, 2 * half + offset)) for kind in ("node", "branch") for offset in (0, 1)]
        if None in stack:
            continue
        for row, (name, x, y, bank_orient) in enumerate(stack):
            check(abs(x - column_x) < 0.01 and bank_orient == orient,
                  f"bank {name} at x {x:.3f} {bank_orient}, column {half} wants x {column_x:.3f} {orient}")
            check(row == 0 and abs(y - core[1]) <= TRACK or row > 0 and 0 <= y - stack[row - 1][2] - height <= TRACK,
                  f"bank {name} at y {y:.3f} is row {row} of its column, from the spine edge")

    for master in ("fakeram7_256x32", "fakeram7_128x64"):
        width, height = size[master]
        placed = {}
        for name, (kind, x, y, orient) in memories.items():
            if kind == master:
                match = re.search(setting["TILE_HALF_PATTERN"], name)
                placed[int(match[1]) if match else -1] = (name, x, y, orient)
        check(sorted(placed) == [0, 1], f"{master} found in halves {sorted(placed)}")
        for half, (name, x, y, orient) in placed.items():
            centre_ward = x + width / 2 < (core[0] + core[2]) / 2 if half == 0 else x + width / 2 > (core[0] + core[2]) / 2
            check(0 <= core[3] - y - height <= TRACK and centre_ward and orient == ("FN" if half == 0 else "N"),
                  f"{name} at ({x:.3f}, {y:.3f}) {orient} against the far edge, half {half} side, pins to the centre")

    # HALOS
    halo_x, halo_y = float(setting["MACRO_ROWS_HALO_X"]), float(setting["MACRO_ROWS_HALO_Y"])
    boxes = [(x - halo_x, y - halo_y, x + size[master][0] + halo_x, y + size[master][1] + halo_y)
             for master, x, y, _ in memories.values()]
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if master in MEMORIES or x is None:
            continue
        width, height = size[master]
        for left, bottom, right, top in boxes:
            if x < right - 1e-3 and x + width > left + 1e-3 and y < top - 1e-3 and y + height > bottom + 1e-3:
                intruders.append(name)
                break
    check(not intruders, f"{len(intruders)} cells inside a memory halo {intruders[:3]}")

    # PINS
    die_width = die[2] - die[0]
    wanted = {"clk": "within 1 um of the centre", "middle": "in the middle third", "west": "in the west third",
              "east": "in the east third"}
    misplaced = {group: [] for group in ["edge", "group", *wanted]}
    for name, (x, y, layer, use) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        if x is None or y - die[1] > 0.5 or layer != "M5":
            misplaced["edge"].append(name)
            continue
        third = 3 * (x - die[0]) / die_width
        if name == "clk":
            misplaced["clk"] += [] if abs(x - (die[0] + die[2]) / 2) <= 1.0 else [name]
        elif name.startswith(MIDDLE_GROUPS):
            misplaced["middle"] += [] if 1 <= third <= 2 else [name]
        elif name.startswith(WEST_GROUPS):
            misplaced["west"] += [] if third < 1 else [name]
        elif name.startswith(EAST_GROUPS):
            misplaced["east"] += [] if third > 2 else [name]
        else:
            misplaced["group"].append(name)
    check(not misplaced["edge"], "signal pins on the spine edge (south) on M5" + (f", except {misplaced['edge']}" if misplaced["edge"] else ""))
    check(not misplaced["group"], "signal pins each in a pin group" + (f", except {misplaced['group']}" if misplaced["group"] else ""))
    for group, where in wanted.items():
        check(not misplaced[group], f"{group} pins {where}" + (f", except {misplaced[group]}" if misplaced[group] else ""))

    # SCAN CHAINS
    masters = {name: value[0] for name, value in components.items()}
    loads = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {(inst, pin): net for net, terms in nets.items() for inst, pin in terms}
    buffer_output = {inst: net_of.get((inst, "Y")) for inst, master in masters.items() if master.startswith("BUF")}

    def reached(net):
        """Pins and ports reached from a net through buffers."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst in buffer_output and pin == "A":
                    queue.append(buffer_output[inst])
                else:
                    found.append((inst, pin))
        return found

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain_flops = {name for name, master in masters.items() if master.startswith("DFF")}
    exclude = setting["TILE_SCAN_EXCLUDE"]
    chains = int(setting["TILE_SCAN_CHAINS"])
    check(chains == 8, f"TILE_SCAN_CHAINS is {chains}, must be 8")
    lengths, chained = [], set()
    for chain in range(chains):
        flops, ending = [], None
        targets = reached(net_of.get(("PIN", f"scan_in[{chain}]")))
        while True:
            nexts = [inst for inst, pin in targets if pin == "SI" and inst in scan_flops]
            ports = [pin for inst, pin in targets if inst == "PIN" and pin.startswith("scan_out")]
            if ports or len(nexts) != 1 or nexts[0] in chained:
                ending = ports[0] if ports else f"{len(nexts)} next flops"
                break
            chained.add(nexts[0])
            flops.append(nexts[0])
            targets = reached(net_of.get((nexts[0], "QN")))
        lengths.append(len(flops))
        check(ending == f"scan_out[{chain}]" and flops, f"chain {chain}: {len(flops)} flops, ends at {ending}")
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops are on a chain")
    check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    synchronizers = sorted(name for name in plain_flops if not fnmatch.fnmatchcase(name, exclude))
    check(not synchronizers, f"{len(synchronizers)} plain flops outside the synchronizers {synchronizers[:3]}")
    in_chain = sorted(name for name in chained if fnmatch.fnmatchcase(name, exclude))
    check(not in_chain, f"{len(in_chain)} synchronizer flops on a chain {in_chain[:3]}")
    enabled = {inst for inst, pin in reached(net_of.get(("PIN", "scan_en"))) if pin == "SE"}
    gates = {name for name, master in masters.items() if master.startswith("ICG")}
    check(scan_flops | gates <= enabled, f"{len((scan_flops | gates) - enabled)} scan flops or clock gates off scan_en")

    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
