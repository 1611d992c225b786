#!/usr/bin/env python3
import argparse
import pathlib

NAME = "serdes_rx_phy"
WIDTH = 50.0
HEIGHT = 110.0

# M4 tracks, pins and the cut-back of the obstruction around them
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240
PIN_PITCH_TRACKS = 11
GROUP_GAP_TRACKS = 22
# The obstruction is wider than 0.025 um, so the kit's M4 spacing table asks
# 0.072 um from it. At one track the router found no access point for the
# top pin, whose neighbour is the long obstruction above the pin field.
CUT_BACK = 0.072
TOP_PIN_Y = 101.5

# M8 supply straps, repeating from the south edge
SUPPLY_WIDTH = 1.6
SUPPLY_PERIOD = 12.0
SUPPLY_OFFSETS = {"VDDA": 4.0, "VSS": 8.0, "VDD": 12.0}

BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# name, direction, width
EAST_GROUPS = [
    [("rx_clk", "output", 1), ("rx_valid", "output", 1), ("rx_data", "output", 128)],
    [("rx_locked", "output", 1), ("reg_ack", "output", 1), ("reg_rdata", "output", 16),
     ("reg_req", "input", 1), ("reg_write", "input", 1), ("reg_addr", "input", 8),
     ("reg_wdata", "input", 16)],
    [("rst_n", "input", 1)],
]
WEST_PINS = [("rx_p", "input", 1, 56.0), ("rx_n", "input", 1, 54.0)]

# Corners as the kit names them
CORNERS = {
    "ss": {"condition": "PVT_0P63V_100C", "voltage": 0.63, "temperature": 100},
    "tt": {"condition": "PVT_0P7V_25C", "voltage": 0.70, "temperature": 25},
    "ff": {"condition": "PVT_0P77V_0C", "voltage": 0.77, "temperature": 0},
}
VDDA_VOLTAGE = 0.70
VDD_CURRENT_MA = 5.0
VDDA_CURRENT_MA = 15.0

# Output drive of a BUFx4 at each corner (ps at the load index, no input slew dependence)
SLEW_INDEX = [5, 10, 20, 40, 80, 160, 320]
LOAD_INDEX = [2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32]
DRIVE = {
    "ss": [21.12, 30.88, 50.49, 90.61, 172.28, 337.10, 667.59],
    "tt": [13.73, 19.81, 31.98, 56.89, 107.64, 210.18, 416.11],
    "ff": [9.86, 14.10, 22.48, 39.56, 74.45, 145.09, 287.12],
}
INPUT_CAP = 0.6
ANALOG_CAP = 20.0
MAX_CAP = 184.32


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def east_pins():
    pins = []
    track = round((TOP_PIN_Y - TRACK_OFFSET) / TRACK_PITCH)
    for number, group in enumerate(EAST_GROUPS):
        if number:
            track -= GROUP_GAP_TRACKS - PIN_PITCH_TRACKS
        for name, direction, width in group:
            for bit in bits(name, width):
                pins.append((bit, direction, TRACK_OFFSET + track * TRACK_PITCH))
                track -= PIN_PITCH_TRACKS
    return pins


def west_pins():
    pins = []
    for name, direction, _, y in WEST_PINS:
        track = round((y - TRACK_OFFSET) / TRACK_PITCH)
        pins.append((name, direction, TRACK_OFFSET + track * TRACK_PITCH))
    return pins


def rect(x1, y1, x2, y2):
    return f"RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


def m4_obstruction(east, west):
    """The M4 obstruction with a notch around every pin, so the pin is reached in M4 from outside."""
    shapes = [(PIN_DEPTH + CUT_BACK, 0.0, WIDTH - PIN_DEPTH - CUT_BACK, HEIGHT)]
    for pins, x1, x2 in ((east, WIDTH - PIN_DEPTH - CUT_BACK, WIDTH), (west, 0.0, PIN_DEPTH + CUT_BACK)):
        bottom = 0.0
        for _, _, y in sorted(pins, key=lambda pin: pin[2]):
            top = y - PIN_WIDTH / 2 - CUT_BACK
            if top > bottom:
                shapes.append((x1, bottom, x2, top))
            bottom = y + PIN_WIDTH / 2 + CUT_BACK
        shapes.append((x1, bottom, x2, HEIGHT))
    return shapes


