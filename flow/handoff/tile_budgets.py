#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys
import textwrap
import tomllib

# Port groups as flat_timing.tcl reports them, each with one of its ports
GROUPS = [
    ("reset", "rst_n"),
    ("sequencer", "seq_start"),
    ("gather_request", "gth_req_addr"),
    ("gather_response", "gth_rsp_data"),
    ("serve_request", "srv_req_word"),
    ("serve_response", "srv_rsp_data"),
    ("configuration", "cfg_data"),
    ("gate_vector", "gate_data"),
    ("probe_request", "prb_req_addr"),
    ("probe_response", "prb_rsp_data"),
    ("status", "sts_sched_error"),
    ("scan_enable", "scan_en"),
    ("scan_input", "scan_in"),
    ("scan_output", "scan_out"),
]
PLACEMENTS = [("u_tile_nw", "NW"), ("u_tile_ne", "NE"), ("u_tile_sw", "SW"), ("u_tile_se", "SE")]
MODES = ["func", "shift"]
CHECKS = [("ss", "setup"), ("ff", "hold"), ("ss", "hold")]


def fail(text):
    print(f"tile_budgets: FAIL {text}", file=sys.stderr)
    sys.exit(1)


# TILE SDC
# The budgets are read from the committed SDC, in the form it states them:
# port groups by pattern, and delays as a share of the period or in ps.
def read_sdc(path):
    text = path.read_text()
    periods = re.search(r'if \{\$mode eq "shift"\} \{\s*set period ([0-9.]+)\s*\} else \{\s*set period ([0-9.]+)', text)
    if not periods:
        fail(f"no periods of both modes in {path}")
    period = {"shift": float(periods.group(1)), "func": float(periods.group(2))}
    groups = {name: patterns.split() for name, patterns in
              re.findall(r"^set (\w+) \[get_ports \{?([^}\]]+)\}?\]$", text, re.MULTILINE)}
    delays = {}
    for line in text.splitlines():
        if not re.match(r"\s*set_(input|output)_delay", line):
            continue
        found = re.match(r"\s*set_(input|output)_delay \{\*\}\$outside -(max|min) "
                         r"(?:\[expr \{([0-9.]+) \* \$period\}\]|(-?[0-9.]+)) \$(\w+)$", line)
        if not found:
            fail(f"unread delay in {path}: {line.strip()}")
        direction, bound, share, fixed, group = found.groups()
        if group not in groups:
            fail(f"delay on an unknown port group {group} in {path}")
        delays[(group, direction, bound)] = ("share", float(share)) if share else ("ps", float(fixed))
    return period, groups, delays


def sdc_delay(sdc, port, direction, bound, mode):
    period, groups, delays = sdc
    matched = [group for group, patterns in groups.items()
               if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)
               and (group, direction, bound) in delays]
    if len(matched) != 1:
        fail(f"port {port} is in {len(matched)} port groups with an {direction} delay -{bound}")
    kind, value = delays[(matched[0], direction, bound)]
    return value * period[mode] if kind == "share" else value


# SIGN-OFF BARS
def sign_off_bar(entries, port, direction, mode):
    key = f"{direction}_pct"
    bar = None
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
            bar = entry[key][1]
    return bar


# FLAT TIMING
def read_values(path):
    values = {}
    for line in path.read_text().splitlines():
        key, separator, value = line.partition(" = ")
        if not separator:
            fail(f"unread line in {path}: {line}")
        values[key] = value
    return values


def figure(values, key, path):
    try:
        return float(values[key])
    except (KeyError, ValueError):
        fail(f"no figure {key} in {path}")


