import zlib

HEADER_MARK = 0xA5
TRAILER_MARK = 0x5A

GATE = 1
MEMORY = 2
CONTROL = 3
PHY = 4

WORD_MASK = (1 << 128) - 1


def word_bytes(word):
    return (word & WORD_MASK).to_bytes(16, "little")


def crc(words):
    return zlib.crc32(b"".join(word_bytes(word) for word in words)) & 0xFFFFFFFF


def header(kind, count, fields=0):
    return HEADER_MARK << 120 | (kind & 0xF) << 116 | (count & 0x7) << 113 | fields & (1 << 112) - 1


def trailer(words, mark=TRAILER_MARK):
    return mark << 120 | crc(words)


def frame(kind, fields=0, payload=()):
    words = [header(kind, len(payload), fields)] + list(payload)
    return words + [trailer(words)]


# FRAME KINDS
def gate_frame(vector):
    return frame(GATE, 0, [vector >> 128 * tile & WORD_MASK for tile in range(4)])


def memory_frames(tile, memory, address, words):
    """Memory write frames of up to 8 words each, in address order."""
    frames = []
    for start in range(0, len(words), 8):
        chunk = list(words[start:start + 8])
        fields = (tile & 3) << 110 | (memory & 0xF) << 106 | (address + start & 0xFF) << 98 | len(chunk) << 94
        payload = []
        for pair in range(0, len(chunk), 2):
            low = chunk[pair] & (1 << 64) - 1
            high = chunk[pair + 1] & (1 << 64) - 1 if pair + 1 < len(chunk) else 0
            payload.append(high << 64 | low)
        frames.append(frame(MEMORY, fields, payload))
    return frames


def control_frame(enable, branch_slots, node_slots, probes=(), clear=0):
    fields = int(bool(enable)) << 111 | (branch_slots & 0x1FF) << 102 | (node_slots & 0x1FF) << 93 | (clear & 0xFF) << 85
    slots = list(probes) + [0] * (16 - len(probes))
    payload = [0, 0]
    for index, slot in enumerate(slots):
        payload[index // 10] |= (slot & 0xFFF) << 12 * (index % 10)
    return frame(CONTROL, fields, payload)


def phy_frame(write, address, data=0):
    fields = int(bool(write)) << 111 | (address & 0xFF) << 103 | (data & 0xFFFF) << 87
    return frame(PHY, fields)


# PARSING
def parse(words):
    """Check one frame and return (kind, fields, payload); raise ValueError on a bad frame."""
    if len(words) < 2:
        raise ValueError("a frame has a header and a trailer")
    head, payload, tail = words[0], list(words[1:-1]), words[-1]
    if head >> 120 != HEADER_MARK:
        raise ValueError("bad header mark")
    count = head >> 113 & 0x7
    if count > 4 or count != len(payload):
        raise ValueError("payload count")
    if tail >> 120 != TRAILER_MARK or tail >> 32 & (1 << 88) - 1:
        raise ValueError("bad trailer mark")
    if tail & 0xFFFFFFFF != crc(words[:-1]):
        raise ValueError("bad CRC")
    return head >> 116 & 0xF, head & (1 << 112) - 1, payload


def parse_memory(fields, payload):
    tile = fields >> 110 & 3
    memory = fields >> 106 & 0xF
    address = fields >> 98 & 0xFF
    number = fields >> 94 & 0xF
    words = []
    for index in range(number):
        words.append(payload[index // 2] >> 64 * (index % 2) & (1 << 64) - 1)
    return tile, memory, address, words


def parse_control(fields, payload):
    probes = [payload[index // 10] >> 12 * (index % 10) & 0xFFF for index in range(16)]
    return {
        "enable": bool(fields >> 111 & 1),
        "branch_slots": fields >> 102 & 0x1FF,
        "node_slots": fields >> 93 & 0x1FF,
        "clear": fields >> 85 & 0xFF,
        "probes": probes,
    }


def parse_phy(fields):
    return bool(fields >> 111 & 1), fields >> 103 & 0xFF, fields >> 87 & 0xFFFF
