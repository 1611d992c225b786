import math
import random
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import make_circuits  # noqa: E402
from model import lim_frames as lf  # noqa: E402
from model import lim_model as lm  # noqa: E402
from model import lim_lattice  # noqa: E402
from model import lim_sched as ls  # noqa: E402


# COMMON
def loaded_solver(layout, lanes=2, branch_slots=None, node_slots=None):
    solver = lm.Solver(lanes)
    for (tile, memory), words in layout.images().items():
        for address, word in words.items():
            solver.write_memory(tile, memory, address, word)
    for tile in range(4):
        for half in range(2):
            for address in range(256):
                if solver.sched[tile][half][address] is None:
                    solver.write_memory(tile, lm.SCHED_MEMORY + half, address, 0)
    solver.control(True, layout.branch_slots if branch_slots is None else branch_slots,
                   layout.node_slots if node_slots is None else node_slots, [])
    return solver


def reference_step(spec, voltages, currents, closed=()):
    """One LIM step straight from the circuit, by node and branch number."""
    new_currents = []
    for index, branch in enumerate(spec["branches"]):
        v_from = voltages[branch["from"]] if branch["from"] is not None else 0
        v_to = voltages[branch["to"]] if branch["to"] is not None else 0
        pair = ("gamma1", "delta1") if index in closed else ("gamma0", "delta0")
        new_currents.append(lm.branch_update(branch[pair[0]], branch[pair[1]], currents[index],
                                             v_from, v_to, branch["E"]))
    sums = [0] * len(spec["nodes"])
    for index, branch in enumerate(spec["branches"]):
        if branch["from"] is not None:
            sums[branch["from"]] += new_currents[index]
        if branch["to"] is not None:
            sums[branch["to"]] -= new_currents[index]
    new_voltages = [lm.node_update(node["alpha"], node["beta"], voltages[index], sums[index])
                    for index, node in enumerate(spec["nodes"])]
    return new_voltages, new_currents


def check_compiled(spec, steps=2):
    layout = ls.compile_circuit(spec)
    assert ls.check(layout) == []
    assert layout.branch_slots <= 128 and layout.node_slots <= 128
    solver = loaded_solver(layout)
    voltages = [node["V0"] for node in spec["nodes"]]
    currents = [branch["I0"] for branch in spec["branches"]]
    for _ in range(steps):
        solver.step()
        voltages, currents = reference_step(spec, voltages, currents)
    assert solver.status == 0
    assert [solver.voltage(where) for where in layout.node_address] == voltages
    assert [solver.current(where) for where in layout.branch_address] == currents
    return layout


# CRC
def bitwise_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for position in range(8):
            if (crc ^ byte >> position) & 1:
                crc = crc >> 1 ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def test_crc_matches_zlib():
    generator = random.Random(1)
    for count in range(1, 6):
        words = [generator.getrandbits(128) for _ in range(count)]
        data = b"".join(word.to_bytes(16, "little") for word in words)
        assert lf.crc(words) == zlib.crc32(data) == bitwise_crc(data)
    assert bitwise_crc(b"123456789") == 0xCBF43926


# FRAMES
def test_frame_round_trip():
    vector = random.Random(2).getrandbits(512)
    kind, fields, payload = lf.parse(lf.gate_frame(vector))
    assert kind == lf.GATE and sum(word << 128 * tile for tile, word in enumerate(payload)) == vector

    words = [random.Random(3).getrandbits(64) for _ in range(7)]
    frames = lf.memory_frames(2, 9, 120, words)
    assert len(frames) == 1 and len(frames[0]) == 6
    kind, fields, payload = lf.parse(frames[0])
    assert kind == lf.MEMORY and lf.parse_memory(fields, payload) == (2, 9, 120, words)

    probes = [lm.probe_slot(index & 1, 37 * index) for index in range(16)]
    kind, fields, payload = lf.parse(lf.control_frame(True, 128, 97, probes, clear=0x2A))
    assert kind == lf.CONTROL
    assert lf.parse_control(fields, payload) == {"enable": True, "branch_slots": 128, "node_slots": 97,
                                                 "clear": 0x2A, "probes": probes}

    kind, fields, payload = lf.parse(lf.phy_frame(True, 0x3C, 0xBEEF))
    assert kind == lf.PHY and payload == [] and lf.parse_phy(fields) == (True, 0x3C, 0xBEEF)

    frame = lf.phy_frame(False, 1)
    with pytest.raises(ValueError):
        lf.parse(frame[:-1] + [frame[-1] ^ 1])


