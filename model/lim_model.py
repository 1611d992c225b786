TILES = 4
BANK_WORDS = 64
COEF_WORDS = 128
SCHED_WORDS = 256
NODE_OP_BASE = 128
PROBE_SLOTS = 16

# memory numbers of a memory write frame
NODE_BANK = 0
BRANCH_BANK = 4
COEF_MEMORY = 8
SCHED_MEMORY = 10
MEMORY_COUNT = 12

# sticky status bits
CONFLICT = 0
SCHED_ERROR = 1
OVERRUN = 2
FRAME_ERROR = 3
FIFO_OVERFLOW = 4
DROPPED_WRITE = 5

STATE_MIN = -(1 << 23)
STATE_MAX = (1 << 23) - 1


class UnloadedRead(Exception):
    pass


# FIXED POINT
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return min(max(value, STATE_MIN), STATE_MAX)


def round_shift(total):
    # Python's >> is an arithmetic shift on negative numbers.
    return (total + (1 << 13)) >> 14


def branch_update(gamma, delta, current, v_from, v_to, source):
    difference = v_from - v_to + source
    return saturate(round_shift(gamma * current + delta * difference))


def node_update(alpha, beta, voltage, sum_current):
    return saturate(round_shift(alpha * voltage - beta * sum_current))


# MEMORY WORDS
def node_word(voltage, alpha, beta):
    return (voltage & 0xFFFFFF) | (alpha & 0xFFFF) << 24 | (beta & 0xFFFF) << 40


def branch_word(current, source):
    return (current & 0xFFFFFF) | (source & 0xFFFFFF) << 24


def coef_word(gamma0, delta0, gamma1, delta1):
    return (gamma0 & 0xFFFF) | (delta0 & 0xFFFF) << 16 | (gamma1 & 0xFFFF) << 32 | (delta1 & 0xFFFF) << 48


def split_node(word):
    return signed(word, 24), signed(word >> 24, 16), signed(word >> 40, 16)


def split_branch(word):
    return signed(word, 24), signed(word >> 24, 24)


def split_coef(word):
    return tuple(signed(word >> shift, 16) for shift in (0, 16, 32, 48))


# OPS
def branch_op(index, from_address=None, to_address=None):
    op = 1 << 29 | (index & 0x7F) << 22
    if from_address is not None:
        op |= 1 << 21 | (from_address & 0x3FF) << 11
    if to_address is not None:
        op |= 1 << 10 | (to_address & 0x3FF)
    return op


def gather(address=None, subtract=False, last=False):
    field = 0
    if address is not None:
        field |= 1 << 12 | (address & 0x3FF)
    if subtract:
        field |= 1 << 11
    if last:
        field |= 1 << 10
    return field


def node_op(gather0=0, gather1=0):
    return gather0 | gather1 << 13


def decode_branch_op(op):
    valid = bool(op >> 29 & 1)
    index = op >> 22 & 0x7F
    from_address = op >> 11 & 0x3FF if op >> 21 & 1 else None
    to_address = op & 0x3FF if op >> 10 & 1 else None
    return valid, index, from_address, to_address


def decode_gather(field):
    valid = bool(field >> 12 & 1)
    return valid, bool(field >> 11 & 1), bool(field >> 10 & 1), field & 0x3FF


# PROBES
def probe_slot(kind, address):
    return 1 << 11 | (kind & 1) << 10 | (address & 0x3FF)


def probe_word(pair, step, high, low):
    return 1 << 60 | (pair & 0xF) << 56 | (step & 0xFF) << 48 | (high & 0xFFFFFF) << 24 | (low & 0xFFFFFF)


def phy_read_word(address, data):
    return 2 << 60 | (address & 0xFF) << 52 | (data & 0xFFFF)


class Close:
    __slots__ = ("bank", "word", "total")

    def __init__(self, bank, word, total):
        self.bank = bank
        self.word = word
        self.total = total