def read_groups(path):
    groups = {}
    for key, value in read_values(path).items():
        tile, _, group = key.partition(".")
        words = value.split()
        if words[1:] == ["unconstrained"]:
            groups[(tile, group)] = (words[0], None, None)
            continue
        fields = dict(zip(words[1::2], words[2::2]))
        try:
            groups[(tile, group)] = (words[0], float(fields["slack"]), float(fields["edge_arrival"]))
        except (KeyError, ValueError):
            fail(f"unread entry {key} in {path}")
    return groups


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--flat", type=pathlib.Path, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--reference", type=pathlib.Path)
    parser.add_argument("--reference-source")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    sdc = read_sdc(arguments.sdc)
    entries = tomllib.loads(arguments.config.read_text()).get("timing", {}).get("port", [])

    # Setup and hold at SS and hold at FF in each mode, two sessions a mode
    sessions = {}
    for mode in MODES:
        for corner, check in CHECKS:
            summary = arguments.flat / f"{mode}_{corner}.txt"
            groups = arguments.flat / f"{mode}_{corner}_{check}_groups.txt"
            for path in (summary, groups):
                if not path.is_file():
                    fail(f"no flat timing report {path}")
            values = read_values(summary)
            if check not in values.get("checks", "").split():
                fail(f"{summary} has no {check} check")
            sessions[(mode, corner, check)] = (figure(values, "clock_mean_arrival_ps", summary), read_groups(groups))
            known = {group for group, _ in GROUPS}
            unknown = {group for _, group in sessions[(mode, corner, check)][1]} - known
            if unknown:
                fail(f"{groups} has groups this table does not know: {' '.join(sorted(unknown))}")

            # The worst group of each tile must be the worst crossing of the
            # reference run, or the two runs timed different databases.
            if arguments.reference:
                path = arguments.reference / f"{mode}_{corner}.txt"
                reference = read_values(path)
                for tile, _ in PLACEMENTS:
                    figures = [entry[1] for (where, _), entry in sessions[(mode, corner, check)][1].items()
                               if where == tile and entry[1] is not None]
                    worst = min(figures)
                    expected = figure(reference, f"{check}.boundary_slack_ps.{tile}", path)
                    if abs(worst - expected) > 0.05:
                        fail(f"{mode} {check} at {corner.upper()} {tile}: worst group {worst:.1f} ps, "
                             f"reference run {expected:.1f} ps")

    # TABLES
    introduction = [
        "Every signal port of ``lim_tile`` has an input or output delay in the tile's SDC, counted from the mean "
        "clock arrival at the tile's registers. The tile is signed off against these delays, and the top must "
        "deliver every crossing within them in all four placements (NW is ``u_tile_nw``, and so on).",
        f"Budgets come from ``constraints/lim_tile.sdc``, with the bar of ``signoff/lim_tile.toml``. The figures "
        f"by port group come from {arguments.source}."
        + (f" Its worst group in every tile and session equals the worst crossing in {arguments.reference_source}, "
           f"so both describe the same databases." if arguments.reference else ""),
    ]
    notes = [
        "Setup, at SS: for an input, the time left to the tile is the period less the top's arrival at the first "
        "cell inside the tile, counted from the mean clock arrival. For an output, it is the period less the time "
        "that the top needs from the last cell inside the tile to its capture. The margin is the budgeted delay "
        "less the top's share, so a negative margin is the amount by which the top overruns its budget.",
        "Hold, at FF and at SS: the margin of the earliest arrival against the delay's minimum (0 ps on inputs, "
        "and outputs held 30 ps past the mean edge).",
        "Each figure comes from the worst path through the group in that placement.",
        "A dash marks a group without a constrained path. ``scan_en`` is held constant in both modes, and in "
        "shift every flop takes its scan input, so the gather ports, which reach only flop data inputs, have none.",
    ]
    lines = [
        "Tile port budgets",
        "=================",
        "",
        ".. Generated by flow/handoff/tile_budgets.py (make tile-budgets). Edit the generator, not this file.",
        "",
    ]
    for paragraph in introduction:
        lines += textwrap.wrap(paragraph, 100) + [""]
    for note in notes:
        lines += textwrap.wrap(note, 100, initial_indent="* ", subsequent_indent="  ")
    lines += [""]
    for mode in MODES:
        period = sdc[0][mode]
        for check, corners in (("setup", ["ss"]), ("hold", ["ff", "ss"])):
            bound = "max" if check == "setup" else "min"
            title = f"Mode {mode} ({period:g} ps), {check} at {' and '.join(corner.upper() for corner in corners)}"
            columns = [(corner, tile, name) for corner in corners for tile, name in PLACEMENTS]
            if check == "setup":
                header = ["group", "port", "delay", "bar"] + [name for _, _, name in columns]
            else:
                header = ["group", "port", "delay"] + [f"{corner.upper()} {name}" for corner, _, name in columns]
            rows = []
            for group, port in GROUPS:
                for corner in corners:
                    if (PLACEMENTS[0][0], group) not in sessions[(mode, corner, check)][1]:
                        fail(f"no {group} in the {mode} {check} report at {corner.upper()}")
                direction = sessions[(mode, corners[0], check)][1][(PLACEMENTS[0][0], group)][0]
                delay = sdc_delay(sdc, port, direction, bound, mode)
                bar = sign_off_bar(entries, port, direction, mode)
                if check == "setup":
                    budget = [f"{delay:.1f} ({100 * delay / period:.0f}%)", f"{bar}%" if bar is not None else "-"]
                else:
                    budget = [f"{delay:.1f}"]
                cells = []
                for corner, tile, _ in columns:
                    mean, groups = sessions[(mode, corner, check)]
                    _, slack, arrival = groups[(tile, group)]
                    if slack is None:
                        cells.append("-")
                        continue
                    if direction == "input":
                        share = arrival - mean
                    elif check == "setup":
                        share = period + mean - (arrival + slack)
                    else:
                        share = arrival - slack - mean
                    if check == "setup":
                        cells.append(f"{period - share:.1f} ({delay - share:+.1f})")
                    elif direction == "input":
                        cells.append(f"{share - delay:+.1f}")
                    else:
                        cells.append(f"{-delay - share:+.1f}")
                rows.append([group.replace("_", " "), f"``{port}`` {'in' if direction == 'input' else 'out'}"]
                            + budget + cells)
            lines += [title, "-" * len(title), ""]
            if check == "setup":
                lines += ["Each placement gives the time left to the tile in ps, and the margin in parentheses.", ""]
            else:
                lines += ["Each placement gives the hold margin in ps, at FF and then at SS.", ""]
            lines += table(header, rows)

    # WORST CROSSING
    # The worst path through any pin of each tile, as the reference run
    # reported it, with the group it runs through.
    if arguments.reference:
        title = "Worst crossing of each tile"
        lines += [title, "-" * len(title), "",
                  *textwrap.wrap(f"Slack in ps of the worst path through any signal pin of the tile, from "
                                 f"{arguments.reference_source}, and the port group it runs through.", 100), ""]
        rows = []
        for mode in MODES:
            for corner, check in CHECKS:
                path = arguments.reference / f"{mode}_{corner}.txt"
                reference = read_values(path)
                groups = sessions[(mode, corner, check)][1]
                cells = []
                for tile, _ in PLACEMENTS:
                    slack, group = min((entry[1], name) for (where, name), entry in groups.items()
                                       if where == tile and entry[1] is not None)
                    expected = figure(reference, f"{check}.boundary_slack_ps.{tile}", path)
                    cells.append(f"{expected:+.1f} ({group.replace('_', ' ')})")
                rows.append([f"{mode}, {check} at {corner.upper()}"] + cells)
        lines += table(["check"] + [name for _, name in PLACEMENTS], rows)

    arguments.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"tile_budgets: {arguments.out}")


if __name__ == "__main__":
    main()