# ARITHMETIC
def test_rounding_and_saturation():
    assert lm.round_shift(8192) == 1
    assert lm.round_shift(8191) == 0
    assert lm.round_shift(-8192) == 0
    assert lm.round_shift(-8193) == -1
    assert lm.round_shift(24576) == 2
    assert lm.saturate(1 << 23) == (1 << 23) - 1
    assert lm.saturate(-(1 << 23) - 5) == -(1 << 23)


def hand_solver(current=1000, source=500, voltage=3000, gate=0, switch=(16384, 8192)):
    solver = lm.Solver()
    solver.write_memory(0, 0, 0, lm.node_word(voltage, 16384, 8192))
    solver.write_memory(0, lm.BRANCH_BANK, 0, lm.branch_word(current, source))
    solver.write_memory(0, lm.COEF_MEMORY, 0, lm.coef_word(16384, 8192, *switch))
    for tile in range(4):
        for half in range(2):
            solver.write_memory(tile, lm.SCHED_MEMORY + half, 0, 0)
            solver.write_memory(tile, lm.SCHED_MEMORY + half, 128, 0)
    solver.write_memory(0, lm.SCHED_MEMORY, 0, lm.branch_op(0, 0x000, None))
    solver.write_memory(0, lm.SCHED_MEMORY, 128, lm.node_op(lm.gather(0x000, False, True)))
    solver.control(True, 1, 1, [lm.probe_slot(0, 0), lm.probe_slot(1, 0)])
    solver.load_gates(gate)
    return solver


def test_hand_computed_ops():
    # I' = 1.0 * 1000 + 0.5 * (3000 - 0 + 500) = 2750
    # V' = 1.0 * 3000 - 0.5 * 2750 = 1625
    solver = hand_solver()
    words = solver.step()
    assert solver.current(0) == 2750 and solver.voltage(0) == 1625
    assert words[0] == 1 << 60 | 1625 & 0xFFFFFF | (2750 & 0xFFFFFF) << 24

    # the gate bit of branch bank 0 word 0 selects pair 1:
    # I' = 0.25 * 1000 + 0.125 * 3500 = 687.5 -> 688 (half up), V' = 3000 - 344 = 2656
    solver = hand_solver(gate=1, switch=(4096, 2048))
    solver.step()
    assert solver.current(0) == 688 and solver.voltage(0) == 2656

    # full-scale state saturates
    solver = hand_solver(current=(1 << 23) - 1, source=(1 << 23) - 1, voltage=(1 << 23) - 1)
    solver.step()
    # I' = I + 0.5 * (2 * full) saturates, V' = V - 0.5 * I' = about full / 2
    assert solver.current(0) == (1 << 23) - 1
    assert solver.voltage(0) == lm.round_shift(16384 * ((1 << 23) - 1) - 8192 * ((1 << 23) - 1))


def test_conflict_serves_lowest_port():
    solver = hand_solver()
    # lane 0 of tile 1 reads node bank 0 of tile 0 in the same slot as lane 0 of tile 0
    solver.write_memory(1, lm.BRANCH_BANK, 0, lm.branch_word(0, 0))
    solver.write_memory(1, lm.COEF_MEMORY, 0, lm.coef_word(16384, 16384, 16384, 16384))
    solver.write_memory(1, lm.SCHED_MEMORY, 0, lm.branch_op(0, 0x001, None))
    solver.write_memory(0, 0, 1, lm.node_word(5000, 16384, 0))
    solver.step()
    assert solver.status == 1 << lm.CONFLICT
    assert solver.current(0) == 2750 and solver.current(0x100) == 0


def test_second_held_close_is_dropped():
    solver = lm.Solver()
    for tile in range(4):
        for half in range(2):
            for address in (0, 128, 129, 130):
                solver.write_memory(tile, lm.SCHED_MEMORY + half, address, 0)
    for bank in (0, 1):
        for word in (0, 1):
            solver.write_memory(0, bank, word, lm.node_word(1000 * (2 * bank + word + 1), 16384, 16384))
    solver.write_memory(0, lm.BRANCH_BANK, 0, lm.branch_word(100, 0))
    solver.write_memory(0, lm.BRANCH_BANK + 1, 0, lm.branch_word(200, 0))
    both = lm.node_op(lm.gather(0x000, False, True), lm.gather(0x040, False, True))
    solver.write_memory(0, lm.SCHED_MEMORY, 128, both)
    solver.write_memory(0, lm.SCHED_MEMORY, 129, both)
    solver.control(True, 0, 3, [])
    solver.step()
    assert solver.status == 1 << lm.SCHED_ERROR
    # bank 0 words 0 and 1 and bank 1 word 0 close, bank 1 word 1 keeps V
    assert [solver.voltage(where) for where in (0x000, 0x001, 0x040, 0x041)] == [900, 1900, 2800, 4000]


