import random

from model import lim_model as lm
from model import lim_sched as ls

BANKS = 16
SLOTS = 128
NODES_PER_BANK = 64
ONE = 1 << 14


# Full-capacity circuit built together with its schedule, for circuits that
# the general compiler cannot place.
#
# Node phase: port p (= global node bank p) reads branch bank (p + s) mod 16 in
# slot s, a Latin square, so no branch bank is read twice in a slot. A node of
# degree d therefore takes its branches from d banks in cyclic order.
#
# Branch phase: lane L reads node banks (2L + s) and (2L + s + 1) mod 16 in
# slot s, so the eight lanes cover the sixteen node banks once. Every branch
# joins a node of bank F to one of bank F + 1, and bank B holds four branches
# of each F.

def close_plan(generator, degrees_a):
    """Degrees of the second port of a lane that keep the backlog at most one.

    Port B closes in every slot up to 126 in which port A does not, but one,
    and both close in slot 127, whose second close the flush cycle finishes.
    """
    closes_a = set()
    slot = -1
    for degree in degrees_a:
        slot += degree
        closes_a.add(slot)
    free = [slot for slot in range(SLOTS - 1) if slot not in closes_a]
    candidates = list(range(len(free)))
    generator.shuffle(candidates)
    for dropped in candidates:
        closes_b = free[:dropped] + free[dropped + 1:] + [SLOTS - 1]
        degrees = [closes_b[0] + 1] + [b - a for a, b in zip(closes_b, closes_b[1:])]
        if len(degrees) == 64 and all(1 <= degree <= 3 for degree in degrees):
            return degrees
    return None


def degrees_for_port(generator):
    degrees = [1] * 16 + [2] * 32 + [3] * 16
    generator.shuffle(degrees)
    return degrees


def build(seed=3):
    generator = random.Random(seed)

    # NODE DEGREES
    # Port 2L is free, port 2L + 1 is searched to keep the closes in step.
    degrees = [None] * BANKS
    for lane in range(8):
        while True:
            first = degrees_for_port(generator)
            second = close_plan(generator, first)
            if second is not None:
                break
        degrees[2 * lane] = first
        degrees[2 * lane + 1] = second

    # node of each (bank, slot) end
    node_of = {}
    nodes = []
    node_address = []
    for bank in range(BANKS):
        slot = 0
        for word, degree in enumerate(degrees[bank]):
            number = len(nodes)
            nodes.append({"V0": generator.randint(-2_000_000, 2_000_000),
                          "alpha": generator.randint(16000, ONE),
                          "beta": generator.randint(600, 1200)})
            node_address.append(bank << 6 | word)
            for _ in range(degree):
                node_of[bank, slot] = number
                slot += 1

    # BRANCHES
    # Ends of port p in branch bank B fall in slots (B - p) mod 16 + 16k. The
    # first four join bank p + 1, the last four bank p - 1.
    branches = []
    branch_address = []
    ends = {}
    for branch_bank in range(BANKS):
        word = 0
        for start in range(BANKS):
            stop = (start + 1) % BANKS
            start_slots = [(branch_bank - start) % BANKS + 16 * k for k in range(4)]
            stop_slots = [(branch_bank - stop) % BANKS + 16 * k for k in range(4, 8)]
            for start_slot, stop_slot in zip(start_slots, stop_slots):
                number = len(branches)
                a = node_of[start, start_slot]
                b = node_of[stop, stop_slot]
                forward = generator.random() < 0.5
                # Every branch with a gate bit is a switch, so each gate bit changes a current.
                switch = branch_bank % 2 == 0
                gamma = generator.randint(15500, 16300)
                delta = generator.randint(600, 1200)
                branches.append({
                    "from": a if forward else b, "to": b if forward else a,
                    "I0": generator.randint(-300_000, 300_000),
                    "E": generator.randint(-200_000, 200_000) if generator.random() < 0.1 else 0,
                    "gamma0": gamma, "delta0": delta,
                    "gamma1": generator.randint(8000, 12000) if switch else gamma,
                    "delta1": generator.randint(2000, 4000) if switch else delta,
                    "switch": switch})
                branch_address.append((branch_bank >> 2) << 8 | (branch_bank & 3) << 6 | word)
                ends[start, start_slot] = number
                ends[stop, stop_slot] = number
                word += 1

    circuit = {"name": "full_capacity", "nodes": nodes, "branches": branches}
    layout = ls.Layout(circuit)
    layout.node_address = node_address
    layout.branch_address = branch_address
    layout.branch_slots = SLOTS
    layout.node_slots = SLOTS

    # NODE OPS
    for port in range(BANKS):
        lane, side = port >> 1, port & 1
        slot = 0
        for word, degree in enumerate(degrees[port]):
            node = node_of[port, slot]
            for position in range(degree):
                branch = ends[port, slot]
                spec = branches[branch]
                field = lm.gather(branch_address[branch], subtract=spec["to"] == node,
                                  last=position == degree - 1)
                layout.node_ops[lane][slot] |= field << 13 * side
                slot += 1

    # BRANCH OPS
    # Lane L takes its branches of pair F in the eight slots with
    # (2L + s) mod 16 = F.
    for lane in range(8):
        by_start = {}
        for branch_bank in (2 * lane, 2 * lane + 1):
            for word in range(64):
                number = branch_address.index((branch_bank >> 2) << 8 | (branch_bank & 3) << 6 | word)
                start = node_address[branches[number]["from"]] >> 6
                stop = node_address[branches[number]["to"]] >> 6
                key = start if (start + 1) % BANKS == stop else stop
                by_start.setdefault(key, []).append(number)
        for slot in range(SLOTS):
            start = (2 * lane + slot) % BANKS
            number = by_start[start].pop()
            where = branch_address[number]
            index = ((where >> 6) & 1) << 6 | (where & 63)
            spec = branches[number]
            layout.branch_ops[lane][slot] = lm.branch_op(index, node_address[spec["from"]], node_address[spec["to"]])
    return layout


if __name__ == "__main__":
    layout = build()
    print(ls.check(layout) or "fits")
