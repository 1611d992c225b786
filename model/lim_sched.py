import random
from collections import deque

from model import lim_model as lm

SLOTS = 128
BANK_WORDS = 64
LANES_TOTAL = 8


class DoesNotFit(Exception):
    pass


# The compiler gives every lane two kinds of node bank. Port 0 of lane l reads
# node bank 2k (k = l mod 2) of its tile and holds only A nodes, which never
# share a branch, so each A node gathers from its own lane's branch banks alone.
# Port 1 holds B nodes and gathers from any lane. A branch with an A end
# belongs to that node's lane, and its bank within the lane is the parity of
# its A gather slot, so the port 1 gather of the same branch must fall on the
# other parity to meet a different bank.

def a_bank(lane):
    return 2 * lane  # global node bank of port 0


def b_bank(lane):
    return 2 * lane + 1


def address(bank, word):
    return bank << 6 | word


class Layout:
    def __init__(self, circuit):
        self.circuit = circuit
        self.node_address = [None] * len(circuit["nodes"])
        self.branch_address = [None] * len(circuit["branches"])
        self.branch_ops = [[0] * SLOTS for _ in range(LANES_TOTAL)]
        self.node_ops = [[0] * SLOTS for _ in range(LANES_TOTAL)]
        self.branch_slots = 0
        self.node_slots = 0

    # MEMORY IMAGES
    def images(self):
        """{(tile, memory): {address: word}} of every word that a step reads."""
        images = {}

        def put(tile, memory, word_address, word):
            images.setdefault((tile, memory), {})[word_address] = word

        for node, where in enumerate(self.node_address):
            spec = self.circuit["nodes"][node]
            put(where >> 8, where >> 6 & 3, where & 63, lm.node_word(spec["V0"], spec["alpha"], spec["beta"]))
        for branch, where in enumerate(self.branch_address):
            spec = self.circuit["branches"][branch]
            tile, bank, word = where >> 8, where >> 6 & 3, where & 63
            put(tile, lm.BRANCH_BANK + bank, word, lm.branch_word(spec["I0"], spec["E"]))
            if spec.get("switch"):
                pair1 = (spec["gamma1"], spec["delta1"])
            else:
                pair1 = (spec["gamma0"], spec["delta0"])
            # A branch bank pair shares one coefficient memory of 128 words.
            put(tile, lm.COEF_MEMORY + (bank >> 1), (bank & 1) << 6 | word,
                lm.coef_word(spec["gamma0"], spec["delta0"], *pair1))
        for lane in range(LANES_TOTAL):
            tile, half = lane >> 1, lane & 1
            for slot in range(self.branch_slots):
                put(tile, lm.SCHED_MEMORY + half, slot, self.branch_ops[lane][slot])
            for slot in range(self.node_slots):
                put(tile, lm.SCHED_MEMORY + half, lm.NODE_OP_BASE + slot, self.node_ops[lane][slot])
        return images

    def gate_vector(self, on):
        """512-bit gate vector with the switch branches in on (branch numbers) closed."""
        vector = 0
        for branch in on:
            if not self.circuit["branches"][branch].get("switch"):
                raise ValueError(f"branch {branch} is not a switch")
            where = self.branch_address[branch]
            tile, bank, word = where >> 8, where >> 6 & 3, where & 63
            vector |= 1 << (128 * tile + ((bank >> 1) << 6 | word))
        return vector

    def switches(self):
        return [index for index, spec in enumerate(self.circuit["branches"]) if spec.get("switch")]


# CHECKS
def check(layout):
    """Conflicts of both phases and the fit rule, from the ops alone."""
    problems = []
    for slot in range(layout.branch_slots):
        banks = []
        for lane in range(LANES_TOTAL):
            valid, _, from_address, to_address = lm.decode_branch_op(layout.branch_ops[lane][slot])
            if valid:
                banks += [a >> 6 for a in (from_address, to_address) if a is not None]
        if len(banks) != len(set(banks)):
            problems.append(f"branch slot {slot}: node bank read twice")
    for slot in range(layout.node_slots):
        banks = []
        for lane in range(LANES_TOTAL):
            op = layout.node_ops[lane][slot]
            for port in range(2):
                valid, _, _, branch_address = lm.decode_gather(op >> 13 * port)
                if valid:
                    banks.append(branch_address >> 6)
        if len(banks) != len(set(banks)):
            problems.append(f"node slot {slot}: branch bank read twice")
    for lane in range(LANES_TOTAL):
        backlog = 0
        for slot in range(layout.node_slots):
            op = layout.node_ops[lane][slot]
            closes = sum(lm.decode_gather(op >> 13 * port)[2] for port in range(2))
            if backlog + closes - 1 > 1:
                problems.append(f"lane {lane} node slot {slot}: backlog {backlog + closes - 1}")
            backlog = max(0, backlog + closes - 1)
    return problems


