import argparse
import itertools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import make_circuits  # noqa: E402
from model import lim_frames as lf  # noqa: E402
from model import lim_host as lh  # noqa: E402
from model import lim_lattice  # noqa: E402
from model import lim_model as lm  # noqa: E402
from model import lim_sched as ls  # noqa: E402

VECTORS = ROOT / "tests" / "cases" / "vectors"

NODE = 0
BRANCH = 1
FRAME_ERROR_BIT = 1 << lm.FRAME_ERROR

# testbench commands and reset kinds beyond the host model's
WAIT_LINK_UP = 0x0B
RX_CLOCK_PHASE = 0x0C
LOCK_DIP = 0x0D
LINK_UP_KEPT = 0x0E
ACK_DELAYS = 0x0F
WAIT_REQUEST = 0x10
EXPECT_REGISTER = 0x11
FROM_REQUEST = 0x12
EXPECT_HELD = 0x13
POWER_ON = 4
LINK_PS = 3200


# COMMON
def bit(status):
    return 1 << status


def with_schedule(images, branch_slots, node_slots, lanes=range(8)):
    # Every lane reads its op in every configured slot, so every lane's
    # schedule words are loaded, with zero (nothing to do) where unused.
    images = {key: dict(words) for key, words in images.items()}
    for lane in lanes:
        words = images.setdefault((lane >> 1, lm.SCHED_MEMORY + (lane & 1)), {})
        for slot in range(branch_slots):
            words.setdefault(slot, 0)
        for slot in range(node_slots):
            words.setdefault(lm.NODE_OP_BASE + slot, 0)
    return images


def circuit_probes(layout):
    slots = [lm.probe_slot(NODE, where) for where in layout.node_address]
    slots += [lm.probe_slot(BRANCH, where) for where in layout.branch_address]
    return slots[:16]


def with_gaps(probes):
    """Up to 8 probes spread over the 16 slots, with invalid slots at even and odd positions."""
    slots = [0] * 16
    for position, probe in zip((0, 3, 4, 6, 9, 11, 13, 14), probes):
        slots[position] = probe
    return slots


def compiled(spec):
    return ls.compile_circuit(spec)


def prepare(script, layout, probes, branch_slots=None, node_slots=None, gates=0):
    branch_slots = layout.branch_slots if branch_slots is None else branch_slots
    node_slots = layout.node_slots if node_slots is None else node_slots
    script.load(with_schedule(layout.images(), branch_slots, node_slots))
    script.control(True, branch_slots, node_slots, probes)
    script.gates(gates)
    script.settle()
    return branch_slots, node_slots


def state_images(script, layout):
    """Images of the node and branch words as the model holds them now."""
    images = {}
    solver = script.solver
    for where in layout.node_address:
        tile, bank, word = where >> 8, where >> 6 & 3, where & 63
        images.setdefault((tile, bank), {})[word] = solver.node[tile][bank][word]
    for where in layout.branch_address:
        tile, bank, word = where >> 8, where >> 6 & 3, where & 63
        images.setdefault((tile, lm.BRANCH_BANK + bank), {})[word] = solver.branch[tile][bank][word]
    return images


def first_frame(images):
    (tile, memory), words = sorted(images.items())[0]
    start = min(words)
    run = [words[start + offset] for offset in range(8) if start + offset in words]
    return tile, memory, start, run


def probe_steps(script, probe_sets, branch_slots, node_slots, following):
    """One step for each probe set, the first already staged; the packet for the next set goes in during the step."""
    probe_sets = list(probe_sets) + [following]
    for index in range(len(probe_sets) - 1):
        def during(probes=probe_sets[index + 1]):
            script.control(True, branch_slots, node_slots, probes)
        script.step(during)


def ack_delays(script, rise_ns, fall_ns):
    """Acknowledge delays of every later PHY access; 0 returns to the PHY model's own list."""
    script.add(ACK_DELAYS, 0, round(1000 * rise_ns) << 32 | round(1000 * fall_ns))


def chunks(items, size=16):
    return [items[start:start + size] for start in range(0, len(items), size)]