# LC TANK
def tank_bound(voltage, current, beta, delta):
    # Symplectic Euler keeps Q = beta I^2 + delta V^2 + beta delta I V.
    beta, delta = beta / 16384, delta / 16384
    energy = beta * current ** 2 + delta * voltage ** 2 + beta * delta * current * voltage
    shrink = 1 - beta * delta / 4
    return math.sqrt(energy / (delta * shrink)), math.sqrt(energy / (beta * shrink))


def test_lc_tank_bounded():
    spec = make_circuits.lc_tank()
    layout = ls.compile_circuit(spec)
    solver = loaded_solver(layout)
    node, branch = spec["nodes"][0], spec["branches"][0]
    voltage_bound, current_bound = tank_bound(node["V0"], branch["I0"], node["beta"], branch["delta0"])
    peak_voltage = peak_current = 0
    for _ in range(3000):
        solver.step()
        peak_voltage = max(peak_voltage, abs(solver.voltage(layout.node_address[0])))
        peak_current = max(peak_current, abs(solver.current(layout.branch_address[0])))
    assert solver.status == 0
    assert peak_voltage <= voltage_bound * 1.001 + 8
    assert peak_current <= current_bound * 1.001 + 8
    assert peak_voltage > 0.9 * voltage_bound and peak_current > 0.9 * current_bound


def test_lc_tank_check_fails_with_wrong_sign():
    spec = make_circuits.lc_tank()
    node, branch = spec["nodes"][0], spec["branches"][0]
    voltage_bound, _ = tank_bound(node["V0"], branch["I0"], node["beta"], branch["delta0"])
    voltage, current = node["V0"], branch["I0"]
    peak = 0
    for _ in range(3000):
        current = lm.branch_update(branch["gamma0"], branch["delta0"], current, voltage, 0, 0)
        voltage = lm.node_update(node["alpha"], node["beta"], voltage, -current)
        peak = max(peak, abs(voltage))
    assert peak > voltage_bound * 1.001 + 8


# COMPILER
def test_small_circuits_match_reference():
    check_compiled(make_circuits.lc_tank(), steps=5)
    check_compiled(make_circuits.half_bridge(), steps=5)


def test_compiler_ring():
    layout = check_compiled(make_circuits.ring(1024))
    assert layout.branch_slots == 128 and layout.node_slots == 128


def test_compiler_switched_ring():
    spec = make_circuits.load("ring_1024")
    layout = ls.compile_circuit(spec)
    assert ls.check(layout) == [] and len(layout.switches()) > 200
    solver = loaded_solver(layout)
    closed = layout.switches()[::3]
    solver.load_gates(layout.gate_vector(closed))
    solver.step()
    voltages, currents = reference_step(spec, [n["V0"] for n in spec["nodes"]],
                                        [b["I0"] for b in spec["branches"]], set(closed))
    assert solver.status == 0
    assert [solver.current(where) for where in layout.branch_address] == currents
    assert [solver.voltage(where) for where in layout.node_address] == voltages


@pytest.mark.xfail(strict=True, reason="listed miss: the general compiler cannot place a 1,024-node radial network")
def test_compiler_radial():
    check_compiled(make_circuits.radial())


@pytest.mark.xfail(strict=True, reason="listed miss: the general compiler cannot place the full-capacity circuit, "
                   "whose schedule comes from its construction (lim_lattice)")
def test_compiler_full_capacity():
    spec = make_circuits.load("full_capacity")
    degrees = [0] * len(spec["nodes"])
    for branch in spec["branches"]:
        for node in (branch["from"], branch["to"]):
            if node is not None:
                degrees[node] += 1
    assert len(spec["nodes"]) == 1024 and len(spec["branches"]) == 1024 and set(degrees) == {1, 2, 3}
    layout = check_compiled(spec)
    assert layout.branch_slots == 128 and layout.node_slots == 128


def test_lattice_full_capacity():
    layout = lim_lattice.build()
    spec = layout.circuit
    degrees = [0] * len(spec["nodes"])
    for branch in spec["branches"]:
        for node in (branch["from"], branch["to"]):
            if node is not None:
                degrees[node] += 1
    assert len(spec["nodes"]) == 1024 and len(spec["branches"]) == 1024 and set(degrees) == {1, 2, 3}
    assert layout.branch_slots == 128 and layout.node_slots == 128
    assert ls.check(layout) == []
    solver = loaded_solver(layout)
    closed = layout.switches()[::2]
    solver.load_gates(layout.gate_vector(closed))
    voltages = [n["V0"] for n in spec["nodes"]]
    currents = [b["I0"] for b in spec["branches"]]
    for _ in range(3):
        solver.step()
        voltages, currents = reference_step(spec, voltages, currents, set(closed))
    assert solver.status == 0
    assert [solver.current(where) for where in layout.branch_address] == currents
    assert [solver.voltage(where) for where in layout.node_address] == voltages


