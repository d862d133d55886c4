from dataclasses import dataclass, field

from .fields import (VERDICT, RECORD_HEADER, DRAIN, MASK32, seq_lt, words64,
                     ACT_HOST, ACT_RING, ACT_EXCEPTION,
                     REC_DATA, REC_DRAIN, REC_EXCEPTION, REC_EVENT, REC_PEER, REC_DELIVERED)
from .engine import VARIANTS

BURST = 512               # drain bursts end on multiples of this ring offset
LINK_DRAIN_ENTRIES = 8    # connections of one group with unfinished drains
LINK_DRAINS_PER_ENTRY = 63
CONN_BITS = 11


@dataclass
class Record:
    header: dict
    payload: bytes = b""

    def words(self):
        """The record as 64-bit words: two header words, then payload words."""
        words = words64(RECORD_HEADER.pack(self.header), 2)
        for start in range(0, len(self.payload), 8):
            words.append(int.from_bytes(self.payload[start:start + 8], "little"))
        return words

    def stream_words(self):
        """72-bit stream words with bit 64 on the first word and bit 65 on the last."""
        words = self.words()
        return [word | (int(index == 0) << 64) | (int(index == len(words) - 1) << 65)
                for index, word in enumerate(words)]


def record_header(kind, **values):
    header = {name: 0 for name, _ in RECORD_HEADER.fields}
    header.update(kind=kind, **values)
    return header


def cid(group, conn):
    return (group << CONN_BITS) | conn


@dataclass
class MoverOutput:
    records: list = field(default_factory=list)
    ring_writes: list = field(default_factory=list)    # (26-bit byte address, bytes)
    drains: list = field(default_factory=list)         # drain_t field dicts


# MOVER
def ring_byte_address(variant, group, conn, seq):
    size = VARIANTS[variant] if isinstance(variant, str) else variant
    conn &= size.conns - 1
    return (group << 25) | (conn << size.ring_w) | (seq & (size.ring - 1))


def ring_word_address(variant, group, conn, seq):
    return ring_byte_address(variant, group, conn, seq) >> 2


def ring_writes(variant, group, conn, seq, data):
    """Ring writes of data starting at sequence number seq, split where the ring wraps."""
    size = VARIANTS[variant] if isinstance(variant, str) else variant
    writes = []
    position = 0
    while position < len(data):
        offset = (seq + position) & (size.ring - 1)
        count = min(len(data) - position, size.ring - offset)
        writes.append((ring_byte_address(size, group, conn, seq + position),
                       data[position:position + count]))
        position += count
    return writes


def mover(variant, group, verdict, summary=None, frame=b""):
    """Records, ring writes and drain commands of one verdict of the given group."""
    if isinstance(verdict, int):
        verdict = VERDICT.unpack(verdict)
    output = MoverOutput()
    connection = cid(group, verdict["conn"])
    if verdict["event_record"]:
        output.records.append(Record(record_header(REC_EVENT, cid=connection,
                                                   info=verdict["event_code"])))
        return output

    port = group * 4 + verdict["port"]
    action = verdict["action"]
    if action == ACT_EXCEPTION:
        output.records.append(Record(record_header(
            REC_EXCEPTION, port=port, cid=connection, length=summary["frame_length"],
            info=verdict["reason"]), bytes(frame[:summary["frame_length"]])))
        return output

    start = summary["payload_offset"] + verdict["trim_front"]
    kept = bytes(frame[start:start + verdict["keep_length"]])
    seq = (summary["seq"] + verdict["trim_front"]) & MASK32
    if action == ACT_HOST and verdict["keep_length"]:
        output.records.append(Record(record_header(
            REC_DATA, port=port, fin=verdict["fin"], cid=connection,
            length=verdict["keep_length"], seq=seq, peer_ack=summary["ack"],
            peer_window=summary["window"], info=verdict["drain_length"]), kept))
        if verdict["drain_length"]:
            output.drains.append({"cid": connection, "write_stamp": 0,
                                  "seq": (seq + verdict["keep_length"]) & MASK32,
                                  "length": verdict["drain_length"]})
        return output

    if action == ACT_RING:
        output.ring_writes.extend(ring_writes(variant, group, verdict["conn"], seq, kept))
    if action in (ACT_HOST, ACT_RING) or verdict["peer_record"]:
        # A FIN after payload received before is at the end of that payload.
        seq = summary["seq"]
        if verdict["fin"]:
            seq = (seq + summary["payload_length"]) & MASK32
        output.records.append(Record(record_header(
            REC_PEER, port=port, fin=verdict["fin"], cid=connection, seq=seq,
            peer_ack=summary["ack"], peer_window=summary["window"])))
    return output