# COMPILER
class Compiler:
    def __init__(self, circuit, seed=1):
        self.circuit = circuit
        self.random = random.Random(seed)
        self.seed = seed
        self.nodes = circuit["nodes"]
        self.branches = circuit["branches"]
        self.ends = [[] for _ in self.nodes]  # (branch, is_to)
        for index, spec in enumerate(self.branches):
            if spec["from"] is None and spec["to"] is None:
                raise DoesNotFit(f"branch {index} has no node")
            if spec["from"] is not None and spec["from"] == spec["to"]:
                raise DoesNotFit(f"branch {index} starts and ends on node {spec['from']}")
            if spec["from"] is not None:
                self.ends[spec["from"]].append((index, False))
            if spec["to"] is not None:
                self.ends[spec["to"]].append((index, True))
        if len(self.nodes) > 1024 or len(self.branches) > 1024:
            raise DoesNotFit("more than 1,024 nodes or branches")

    def gathers(self, node):
        return max(1, len(self.ends[node]))

    # NODE CLASSES
    def classes(self):
        order = []
        side = [None] * len(self.nodes)
        for start in range(len(self.nodes)):
            if side[start] is not None:
                continue
            side[start] = 0
            queue = deque([start])
            while queue:
                node = queue.popleft()
                order.append(node)
                for branch, _ in self.ends[node]:
                    spec = self.branches[branch]
                    other = spec["to"] if spec["from"] == node else spec["from"]
                    if other is not None and side[other] is None:
                        side[other] = 1 - side[node]
                        queue.append(other)

        # A nodes must be independent: demote one end of every A-A branch.
        for spec in self.branches:
            if spec["from"] is not None and spec["to"] is not None and side[spec["from"]] == side[spec["to"]] == 0:
                side[spec["to"]] = 1

        # balance the node count by demoting A nodes
        a_nodes = [node for node in order if side[node] == 0]
        b_nodes = [node for node in order if side[node] == 1]
        if len(a_nodes) > 8 * BANK_WORDS:
            for node in a_nodes[8 * BANK_WORDS:]:
                side[node] = 1
            a_nodes = a_nodes[:8 * BANK_WORDS]
            b_nodes = [node for node in order if side[node] == 1]
        if len(b_nodes) > 8 * BANK_WORDS:
            for node in list(b_nodes):
                if len(b_nodes) <= 8 * BANK_WORDS:
                    break
                neighbours = [self.other(branch, node) for branch, _ in self.ends[node]]
                if all(other is None or side[other] == 1 for other in neighbours) and len(a_nodes) < 8 * BANK_WORDS:
                    side[node] = 0
                    a_nodes.append(node)
                    b_nodes.remove(node)
        if len(b_nodes) > 8 * BANK_WORDS:
            raise DoesNotFit("nodes do not split into port 0 and port 1 banks")
        return order, side

    def other(self, branch, node):
        spec = self.branches[branch]
        return spec["to"] if spec["from"] == node else spec["from"]

    def place_nodes(self, order, side):
        # Deal each degree out round robin in traversal order, so that every
        # bank gets the same mix of node sizes and neighbours land in
        # neighbouring lanes.
        rank = {node: position for position, node in enumerate(order)}
        bank_of = [None] * len(self.nodes)
        for kind in (0, 1):
            members = sorted((node for node in order if side[node] == kind),
                             key=lambda node: (-self.gathers(node), rank[node]))
            load = [0] * LANES_TOTAL
            count = [0] * LANES_TOTAL
            for position, node in enumerate(members):
                need = self.gathers(node)
                turn = position % LANES_TOTAL
                if count[turn] < BANK_WORDS and load[turn] + need <= SLOTS:
                    lane = turn
                else:
                    fits = [lane for lane in range(LANES_TOTAL)
                            if count[lane] < BANK_WORDS and load[lane] + need <= SLOTS]
                    if not fits:
                        raise DoesNotFit("a node bank would hold more than 64 nodes or 128 branch ends")
                    lane = min(fits, key=lambda item: (load[item], count[item]))
                count[lane] += 1
                load[lane] += need
                bank_of[node] = lane
        return bank_of

    # PORT 0 TIMELINES
    def a_timelines(self, side, lane_of, order):
        rank = {node: position for position, node in enumerate(order)}
        starts = {}
        words = [[] for _ in range(LANES_TOTAL)]
        for lane in range(LANES_TOTAL):
            members = sorted((node for node in range(len(self.nodes)) if side[node] == 0 and lane_of[node] == lane),
                             key=lambda node: rank[node])
            if self.seed > 1:
                self.random.shuffle(members)
            slot = 0
            for node in self.spread_closes(members):
                words[lane].append(node)
                starts[node] = slot
                slot += self.gathers(node)
            if slot > SLOTS:
                raise DoesNotFit(f"port 0 of lane {lane} needs {slot} slots")

        even = self.even_ends(side, starts)
        timelines = [[] for _ in range(LANES_TOTAL)]
        a_slot = {}
        for lane in range(LANES_TOTAL):
            for node in words[lane]:
                ends = self.ends[node]
                if not ends:
                    timelines[lane].append((node, None, False, True))
                    continue
                start = starts[node]
                queues = [[end for end in ends if end[0] in even], [end for end in ends if end[0] not in even]]
                wanted = (len(ends) + 1 - (start & 1)) // 2
                while len(queues[0]) > wanted:
                    queues[1].append(queues[0].pop())
                while len(queues[0]) < wanted:
                    queues[0].append(queues[1].pop())
                for position in range(len(ends)):
                    branch, is_to = queues[(start + position) & 1].pop(0)
                    timelines[lane].append((node, branch, is_to, position == len(ends) - 1))
                    a_slot[branch] = start + position
        return timelines, words, a_slot

    def spread_closes(self, members):
        # Alternate long and short nodes so that port 0 closes at an even
        # pace. A node whose switches need every even slot it can get starts
        # on an even slot.
        groups = [[node for node in members if self.gathers(node) >= 3],
                  [node for node in members if self.gathers(node) == 2],
                  [node for node in members if self.gathers(node) == 1]]
        result = []
        slot = 0
        turn = self.random.randrange(3) if self.seed > 1 else 0
        while any(groups):
            ranked = [groups[(turn + offset) % 3] for offset in range(3)]
            picked = None
            if slot % 2 == 0:
                picked = next((node for group in ranked for node in group if not self.fits_parity(node, 1)), None)
            if picked is None:
                picked = next((node for group in ranked for node in group if self.fits_parity(node, slot)), None)
            if picked is None:
                picked = next(node for group in ranked for node in group)
            for group in groups:
                if picked in group:
                    group.remove(picked)
            result.append(picked)
            slot += self.gathers(picked)
            turn += 1
        return result

    def fits_parity(self, node, slot):
        switches = sum(1 for branch, _ in self.ends[node] if self.branches[branch].get("switch"))
        return switches <= (len(self.ends[node]) + 1 - (slot & 1)) // 2

    def even_ends(self, side, starts):
        # Choose the branches that take an even port 0 slot so that every B
        # node sees its port 0 partners on alternating parities (max flow,
        # first up to each B node's lower bound, then to its upper bound).
        flow = Flow()
        forced = set()
        upper = {}
        for node, start in starts.items():
            ends = self.ends[node]
            count = len(ends)
            even_positions = (count + 1 - (start & 1)) // 2
            switches = [branch for branch, _ in ends if self.branches[branch].get("switch")]
            if len(switches) > even_positions:
                raise DoesNotFit(f"node {node} has more switches than even slots")
            forced.update(switches)
            flow.add("source", ("a", node), even_positions - len(switches))
            for branch, _ in ends:
                if branch in switches:
                    continue
                other = self.other(branch, node)
                target = ("b", other) if other is not None and side[other] == 1 else "ground"
                flow.add(("a", node), target, 1, branch)
        for node in range(len(self.nodes)):
            if side[node] != 1:
                continue
            degree = sum(1 for branch, _ in self.ends[node] if self.other(branch, node) is not None
                         and side[self.other(branch, node)] == 0)
            taken = sum(1 for branch, _ in self.ends[node] if branch in forced)
            upper[node] = (max(0, degree // 2 - taken), max(0, (degree + 1) // 2 - taken))
            flow.add(("b", node), "sink", upper[node][0])
        flow.add("ground", "sink", 4096)
        flow.run("source", "sink")
        for node, (low, high) in upper.items():
            flow.raise_capacity(("b", node), "sink", high)
        flow.run("source", "sink")
        return forced | flow.saturated_labels()

    # PORT 1 TIMELINES
    def plan_port1(self, lane, members, a_closes, parity_of):
        # Give every B node a close slot, keeping the lane's backlog of closes
        # at most one, and say which node sizes fill the intervals. The nodes
        # themselves are picked as the slots are filled.
        remaining = list(members)
        plan = []
        b_closes = [0] * SLOTS
        position = 0

        def fits(close):
            backlog = 0
            for slot in range(SLOTS):
                closes = a_closes[slot] + b_closes[slot] + (1 if slot == close else 0)
                if backlog + closes - 1 > 1:
                    return False
                backlog = max(0, backlog + closes - 1)
            return True

        def feasible(node, first, close):
            needs = [parity_of.get(branch) for branch, _ in self.ends[node]]
            if not needs:
                return True
            if close - first + 1 < len(needs):
                return False
            last_ok = [index for index, need in enumerate(needs) if need is None or need == close & 1]
            if not last_ok:
                return False
            rest = needs[:last_ok[0]] + needs[last_ok[0] + 1:]
            for value in (0, 1):
                if sum(1 for need in rest if need == value) > sum(1 for slot in range(first, close) if slot & 1 == value):
                    return False
            return True

        while remaining:
            best = None
            for close in range(position, SLOTS):
                if not fits(close):
                    continue
                fitting = [node for node in remaining if feasible(node, position, close)]
                if fitting:
                    size = max(self.gathers(node) for node in fitting)
                    best = (close, [node for node in fitting if self.gathers(node) == size])
                    break
            if best is None:
                # no node matches the parities: take a close slot by length alone
                # and let the gathers run late
                for close in range(position, SLOTS):
                    fitting = [node for node in remaining if close - position + 1 >= self.gathers(node)]
                    if fits(close) and fitting:
                        best = (close, [min(fitting, key=self.gathers)])
                        break
            if best is None:
                raise DoesNotFit(f"port 1 of lane {lane}: node closes do not fit")
            close, fitting = best
            node = self.random.choice(fitting)
            remaining.remove(node)
            plan.append((position, close, len(self.ends[node])))
            b_closes[close] = 1
            position = close + 1
        return plan

    def b_timelines(self, side, lane_of, a_timelines, branch_lane, a_slot, bank_room):
        parity_of = {branch: 1 - (slot & 1) for branch, slot in a_slot.items()}
        room = [list(counts) for counts in bank_room]
        a_closes = []
        for lane in range(LANES_TOTAL):
            closes = [0] * (SLOTS + 1)
            for slot, entry in enumerate(a_timelines[lane]):
                if entry and entry[3]:
                    closes[slot] = 1
            a_closes.append(closes)

        plans = []
        for lane in range(LANES_TOTAL):
            members = [node for node in range(len(self.nodes)) if side[node] == 1 and lane_of[node] == lane]
            plans.append(self.plan_port1(lane, members, a_closes[lane], parity_of))

        step = [0] * LANES_TOTAL  # index into the plan
        current = [None] * LANES_TOTAL  # node being gathered
        remaining = [[] for _ in range(LANES_TOTAL)]
        pending = [[node for node in range(len(self.nodes)) if side[node] == 1 and lane_of[node] == lane]
                   for lane in range(LANES_TOTAL)]
        words = [[] for _ in range(LANES_TOTAL)]
        timelines = [[] for _ in range(LANES_TOTAL)]
        backlog = [0] * LANES_TOTAL

        def usable(branch, slot):
            need = parity_of.get(branch)
            if need is not None:
                return need == slot & 1
            bank = 1 - (slot & 1)
            if self.branches[branch].get("switch") and bank != 0:
                return False
            return room[branch_lane[branch]][bank] > 0

        def reads(ends, slot, close):
            # ends that may be read now, with a flag for the closing read
            if len(ends) == 1:
                branch = ends[0][0]
                return [(ends[0], True)] if slot >= close and usable(branch, slot) else []
            found = []
            for end in ends:
                if not usable(end[0], slot):
                    continue
                rest = [other for other in ends if other is not end]
                later = max(close, slot + len(rest))
                if any(parity_of.get(other[0]) in (None, later & 1) for other in rest):
                    found.append((end, False))
            return found

        for slot in range(SLOTS):
            options = {}
            urgency = {}
            for lane in range(LANES_TOTAL):
                if step[lane] >= len(plans[lane]):
                    continue
                first, close, degree = plans[lane][step[lane]]
                if slot < first and current[lane] is None:
                    continue
                may_close = backlog[lane] + a_closes[lane][slot] <= 1
                choices = []
                if current[lane] is not None:
                    for end, closing in reads(remaining[lane], slot, close):
                        if closing and not may_close:
                            continue
                        choices.append((0 if closing else 1, branch_lane[end[0]], current[lane], end, closing))
                else:
                    candidates = [node for node in pending[lane] if len(self.ends[node]) == degree]
                    self.random.shuffle(candidates)
                    for node in candidates[:32]:
                        ends = self.ends[node]
                        if not ends:
                            if slot >= close and may_close:
                                choices.append((0, None, node, None, True))
                            break
                        for end, closing in reads(list(ends), slot, close):
                            if closing and not may_close:
                                continue
                            choices.append((0 if closing else 1, branch_lane[end[0]], node, end, closing))
                self.random.shuffle(choices)
                choices.sort(key=lambda choice: choice[0])
                options[lane] = choices
                left = len(remaining[lane]) if current[lane] is not None else degree
                urgency[lane] = close - slot - left

            taken = {}
            chosen = {}

            def attempt(lane, seen):
                for choice in options[lane]:
                    read = choice[1]
                    if read is None:
                        chosen[lane] = choice
                        return True
                    if read in seen:
                        continue
                    seen.add(read)
                    if read not in taken or attempt(taken[read], seen):
                        taken[read] = lane
                        chosen[lane] = choice
                        return True
                return False

            for lane in sorted(options, key=lambda item: urgency[item]):
                attempt(lane, set())

            for lane in range(LANES_TOTAL):
                closes = a_closes[lane][slot]
                choice = chosen.get(lane)
                if choice is None:
                    timelines[lane].append(None)
                else:
                    _, _, node, end, closing = choice
                    if current[lane] is None:
                        current[lane] = node
                        pending[lane].remove(node)
                        words[lane].append(node)
                        remaining[lane] = list(self.ends[node])
                    if end is None:
                        timelines[lane].append((node, None, False, True))
                    else:
                        branch, is_to = end
                        remaining[lane] = [other for other in remaining[lane] if other is not end]
                        timelines[lane].append((node, branch, is_to, closing))
                        if branch not in parity_of:
                            parity_of[branch] = slot & 1
                            room[branch_lane[branch]][1 - (slot & 1)] -= 1
                    if closing:
                        closes += 1
                        step[lane] += 1
                        current[lane] = None
                if backlog[lane] + closes - 1 > 1:
                    raise DoesNotFit(f"lane {lane} slot {slot}: a second held close")
                backlog[lane] = max(0, backlog[lane] + closes - 1)

        for lane in range(LANES_TOTAL):
            if step[lane] < len(plans[lane]):
                raise DoesNotFit(f"port 1 of lane {lane} does not finish in {SLOTS} slots")
            while timelines[lane] and timelines[lane][-1] is None:
                timelines[lane].pop()
        return timelines, words, parity_of

    # TOP LEVEL
    def compile(self):
        order, side = self.classes()
        lane_of = self.place_nodes(order, side)

        # branch lanes: the A end's lane, else the lane with most room
        branch_lane = {}
        pool = [0] * LANES_TOTAL
        for branch, spec in enumerate(self.branches):
            for node in (spec["from"], spec["to"]):
                if node is not None and side[node] == 0:
                    branch_lane[branch] = lane_of[node]
            if branch in branch_lane:
                pool[branch_lane[branch]] += 1
        for branch, spec in enumerate(self.branches):
            if branch not in branch_lane:
                lane = min(range(LANES_TOTAL), key=lambda item: pool[item])
                branch_lane[branch] = lane
                pool[lane] += 1
        if max(pool) > SLOTS:
            raise DoesNotFit("a lane would own more than 128 branches")

        a_lines, a_words, a_slot = self.a_timelines(side, lane_of, order)
        room = [[BANK_WORDS, BANK_WORDS] for _ in range(LANES_TOTAL)]
        for branch, slot in a_slot.items():
            room[branch_lane[branch]][slot & 1] -= 1
        if min(min(counts) for counts in room) < 0:
            raise DoesNotFit("a branch bank would hold more than 64 branches")
        b_lines, b_words, parity_of = self.b_timelines(side, lane_of, a_lines, branch_lane, a_slot, room)

        # branch banks and words
        layout = Layout(self.circuit)
        used = [[0, 0] for _ in range(LANES_TOTAL)]
        for branch in range(len(self.branches)):
            lane = branch_lane[branch]
            if branch in a_slot:
                half_bank = a_slot[branch] & 1
            else:
                half_bank = parity_of.get(branch)
                if half_bank is None:
                    half_bank = 0 if used[lane][0] <= used[lane][1] or self.branches[branch].get("switch") else 1
                else:
                    half_bank = 1 - half_bank
            if self.branches[branch].get("switch") and half_bank != 0:
                raise DoesNotFit(f"switch branch {branch} cannot sit in bank 0 or 2")
            word = used[lane][half_bank]
            used[lane][half_bank] += 1
            if word >= BANK_WORDS:
                raise DoesNotFit(f"lane {lane} branch bank {half_bank} overflows")
            layout.branch_address[branch] = address(2 * lane + half_bank, word)

        for lane in range(LANES_TOTAL):
            for word, node in enumerate(a_words[lane]):
                layout.node_address[node] = address(a_bank(lane), word)
            for word, node in enumerate(b_words[lane]):
                layout.node_address[node] = address(b_bank(lane), word)

        # node ops
        for lane in range(LANES_TOTAL):
            for port, line in enumerate((a_lines[lane], b_lines[lane])):
                for slot, entry in enumerate(line):
                    if entry is None:
                        continue
                    node, branch, is_to, last = entry
                    field = lm.gather(None if branch is None else layout.branch_address[branch], is_to, last)
                    layout.node_ops[lane][slot] |= field << 13 * port
        layout.node_slots = max(max(len(a_lines[lane]), len(b_lines[lane])) for lane in range(LANES_TOTAL))

        # branch ops
        slots = self.color_branches(branch_lane, lane_of, side)
        for branch, slot in slots.items():
            spec = self.branches[branch]
            lane = branch_lane[branch]
            where = layout.branch_address[branch]
            index = (where >> 6 & 1) << 6 | where & 63
            from_address = None if spec["from"] is None else layout.node_address[spec["from"]]
            to_address = None if spec["to"] is None else layout.node_address[spec["to"]]
            layout.branch_ops[lane][slot] = lm.branch_op(index, from_address, to_address)
        layout.branch_slots = max(slots.values()) + 1 if slots else 0

        problems = check(layout)
        if problems:
            raise DoesNotFit("; ".join(problems[:4]))
        return layout

    def color_branches(self, branch_lane, lane_of, side):
        # lanes on the left, port 1 node banks (or a phantom for a branch
        # without a port 1 end) on the right
        edges = []
        double = []
        phantom_load = [0] * LANES_TOTAL
        for branch, spec in enumerate(self.branches):
            reads = [node for node in (spec["from"], spec["to"]) if node is not None and side[node] == 1]
            if len(reads) == 2:
                double.append((branch, [("bank", lane_of[node]) for node in reads]))
            elif reads:
                edges.append((branch, ("bank", lane_of[reads[0]])))
            else:
                index = min(range(LANES_TOTAL), key=lambda item: phantom_load[item])
                phantom_load[index] += 1
                edges.append((branch, ("phantom", index)))
        colouring = EdgeColouring()
        for branch, vertex in edges:
            colouring.add(branch, ("lane", branch_lane[branch]), vertex)
        slots = dict(colouring.color)
        for branch, banks in double:
            lane = ("lane", branch_lane[branch])
            for slot in range(SLOTS):
                if all(slot not in colouring.at.get(vertex, {}) for vertex in [lane] + banks):
                    for vertex in [lane] + banks:
                        colouring.at.setdefault(vertex, {})[slot] = branch
                    slots[branch] = slot
                    break
            else:
                raise DoesNotFit(f"branch {branch} between two port 1 nodes finds no branch slot")
        if slots and max(slots.values()) >= SLOTS:
            raise DoesNotFit("the branch phase needs more than 128 slots")
        return slots


class Flow:
    """Max flow by shortest augmenting paths, enough for a few thousand edges."""

    def __init__(self):
        self.graph = {}
        self.edges = []  # [head, capacity, label, reverse index]

    def _node(self, name):
        return self.graph.setdefault(name, [])

    def add(self, tail, head, capacity, label=None):
        self._node(tail).append(len(self.edges))
        self.edges.append([head, capacity, label, len(self.edges) + 1, tail])
        self._node(head).append(len(self.edges))
        self.edges.append([tail, 0, None, len(self.edges) - 1, head])

    def raise_capacity(self, tail, head, capacity):
        for index in self.graph[tail]:
            edge = self.edges[index]
            if edge[0] == head and edge[2] is None and index % 2 == 0:
                used = self.edges[edge[3]][1]
                edge[1] = capacity - used

    def run(self, source, sink):
        while True:
            parent = {source: None}
            queue = deque([source])
            while queue and sink not in parent:
                vertex = queue.popleft()
                for index in self.graph[vertex]:
                    head, capacity = self.edges[index][0], self.edges[index][1]
                    if capacity > 0 and head not in parent:
                        parent[head] = index
                        queue.append(head)
            if sink not in parent:
                return
            vertex = sink
            while parent[vertex] is not None:
                index = parent[vertex]
                self.edges[index][1] -= 1
                self.edges[self.edges[index][3]][1] += 1
                vertex = self.edges[index][4]

    def saturated_labels(self):
        return {edge[2] for index, edge in enumerate(self.edges)
                if index % 2 == 0 and edge[2] is not None and edge[1] == 0}


class EdgeColouring:
    """Bipartite multigraph edge colouring with max-degree colours (alternating path swaps)."""

    def __init__(self):
        self.at = {}
        self.ends = {}
        self.color = {}

    def free(self, vertex):
        used = self.at.get(vertex, {})
        slot = 0
        while slot in used:
            slot += 1
        return slot

    def add(self, edge, left, right):
        self.ends[edge] = (left, right)
        self.at.setdefault(left, {})
        self.at.setdefault(right, {})
        first = self.free(left)
        second = self.free(right)
        if first in self.at[right]:
            # Walk the first/second path from the right vertex and swap it. The
            # graph is bipartite, so the path never reaches the left vertex.
            path = []
            vertex, wanted = right, first
            while wanted in self.at[vertex]:
                edge_on_path = self.at[vertex][wanted]
                path.append(edge_on_path)
                a, b = self.ends[edge_on_path]
                vertex = b if vertex == a else a
                wanted = second if wanted == first else first
            for edge_on_path in path:
                a, b = self.ends[edge_on_path]
                old = self.color[edge_on_path]
                del self.at[a][old]
                del self.at[b][old]
            for edge_on_path in path:
                a, b = self.ends[edge_on_path]
                new = second if self.color[edge_on_path] == first else first
                self.color[edge_on_path] = new
                self.at[a][new] = edge_on_path
                self.at[b][new] = edge_on_path
        self.color[edge] = first
        self.at[left][first] = edge
        self.at[right][first] = edge


def compile_circuit(circuit, attempts=40, seed=1):
    """Layout of a circuit, trying a few orderings; raises DoesNotFit."""
    last = None
    for attempt in range(attempts):
        try:
            return Compiler(circuit, seed + attempt).compile()
        except DoesNotFit as error:
            last = error
    raise DoesNotFit(f"{last} (after {attempts} attempts)")
