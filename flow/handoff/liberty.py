#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Kit corners, named as the kit's own Liberty names them. VDDA is the PHY's
# own 0.7 V supply at every corner.
CORNERS = {
    "ss": ("PVT_0P63V_100C", 1.0, 0.63, 100.0),
    "tt": ("PVT_0P7V_25C", 1.0, 0.70, 25.0),
    "ff": ("PVT_0P77V_0C", 1.0, 0.77, 0.0),
}
VDDA_VOLTS = 0.7
SUPPLIES = {"VDD": "primary_power", "VDDA": "primary_power", "VSS": "primary_ground"}


def fail(text):
    print(f"liberty: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def nominal(text, key):
    found = re.search(rf"^\s*nom_{key}\s*:\s*([-0-9.]+)\s*;", text, re.MULTILINE)
    if not found:
        fail(f"no nom_{key}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--library", required=True)
    arguments = parser.parse_args()

    if not arguments.source.is_file() or arguments.source.stat().st_size == 0:
        fail(f"missing or empty {arguments.source}")
    text = arguments.source.read_text()
    condition, process, volts, celsius = CORNERS[arguments.corner]

    # A view written at another corner must not pass under this one's name.
    for key, wanted in (("process", process), ("voltage", volts), ("temperature", celsius)):
        value = nominal(text, key)
        if abs(value - wanted) > 1e-6:
            fail(f"{arguments.source} has nom_{key} {value:g}, not {wanted:g} of corner {arguments.corner}")
    if "operating_conditions" in text or "voltage_map" in text or "pg_pin" in text:
        fail(f"{arguments.source} already has operating conditions or supply pins")

    text, renamed = re.subn(r"^library\s*\(\s*\S+?\s*\)", f"library ({arguments.library})", text, count=1)
    if not renamed:
        fail(f"no library group in {arguments.source}")

    # SUPPLY PINS
    # The model writes supply ports as plain inputs without arcs.
    found = []

    def supply(match):
        name = match.group(2)
        found.append(name)
        return (f'{match.group(1)}pg_pin("{name}") {{\n'
                f"{match.group(1)}  voltage_name : {name};\n"
                f"{match.group(1)}  pg_type : {SUPPLIES[name]};\n"
                f"{match.group(1)}}}\n")

    pattern = r'^(\s*)pin\("(%s)"\) \{\n\s*direction : input;\n\s*capacitance : 0\.0+;\n\s*\}\n' % "|".join(SUPPLIES)
    text = re.sub(pattern, supply, text, flags=re.MULTILINE)
    for name in ("VDD", "VSS"):
        if name not in found:
            fail(f"no supply pin {name} in {arguments.source}")

    # OPERATING CONDITIONS
    voltages = {"VDD": volts, "VSS": 0.0, "VDDA": VDDA_VOLTS}
    maps = "".join(f"  voltage_map ({name}, {voltages[name]:g});\n" for name in ("VDD", "VSS", "VDDA")
                   if name in found)
    conditions = (f"  operating_conditions ({condition}) {{\n"
                  f"    process : {process:g};\n"
                  f"    temperature : {celsius:g};\n"
                  f"    voltage : {volts:g};\n"
                  f"  }}\n"
                  f"  default_operating_conditions : {condition};\n")
    text, placed = re.subn(r"^(\s*nom_voltage\s*:[^\n]*\n)", lambda match: match.group(1) + maps + conditions,
                           text, count=1, flags=re.MULTILINE)
    if not placed:
        fail(f"no nom_voltage in {arguments.source}")

    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text(text)
    print(f"liberty: {arguments.target} at {condition}, supply pins {' '.join(found)}")


if __name__ == "__main__":
    main()
