# ============================================================================
# link.py
# Link frames, CRC-16, slot sorting and forwarding model
# ============================================================================

from dataclasses import dataclass, field

# ============================================================================
# Link format
# ============================================================================

SLOTS          = 64
FRAME_WORDS    = SLOTS + 1
WORD_NS        = 10.0

FLAG_FS        = 1 << 0
FLAG_DV        = 1 << 1
FLAG_PS        = 1 << 2
FLAG_TV        = 1 << 3

CODE_OWN       = 0b1000
CODE_UNUSED    = 0b1111

CRC_POLY       = 0x1021
CRC_INIT       = 0xFFFF


def make_word(flags, data):
    return (flags << 64) | data


def word_flags(word):
    return word >> 64


def word_data(word):
    return word & ((1 << 64) - 1)


# ============================================================================
# CRC-16/CCITT-FALSE
# ============================================================================

def crc16_bits(crc, value, count):
    """Shift count bits of value into the CRC, most significant first."""
    for position in range(count - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


_BYTE_TABLE = [crc16_bits(byte << 8, 0, 8) for byte in range(256)]


def crc16_bytes(data):
    return crc16_bytes_from(CRC_INIT, data)


def frame_crc(slot_words):
    """CRC over the 64 slot words, each 68 bits from flags[3] down to data[0]."""
    crc = CRC_INIT
    for word in slot_words:
        crc = crc16_bits(crc, word >> 64, 4)
        crc = crc16_bytes_from(crc, (word & ((1 << 64) - 1)).to_bytes(8, "big"))
    return crc


def crc16_bytes_from(crc, data):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ _BYTE_TABLE[(crc >> 8) ^ byte]
    return crc


def build_frame(slot_words):
    """Slot words followed by the CRC word."""
    if len(slot_words) != SLOTS:
        raise ValueError("a frame has 64 slots")
    return list(slot_words) + [frame_crc(slot_words)]


# ============================================================================
# Slot tables
# ============================================================================

def table_words(entries):
    """Eight register words of one table bank, entry 8w+j in bits [4j+3:4j]."""
    words = []
    for word_index in range(SLOTS // 8):
        value = 0
        for position in range(8):
            value |= (entries[8 * word_index + position] & 0xF) << (4 * position)
        words.append(value)
    return words


def is_downstream(code, stream_count):
    return code < stream_count


# ============================================================================
# Receive side
# ============================================================================

@dataclass
class Frame:
    first: int
    last: int = -1
    complete: bool = False
    aborted: bool = False
    good: bool = False
    version: int = 0
    slot_indices: list = field(default_factory=list)


def parse_link(words, in_tables, stream_count):
    """Frames as the receiver aligns them, and the own and downstream words they carry.

    Returns (frames, own, downstream). own lists (word index, data, picture start) of good
    frames in slot order. downstream lists (frame number, slot, stream, data, picture start)
    of good frames in frame and slot order."""
    frames = []
    current = None
    for index, word in enumerate(words):
        flags = word_flags(word)

        # An FS inside a frame ends it as failed
        if flags & FLAG_FS:
            if current is not None:
                current.last = index - 1
                current.aborted = True
                frames.append(current)
            current = Frame(first=index, version=(flags >> 3) & 1)
        if current is None:
            continue
        if len(current.slot_indices) < SLOTS:
            current.slot_indices.append(index)
        else:
            slot_words = [words[position] for position in current.slot_indices]
            current.last = index
            current.complete = True
            current.good = word == frame_crc(slot_words)
            frames.append(current)
            current = None
    if current is not None:
        current.last = len(words) - 1
        frames.append(current)

    own = []
    downstream = []
    for number, frame in enumerate(frames):
        if not frame.good:
            continue
        table = in_tables[frame.version]
        for slot, position in enumerate(frame.slot_indices):
            word = words[position]
            flags = word_flags(word)
            if not flags & FLAG_DV:
                continue
            code = table[slot]
            picture_start = 1 if flags & FLAG_PS else 0
            if code == CODE_OWN:
                own.append((position, word_data(word), picture_start))
            elif is_downstream(code, stream_count):
                downstream.append((number, slot, code, word_data(word), picture_start))
    return frames, own, downstream


# ============================================================================
# Forwarding
# ============================================================================

@dataclass
class SentWord:
    time_ns: float
    frame: int
    slot: int
    stream: int
    data: int
    picture_start: int


def forward(frames, downstream, out_tables, stream_count, start_latency_ns=80.0):
    """Outgoing frames and the words they carry.

    Every frame that ended, complete or cut, is buffered and sent once. Outgoing frame j
    starts start_latency_ns after the last word of its frame is sampled, or right after the
    previous outgoing frame. Slot k takes the oldest waiting word of its stream. A failed
    frame, and the first frame buffered after reset, carry no words, drop every waiting word
    and go out with an inverted CRC. Returns (outgoing words, sent words, words left waiting)."""
    by_frame = {}
    for entry in downstream:
        by_frame.setdefault(entry[0], []).append(entry)

    queues = [[] for _ in range(stream_count)]
    sent = []
    outgoing = []
    tx_free = 0.0
    for number, frame in enumerate(frames):
        if not (frame.complete or frame.aborted):
            continue
        failed = not frame.good or not outgoing
        start = max(frame.last * WORD_NS + start_latency_ns, tx_free)
        tx_free = start + FRAME_WORDS * WORD_NS
        if failed:
            queues = [[] for _ in range(stream_count)]
        else:
            for _, _, stream, data, picture_start in by_frame.get(number, []):
                queues[stream].append((data, picture_start))
        table = out_tables[frame.version]
        slots = []
        for slot in range(SLOTS):
            code = table[slot]
            flags = 0
            data = 0
            if is_downstream(code, stream_count) and queues[code]:
                data, picture_start = queues[code].pop(0)
                flags = FLAG_DV | (FLAG_PS if picture_start else 0)
                sent.append(SentWord(start + slot * WORD_NS, number, slot, code, data, picture_start))
            if slot == 0:
                flags |= FLAG_FS | (FLAG_TV if frame.version else 0)
            slots.append(make_word(flags, data))
        crc = frame_crc(slots)
        outgoing.append(slots + [crc ^ 0xFFFF if failed else crc])
    left = sum(len(queue) for queue in queues)
    return outgoing, sent, left


# ============================================================================
# Source side
# ============================================================================

class LinkSource:
    """Builds the received word sequence frame by frame."""

    def __init__(self):
        self.words = []

    def idle(self, count):
        self.words.extend([0] * count)

    def frame(self, version, slot_contents):
        """slot_contents: 64 entries of None or (data, picture_start). Returns the first word index."""
        slots = []
        for slot, content in enumerate(slot_contents):
            flags = 0
            data = 0
            if content is not None:
                data, picture_start = content
                flags = FLAG_DV | (FLAG_PS if picture_start else 0)
            if slot == 0:
                flags |= FLAG_FS | (FLAG_TV if version else 0)
            slots.append(make_word(flags, data))
        first = len(self.words)
        self.words.extend(build_frame(slots))
        return first

    def corrupt_data_bit(self, frame_first, slot, bit):
        self.words[frame_first + slot] ^= 1 << bit

    def corrupt_version(self, frame_first):
        self.words[frame_first] ^= FLAG_TV << 64

    def partial_frame(self, version, slot_contents, length):
        """The first length words of a frame, so that the next FS cuts it off."""
        first = self.frame(version, slot_contents)
        del self.words[first + length:]
        return first
