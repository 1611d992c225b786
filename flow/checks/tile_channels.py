import argparse
import sys

from verdict import CannotRun, read_block, run

LIMIT = 10.0  # um, the specification's bound on every channel between tiles


def measure(path, master):
    block = read_block(path)
    units = block.getDbUnitsPerMicron()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    if len(tiles) != 4:
        raise CannotRun(f"{len(tiles)} instances of {master}, where the floorplan has four")
    unplaced = [inst.getName() for inst in tiles if not inst.isPlaced()]
    if unplaced:
        raise CannotRun(f"{', '.join(unplaced)} not placed")

    # Two west and two east by the centre's x, then north and south by y
    boxes = {}
    for inst in tiles:
        box = inst.getBBox()
        boxes[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    by_x = sorted(boxes, key=lambda name: boxes[name][0] + boxes[name][2])
    west = sorted(by_x[:2], key=lambda name: boxes[name][1] + boxes[name][3])
    east = sorted(by_x[2:], key=lambda name: boxes[name][1] + boxes[name][3])

    gaps = {
        f"channel {west[1]} to {east[1]}": boxes[east[1]][0] - boxes[west[1]][2],
        f"channel {west[0]} to {east[0]}": boxes[east[0]][0] - boxes[west[0]][2],
        f"spine {west[0]} to {west[1]}": boxes[west[1]][1] - boxes[west[0]][3],
        f"spine {east[0]} to {east[1]}": boxes[east[1]][1] - boxes[east[0]][3],
    }
    for text, gap in gaps.items():
        print(f"  {text} {gap / units:.3f} um")

    # Tiles that overlap or stand diagonally leave no channel to measure.
    narrowest = min(gaps.values()) / units
    if narrowest <= 0:
        raise CannotRun(f"tiles overlap or are not in two rows and two columns ({narrowest:.3f} um)")
    widest = max(gaps.values()) / units
    return f"{widest:.3f}", widest <= LIMIT, None


parser = argparse.ArgumentParser()
parser.add_argument("odb", help="top database with the tiles placed")
parser.add_argument("--master", default="lim_tile")
args = parser.parse_args()
sys.exit(run("tile_channels", "um", LIMIT, lambda: measure(args.odb, args.master)))
