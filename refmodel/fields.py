MASK32 = 0xFFFF_FFFF


class Layout:
    # Fields run from the most significant down, in the order of the struct
    # declaration, so the last field holds bit 0.

    def __init__(self, name, fields):
        self.name = name
        self.fields = fields
        self.width = sum(width for _, width in fields)
        self.offsets = {}
        position = self.width
        for field, width in fields:
            position -= width
            self.offsets[field] = (position, width)

    def pack(self, values):
        word = 0
        for field in values:
            if field not in self.offsets:
                raise KeyError(f"{self.name} has no field {field}")
        for field, (position, width) in self.offsets.items():
            value = values.get(field, 0)
            if value < 0 or value >> width:
                raise ValueError(f"{self.name}.{field} = {value} does not fit {width} bits")
            word |= value << position
        return word

    def unpack(self, word):
        if word < 0 or word >> self.width:
            raise ValueError(f"{self.name} value wider than {self.width} bits")
        return {field: (word >> position) & ((1 << width) - 1)
                for field, (position, width) in self.offsets.items()}

    def hex_digits(self):
        return (self.width + 3) // 4


# FRAME SUMMARY
SUMMARY = Layout("summary_t", [
    ("spare4", 11), ("payload_offset", 7), ("hash1", 12), ("hash0", 12),
    ("payload_length", 11), ("frame_length", 11),
    ("vlan", 1), ("frame_class", 3), ("data_offset", 4), ("tcp_flags", 8),
    ("window", 16), ("ack", 32),
    ("seq", 32), ("dst_port", 16), ("src_port", 16),
    ("dst_ip", 32), ("src_ip", 32),
    ("vlan_tci", 16), ("src_mac", 48),
])

# ENGINE
VERDICT = Layout("verdict_t", [
    ("spare", 1), ("peer_record", 1), ("event_record", 1), ("event_code", 4), ("drain_length", 16),
    ("keep_length", 11), ("trim_front", 11), ("conn", 11), ("reason", 3),
    ("fin", 1), ("action", 2), ("port", 2),
])

CONTEXT = Layout("context_t", [
    ("spare", 3), ("neighbor", 5), ("slot_stash", 1), ("slot", 12),
    ("fin_seen", 1), ("removing", 1), ("ack_owed", 1), ("failed", 1), ("valid", 1),
    ("port", 2), ("window_shift", 4), ("snd_nxt", 32),
    ("window_edge", 32), ("rcv_nxt", 32),
])

INTERVAL = Layout("interval_t", [
    ("spare", 6), ("order", 4), ("valid", 1), ("rank", 4), ("length", 17), ("start", 32),
])

SACK_MAX = 4

ACK_REQUEST = Layout("ack_request_t", [
    ("port", 2), ("conn", 11), ("urgent", 1), ("peer_mac", 48), ("vlan", 1),
    ("vlan_tci", 16), ("local_ip", 32), ("peer_ip", 32), ("local_port", 16),
    ("peer_port", 16), ("seq", 32), ("ack", 32), ("window", 16), ("blocks", 3),
] + [(f"sack{index}_{edge}", 32)
     for index in reversed(range(SACK_MAX)) for edge in ("left", "right")])

EVENT = Layout("event_t", [
    ("op", 3), ("conn", 11), ("port", 2), ("peer_ip", 32), ("local_ip", 32),
    ("peer_port", 16), ("local_port", 16), ("rcv_nxt", 32), ("snd_nxt", 32),
    ("window_edge", 32), ("window_shift", 4), ("window_update", 1), ("neighbor", 5),
    ("peer_mac", 48), ("vlan", 1), ("vlan_tci", 16),
])

# HOST SIDE
RECORD_HEADER = Layout("record_header_t", [
    ("info", 16), ("peer_window", 16), ("peer_ack", 32),
    ("seq", 32), ("spare", 1), ("length", 11), ("cid", 12), ("fin", 1),
    ("port", 3), ("kind", 4),
])

DRAIN = Layout("drain_t", [
    ("write_stamp", 16), ("length", 16), ("seq", 32), ("cid", 12),
])

CREDIT = Layout("credit_t", [
    ("window_update", 1), ("snd_nxt", 32), ("window_edge", 32), ("cid", 12),
])

# ENUMERATIONS
CLS_TCP, CLS_EXCEPTION, CLS_BAD_SUM, CLS_MALFORMED = 0, 1, 2, 3

FLAG_FIN, FLAG_SYN, FLAG_RST, FLAG_PSH, FLAG_ACK, FLAG_URG = (1 << bit for bit in range(6))

ACT_DROP, ACT_HOST, ACT_RING, ACT_EXCEPTION = 0, 1, 2, 3

EXC_NONE, EXC_NOT_TCP, EXC_UNKNOWN, EXC_CONTROL, EXC_FAILED, EXC_ECC, EXC_HASH = range(7)

(EVC_INSTALLED, EVC_STASH_FULL, EVC_REMOVED, EVC_FAILED, EVC_FIN, EVC_CONTEXT,
 EVC_BUSY) = range(1, 8)

(EV_INSTALL, EV_REMOVE, EV_CREDIT, EV_READ, EV_NEIGHBOR, EV_SWEEP,
 EV_RELEASE) = range(7)

(REC_DATA, REC_DRAIN, REC_EXCEPTION, REC_EVENT, REC_PEER,
 REC_DELIVERED) = range(1, 7)


def words64(value, count):
    """Split a packed value into count 64-bit words, word 0 = bits 63:0."""
    return [(value >> (64 * index)) & ((1 << 64) - 1) for index in range(count)]


def from_words64(words):
    value = 0
    for index, word in enumerate(words):
        value |= word << (64 * index)
    return value


def seq_lt(a, b):
    return bool(((a - b) & MASK32) >> 31)


def seq_le(a, b):
    return not seq_lt(b, a)