def test_wide_node_sum_does_not_saturate():
    # 40 branches of nearly full-scale current at one node, 20 leaving and 20
    # entering: a 28-bit sum would saturate after 16 of them.
    full = 8_000_000
    nodes = [make_circuits.node(1_000_000, 16384, 4096) for _ in range(41)]
    branches = []
    for index in range(1, 41):
        start, end = (0, index) if index <= 20 else (index, 0)
        branches.append(make_circuits.branch(start, end, full, 0, 16384, 0))
    spec = make_circuits.circuit("wide_node", nodes, branches)
    layout = check_compiled(spec, steps=1)
    solver = loaded_solver(layout)
    solver.step()
    assert solver.voltage(layout.node_address[0]) == 1_000_000


def test_compiler_rejects_overfull_bank():
    spec = make_circuits.circuit("star", [make_circuits.node(0)] * 200,
                                 [make_circuits.branch(0, index) for index in range(1, 200)])
    with pytest.raises(ls.DoesNotFit):
        ls.compile_circuit(spec, attempts=2)


def test_one_lane_matches_two():
    spec = make_circuits.half_bridge()
    layout = ls.compile_circuit(spec)
    two = loaded_solver(layout)
    one = loaded_solver(layout, lanes=1, branch_slots=128 + layout.branch_slots,
                        node_slots=128 + layout.node_slots)
    for _ in range(4):
        two.step()
        one.step()
    assert one.status == two.status == 0
    for where in layout.node_address:
        assert one.voltage(where) == two.voltage(where)
    for where in layout.branch_address:
        assert one.current(where) == two.current(where)


def test_vectors_start_with_comment():
    import gen_vectors
    script = gen_vectors.lc_tank()
    script.end()
    lines = script.lines()
    assert lines[0] == "// generated by tests/gen_vectors.py"
    assert all(len(line) == 36 and int(line, 16) >> 144 == 0 for line in lines[1:])
    assert int(lines[-1], 16) >> 136 == 0


def test_lattice_gate_bits_all_switch():
    layout = lim_lattice.build()
    spec = layout.circuit
    for index, where in enumerate(layout.branch_address):
        branch = spec["branches"][index]
        assert branch["switch"] == (where >> 6 & 1 == 0)
        if branch["switch"]:
            assert (branch["gamma1"], branch["delta1"]) != (branch["gamma0"], branch["delta0"])
    assert len(layout.switches()) == 512


# HOST ACCESS
def test_core_reset_clears_gates_and_keeps_memories():
    solver = hand_solver(gate=1, switch=(4096, 2048))
    solver.step()
    assert solver.active_gates[0] == 1
    solver.core_reset()
    assert solver.staged_gates == [0] * 4 and solver.active_gates == [0] * 4
    assert solver.current(0) == 688 and solver.voltage(0) == 2656


def test_writes_past_depth_are_ignored():
    solver = hand_solver()
    solver.write_memory(0, 0, 64, lm.node_word(-1, 0, 0))
    solver.write_memory(0, lm.BRANCH_BANK, 64, lm.branch_word(-1, 0))
    solver.write_memory(0, lm.COEF_MEMORY, 128, 0)
    for target in range(lm.MEMORY_COUNT, 16):
        solver.write_memory(0, target, 0, 0)
    assert solver.read_memory(0, 0, 0) == lm.node_word(3000, 16384, 8192)
    assert solver.read_memory(0, lm.BRANCH_BANK, 0) == lm.branch_word(1000, 500)
    assert solver.read_memory(0, lm.COEF_MEMORY, 0) == lm.coef_word(16384, 8192, 16384, 8192)


def test_load_sends_schedules_first():
    from model import lim_host as lh
    script = lh.Script("order")
    script.load({(0, 0): {0: 1}, (0, lm.SCHED_MEMORY + 1): {0: 2}, (1, lm.SCHED_MEMORY): {0: 3}})
    words = [entry & lf.WORD_MASK for entry in script.entries]
    memories = [word >> 106 & 0xF for word in words if word >> 120 == lf.HEADER_MARK]
    assert memories == [lm.SCHED_MEMORY + 1, lm.SCHED_MEMORY, 0]