def pack_drain(drain):
    return DRAIN.pack(drain)


# SDRAM RINGS AND DRAIN RECORDS
class Rings:
    def __init__(self, variant):
        self.variant = VARIANTS[variant] if isinstance(variant, str) else variant
        self.memory = {}

    def write(self, address, data):
        for index, byte in enumerate(data):
            self.memory[address + index] = byte

    def read(self, group, conn, seq, length):
        return bytes(self.memory.get(ring_byte_address(self.variant, group, conn, seq + index), 0)
                     for index in range(length))

    def drain_records(self, drain):
        """REC_DRAIN records of one drain, a burst ending at each BURST-aligned ring offset."""
        group, conn = drain["cid"] >> CONN_BITS, drain["cid"] & ((1 << CONN_BITS) - 1)
        records = []
        position = 0
        while position < drain["length"]:
            seq = (drain["seq"] + position) & MASK32
            count = min(BURST - seq % BURST, drain["length"] - position)
            position += count
            last = position == drain["length"]
            records.append(Record(record_header(REC_DRAIN, cid=drain["cid"], length=count,
                                                seq=seq, info=int(last)),
                                  self.read(group, conn, seq, count)))
        return records


# HOST LINK DELIVERED POINTER
class DeliveredPointer:
    """Delivered-pointer rule of the host link over records in commit order."""

    def __init__(self):
        self.entries = {}
        self.pointer = {}

    def commit(self, record):
        """Return the record as committed (delivered bit set) and any REC_DELIVERED after it."""
        header = dict(record.header, spare=0)
        kind, connection = header["kind"], header["cid"]
        entry = self.entries.get(connection)
        end = (header["seq"] + header["length"]) & MASK32
        following = []
        if kind == REC_DATA and entry is None:
            header["spare"] = 1
            self.pointer[connection] = end
            if header["info"]:
                group = connection >> CONN_BITS
                if sum(other >> CONN_BITS == group for other in self.entries) \
                        == LINK_DRAIN_ENTRIES:
                    raise ValueError("drain tracker of the group full: the record should "
                                     "have been held")
                self.entries[connection] = {"outstanding": 1, "direct_end": end}
        elif kind == REC_DATA:
            entry["direct_end"] = end
            if header["info"]:
                if entry["outstanding"] == LINK_DRAINS_PER_ENTRY:
                    raise ValueError(f"drain count of cid {connection:#x} at "
                                     f"{LINK_DRAINS_PER_ENTRY}: the record should have been held")
                entry["outstanding"] += 1
        elif kind == REC_DRAIN:
            if entry is None:
                raise ValueError(f"drain record for cid {connection:#x} before its filling record")
            if header["info"] & 1:
                entry["outstanding"] -= 1
                delivered = end
                if entry["outstanding"] == 0:
                    if seq_lt(delivered, entry["direct_end"]):
                        delivered = entry["direct_end"]
                    del self.entries[connection]
                self.pointer[connection] = delivered
                following.append(Record(record_header(REC_DELIVERED, cid=connection,
                                                      seq=delivered)))
        return [Record(header, record.payload)] + following