def supply_straps(net):
    straps = []
    centre = SUPPLY_OFFSETS[net]
    while centre + SUPPLY_WIDTH / 2 <= HEIGHT:
        straps.append((0.0, centre - SUPPLY_WIDTH / 2, WIDTH, centre + SUPPLY_WIDTH / 2))
        centre += SUPPLY_PERIOD
    return straps


def write_lef(path):
    east = east_pins()
    west = west_pins()
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {NAME}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {NAME} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # SIGNAL PINS
    for pins, x1, x2 in ((east, WIDTH - PIN_DEPTH, WIDTH), (west, 0.0, PIN_DEPTH)):
        for name, direction, y in pins:
            lines += [
                f"  PIN {name}",
                f"    DIRECTION {direction.upper()} ;",
                "    USE ANALOG ;" if pins is west else "    USE SIGNAL ;",
                "    PORT",
                "      LAYER M4 ;",
                f"        {rect(x1, y - PIN_WIDTH / 2, x2, y + PIN_WIDTH / 2)}",
                "    END",
                f"  END {name}",
            ]

    # SUPPLY PINS
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND"), ("VDDA", "POWER")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M8 ;"]
        lines += [f"        {rect(*strap)}" for strap in supply_straps(net)]
        lines += ["    END", f"  END {net}"]

    # OBSTRUCTION
    lines.append("  OBS")
    for layer in BLOCKED_LAYERS:
        lines.append(f"    LAYER {layer} ;")
        shapes = m4_obstruction(east, west) if layer == "M4" else [(0.0, 0.0, WIDTH, HEIGHT)]
        lines += [f"      {rect(*shape)}" for shape in shapes]
    lines += ["  END", f"END {NAME}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def table(name, template, rows):
    lines = [f"        {name} ({template}) {{",
             f'          index_1 ("{", ".join(str(value) for value in SLEW_INDEX)}");',
             f'          index_2 ("{", ".join(str(value) for value in LOAD_INDEX)}");',
             "          values ( \\"]
    for number, row in enumerate(rows):
        end = ", \\" if number < len(rows) - 1 else " \\"
        lines.append(f'            "{", ".join(f"{value:g}" for value in row)}"{end}')
    lines += ["          );", "        }"]
    return lines


def launch_arc(corner, clock_to_output):
    delay = [[clock_to_output] * len(LOAD_INDEX)] * len(SLEW_INDEX)
    slew = [DRIVE[corner]] * len(SLEW_INDEX)
    lines = ["      timing () {",
             '        related_pin : "rx_clk";',
             "        timing_type : rising_edge;",
             "        timing_sense : non_unate;"]
    lines += table("cell_rise", "delay_template_7x7", delay)
    lines += table("cell_fall", "delay_template_7x7", delay)
    lines += table("rise_transition", "delay_template_7x7", slew)
    lines += table("fall_transition", "delay_template_7x7", slew)
    lines.append("      }")
    return lines


def port(name, direction, width, body):
    head = f"    bus ({name}) {{" if width > 1 else f"    pin ({name}) {{"
    lines = [head]
    if width > 1:
        lines.append(f"      bus_type : bus{width};")
    lines.append(f"      direction : {direction};")
    lines += [f"      {line}" if isinstance(line, str) and not line.startswith(" ") else line for line in body]
    lines.append("    }")
    return lines


def write_liberty(path, corner, clock_to_output):
    condition = CORNERS[corner]
    voltage = condition["voltage"]
    vdd_leakage = VDD_CURRENT_MA * voltage * 1e9
    vdda_leakage = VDDA_CURRENT_MA * VDDA_VOLTAGE * 1e9
    lines = [
        f"library ({NAME}_{corner}) {{",
        "  delay_model : table_lookup;",
        "  capacitive_load_unit (1,ff);",
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1pW";',
        '  pulling_resistance_unit : "1kohm";',
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        f"  voltage_map (VDD, {voltage});",
        "  voltage_map (VSS, 0);",
        f"  voltage_map (VDDA, {VDDA_VOLTAGE});",
        "  input_threshold_pct_fall : 50;",
        "  input_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  slew_derate_from_library : 1;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  nom_process : 1;",
        f"  nom_temperature : {condition['temperature']};",
        f"  nom_voltage : {voltage};",
        f"  operating_conditions ({condition['condition']}) {{",
        "    process : 1;",
        f"    temperature : {condition['temperature']};",
        f"    voltage : {voltage};",
        "  }",
        f"  default_operating_conditions : {condition['condition']};",
        "  lu_table_template (delay_template_7x7) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1 ("{", ".join(str(value) for value in SLEW_INDEX)}");',
        f'    index_2 ("{", ".join(str(value) for value in LOAD_INDEX)}");',
        "  }",
    ]
    for width in (8, 16, 128):
        lines += [f"  type (bus{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]

    lines += [
        f"  cell ({NAME}) {{",
        f"    area : {WIDTH * HEIGHT:g};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        f"    cell_leakage_power : {vdd_leakage + vdda_leakage:.6g};",
        f"    leakage_power () {{ related_pg_pin : VDD; value : {vdd_leakage:.6g}; }}",
        f"    leakage_power () {{ related_pg_pin : VDDA; value : {vdda_leakage:.6g}; }}",
        "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }",
        "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }",
        "    pg_pin (VDDA) { voltage_name : VDDA; pg_type : primary_power; }",
    ]

    digital = ["related_power_pin : VDD;", "related_ground_pin : VSS;"]
    output = digital + [f"max_capacitance : {MAX_CAP};"]
    register_input = digital + [f"capacitance : {INPUT_CAP};"]

    # RECOVERED CLOCK AND DATA
    lines += port("rx_clk", "output", 1, output)
    lines += port("rx_valid", "output", 1, output + launch_arc(corner, clock_to_output))
    lines += port("rx_data", "output", 128, output + launch_arc(corner, clock_to_output))
    lines += port("rx_locked", "output", 1, output)

    # REGISTER PORT, ASYNCHRONOUS
    lines += port("reg_req", "input", 1, register_input)
    lines += port("reg_write", "input", 1, register_input)
    lines += port("reg_addr", "input", 8, register_input)
    lines += port("reg_wdata", "input", 16, register_input)
    lines += port("reg_ack", "output", 1, output)
    lines += port("reg_rdata", "output", 16, output)
    lines += port("rst_n", "input", 1, register_input)

    # SERIAL INPUT
    analog = ["related_power_pin : VDDA;", "related_ground_pin : VSS;", f"capacitance : {ANALOG_CAP};"]
    lines += port("rx_p", "input", 1, analog)
    lines += port("rx_n", "input", 1, analog)

    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the receive PHY's LEF and Liberty views.")
    parser.add_argument("--out", default="views", help="folder for the views")
    parser.add_argument("--corners", default="ss,tt,ff", help="Liberty corners to write")
    parser.add_argument("--clock-to-output", type=float, default=40.0,
                        help="rx_clk to rx_data and rx_valid in ps (the sheet's earliest launch)")
    parser.add_argument("--no-lef", action="store_true", help="write the Liberty views only")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    if not options.no_lef:
        write_lef(out / f"{NAME}.lef")
    for corner in options.corners.split(","):
        write_liberty(out / f"{NAME}_{corner}.lib", corner, options.clock_to_output)


if __name__ == "__main__":
    main()