# RUNS
def workload():
    script = lh.Script("workload")
    layout = lim_lattice.build()
    generator = random.Random(21)
    steps = 130

    # Slot 2j reads a node and slot 2j + 1 a branch, eight new addresses of
    # each a step, so 128 steps read back every word of state.
    def probes_for(step):
        slots = []
        for index in range(8):
            where = (8 * step + index) % 1024
            slots += [lm.probe_slot(NODE, where), lm.probe_slot(BRANCH, where)]
        return slots

    switches = layout.switches()
    vectors = [layout.gate_vector(generator.sample(switches, len(switches) // 2)) for _ in range(steps + 1)]
    branch_slots, node_slots = prepare(script, layout, probes_for(0), gates=vectors[0])
    for step in range(steps):
        def during(step=step):
            script.gates(vectors[step + 1])
            script.control(True, branch_slots, node_slots, probes_for(step + 1))
        script.step(during)
    script.expect_status(0)
    return script


def lc_tank():
    script = lh.Script("lc_tank")
    spec = make_circuits.lc_tank()
    layout = compiled(spec)
    probes = [lm.probe_slot(NODE, layout.node_address[0]), lm.probe_slot(BRANCH, layout.branch_address[0])]
    prepare(script, layout, probes * 8)
    for _ in range(12):
        script.step()
    script.expect_status(0)
    return script


def half_bridge():
    script = lh.Script("half_bridge")
    layout = compiled(make_circuits.half_bridge())
    high, low = 1, 2
    pattern = [[high], [high], [low], [low], [high], [], [low], [high], [low], [high]]
    branch_slots, node_slots = prepare(script, layout, with_gaps(circuit_probes(layout)),
                                       gates=layout.gate_vector(pattern[0]))
    for step in range(len(pattern)):
        following = pattern[(step + 1) % len(pattern)]
        script.step(lambda following=following: script.gates(layout.gate_vector(following)))
    script.expect_status(0)
    return script


def saturation():
    script = lh.Script("saturation")
    full = (1 << 23) - 1
    nodes = [make_circuits.node(full, 32767, -32768), make_circuits.node(-full - 1, 32767, 32767)]
    branches = [
        make_circuits.branch(0, 1, -full - 1, full, -32768, 32767),
        make_circuits.branch(0, None, full, full, 32767, 32767),
        make_circuits.branch(None, 1, -full - 1, -full - 1, 32767, -32768),
        make_circuits.branch(1, None, full, -full - 1, -32768, -32768),
    ]
    layout = compiled(make_circuits.circuit("saturation", nodes, branches))
    prepare(script, layout, with_gaps(circuit_probes(layout)))
    for _ in range(4):
        script.step()
    script.expect_status(0)
    return script


def reset_core():
    script = lh.Script("reset_core")
    layout = compiled(make_circuits.half_bridge())
    probes = circuit_probes(layout)
    branch_slots, node_slots = prepare(script, layout, probes, 16, 16, gates=layout.gate_vector([1]))
    script.step()

    # core reset in the branch phase of a step
    script.expect_no_probe()
    script.reset(lh.CORE_RESET, 24, 40)
    script.trigger()
    script.wait(24 + 40 - 1)
    # first cycle after the reset: the trigger is ignored (solver disabled), the
    # frame is taken whole or dropped whole, and the reload below repeats it
    script.trigger()
    reload = state_images(script, layout)
    tile, memory, start, run = first_frame(reload)
    script.write_words(tile, memory, start, run, executed=False)
    script.solver.core_reset()
    script.idle(40)
    script.expect_status(0)
    script.load(reload)
    script.control(True, branch_slots, node_slots, probes)
    script.settle()
    script.step()

    # core reset in the middle of a memory write frame
    # No gate frame follows the reset, so the steps after it show that the
    # reset cleared the staged gate bits and that the SRAM words were kept.
    script.gates(layout.gate_vector([1, 2]))
    script.settle()
    script.step()
    script.control(False, branch_slots, node_slots, probes)
    script.settle()
    where = layout.node_address[0]
    changed = [lm.node_word(123_456 + offset, 16384, 4096) for offset in range(8)]
    script.reset(lh.CORE_RESET, 8, 40)
    script.write_words(where >> 8, where >> 6 & 3, where & 63, changed, executed=False)
    script.wait(80)
    script.solver.core_reset()
    assert script.solver.staged_gates == [0] * 4
    script.expect_status(0)
    script.control(True, branch_slots, node_slots, probes)
    script.settle()
    script.step()
    script.step()
    script.expect_status(0)
    return script


def reset_link():
    script = lh.Script("reset_link")
    layout = compiled(make_circuits.half_bridge())
    probes = circuit_probes(layout)
    other_probes = list(reversed(probes))
    branch_slots, node_slots = prepare(script, layout, probes, 16, 16, gates=layout.gate_vector([1]))
    script.step()

    for kind in (lh.LINK_RESET, lh.LOCK_LOSS):
        # reset in a step and in a control frame; the step runs on unchanged
        words = script.solver.step()
        script.trigger()
        script.reset(kind, 2, 12)
        script.send(lf.control_frame(True, branch_slots, node_slots, other_probes))
        script.idle(12 + 2 - 4)
        # first link word after the reset ends: this gate frame is taken or
        # dropped whole, and the next one decides the staged vector
        script.gates(layout.gate_vector([2]), executed=False)
        script.idle(40)
        script.gates(layout.gate_vector([1, 2]))
        for word in words:
            script.expect_probe(word)
        script.wait_idle(lh.step_cycles(branch_slots, node_slots))
        script.settle()
        script.expect_status(0)
        script.step()
        script.gates(layout.gate_vector([1]))
        script.settle()
        script.step()
    script.expect_status(0)
    return script


def conflict():
    script = lh.Script("conflict")
    solver = script.solver
    full = 1 << 14

    # nodes: tile 0 bank 0 words 0 and 1, bank 1 words 0 and 1, and the nodes
    # of lane 1 that close with nothing gathered
    node_values = {0x000: 700_000, 0x001: -300_000, 0x040: 250_000, 0x041: 900_000,
                   0x080: -450_000, 0x0C0: 600_000, 0x0C1: -800_000}
    images = {}
    for where, voltage in node_values.items():
        images.setdefault((where >> 8, where >> 6 & 3), {})[where & 63] = lm.node_word(voltage, 16000, 5000)

    # branches: (address, from node, current, source)
    branches = {0x000: (0x000, 40_000, 10_000), 0x100: (0x001, -20_000, 30_000),
                0x040: (0x040, 60_000, -5_000), 0x001: (0x041, -70_000, 0)}
    for where, (_, current, source) in branches.items():
        tile, bank, word = where >> 8, where >> 6 & 3, where & 63
        images.setdefault((tile, lm.BRANCH_BANK + bank), {})[word] = lm.branch_word(current, source)
        images.setdefault((tile, lm.COEF_MEMORY + (bank >> 1)), {})[(bank & 1) << 6 | word] = \
            lm.coef_word(full - 600, 6000, full - 600, 6000)

    def op(where):
        index = (where >> 6 & 1) << 6 | where & 63
        return lm.branch_op(index, branches[where][0], None)

    def schedule(branch_ops, node_ops):
        words = {}
        for (lane, slot), value in branch_ops.items():
            words.setdefault((lane >> 1, lm.SCHED_MEMORY + (lane & 1)), {})[slot] = value
        for (lane, slot), value in node_ops.items():
            words.setdefault((lane >> 1, lm.SCHED_MEMORY + (lane & 1)), {})[lm.NODE_OP_BASE + slot] = value
        return words

    # schedule A: lanes 0 and 2 read node bank 0 of tile 0 in branch slot 0
    gathers_a = {
        (0, 0): lm.node_op(lm.gather(0x000, False, True), lm.gather(0x040, False, True)),
        (0, 1): lm.node_op(lm.gather(0x100, False, True), 0),
        (0, 2): lm.node_op(0, lm.gather(0x001, False, True)),
    }
    schedule_a = schedule({(0, 0): op(0x000), (2, 0): op(0x100), (0, 1): op(0x040), (0, 2): op(0x001)}, gathers_a)
    # schedule B: no conflict, but both ports of lane 0 close in slots 0 and 1.
    # Lane 1 holds a close from slot 0 and then takes a close of port 1 alone,
    # which must be held in turn and finished in slot 2.
    gathers_b = {
        (0, 0): lm.node_op(lm.gather(0x000, False, True), lm.gather(0x040, False, True)),
        (0, 1): lm.node_op(lm.gather(0x100, False, True), lm.gather(0x001, False, True)),
        (1, 0): lm.node_op(lm.gather(last=True), lm.gather(last=True)),
        (1, 1): lm.node_op(0, lm.gather(last=True)),
    }
    schedule_b = schedule({(0, 0): op(0x000), (2, 1): op(0x100), (0, 1): op(0x040), (0, 2): op(0x001)}, gathers_b)

    probes = [lm.probe_slot(NODE, where) for where in node_values]
    probes += [lm.probe_slot(BRANCH, where) for where in branches]
    branch_slots, node_slots = 3, 4
    images.update({key: value for key, value in schedule_a.items()})
    script.load(with_schedule(images, branch_slots, node_slots))
    script.control(True, branch_slots, node_slots, probes)
    script.gates(0)
    script.settle()
    script.step()
    assert solver.status == bit(lm.CONFLICT)
    script.expect_status()

    script.control(False, branch_slots, node_slots, probes, clear=bit(lm.CONFLICT))
    script.settle()
    script.expect_status(0)
    script.load(with_schedule(schedule_b, branch_slots, node_slots))
    script.control(True, branch_slots, node_slots, probes)
    script.settle()
    before = solver.voltage(0x041)
    lane_one = [solver.voltage(where) for where in (0x080, 0x0C0, 0x0C1)]
    script.step()
    assert solver.status == bit(lm.SCHED_ERROR) and solver.voltage(0x041) == before
    assert all(solver.voltage(where) != old for where, old in zip((0x080, 0x0C0, 0x0C1), lane_one))
    script.expect_status()
    script.step()
    script.expect_status()

    # Every pair of request ports meets on one bank once: slot s holds round
    # s of a round robin of the 16 ports, each pair on a bank of its own, so
    # no port between the two asks for that bank.
    generator = random.Random(5)
    script.control(False, 0, 0, clear=0x3F)
    script.settle()
    script.expect_status(0)
    images = {}
    for bank in range(16):
        words = images.setdefault((bank >> 2, bank & 3), {})
        for word in range(64):
            voltage = generator.choice((-1, 1)) * generator.randint(100_000, 3_000_000)
            words[word] = lm.node_word(voltage, 16000, 3000)
    rounds = 15
    requests = {}
    for slot in range(rounds):
        pairs = [(slot, 15)] + [((slot + k) % 15, (slot - k) % 15) for k in range(1, 8)]
        for (first, second), bank in zip(pairs, generator.sample(range(16), 8)):
            for port in (first, second):
                requests[slot, port] = bank << 6 | generator.randrange(64)
    tournament = {}
    branch_addresses = []
    for lane in range(8):
        tile, half = lane >> 1, lane & 1
        for slot in range(rounds):
            where = tile << 8 | 2 * half << 6 | slot
            branch_addresses.append(where)
            images.setdefault((tile, lm.BRANCH_BANK + 2 * half), {})[slot] = \
                lm.branch_word(generator.randint(-500_000, 500_000), generator.randint(-100_000, 100_000))
            images.setdefault((tile, lm.COEF_MEMORY + half), {})[slot] = \
                lm.coef_word(generator.randint(15000, 16000), generator.randint(3000, 8000), full, full)
            tournament[lane, slot] = lm.branch_op(slot, requests[slot, 2 * lane], requests[slot, 2 * lane + 1])
    images.update(schedule(tournament, {}))
    script.load(with_schedule(images, rounds, 0))
    probe_sets = chunks([lm.probe_slot(BRANCH, where) for where in branch_addresses])
    script.control(True, rounds, 0, probe_sets[0])
    script.gates(0)
    script.settle()
    probe_steps(script, probe_sets, rounds, 0, probe_sets[0])
    assert solver.status == bit(lm.CONFLICT)
    script.expect_status()
    return script


def bad_frame():
    script = lh.Script("bad_frame")
    layout = compiled(make_circuits.lc_tank())
    probes = circuit_probes(layout) * 8
    other = list(reversed(probes[:2])) * 8
    branch_slots, node_slots = prepare(script, layout, probes)
    script.step()

    # the bad frames carry a probe set that no step expects
    wrong = [lm.probe_slot(BRANCH, layout.branch_address[0])] * 16
    bad = lf.control_frame(True, branch_slots, node_slots, wrong)
    header, payload, trailer = bad[0], bad[1:-1], bad[-1]
    bad_crc = [header] + payload + [trailer ^ 1]
    bad_mark = [header] + payload + [trailer ^ 1 << 120]
    short = [header & ~(0x7 << 113) | 1 << 113, payload[0]]
    short.append(lf.trailer(short))
    unknown = [header & ~(0xF << 116) | 7 << 116] + payload
    unknown.append(lf.trailer(unknown))
    for frame in (bad_crc, bad_mark, short, unknown):
        script.send(frame)
        script.settle()
        script.expect_status(FRAME_ERROR_BIT)
        script.control(True, branch_slots, node_slots, probes, clear=FRAME_ERROR_BIT)
        script.settle()
        script.expect_status(0)
    script.step()

    # A frame cut short on the link. The front end counts payload words, so
    # the next header is taken as the cut frame's last payload word and the
    # next word as its trailer, which is bad. The rest of that frame is skipped
    # while the front end hunts, so only the frame after it executes.
    script.send([header, payload[0]])
    script.control(True, branch_slots, node_slots, other, executed=False)
    script.solver.set_status(lm.FRAME_ERROR)
    script.settle()
    script.expect_status()
    script.step()
    script.control(True, branch_slots, node_slots, other, clear=FRAME_ERROR_BIT)
    script.settle()
    script.expect_status(0)
    script.step()
    script.expect_status()
    return script


def busy_access():
    script = lh.Script("busy_access")
    layout = compiled(make_circuits.half_bridge())
    probes = circuit_probes(layout)
    branch_slots, node_slots = 16, 16
    script.phy_register(0x05, 0x0BAD)

    # trigger before enable: nothing happens
    script.load(with_schedule(layout.images(), branch_slots, node_slots))
    script.expect_no_probe()
    script.trigger()
    script.wait(100)
    script.expect_status(0)
    script.control(True, branch_slots, node_slots, probes)
    script.gates(layout.gate_vector([1]))
    script.settle()
    script.step()

    # a control packet, a second trigger, a memory write and a PHY access in a step
    other = list(reversed(probes))
    where = layout.node_address[1]

    def during():
        script.control(True, branch_slots, node_slots, other)
        script.trigger()
        script.write_words(where >> 8, where >> 6 & 3, where & 63, [lm.node_word(-555_555, 16384, 0)], executed=False)
        script.phy_access(True, 0x05, 0x1234)
        script.solver.set_status(lm.OVERRUN)
        script.solver.set_status(lm.DROPPED_WRITE)

    script.step(during)
    script.settle()
    script.expect_status()
    script.control(True, branch_slots, node_slots, other, clear=0x3F)
    script.settle()
    script.expect_status(0)
    script.step()

    # memory write and PHY access while enabled and idle are dropped too
    script.write_words(where >> 8, where >> 6 & 3, where & 63, [lm.node_word(-555_555, 16384, 0)], executed=False)
    script.phy_access(True, 0x05, 0x4321)
    script.solver.set_status(lm.DROPPED_WRITE)
    script.settle()
    script.expect_status()
    script.step()

    # disabled: the PHY register still holds its first value
    script.control(False, branch_slots, node_slots, other, clear=0x3F)
    script.settle()
    script.expect_status(0)
    script.phy_access(False, 0x05)
    script.expect_probe(lm.phy_read_word(0x05, 0x0BAD))
    script.wait(200)
    script.expect_status(0)
    return script


def sched_reload():
    script = lh.Script("sched_reload")
    full = 1 << 14
    images = {
        (0, 0): {0: lm.node_word(400_000, full, 3000), 1: lm.node_word(-250_000, full, 3000)},
        (0, 1): {1: lm.node_word(100_000, full, 3000)},
        (0, lm.BRANCH_BANK): {1: lm.branch_word(20_000, 5_000), 2: lm.branch_word(-30_000, 80_000)},
        (0, lm.COEF_MEMORY): {1: lm.coef_word(full - 500, 7000, full - 500, 7000),
                              2: lm.coef_word(full - 900, 5000, full - 900, 5000)},
    }
    # ORing B into A would give index 3 with both ends valid
    op_a = lm.branch_op(1, 0x000, 0x041)
    op_b = lm.branch_op(2, 0x001, None)
    assert op_a | op_b not in (op_a, op_b)
    images[(0, lm.SCHED_MEMORY)] = {0: op_a}
    probes = [lm.probe_slot(BRANCH, 0x001), lm.probe_slot(BRANCH, 0x002),
              lm.probe_slot(NODE, 0x000), lm.probe_slot(NODE, 0x001)]
    branch_slots, node_slots = 1, 0
    script.load(with_schedule(images, branch_slots, node_slots))
    script.control(True, branch_slots, node_slots, probes)
    script.gates(0)
    script.settle()
    script.step()
    script.step()

    script.control(False, branch_slots, node_slots, probes)
    script.settle()
    script.write_words(0, lm.SCHED_MEMORY, 0, [op_b])
    script.control(True, branch_slots, node_slots, probes)
    script.settle()
    script.step()
    script.step()
    script.expect_status(0)

    # Writes of every length from 1 to 8, even starts in node bank 2 and odd
    # starts in bank 3, in falling address order over a known fill. Short and
    # long writes alternate, so one that runs on past its last word, or stops
    # at its first, leaves a word that the readback sees.
    generator = random.Random(9)

    def voltages(count):
        return [lm.node_word(generator.randint(-4_000_000, 4_000_000), 0, 0) for _ in range(count)]

    script.control(False, branch_slots, node_slots, probes)
    script.settle()
    script.load({(0, 2): dict(enumerate(voltages(64))), (0, 3): dict(enumerate(voltages(64)))})
    for bank, lengths, parity in ((2, (8, 1, 7, 2, 6, 3, 5, 4), 0), (3, (1, 8, 2, 7, 3, 6, 4, 5), 1)):
        top = 64
        for length in lengths:
            start = top - length - 1
            start -= (start - parity) % 2
            script.write_words(0, bank, start, voltages(length))
            top = start

    # Writes past a memory's depth and to targets 12 to 15 change nothing.
    script.write_words(0, 0, 64 + 1, [generator.getrandbits(64)])
    script.write_words(0, 0, 192 + 0, [generator.getrandbits(64)])
    script.write_words(0, lm.BRANCH_BANK, 64 + 2, [generator.getrandbits(64)])
    script.write_words(0, lm.COEF_MEMORY, 128 + 2, [generator.getrandbits(64)])
    for target in range(lm.MEMORY_COUNT, 16):
        script.write_words(0, target, 0, [generator.getrandbits(64) for _ in range(3)])

    readback = chunks([lm.probe_slot(NODE, 2 << 6 | word) for word in range(64)]
                      + [lm.probe_slot(NODE, 3 << 6 | word) for word in range(64)])
    script.control(True, 0, 0, readback[0])
    script.settle()
    probe_steps(script, readback, 0, 0, probes)
    script.control(True, branch_slots, node_slots, probes)
    script.settle()
    script.step()
    script.step()
    script.expect_status(0)
    return script


def overflow():
    # The bench runs this one with clk slower than the link word rate (3.2 ns).
    # Setup frames are spaced so that the FIFO drains between them at any
    # core period up to 10 ns.
    script = lh.Script("overflow", core_ns=5.0)
    layout = compiled(make_circuits.half_bridge())
    probes = circuit_probes(layout)
    branch_slots, node_slots = layout.branch_slots, layout.node_slots
    images = with_schedule(layout.images(), branch_slots, node_slots)
    script.load(images, pace=48)
    script.control(True, branch_slots, node_slots, probes)
    script.idle(48)
    script.gates(0)
    script.idle(48)
    script.settle()
    script.step()

    # 64 gate frames back to back; the first one always fits the empty FIFO
    burst = layout.gate_vector([1])
    for _ in range(64):
        script.gates(burst)
    script.idle(200)
    script.solver.set_status(lm.FIFO_OVERFLOW)
    script.solver.set_status(lm.FRAME_ERROR)
    script.settle()
    script.expect_status()

    other = list(reversed(probes))
    script.control(True, branch_slots, node_slots, other, clear=bit(lm.FIFO_OVERFLOW) | FRAME_ERROR_BIT)
    script.idle(48)
    script.settle()
    script.expect_status(0)
    script.step()
    script.step()
    script.expect_status(0)
    return script


def phy_access():
    script = lh.Script("phy_access")
    layout = compiled(make_circuits.half_bridge())
    probes = circuit_probes(layout)
    branch_slots, node_slots = 16, 16
    script.phy_register(0x10, 0x1234)
    script.phy_register(0x22, 0x0F0F)
    script.load(with_schedule(layout.images(), branch_slots, node_slots))
    script.settle()

    # read while idle and disabled
    script.phy_access(False, 0x10)
    script.expect_probe(lm.phy_read_word(0x10, 0x1234))
    script.wait(400)

    # A read whose acknowledge comes about 230 ns later: the step is started
    # so that the answer lands after capture and before the probe words.
    script.phy_access(False, 0x22)
    script.control(True, branch_slots, node_slots, probes)
    script.gates(layout.gate_vector([2]))
    script.wait(205)
    words = script.solver.step()
    script.trigger()
    script.expect_probe(lm.phy_read_word(0x22, 0x0F0F))
    for word in words:
        script.expect_probe(word)
    script.wait_idle(lh.step_cycles(branch_slots, node_slots))
    script.wait(400)

    # write, then a second access while the first is open
    script.control(False, branch_slots, node_slots, probes)
    script.settle()
    script.phy_access(True, 0x30, 0xBEEF)
    script.phy_access(True, 0x22, 0xDEAD)
    script.solver.set_status(lm.DROPPED_WRITE)
    script.settle()
    script.expect_status()
    script.wait(700)
    script.phy_access(False, 0x30)
    script.expect_probe(lm.phy_read_word(0x30, 0xBEEF))
    script.wait(400)
    script.phy_access(False, 0x22)
    script.expect_probe(lm.phy_read_word(0x22, 0x0F0F))
    script.wait(400)

    # an access while enabled is dropped
    script.control(True, branch_slots, node_slots, probes, clear=0x3F)
    script.settle()
    script.expect_status(0)
    script.phy_access(False, 0x10)
    script.solver.set_status(lm.DROPPED_WRITE)
    script.settle()
    script.expect_no_probe()
    script.wait(400)
    script.expect_status()
    script.step()
    return script


def link_up():
    # The hold times are the shortest that the interface allows, plus margin.
    script = lh.Script("link_up")
    generator = random.Random(17)
    resets = ((POWER_ON, 32), (lh.CORE_RESET, 28), (lh.LINK_RESET, 6), (lh.LOCK_LOSS, 6))
    for group, (kind, hold) in enumerate(resets):
        # One node word a repetition, at an address of its own, written by the
        # frame sent k cycles after the status rises.
        probes = [0] * 16
        for cycles in range(8):
            repetition = 8 * group + cycles
            where = (repetition & 3) << 8 | (repetition >> 2 & 3) << 6 | (7 * repetition + 3) & 63
            word = lm.node_word(generator.randint(100_000, 4_000_000) * generator.choice((-1, 1)), 0, 0)
            probes[2 * cycles] = lm.probe_slot(NODE, where)

            # rx_clk starts each repetition at its own phase against clk
            phase = (13 * repetition % 32 + 0.5) * lh.CORE_NS / 32
            script.add(RX_CLOCK_PHASE, 0, round(1000 * phase))
            script.reset(kind, 2, hold)
            script.add(WAIT_LINK_UP, 0, cycles)
            script.write_words(where >> 8, where >> 6 & 3, where & 63, [word])
            if kind in (POWER_ON, lh.CORE_RESET):
                script.solver.core_reset()
            script.settle()

        # Pair k of the probe step shows the word sent k cycles after link-up.
        script.expect_status(0)
        script.control(True, 0, 0, probes)
        script.settle()
        script.step()
        script.control(False, 0, 0)
        script.settle()
    script.expect_status(0)
    return script


def lock_dip():
    # An 8-word write to node bank 2 of tile 1 is sent one word a link cycle,
    # with rx_locked low from start_ps after the frame's rx_clk edge `after`
    # (1 launches the header) for length_ps. The PHY drops a word whose edge
    # sees the lock low, so lost words cut the frame short: four zero words
    # end it with a bad trailer, and the front end skips the rest while it
    # hunts.
    script = lh.Script("lock_dip")
    generator = random.Random(31)
    tile, bank, base = 1, 2, 8
    addresses = [tile << 8 | bank << 6 | base + offset for offset in range(8)]
    probes = [0] * 16
    for index, where in enumerate(addresses):
        probes[2 * index] = lm.probe_slot(NODE, where)

    def words():
        return [lm.node_word(generator.randint(100_000, 4_000_000) * generator.choice((-1, 1)), 0, 0)
                for _ in addresses]

    def read_back():
        script.control(True, 0, 0, probes)
        script.settle()
        script.step()
        script.control(False, 0, 0)
        script.settle()

    def dip(after, start_ps, length_ps):
        script.add(LOCK_DIP, 0, after << 64 | start_ps << 32 | length_ps)

    def lost_words(after, start_ps, length_ps):
        first = (after * LINK_PS + start_ps) // LINK_PS + 1
        last = (after * LINK_PS + start_ps + length_ps - 1) // LINK_PS
        return max(0, min(last, 6) - first + 1)

    # from a core reset, since an earlier script may have run steps
    script.reset(lh.CORE_RESET, 2, 28)
    script.add(WAIT_LINK_UP, 0, 0)
    script.solver.core_reset()
    script.write_words(tile, bank, base, words())
    script.settle()
    read_back()
    script.add(LINK_UP_KEPT, 1)

    # Dips between two rx_clk edges, after the header, the first payload word
    # or a later one, with rx_clk at four phases against clk.
    cases = [(0, 2, 100, 900), (200, 2, 300, 1800), (200, 2, 850, 1800), (500, 1, 60, 1700),
             (500, 4, 500, 1300), (800, 2, 700, 1250), (800, 3, 450, 900)]
    for phase, after, start_ps, length_ps in cases:
        assert lost_words(after, start_ps, length_ps) == 0
        script.add(RX_CLOCK_PHASE, 0, phase + 50)
        dip(after, start_ps, length_ps)
        script.write_words(tile, bank, base, words())
        script.settle()
        script.expect_status(0)
        read_back()

    # Dips that span 1 to 3 edges of the frame after its first payload word:
    # the frame is dropped with a frame error, and nothing resets.
    for edges, start_ps in itertools.product((1, 2, 3), (300, 3150)):
        length_ps = (edges - 1) * LINK_PS + (LINK_PS if start_ps == 300 else 100)
        assert lost_words(2, start_ps, length_ps) == edges
        dip(2, start_ps, length_ps)
        script.write_words(tile, bank, base, words(), executed=False)
        script.send([0] * 4)
        script.settle()
        script.solver.set_status(lm.FRAME_ERROR)
        script.expect_status()
        script.control(False, 0, 0, clear=FRAME_ERROR_BIT)
        script.settle()
        script.expect_status(0)
        read_back()

    # Dips of 1 to 3 clk cycles on an idle link, at several phases.
    for cycles in (1, 2, 3):
        for start_ps in (120, 1400, 2900):
            dip(1, start_ps, round(cycles * lh.CORE_NS * 1000))
            script.idle(4)
    script.wait(100)
    script.expect_status(0)
    script.write_words(tile, bank, base, words())
    script.settle()
    read_back()
    script.add(LINK_UP_KEPT, 0)

    # rx_locked low at exactly 4 edges is a lock loss: the frame is dropped
    # whole without a status, and a frame sent as the link comes up is taken.
    for start_ps in (1000, 3150):
        length_ps = 4 * LINK_PS if start_ps == 1000 else 3 * LINK_PS + 100
        dip(2, start_ps, length_ps)
        script.write_words(tile, bank, base, words(), executed=False)
        script.add(WAIT_LINK_UP, 0, 0)
        script.write_words(tile, bank, base, words())
        script.settle()
        script.expect_status(0)
        read_back()

    # A link reset inside a lock loss, with the lock back 17 rx_clk cycles
    # after the reset ends: status_link_up stays low until the lock returns.
    script.reset(lh.LOCK_LOSS, 1, 30)
    script.reset(lh.LINK_RESET, 8, 6)
    script.add(WAIT_LINK_UP, 0, 0)
    script.write_words(tile, bank, base, words())
    script.settle()
    read_back()
    script.expect_status(0)
    return script


def phy_reset_core():
    # A core reset lands while a PHY access waits for its acknowledge. The
    # acknowledge delays put it inside the reset, after the reset and before
    # status_link_up, or after the next access has been decoded. Last, the
    # reset lands while a read word waits in the probe logic behind pair words.
    script = lh.Script("phy_reset_core")
    values = {0x11: 0xA511, 0x22: 0x5A22, 0x33: 0x0033}
    for address, value in values.items():
        script.phy_register(address, value)
    script.control(False, 0, 0, clear=0x3F)
    script.settle()

    def cut(write, address, data, rise_ns, fall_ns):
        ack_delays(script, rise_ns, fall_ns)
        script.phy_access(write, address, data)
        script.add(WAIT_REQUEST)
        ack_delays(script, 3.1, 2.2)
        script.reset(lh.CORE_RESET, 2, 24)
        script.add(WAIT_LINK_UP, 0, 0)
        script.solver.core_reset()

    # acknowledge in the reset, then after it: the next read is taken
    for rise_ns in (10.0, 27.0):
        script.expect_no_probe()
        cut(False, 0x11, 0, rise_ns, 2.0)
        script.phy_access(False, 0x22)
        script.expect_probe(lm.phy_read_word(0x22, values[0x22]))
        script.wait(200)
        script.expect_status(0)

    # acknowledge 150 ns after the request: the read sent on link-up finds
    # the access open and is dropped
    script.expect_no_probe()
    cut(False, 0x11, 0, 150.0, 5.0)
    script.phy_access(False, 0x22)
    script.wait(250)
    script.solver.set_status(lm.DROPPED_WRITE)
    script.expect_status()
    script.control(False, 0, 0, clear=bit(lm.DROPPED_WRITE))
    script.settle()
    script.expect_status(0)
    script.phy_access(False, 0x22)
    script.expect_probe(lm.phy_read_word(0x22, values[0x22]))
    script.wait(200)

    # writes cut by the reset are applied once
    writes = 0
    for rise_ns, data in ((10.0, 0xC0DE), (27.0, 0xBEE5)):
        cut(True, 0x33, data, rise_ns, 2.0)
        writes += 1
        script.phy_access(False, 0x33)
        script.expect_probe(lm.phy_read_word(0x33, data))
        script.wait(200)
        script.add(EXPECT_REGISTER, 0, writes << 32 | 0x33 << 16 | data)
    script.expect_status(0)

    # A read of 0x11 is answered while a step with no slots sends its pair
    # words. Counted from the edge that raises reg_req, the trigger is sampled
    # at edge 81, pair 0 loads at edge 131 and reg_ack rises in the cycle
    # before edge 128, so the word is due at edge 132 and held to edge 139.
    # reg_ack stays high for 20 ns after the request falls, so the access is
    # still open when the reset below starts.
    start = 80
    first_pair = start + 1 + 1 + 49  # trigger, capture C, first probe word after C + NB + NN + 49
    answer = first_pair - 3
    cut = first_pair + 3

    def held_read():
        script.control(False, 0, 0)
        script.settle()
        ack_delays(script, (answer - 0.5) * lh.CORE_NS, 20.0)
        script.phy_access(False, 0x11)
        script.add(WAIT_REQUEST)
        ack_delays(script, 3.1, 2.2)
        script.control(True, 0, 0)
        script.add(FROM_REQUEST, 0, start)
        words = script.solver.step()
        script.trigger()
        script.wait(cut - start - 2)
        script.add(EXPECT_HELD)
        return words

    # without a reset the word follows pair 7
    words = held_read()
    for word in words:
        script.expect_probe(word)
    script.expect_probe(lm.phy_read_word(0x11, values[0x11]))
    script.wait_idle(lh.step_cycles(0, 0))
    script.wait(100)
    script.expect_status(0)

    # rst_n falls before edge 134, and pairs 0 to 5 leave before the probe
    # logic enters reset. In the first cycle after the reset a read of 0x22
    # is dropped whole, since its header reaches the front end before the
    # front end sees the reset end, and a trigger is ignored. The read sent
    # as status_link_up rises is answered, and 0x11's word never comes out.
    words = held_read()
    script.reset(lh.CORE_RESET, 0, 24)
    script.wait(24)
    for word in words[:6]:
        script.expect_probe(word)
    script.expect_no_probe()
    script.phy_access(False, 0x22)
    script.trigger()
    script.solver.core_reset()
    script.add(WAIT_LINK_UP, 0, 0)
    script.phy_access(False, 0x22)
    script.expect_probe(lm.phy_read_word(0x22, values[0x22]))
    script.wait(200)
    script.expect_status(0)
    ack_delays(script, 0, 0)
    return script


def phy_reset_link():
    # A link reset resets the PHY while an access waits for its acknowledge:
    # the access is lost without a status and the next one is answered. A
    # lock loss leaves the PHY out of reset, so its access completes.
    script = lh.Script("phy_reset_link")
    values = {0x11: 0xA511, 0x22: 0x5A22, 0x44: 0x0044}
    for address, value in values.items():
        script.phy_register(address, value)
    script.control(False, 0, 0, clear=0x3F)
    script.settle()
    for write, address, data in ((False, 0x11, 0), (True, 0x44, 0xFACE)):
        script.expect_no_probe()
        ack_delays(script, 100.0, 2.0)
        script.phy_access(write, address, data)
        script.add(WAIT_REQUEST)
        ack_delays(script, 3.1, 2.2)
        script.reset(lh.LINK_RESET, 1, 6)
        script.add(WAIT_LINK_UP, 0, 0)
        script.phy_access(False, address)
        script.expect_probe(lm.phy_read_word(address, values[address]))
        script.wait(200)
        script.expect_status(0)
        script.add(EXPECT_REGISTER, 0, 0x44 << 16 | values[0x44])

    ack_delays(script, 60.0, 2.0)
    script.phy_access(False, 0x11)
    script.add(WAIT_REQUEST)
    ack_delays(script, 3.1, 2.2)
    script.reset(lh.LOCK_LOSS, 1, 6)
    script.add(WAIT_LINK_UP, 0, 0)
    script.expect_probe(lm.phy_read_word(0x11, values[0x11]))
    script.expect_status(0)
    script.phy_access(False, 0x22)
    script.expect_probe(lm.phy_read_word(0x22, values[0x22]))
    script.wait(200)
    script.expect_status(0)
    ack_delays(script, 0, 0)
    return script


RUNS = [workload, lc_tank, half_bridge, saturation, reset_core, reset_link, conflict, bad_frame,
        busy_access, sched_reload, overflow, phy_access, link_up, lock_dip, phy_reset_core, phy_reset_link]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=VECTORS)
    out = parser.parse_args().out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for run in RUNS:
        script = run()
        script.end()
        path = script.write(out)
        print(f"{path}: {len(script.entries)} lines, {script.time_ns / 1000:.1f} us")


if __name__ == "__main__":
    main()
