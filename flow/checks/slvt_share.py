import argparse
import re
import sys

from verdict import CannotRun, read_block, run

LIMIT = 35.0  # percent of the standard cells, the specification's
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")  # master types, by prefix


def measure(path):
    block = read_block(path)

    # Macros and hardened blocks are not standard cells, and fill, decap,
    # tap and end cells hold no logic, so none of them is counted.
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or master.isFiller() or kind.startswith(PHYSICAL):
            continue
        flavour = FLAVOUR.search(master.getName())
        if not flavour:
            raise CannotRun(f"no threshold flavour in the name of {master.getName()} ({inst.getName()})")
        counts[flavour[1]] += 1

    total = sum(counts.values())
    if total == 0:
        raise CannotRun(f"{path} holds no standard cells")
    print(f"  LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} of {total} cells")
    percent = 100 * counts["SL"] / total
    return f"{percent:.1f}", percent <= LIMIT, None


parser = argparse.ArgumentParser()
parser.add_argument("odb", help="placed or routed database")
parser.add_argument("--name", required=True, help="check name in the verdict line")
args = parser.parse_args()
sys.exit(run(args.name, "%", LIMIT, lambda: measure(args.odb)))