class Solver:
    def __init__(self, lanes=2):
        if lanes not in (1, 2):
            raise ValueError("LANES is 1 or 2")
        self.lanes = lanes

        # None marks a word never written: a step that reads one raises.
        self.node = [[[None] * BANK_WORDS for _ in range(4)] for _ in range(TILES)]
        self.branch = [[[None] * BANK_WORDS for _ in range(4)] for _ in range(TILES)]
        self.coef = [[[None] * COEF_WORDS for _ in range(2)] for _ in range(TILES)]
        self.sched = [[[None] * SCHED_WORDS for _ in range(2)] for _ in range(TILES)]
        self.status = 0
        self.core_reset()

    def core_reset(self):
        self.enable = False
        self.staged_branch_slots = 0
        self.staged_node_slots = 0
        self.staged_probes = [0] * PROBE_SLOTS
        self.branch_slots = 0
        self.node_slots = 0
        self.probes = [0] * PROBE_SLOTS
        self.staged_gates = [0] * TILES
        self.active_gates = [0] * TILES
        self.status = 0
        self.step_number = 0

    # HOST ACCESS
    def write_memory(self, tile, memory, address, word):
        if memory < BRANCH_BANK:
            depth, target = BANK_WORDS, self.node[tile][memory]
        elif memory < COEF_MEMORY:
            depth, target = BANK_WORDS, self.branch[tile][memory - BRANCH_BANK]
        elif memory < SCHED_MEMORY:
            depth, target = COEF_WORDS, self.coef[tile][memory - COEF_MEMORY]
        elif memory < MEMORY_COUNT:
            depth, target = SCHED_WORDS, self.sched[tile][memory - SCHED_MEMORY]
            word &= 0xFFFFFFFF
        else:
            return
        if address < depth:
            target[address] = word & (1 << 64) - 1

    def read_memory(self, tile, memory, address):
        if memory < BRANCH_BANK:
            return self.node[tile][memory][address]
        if memory < COEF_MEMORY:
            return self.branch[tile][memory - BRANCH_BANK][address]
        if memory < SCHED_MEMORY:
            return self.coef[tile][memory - COEF_MEMORY][address]
        return self.sched[tile][memory - SCHED_MEMORY][address]

    def control(self, enable, branch_slots, node_slots, probes, clear=0):
        self.enable = bool(enable)
        self.status &= ~clear & 0x3F
        self.staged_branch_slots = branch_slots
        self.staged_node_slots = node_slots
        self.staged_probes = list(probes) + [0] * (PROBE_SLOTS - len(probes))

    def load_gates(self, vector):
        self.staged_gates = [vector >> 128 * tile & (1 << 128) - 1 for tile in range(TILES)]

    def set_status(self, bit):
        self.status |= 1 << bit

    # STEP
    def _read(self, memory, tile, bank, word, what):
        value = memory[tile][bank][word]
        if value is None:
            raise UnloadedRead(f"{what} tile {tile} memory {bank} word {word} was never loaded")
        return value

    def _lane_runs(self, slots, base):
        # (tile, lane, half, address) of every lane's op in one slot
        runs = []
        for slot in range(slots):
            issue = []
            for tile in range(TILES):
                if self.lanes == 2:
                    for lane in range(2):
                        issue.append((tile, lane, lane, base + slot))
                else:
                    issue.append((tile, 0, slot // 128, base + slot % 128))
            runs.append(issue)
        return runs

    def _serve(self, requests, memory, what):
        # requests: list of (port, global address); returns {port: word or 0}
        winner = {}
        for port, address in sorted(requests):
            bank = address >> 6
            if bank in winner:
                self.status |= 1 << CONFLICT
            else:
                winner[bank] = (port, address)
        data = {port: 0 for port, _ in requests}
        for port, address in winner.values():
            tile, bank, word = address >> 8, address >> 6 & 3, address & 63
            data[port] = self._read(memory, tile, bank, word, what)
        return data

    def step(self):
        if self.lanes == 2 and (self.staged_branch_slots > 128 or self.staged_node_slots > 128):
            raise ValueError("LANES = 2 runs at most 128 slots a phase")

        # capture
        self.active_gates = list(self.staged_gates)
        self.branch_slots = self.staged_branch_slots
        self.node_slots = self.staged_node_slots
        self.probes = list(self.staged_probes)

        self._branch_phase()
        self._node_phase()

        words = self._probe_phase()
        self.step_number = (self.step_number + 1) & 0xFF
        return words

    def _branch_phase(self):
        writes = {}
        for issue in self._lane_runs(self.branch_slots, 0):
            ops = []
            requests = []
            for tile, lane, half, address in issue:
                op = self._read(self.sched, tile, half, address, "schedule")
                valid, index, from_address, to_address = decode_branch_op(op)
                if not valid:
                    continue
                port = 4 * tile + 2 * lane
                if from_address is not None:
                    requests.append((port, from_address))
                if to_address is not None:
                    requests.append((port + 1, to_address))
                ops.append((tile, half, index, port, from_address, to_address))
            data = self._serve(requests, self.node, "node bank")

            for tile, half, index, port, from_address, to_address in ops:
                v_from = signed(data[port], 24) if from_address is not None else 0
                v_to = signed(data[port + 1], 24) if to_address is not None else 0
                bank = 2 * half + (index >> 6)
                word = index & 63
                current, source = split_branch(self._read(self.branch, tile, bank, word, "branch bank"))
                gamma0, delta0, gamma1, delta1 = split_coef(self._read(self.coef, tile, half, index, "coefficient"))
                gate = bank % 2 == 0 and self.active_gates[tile] >> ((bank >> 1) << 6 | word) & 1
                gamma, delta = (gamma1, delta1) if gate else (gamma0, delta0)
                key = (tile, bank, word)
                if key in writes:
                    raise ValueError(f"branch {key} is updated twice in one phase")
                writes[key] = branch_update(gamma, delta, current, v_from, v_to, source)

        for (tile, bank, word), current in writes.items():
            old = self.branch[tile][bank][word]
            self.branch[tile][bank][word] = old & ~0xFFFFFF | current & 0xFFFFFF

    def _finish(self, close, tile, written):
        voltage, alpha, beta = split_node(self._read(self.node, tile, close.bank, close.word, "node bank"))
        key = (tile, close.bank, close.word)
        if key in written:
            raise ValueError(f"node {key} is updated twice in one phase")
        written.add(key)
        value = node_update(alpha, beta, voltage, close.total)
        old = self.node[tile][close.bank][close.word]
        self.node[tile][close.bank][close.word] = old & ~0xFFFFFF | value & 0xFFFFFF

    def _node_phase(self):
        lanes = [(tile, lane) for tile in range(TILES) for lane in range(self.lanes)]
        totals = {key: [0, 0] for key in lanes}
        counters = {(tile, bank): 0 for tile in range(TILES) for bank in range(4)}
        held = {key: None for key in lanes}
        written = set()

        # Lane writes land in the node banks at the end of the slot's pipeline,
        # and no node is read again in the phase, so the order of finishes
        # within a slot does not matter.
        for issue in self._lane_runs(self.node_slots, NODE_OP_BASE):
            gathers = []
            requests = []
            for tile, lane, half, address in issue:
                op = self._read(self.sched, tile, half, address, "schedule")
                for port_index in range(2):
                    valid, subtract, last, branch_address = decode_gather(op >> 13 * port_index)
                    port = 4 * tile + 2 * lane + port_index
                    if valid:
                        requests.append((port, branch_address))
                    gathers.append((tile, lane, half, port_index, port, valid, subtract, last))
            data = self._serve(requests, self.branch, "branch bank")

            closes = {key: [] for key in lanes}
            for tile, lane, half, port_index, port, valid, subtract, last in gathers:
                sums = totals[(tile, lane)]
                if valid:
                    current = signed(data[port], 24)
                    sums[port_index] += -current if subtract else current
                if last:
                    bank = 2 * half + port_index
                    closes[(tile, lane)].append(Close(bank, counters[(tile, bank)], sums[port_index]))
                    counters[(tile, bank)] = (counters[(tile, bank)] + 1) % BANK_WORDS
                    sums[port_index] = 0

            for key in lanes:
                queue = ([held[key]] if held[key] else []) + closes[key]
                if queue:
                    self._finish(queue[0], key[0], written)
                held[key] = queue[1] if len(queue) > 1 else None
                if len(queue) > 2:
                    self.status |= 1 << SCHED_ERROR

        # flush cycle
        for key in lanes:
            if held[key]:
                self._finish(held[key], key[0], written)

    def read_probe(self, slot):
        if not slot >> 11 & 1:
            return 0
        address = slot & 0x3FF
        tile, bank, word = address >> 8, address >> 6 & 3, address & 63
        memory = self.branch if slot >> 10 & 1 else self.node
        what = "branch bank" if slot >> 10 & 1 else "node bank"
        return signed(self._read(memory, tile, bank, word, what), 24)

    def _probe_phase(self):
        values = [self.read_probe(slot) for slot in self.probes]
        return [probe_word(pair, self.step_number, values[2 * pair + 1], values[2 * pair]) for pair in range(8)]

    # OBSERVATION
    def voltage(self, address):
        return signed(self.node[address >> 8][address >> 6 & 3][address & 63], 24)

    def current(self, address):
        return signed(self.branch[address >> 8][address >> 6 & 3][address & 63], 24)
