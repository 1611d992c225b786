import argparse
import sys

from verdict import CannotRun, read_block, run

LIMIT = 53.0  # percent of the core, the specification's


def measure(path):
    block = read_block(path)
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units**2
    if core_area <= 0:
        raise CannotRun(f"{path} has no core area")

    # Fill and decap cells hold no logic and are left out. Taps and ties
    # count, since the tile was sized with them.
    used = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        used += master.getWidth() * master.getHeight() / units**2
    if unplaced:
        raise CannotRun(f"{len(unplaced)} instances are not placed ({unplaced[0]} first)")

    percent = 100 * used / core_area
    print(f"  cells and macros {used:.1f} um2 over a core of {core_area:.1f} um2")
    return f"{percent:.1f}", percent <= LIMIT, None


parser = argparse.ArgumentParser()
parser.add_argument("odb", help="routed tile database")
args = parser.parse_args()
sys.exit(run("tile_utilization", "%", LIMIT, lambda: measure(args.odb)))
