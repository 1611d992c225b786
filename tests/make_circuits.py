import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

CASES = Path(__file__).resolve().parent / "cases"

ONE = 1 << 14  # 1.0 in Q2.14


def node(voltage, alpha=ONE, beta=4096):
    return {"V0": voltage, "alpha": alpha, "beta": beta}


def branch(start, end, current=0, source=0, gamma=ONE, delta=4096, switch=None):
    spec = {"from": start, "to": end, "I0": current, "E": source,
            "gamma0": gamma, "delta0": delta, "gamma1": gamma, "delta1": delta, "switch": False}
    if switch is not None:
        spec["gamma1"], spec["delta1"] = switch
        spec["switch"] = True
    return spec


def circuit(name, nodes, branches):
    return {"name": name, "nodes": nodes, "branches": branches}


# CIRCUITS
def lc_tank():
    # alpha 1, beta 0.25, gamma 1, delta 0.5: a lossless tank, beta * delta = 0.125
    return circuit("lc_tank", [node(1_000_000, ONE, 4096)], [branch(0, None, 0, 0, ONE, 8192)])


def half_bridge():
    # DC bus (0), switch node (1), output (2); the bus is fed through a source branch
    on = (15000, 7000)
    return circuit("half_bridge", [
        node(1_500_000, 16300, 3000),
        node(0, 16200, 6000),
        node(0, 16000, 3500),
    ], [
        branch(None, 0, 0, 2_000_000, 15000, 4000),
        branch(0, 1, 0, 0, 1500, 300, switch=on),
        branch(1, None, 0, 0, 1500, 300, switch=on),
        branch(1, 2, 0, 0, 16300, 2500),
        branch(2, None, 0, 0, 9000, 3000),
    ])


def ring(count=1024, seed=7, switch_every=0):
    generator = random.Random(seed)
    nodes = [node(generator.randint(-2_000_000, 2_000_000), generator.randint(15600, ONE),
                  generator.randint(2000, 4500)) for _ in range(count)]
    branches = []
    for index in range(count):
        pair = None
        if switch_every and index % switch_every == 0:
            pair = (generator.randint(6000, 12000), generator.randint(5000, 8000))
        branches.append(branch(index, (index + 1) % count, generator.randint(-400_000, 400_000), 0,
                               generator.randint(14500, 16200), generator.randint(2000, 4500), switch=pair))
    return circuit(f"ring_{count}", nodes, branches)


def switched_ring(count=1024, seed=7):
    # Switches go on ring branches that the compiler puts in branch bank 0 or
    # 2, since only those have a gate bit.
    from model import lim_sched
    spec = ring(count, seed)
    layout = lim_sched.compile_circuit(spec)
    generator = random.Random(seed)
    for index, where in enumerate(layout.branch_address):
        if where >> 6 & 1 == 0 and generator.random() < 0.5:
            spec["branches"][index].update(switch=True, gamma1=generator.randint(6000, 12000),
                                           delta1=generator.randint(5000, 8000))
    return spec


def radial(mains=512, seed=11):
    # A feeder of mains nodes with one lateral node on each, fed from a source at node 0.
    generator = random.Random(seed)
    nodes = [node(generator.randint(-1_000_000, 1_000_000), 16100, 3500) for _ in range(2 * mains)]
    branches = [branch(None, 0, 0, 1_500_000, 15000, 3000)]
    for index in range(1, mains):
        branches.append(branch(index - 1, index, generator.randint(-100_000, 100_000), 0, 16000, 3000))
    for index in range(mains):
        branches.append(branch(index, mains + index, generator.randint(-100_000, 100_000), 0, 15800, 2500))
    return circuit(f"radial_{2 * mains}", nodes, branches)


def full_capacity(seed=3):
    # 1,024 nodes of one, two and three branches and 1,024 branches, built with
    # the schedule that fills 128 + 128 slots in every lane.
    from model import lim_lattice
    return lim_lattice.build(seed).circuit


def write(spec):
    path = CASES / f"{spec['name']}.json"
    path.write_text(json.dumps(spec, indent=1) + "\n")
    return path


def load(name):
    return json.loads((CASES / f"{name}.json").read_text())


def main():
    for spec in (lc_tank(), half_bridge(), full_capacity(), switched_ring()):
        print(write(spec))


if __name__ == "__main__":
    main()
