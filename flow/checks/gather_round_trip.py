import argparse
import pathlib
import re
import subprocess
import sys

from verdict import CannotRun, run

LIMIT = 12  # cycles, the specification's
PAIRS = 2 * 16 * 16  # both phases, every request port to every serve port
ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ["sim/fakeregfile_64x64.sv", "sim/fakeram7_128x64.sv", "sim/fakeram7_256x32.sv",
       "lim_ram_64x64_1r1w.sv", "lim_ram_128x64.sv", "lim_ram_256x32.sv", "lim_clock_gate.sv", "lim_mult.sv",
       "lim_bank.sv", "lim_sched.sv", "lim_tile_cfg.sv", "lim_gate.sv", "lim_lane.sv", "lim_tile.sv", "lim_reset_stage.sv",
       "lim_xbar.sv"]
SOURCES = [ROOT / "rtl" / name for name in RTL] + [ROOT / "tests/unit/ICGx1_ASAP7_75t_L.sv",
                                                   ROOT / "tests/gather/lim_gather_tb.sv"]
FIGURES = {"gather_pairs", "gather_missing", "gather_cycles_max", "gather_cycles_min", "gather_conflicts"}


def measure(build, command_file):
    missing = [str(path) for path in SOURCES + ([command_file] if command_file else []) if not path.is_file()]
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")
    build.mkdir(parents=True, exist_ok=True)

    # BUILD
    extra = ["-f", str(command_file)] if command_file else []
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O2", "-j", "4", "--top-module", "lim_gather_tb",
               "--Mdir", str(build / "obj"), "-o", "lim_gather_tb", *extra, *map(str, SOURCES)]
    log = build / "build.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"verilator did not finish: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CannotRun(f"the testbench did not build, see {log}")

    # SIMULATION
    log = build / "simulation.log"
    try:
        result = subprocess.run([str(build / "obj/lim_gather_tb")], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"the simulation did not finish: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0 or "\nDONE\n" not in result.stdout:
        raise CannotRun(f"the simulation stopped early, see {log}")

    figures = {}
    for line in result.stdout.splitlines():
        if line.startswith("FIGURE"):
            found = re.fullmatch(r"FIGURE (\w+) (\d+)", line)
            if not found:
                raise CannotRun(f"unreadable line '{line}' in {log}")
            figures[found[1]] = int(found[2])
        elif line.startswith("MISSING"):
            print(f"  {line}")
    if set(figures) != FIGURES:
        raise CannotRun(f"{log} lacks {', '.join(sorted(FIGURES - set(figures)))}")

    if figures["gather_pairs"]:
        print(f"  {figures['gather_pairs']} gathers, {figures['gather_cycles_min']} to {figures['gather_cycles_max']} "
              "cycles from the lane's gather address register to its gather data register")
    if figures["gather_conflicts"]:
        raise CannotRun(f"{figures['gather_conflicts']} crossbar conflicts, so gathers met")
    if figures["gather_missing"] or figures["gather_pairs"] != PAIRS:
        raise CannotRun(f"{figures['gather_missing']} of {PAIRS} gathers never returned their word")
    longest = figures["gather_cycles_max"]
    return str(longest), longest <= LIMIT, None


parser = argparse.ArgumentParser()
parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/checks/gather")
parser.add_argument("-f", dest="command_file", type=pathlib.Path, help="Verilator command file with added options")
args = parser.parse_args()
sys.exit(run("gather_round_trip", "cycles", LIMIT, lambda: measure(args.build, args.command_file)))
