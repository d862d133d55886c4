import random
import struct
import zlib

import pytest

from refmodel import ackframe, frames, records, replay
from refmodel.engine import GroupEngine, VARIANTS, colliding_peers, pack_ack
from refmodel.fields import (SUMMARY, VERDICT, CONTEXT, INTERVAL, EVENT, RECORD_HEADER,
                             ACK_REQUEST, MASK32,
                             CLS_TCP, CLS_EXCEPTION, CLS_BAD_SUM, CLS_MALFORMED,
                             FLAG_ACK, FLAG_FIN, FLAG_SYN, FLAG_RST, FLAG_URG, FLAG_PSH,
                             ACT_DROP, ACT_HOST, ACT_RING, ACT_EXCEPTION,
                             EXC_NONE, EXC_NOT_TCP, EXC_UNKNOWN, EXC_CONTROL, EXC_FAILED, EXC_ECC,
                             EVC_INSTALLED, EVC_STASH_FULL, EVC_REMOVED, EVC_FAILED, EVC_BUSY,
                             EV_INSTALL, EV_REMOVE, EV_CREDIT, EV_READ, EV_NEIGHBOR, EV_RELEASE,
                             REC_DATA, REC_DRAIN, REC_PEER, REC_EXCEPTION, REC_EVENT,
                             REC_DELIVERED, words64)

LOCAL_MAC = 0x02_00_00_00_00_01
PEER_MAC = 0x02_00_00_00_00_99
PEER_IP = frames.ip_value("10.1.0.2")
LOCAL_IP = frames.ip_value("10.1.0.1")


# HELPERS
class Connection:
    def __init__(self, engine, conn=5, port=1, rcv_nxt=1000, window=20000, snd_nxt=7000,
                 shift=0, peer_port=40000, local_port=5001, vlan_tci=None):
        self.engine, self.conn, self.port = engine, conn, port
        self.peer_port, self.local_port = peer_port, local_port
        self.vlan_tci = vlan_tci
        self.rcv = rcv_nxt
        self.snd = snd_nxt
        result = engine.event(install_event(conn, port, peer_port, local_port, rcv_nxt,
                                            snd_nxt, (rcv_nxt + window) & MASK32, shift))
        assert field(result.verdict, "event_code") == EVC_INSTALLED

    def summary(self, offset, length, flags=FLAG_ACK, window=4096):
        stored = frames.build_segment(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, self.peer_port,
                                      self.local_port, (self.rcv + offset) & MASK32, self.snd,
                                      flags, window, bytes(range(256)) * (length // 256)
                                      + bytes(range(length % 256)), vlan_tci=self.vlan_tci)
        summary = frames.parse(stored)
        assert summary["frame_class"] == CLS_TCP
        return summary

    def send(self, offset, length, flags=FLAG_ACK, ack_full=0, port=None):
        return self.engine.segment(self.port if port is None else port,
                                   self.summary(offset, length, flags), ack_full)

    def context(self):
        return CONTEXT.unpack(self.engine.context_word(self.conn))

    def layout(self):
        """Entries by index as (start offset, end offset, rank, order), None where not valid.

        Offsets count from the initial RCV.NXT.
        """
        packed = self.engine.interval_words(self.conn)
        entries = []
        for index in range(self.engine.variant.niv):
            value = (packed >> (64 * index)) & ((1 << 64) - 1)
            word = INTERVAL.unpack(value)
            if word["valid"]:
                start = (word["start"] - self.rcv) & MASK32
                entries.append((start, start + word["length"], word["rank"], word["order"]))
            else:
                assert value == 0
                entries.append(None)
        return entries

    def intervals(self):
        """Valid entries as (start offset, end offset, rank), nearest first."""
        entries = sorted(entry for entry in self.layout() if entry is not None)
        assert [entry[3] for entry in entries] == list(range(len(entries)))
        assert sorted(entry[2] for entry in entries) == list(range(len(entries)))
        return [entry[:3] for entry in entries]

    def rcv_offset(self):
        return (self.context()["rcv_nxt"] - self.rcv) & MASK32


def install_event(conn, port, peer_port, local_port, rcv_nxt, snd_nxt, window_edge, shift=0,
                  peer_ip=PEER_IP, local_ip=LOCAL_IP, neighbor=3):
    return EVENT.pack(dict(op=EV_INSTALL, conn=conn, port=port, peer_ip=peer_ip,
                           local_ip=local_ip, peer_port=peer_port, local_port=local_port,
                           rcv_nxt=rcv_nxt, snd_nxt=snd_nxt, window_edge=window_edge,
                           window_shift=shift, neighbor=neighbor))


def field(verdict, name):
    return VERDICT.unpack(verdict)[name]


def verdict(result):
    return VERDICT.unpack(result.verdict)


def sack_offsets(connection, request):
    return [((request[f"sack{i}_left"] - connection.rcv) & MASK32,
             (request[f"sack{i}_right"] - connection.rcv) & MASK32)
            for i in range(request["blocks"])]


@pytest.fixture(params=["storage", "wan"])
def variant(request):
    return request.param


# HASH AND SUMMARY
def test_tuple_crc_equals_zlib_crc32():
    generator = random.Random(7)
    for _ in range(2000):
        values = (generator.getrandbits(32), generator.getrandbits(32),
                  generator.getrandbits(16), generator.getrandbits(16))
        data = struct.pack(">IIHH", *values)
        assert frames.tuple_crc(*values) == zlib.crc32(data)
    assert frames.tuple_crc(0, 0, 0, 0) == zlib.crc32(bytes(12))


def test_summary_word_layout():
    summary = {name: 0 for name, _ in SUMMARY.fields}
    summary.update(src_mac=0x0A0B0C0D0E0F, vlan_tci=0x1234, src_ip=0x11111111,
                   dst_ip=0x22222222, src_port=0x3333, dst_port=0x4444, seq=0x55555555,
                   ack=0x66666666, window=0x7777, tcp_flags=0x18, data_offset=5,
                   frame_class=CLS_BAD_SUM, vlan=1, frame_length=0x5EE, payload_length=0x5B4,
                   hash0=0xABC, hash1=0xDEF, payload_offset=0x36)
    words = frames.summary_words(summary)
    assert words[0] == 0x1234_0A0B0C0D0E0F
    assert words[1] == 0x22222222_11111111
    assert words[2] == 0x55555555_4444_3333
    assert words[3] == (1 << 63) | (CLS_BAD_SUM << 60) | (5 << 56) | (0x18 << 48) \
        | (0x7777 << 32) | 0x66666666
    assert words[4] == (0x36 << 46) | (0xDEF << 34) | (0xABC << 22) | (0x5B4 << 11) | 0x5EE
    assert frames.summary_from_words(words) == summary


def test_interval_word_layout():
    assert INTERVAL.width == 64
    assert INTERVAL.offsets == {"start": (0, 32), "length": (32, 17), "rank": (49, 4),
                                "valid": (53, 1), "order": (54, 4), "spare": (58, 6)}


def build(**changes):
    arguments = dict(dst_mac=LOCAL_MAC, src_mac=PEER_MAC, src_ip=PEER_IP, dst_ip=LOCAL_IP,
                     src_port=40000, dst_port=5001, seq=100, ack=200, payload=b"x" * 30)
    arguments.update(changes)
    return frames.build_segment(**arguments)


@pytest.mark.parametrize("stored, expected", [
    (build(), CLS_TCP),
    (build(vlan_tci=0x0123), CLS_TCP),
    (build(tcp_options=bytes([1, 1, 8, 10]) + bytes(8)), CLS_TCP),
    (build(ip_options=bytes([1, 1, 1, 0])), CLS_EXCEPTION),
    (build(flags_fragment=0x2000), CLS_EXCEPTION),
    (build(flags_fragment=0x0010), CLS_EXCEPTION),
    (build(protocol=17), CLS_EXCEPTION),
    (frames.build_ethernet(LOCAL_MAC, PEER_MAC, frames.ETHERTYPE_IPV6, bytes(60)), CLS_EXCEPTION),
    (frames.build_ethernet(LOCAL_MAC, PEER_MAC, frames.ETHERTYPE_ARP, bytes(28)), CLS_EXCEPTION),
    (build(bad_ip_sum=True), CLS_BAD_SUM),
    (build(bad_tcp_sum=True), CLS_BAD_SUM),
    (build()[:50], CLS_MALFORMED),
    (build()[:13], CLS_MALFORMED),
    (build(total_length=2000), CLS_MALFORMED),
    (build(total_length=30), CLS_MALFORMED),
])
def test_frame_class(stored, expected):
    summary = frames.parse(stored)
    assert summary["frame_class"] == expected
    assert summary["frame_length"] == len(stored)
    if expected != CLS_TCP:
        for name in ("src_ip", "seq", "payload_length", "hash0", "hash1", "payload_offset"):
            assert summary[name] == 0


def test_padding_is_not_payload():
    stored = build(payload=b"ab", vlan_tci=7)
    assert len(stored) == 60
    summary = frames.parse(stored)
    assert summary["payload_length"] == 2
    assert summary["payload_offset"] == 58
    assert frames.payload(stored, summary) == b"ab"
    assert (summary["hash0"], summary["hash1"]) == frames.tuple_hashes(PEER_IP, LOCAL_IP,
                                                                       40000, 5001)


def test_fcs_check():
    stored = build()
    assert frames.receive(frames.wire_frame(stored)) == stored
    assert frames.receive(frames.wire_frame(stored, bad_fcs=True)) is None


# ACCEPTANCE, RFC 9293 SECTION 3.10.7.4
@pytest.mark.parametrize("window, offset, length, fin, acceptable", [
    (0, 0, 0, 0, True), (0, 1, 0, 0, False), (0, -1, 0, 0, False),
    (100, 0, 0, 0, True), (100, 99, 0, 0, True), (100, 100, 0, 0, False),
    (100, -1, 0, 0, False),
    (0, 0, 10, 0, False), (0, 0, 0, 1, False),
    (100, 0, 10, 0, True), (100, 99, 10, 0, True), (100, 100, 10, 0, False),
    (100, -10, 10, 0, False), (100, -10, 11, 0, True), (100, -10, 10, 1, True),
    (100, -1, 0, 1, False),
])
def test_acceptance(window, offset, length, fin, acceptable):
    engine = GroupEngine("storage")
    connection = Connection(engine, window=window)
    flags = FLAG_ACK | (FLAG_FIN if fin else 0)
    result = connection.send(offset, length, flags)
    if acceptable:
        assert verdict(result)["action"] != ACT_DROP or length == 0 or fin
    else:
        assert verdict(result)["action"] == ACT_DROP
        assert len(result.acks) == 1 and result.acks[0]["urgent"] == 1
        assert connection.rcv_offset() == 0


def test_pure_ack_makes_no_request():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    result = connection.send(0, 0)
    assert verdict(result)["action"] == ACT_HOST and verdict(result)["keep_length"] == 0
    assert result.acks == []


def test_flags_before_acceptance():
    engine = GroupEngine("storage")
    connection = Connection(engine, window=0)
    for flag in (FLAG_SYN, FLAG_RST, FLAG_URG):
        result = connection.send(5000, 10, FLAG_ACK | flag)
        assert (verdict(result)["action"], verdict(result)["reason"]) == (ACT_EXCEPTION,
                                                                          EXC_CONTROL)
        assert result.acks == []
    result = connection.send(0, 10, FLAG_PSH)
    assert verdict(result)["action"] == ACT_DROP and result.acks == []


def test_unknown_and_not_tcp():
    engine = GroupEngine("storage")
    summary = frames.parse(build())
    result = engine.segment(2, summary)
    assert verdict(result) == dict(verdict(result), action=ACT_EXCEPTION, reason=EXC_UNKNOWN,
                                   conn=0, port=2)
    summary = frames.parse(build(protocol=17))
    assert verdict(engine.segment(3, summary))["reason"] == EXC_NOT_TCP
    summary = frames.parse(build(bad_tcp_sum=True))
    assert verdict(engine.segment(0, summary)) == dict(verdict(engine.segment(0, summary)),
                                                      action=ACT_DROP, reason=EXC_NONE)


# IN ORDER, HOLES AND SACK ORDER
def test_in_order_run_and_window():
    engine = GroupEngine("storage")
    connection = Connection(engine, window=3000, shift=2)
    for index in range(3):
        result = connection.send(1000 * index, 1000)
        assert verdict(result)["action"] == ACT_HOST
        assert verdict(result)["keep_length"] == 1000
        request = result.acks[0]
        assert request["urgent"] == 0
        assert request["ack"] == (connection.rcv + 1000 * (index + 1)) & MASK32
        assert request["window"] == (3000 - 1000 * (index + 1)) >> 2
        assert request["port"] == connection.port and request["seq"] == connection.snd
        assert request["peer_mac"] == PEER_MAC and request["local_ip"] == LOCAL_IP
    result = connection.send(3000, 10)
    assert verdict(result)["action"] == ACT_DROP and result.acks[0]["window"] == 0


def test_window_edge_trims_payload():
    engine = GroupEngine("storage")
    connection = Connection(engine, window=500)
    result = connection.send(-100, 400)
    assert verdict(result)["trim_front"] == 100 and verdict(result)["keep_length"] == 300
    result = connection.send(300, 1000)
    assert verdict(result)["trim_front"] == 0 and verdict(result)["keep_length"] == 200
    assert connection.rcv_offset() == 500
    result = connection.send(-100, 1000)
    assert verdict(result)["action"] == ACT_DROP


def test_hole_fill_drains_and_sack_order(variant):
    engine = GroupEngine(variant)
    connection = Connection(engine, window=60000)
    for offset in (3000, 1000, 5000):
        result = connection.send(offset, 500)
        assert verdict(result)["action"] == ACT_RING
        assert result.acks[0]["urgent"] == 1
    request = result.acks[0]
    assert request["blocks"] == 3
    assert sack_offsets(connection, request) == [(5000, 5500), (1000, 1500), (3000, 3500)]
    assert connection.intervals() == [(1000, 1500, 1), (3000, 3500, 2), (5000, 5500, 0)]

    result = connection.send(0, 1000)
    assert verdict(result)["action"] == ACT_HOST
    assert verdict(result)["drain_length"] == 500
    assert result.acks[0]["urgent"] == 1
    assert connection.rcv_offset() == 1500
    assert connection.intervals() == [(3000, 3500, 1), (5000, 5500, 0)]
    assert sack_offsets(connection, result.acks[0]) == [(5000, 5500), (3000, 3500)]


def test_fill_covering_an_entry_without_drain():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    connection.send(200, 100)
    result = connection.send(0, 400)
    assert verdict(result)["drain_length"] == 0 and result.acks[0]["urgent"] == 1
    assert connection.intervals() == []


def test_duplicate_inside_entry_takes_rank_zero():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    connection.send(1000, 500)
    connection.send(3000, 500)
    result = connection.send(1100, 100)
    assert verdict(result)["action"] == ACT_DROP and verdict(result)["keep_length"] == 0
    assert result.acks[0]["urgent"] == 1
    assert connection.intervals() == [(1000, 1500, 0), (3000, 3500, 1)]


# MERGE, EVICT AND RANK
def test_merge_touching_and_overlapping(variant):
    engine = GroupEngine(variant)
    connection = Connection(engine, window=60000)
    connection.send(1000, 100)
    connection.send(2000, 100)
    connection.send(3000, 100)
    result = connection.send(1100, 900)
    assert verdict(result)["action"] == ACT_RING
    assert connection.intervals() == [(1000, 2100, 0), (3000, 3100, 1)]
    result = connection.send(2050, 1000)
    assert connection.intervals() == [(1000, 3100, 0)]
    assert sack_offsets(connection, result.acks[0]) == [(1000, 3100)]


def test_evict_farthest_when_full(variant):
    engine = GroupEngine(variant)
    niv = VARIANTS[variant].niv
    connection = Connection(engine, window=VARIANTS[variant].ring)
    for index in range(niv):
        connection.send(1000 + 200 * index, 100)
    assert len(connection.intervals()) == niv
    result = connection.send(500, 100)
    assert verdict(result)["action"] == ACT_RING
    entries = connection.intervals()
    assert entries[0] == (500, 600, 0)
    assert entries[-1][0] == 1000 + 200 * (niv - 2)
    assert [entry[2] for entry in entries[1:]] == list(range(niv - 1, 0, -1))
    result = connection.send(10000, 100)
    assert verdict(result)["action"] == ACT_DROP and result.acks[0]["urgent"] == 1
    assert connection.intervals() == entries
    assert result.acks[0]["blocks"] == min(4, niv)


# INDEX OF AN ENTRY
def test_merged_entries_free_their_indices(variant):
    engine = GroupEngine(variant)
    connection = Connection(engine, window=60000)
    for offset in (5000, 1000, 3000, 7000):
        connection.send(offset, 100)
    result = connection.send(1100, 1900)
    assert verdict(result)["action"] == ACT_RING
    rest = [None] * (VARIANTS[variant].niv - 4)
    assert connection.layout() == [(5000, 5100, 2, 1), (1000, 3100, 0, 0), None,
                                   (7000, 7100, 1, 2)] + rest
    result = connection.send(9000, 100)
    assert connection.layout() == [(5000, 5100, 3, 1), (1000, 3100, 1, 0),
                                   (9000, 9100, 0, 3), (7000, 7100, 2, 2)] + rest
    assert sack_offsets(connection, result.acks[0]) == [(9000, 9100), (1000, 3100),
                                                        (7000, 7100), (5000, 5100)]


def test_evict_farthest_below_last_index(variant):
    engine = GroupEngine(variant)
    niv = VARIANTS[variant].niv
    connection = Connection(engine, window=VARIANTS[variant].ring)
    connection.send(1000 + 200 * niv, 100)
    for index in range(niv - 1):
        connection.send(1000 + 200 * index, 100)
    assert connection.layout()[0] == (1000 + 200 * niv, 1100 + 200 * niv, niv - 1, niv - 1)
    result = connection.send(500, 100)
    assert verdict(result)["action"] == ACT_RING
    assert connection.layout() == [(500, 600, 0, 0)] + [
        (1000 + 200 * index, 1100 + 200 * index, niv - 1 - index, index + 1)
        for index in range(niv - 1)]
    assert sack_offsets(connection, result.acks[0])[0] == (500, 600)


def test_duplicate_moves_to_lowest_free_index(variant):
    engine = GroupEngine(variant)
    connection = Connection(engine)
    for offset in (1000, 3000, 5000):
        connection.send(offset, 500)
    connection.send(0, 1000)
    rest = [None] * (VARIANTS[variant].niv - 3)
    assert connection.layout() == [None, (3000, 3500, 1, 0), (5000, 5500, 0, 1)] + rest
    result = connection.send(3100, 100)
    assert verdict(result)["action"] == ACT_DROP and verdict(result)["keep_length"] == 0
    assert result.acks[0]["urgent"] == 1
    assert sack_offsets(connection, result.acks[0]) == [(3000, 3500), (5000, 5500)]
    assert connection.layout() == [(3000, 3500, 0, 0), None, (5000, 5500, 1, 1)] + rest


def test_in_order_take_leaves_low_indices_free(variant):
    engine = GroupEngine(variant)
    connection = Connection(engine)
    for offset in (1000, 2000, 5000, 7000):
        connection.send(offset, 100)
    result = connection.send(0, 2000)
    assert verdict(result)["drain_length"] == 100 and connection.rcv_offset() == 2100
    rest = [None] * (VARIANTS[variant].niv - 4)
    assert connection.layout() == [None, None, (5000, 5100, 1, 0), (7000, 7100, 0, 1)] + rest
    connection.send(3000, 100)
    assert connection.layout() == [(3000, 3100, 0, 0), None, (5000, 5100, 2, 1),
                                   (7000, 7100, 1, 2)] + rest


def test_ecc_flip_addresses_entry_index():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    for offset in (1000, 2000, 5000):
        connection.send(offset, 100)
    connection.send(0, 1500)
    stored = engine.interval_words(connection.conn)
    assert connection.layout()[0] is None
    engine.inject_ecc(connection.conn, 2 + 2, 0b11 << 40)
    result = engine.event(EVENT.pack(dict(op=EV_READ, conn=connection.conn)))
    assert VERDICT.unpack(result.verdict)["event_code"] == EVC_FAILED
    assert result.reads[0][1] == stored ^ (0b11 << (64 * 2 + 40))


def test_ring_reach(variant):
    engine = GroupEngine(variant)
    ring = VARIANTS[variant].ring
    connection = Connection(engine, window=4 * ring)
    result = connection.send(ring - 100, 100)
    assert verdict(result)["action"] == ACT_RING
    result = connection.send(ring - 50, 100)
    assert verdict(result)["action"] == ACT_DROP and result.acks[0]["urgent"] == 1
    assert connection.intervals() == [(ring - 100, ring, 0)]


def test_sequence_wrap(variant):
    engine = GroupEngine(variant)
    connection = Connection(engine, rcv_nxt=(1 << 32) - 700, window=40000)
    connection.send(1500, 200)
    result = connection.send(0, 1000)
    assert verdict(result)["action"] == ACT_HOST
    assert connection.context()["rcv_nxt"] == 300
    assert connection.intervals() == [(1500, 1700, 0)]
    result = connection.send(1000, 500)
    assert verdict(result)["drain_length"] == 200
    assert connection.context()["rcv_nxt"] == 1000
    assert result.acks[0]["ack"] == 1000 and result.acks[0]["blocks"] == 0
    old = Connection(engine, conn=6, peer_port=40001, rcv_nxt=5, window=100)
    result = old.send(-10, 10)
    assert verdict(result)["action"] == ACT_DROP
    across = Connection(engine, conn=7, peer_port=40002, rcv_nxt=(1 << 32) - 700, window=40000)
    across.send(200, 300)
    result = across.send(0, 1000)
    assert verdict(result)["drain_length"] == 0 and result.acks[0]["urgent"] == 1
    assert across.intervals() == [] and across.context()["rcv_nxt"] == 300


# FIN
def test_fin_rules():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    result = connection.send(500, 100, FLAG_ACK | FLAG_FIN)
    assert verdict(result)["action"] == ACT_RING and verdict(result)["fin"] == 0
    result = connection.send(0, 500)
    assert verdict(result)["drain_length"] == 100 and verdict(result)["fin"] == 0
    assert connection.rcv_offset() == 600
    result = connection.send(500, 100, FLAG_ACK | FLAG_FIN)
    assert verdict(result)["action"] == ACT_HOST and verdict(result)["fin"] == 1
    assert verdict(result)["keep_length"] == 0 and verdict(result)["trim_front"] == 0
    assert result.acks[0]["urgent"] == 1 and result.acks[0]["ack"] == connection.rcv + 601
    assert connection.context()["fin_seen"] == 1
    result = connection.send(600, 0, FLAG_ACK | FLAG_FIN)
    assert verdict(result)["action"] == ACT_DROP and verdict(result)["peer_record"] == 1
    assert connection.rcv_offset() == 601


def test_fin_with_in_order_payload():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    result = connection.send(0, 100, FLAG_ACK | FLAG_FIN, ack_full=1)
    assert verdict(result)["fin"] == 1 and result.acks[0]["urgent"] == 1
    assert connection.rcv_offset() == 101


def test_fin_beyond_a_trimmed_front():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    connection.send(0, 100)
    result = connection.send(50, 100, FLAG_ACK | FLAG_FIN)
    assert verdict(result)["fin"] == 1 and verdict(result)["trim_front"] == 50
    assert connection.rcv_offset() == 151 and result.acks[0]["urgent"] == 1


# ACK-OWED, CREDITS AND SWEEP
def test_ack_owed_and_sweep():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    result = connection.send(0, 100, ack_full=1)
    assert result.acks == [] and connection.context()["ack_owed"] == 1
    assert engine.sweep(connection.conn, ack_full=1).acks == []
    result = engine.sweep(connection.conn, ack_full=0)
    assert result.acks[0]["ack"] == connection.rcv + 100 and result.acks[0]["urgent"] == 0
    assert result.acks[0]["peer_mac"] == 0
    assert connection.context()["ack_owed"] == 0
    connection.send(0, 100, ack_full=1)
    result = connection.send(300, 100, ack_full=1)
    assert result.acks[0]["urgent"] == 1 and connection.context()["ack_owed"] == 0


def test_owed_step():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    connection.send(0, 100)
    assert connection.context()["ack_owed"] == 0 and engine.sweep(connection.conn).acks == []
    result = engine.sweep(connection.conn, ack_full=0, owed=1)
    assert result.acks[0]["ack"] == connection.rcv + 100 and result.acks[0]["urgent"] == 0
    result = engine.sweep(connection.conn, ack_full=1, owed=1)
    assert result.acks == [] and result.ack_port == 1
    assert connection.context()["ack_owed"] == 1
    assert engine.sweep(connection.conn, ack_full=0).acks[0]["port"] == 1
    assert connection.context()["ack_owed"] == 0
    assert engine.sweep(connection.conn + 1, ack_full=0, owed=1).acks == []


def test_credit_and_neighbor():
    engine = GroupEngine("storage")
    connection = Connection(engine, window=1000, shift=1)
    engine.event(EVENT.pack(dict(op=EV_NEIGHBOR, neighbor=3, peer_mac=PEER_MAC, vlan=1,
                                 vlan_tci=0x0042)))
    edge = connection.rcv + 5000
    result = engine.event(EVENT.pack(dict(op=EV_CREDIT, conn=connection.conn, window_edge=edge,
                                          snd_nxt=123, window_update=1)))
    request = result.acks[0]
    assert request["window"] == 2500 and request["seq"] == 123 and request["port"] == 1
    assert (request["peer_mac"], request["vlan"], request["vlan_tci"]) == (PEER_MAC, 1, 0x42)
    assert (request["peer_port"], request["local_port"]) == (40000, 5001)
    result = engine.event(EVENT.pack(dict(op=EV_CREDIT, conn=connection.conn,
                                          window_edge=edge - 100, snd_nxt=124)))
    assert result.acks == [] and connection.context()["window_edge"] == edge
    assert connection.context()["snd_nxt"] == 124


# INSTALL, REMOVE AND STASH
def test_install_placement_and_stash_full(variant):
    engine = GroupEngine(variant)
    peers = colliding_peers(variant, PEER_IP, 40000, LOCAL_IP, 80, 17)
    mask = VARIANTS[variant].buckets - 1
    assert len({frames.tuple_crc(ip, LOCAL_IP, port, 80) & (mask << 16 | mask)
                for ip, port in peers}) == 1
    codes = []
    for index, (peer_ip, peer_port) in enumerate(peers):
        result = engine.event(install_event(10 + index, 0, peer_port, 80, 0, 0, 1000,
                                            peer_ip=peer_ip))
        codes.append(field(result.verdict, "event_code"))
    assert codes == [EVC_INSTALLED] * 16 + [EVC_STASH_FULL]
    contexts = [CONTEXT.unpack(engine.context_word(10 + index)) for index in range(16)]
    tables = [context["slot"] >> 11 for context in contexts[:8]]
    assert tables == [0, 1, 0, 1, 0, 1, 0, 1]
    assert [context["slot"] & 3 for context in contexts[:8]] == [0, 0, 1, 1, 2, 2, 3, 3]
    assert [(context["slot_stash"], context["slot"]) for context in contexts[8:]] == \
        [(1, index) for index in range(8)]

    result = engine.event(install_event(40, 0, peers[3][1], 80, 0, 0, 1000,
                                        peer_ip=peers[3][0]))
    assert field(result.verdict, "event_code") == EVC_BUSY
    result = engine.event(install_event(10, 0, 999, 80, 0, 0, 1000))
    assert field(result.verdict, "event_code") == EVC_BUSY

    result = engine.event(EVENT.pack(dict(op=EV_REMOVE, conn=12)))
    assert field(result.verdict, "event_code") == EVC_REMOVED
    assert CONTEXT.unpack(result.context)["removing"] == 1
    last = dict(peer_port=peers[16][1], peer_ip=peers[16][0])
    result = engine.event(install_event(12, 0, local_port=80, rcv_nxt=0, snd_nxt=0,
                                        window_edge=1000, **last))
    assert field(result.verdict, "event_code") == EVC_BUSY
    engine.event(EVENT.pack(dict(op=EV_RELEASE, conn=12)))
    result = engine.event(install_event(12, 0, local_port=80, rcv_nxt=0, snd_nxt=0,
                                        window_edge=1000, **last))
    assert field(result.verdict, "event_code") == EVC_INSTALLED
    assert CONTEXT.unpack(result.context)["slot"] & 3 == 1
    result = engine.event(EVENT.pack(dict(op=EV_REMOVE, conn=100)))
    assert field(result.verdict, "event_code") == EVC_BUSY
    result = engine.event(install_event(11, 2, peers[1][1], 80, 0, 0, 1000, peer_ip=peers[1][0]))
    assert VERDICT.unpack(result.verdict) == dict(VERDICT.unpack(0), event_record=1,
                                                  event_code=EVC_BUSY, conn=11)

    summary = frames.parse(build(src_ip=peers[15][0], src_port=peers[15][1], dst_port=80,
                                 seq=0, ack=0))
    assert verdict(engine.segment(0, summary))["conn"] == 25


def test_read_and_events_on_free_index():
    engine = GroupEngine("wan")
    assert engine.event(EVENT.pack(dict(op=EV_READ, conn=7))).reads == [(0, 0)]
    result = engine.event(EVENT.pack(dict(op=EV_CREDIT, conn=7, window_update=1)))
    assert result.verdicts == [] and result.acks == []
    connection = Connection(engine, conn=7)
    result = engine.event(EVENT.pack(dict(op=EV_READ, conn=7)))
    assert result.reads == [(engine.context_word(7), engine.interval_words(7))]


def test_double_bit_error_fails_connection():
    engine = GroupEngine("storage")
    connection = Connection(engine)
    connection.send(100, 10)
    engine.inject_ecc(connection.conn, 3, 1 << 40)
    assert verdict(connection.send(0, 10))["action"] == ACT_HOST
    assert (engine.ecc_corrected, engine.ecc_failed) == (1, 0)
    engine.inject_ecc(connection.conn, 0, 0b11)
    result = connection.send(10, 10)
    assert [VERDICT.unpack(value)["reason"] for value in result.verdicts] == [EXC_ECC, 0]
    assert VERDICT.unpack(result.verdicts[1])["event_code"] == EVC_FAILED
    assert VERDICT.unpack(result.verdicts[1])["port"] == 0
    assert connection.intervals() == []
    assert connection.context()["rcv_nxt"] == (connection.rcv + 10) ^ 0b11
    assert verdict(connection.send(10, 10))["reason"] == EXC_FAILED
    assert (engine.ecc_corrected, engine.ecc_failed) == (1, 1)
    before = engine.context_word(connection.conn)
    engine.inject_ecc(connection.conn, 1, 0b101)
    result = engine.event(EVENT.pack(dict(op=EV_READ, conn=connection.conn)))
    assert VERDICT.unpack(result.verdict)["event_code"] == EVC_FAILED
    assert result.reads == [(before ^ (0b101 << 64), 0)]
    assert result.context == before ^ (0b101 << 64)


def test_eng_reset_walk(variant):
    engine = GroupEngine(variant)
    kept = Connection(engine, conn=5)
    kept.send(100, 10)
    removed = Connection(engine, conn=6, peer_port=40001)
    engine.event(EVENT.pack(dict(op=EV_REMOVE, conn=6)))
    broken = Connection(engine, conn=7, peer_port=40002)
    engine.event(EVENT.pack(dict(op=EV_REMOVE, conn=7)))
    engine.event(EVENT.pack(dict(op=EV_RELEASE, conn=7)))
    engine.inject_ecc(7, 0, 0b11)
    engine.event(EVENT.pack(dict(op=EV_NEIGHBOR, neighbor=3, peer_mac=PEER_MAC)))

    walk = [VERDICT.unpack(value) for value in engine.reset_walk().verdicts]
    assert [(entry["event_code"], entry["conn"]) for entry in walk] == [
        (EVC_FAILED, 5), (EVC_FAILED, 7), (EVC_REMOVED, 5), (EVC_REMOVED, 6), (EVC_REMOVED, 7)]
    assert all(entry["event_record"] and entry["port"] == 0 for entry in walk)
    assert (kept.context()["valid"], kept.context()["removing"]) == (0, 1)
    assert kept.context()["rcv_nxt"] == kept.rcv and kept.intervals() == []
    assert engine.neighbors[3]["peer_mac"] == 0
    assert (engine.ecc_corrected, engine.ecc_failed) == (0, 0)

    # Segments miss, and an index is installed again only after its release
    assert verdict(kept.send(0, 10))["reason"] == EXC_UNKNOWN
    event = install_event(5, 1, 40000, 5001, 1000, 7000, 21000)
    assert field(engine.event(event).verdict, "event_code") == EVC_BUSY
    engine.event(EVENT.pack(dict(op=EV_RELEASE, conn=5)))
    assert field(engine.event(event).verdict, "event_code") == EVC_INSTALLED
    assert engine.reset_walk().verdicts[0] == VERDICT.pack(dict(event_record=1,
                                                                event_code=EVC_FAILED, conn=5))


# ACK FRAME
def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(8):
            if (crc ^ (byte >> bit)) & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def fold_sum(data):
    data = bytes(data) + bytes(len(data) % 2)
    total = sum(data[i] << 8 | data[i + 1] for i in range(0, len(data), 2))
    return total % 0xFFFF if total % 0xFFFF else (0xFFFF if total else 0)


def ack_request(blocks, vlan):
    request = {name: 0 for name, _ in ACK_REQUEST.fields}
    request.update(port=2, conn=9, urgent=1, peer_mac=PEER_MAC, vlan=vlan, vlan_tci=0x0ABC,
                   local_ip=LOCAL_IP, peer_ip=PEER_IP, local_port=5001, peer_port=40000,
                   seq=0xFFFFFFF0, ack=0x12345678, window=0xFFFF, blocks=blocks)
    for index in range(blocks):
        request[f"sack{index}_left"] = 0x1000 * (index + 1)
        request[f"sack{index}_right"] = 0x1000 * (index + 1) + 0x200
    return request


@pytest.mark.parametrize("blocks", [0, 1, 2, 3, 4])
@pytest.mark.parametrize("vlan", [0, 1])
@pytest.mark.parametrize("waiting", [False, True])
def test_ack_frame(blocks, vlan, waiting):
    request = ack_request(blocks, vlan)
    wire = ackframe.ack_frame(pack_ack(request), LOCAL_MAC, another_urgent_waiting=waiting)
    assert wire[:8] == bytes([0x55] * 7 + [0xD5])
    frame, check = wire[8:-4], wire[-4:]
    assert check == crc32_bitwise(frame).to_bytes(4, "little")
    sent = min(1, blocks) if waiting else blocks
    length = 14 + 4 * vlan + 40 + (4 + 8 * sent if sent else 0)
    assert len(frame) == max(60, length)
    assert all(byte == 0 for byte in frame[length:])
    assert len(wire) - 8 <= ackframe.LONGEST_ACK

    layer3 = 18 if vlan else 14
    if vlan:
        assert frame[12:16] == bytes([0x81, 0x00, 0x0A, 0xBC])
    assert frame[layer3 - 2:layer3] == b"\x08\x00"
    ip = frame[layer3:layer3 + 20]
    assert ip[:2] == b"\x45\x00" and ip[4:10] == b"\x00\x00\x40\x00\x40\x06"
    assert fold_sum(ip) == 0xFFFF
    total = int.from_bytes(ip[2:4], "big")
    tcp = frame[layer3 + 20:layer3 + total]
    pseudo = ip[12:20] + bytes([0, 6]) + len(tcp).to_bytes(2, "big")
    assert fold_sum(pseudo + tcp) == 0xFFFF
    assert tcp[12] >> 4 == 5 + (1 + 2 * sent if sent else 0) and tcp[13] == 0x10
    assert int.from_bytes(tcp[4:8], "big") == 0xFFFFFFF0
    if sent:
        assert tcp[20:24] == bytes([1, 1, 5, 2 + 8 * sent])
        assert int.from_bytes(tcp[24:28], "big") == 0x1000


def test_control_frame_padding():
    wire = ackframe.control_frame(bytes(range(42)))
    assert len(wire) == 8 + 64 and wire[8 + 42:8 + 60] == bytes(18)
    assert frames.receive(wire) == bytes(range(42)) + bytes(18)


# RECORDS AND DELIVERED POINTER
def test_records_and_delivered_pointer():
    engine = GroupEngine("storage")
    connection = Connection(engine, conn=33)
    stored_ring = frames.build_segment(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 40000, 5001,
                                       connection.rcv + 100, 0, payload=bytes([7]) * 700)
    stored_fill = frames.build_segment(LOCAL_MAC, PEER_MAC, PEER_IP, LOCAL_IP, 40000, 5001,
                                       connection.rcv, 0, payload=bytes([9]) * 100)
    rings = records.Rings("storage")
    link = records.DeliveredPointer()
    committed = []
    for stored in (stored_ring, stored_fill):
        summary = frames.parse(stored)
        result = engine.segment(1, summary)
        output = records.mover("storage", 1, result.verdict, summary, stored)
        for address, data in output.ring_writes:
            assert address >> 25 == 1 and (address >> 14) & 0x7FF == 33
            rings.write(address, data)
        for record in output.records:
            committed += link.commit(record)
        for drain in output.drains:
            for record in rings.drain_records(drain):
                committed += link.commit(record)
    kinds = [record.header["kind"] for record in committed]
    assert kinds == [REC_PEER, REC_DATA, REC_DRAIN, REC_DRAIN, REC_DELIVERED]
    peer, data, first, second, delivered = committed
    assert (peer.header["seq"], peer.header["length"], peer.header["fin"]) == \
        (connection.rcv + 100, 0, 0)
    assert peer.payload == b""
    assert data.header["spare"] == 1 and data.header["info"] == 700
    assert data.header["cid"] == (1 << 11) | 33 and data.header["port"] == 5
    assert (first.header["seq"], first.header["length"], first.header["info"]) == (1100, 436, 0)
    assert (second.header["seq"], second.header["length"], second.header["info"]) == \
        (1536, 264, 1)
    assert first.payload == bytes([7]) * 436
    assert delivered.header["seq"] == connection.rcv + 800
    words = data.stream_words()
    assert len(words) == 2 + 13 and words[0] >> 64 == 1 and words[-1] >> 64 == 2
    assert RECORD_HEADER.unpack(words[0] & ((1 << 64) - 1) | (words[1] & ((1 << 64) - 1)) << 64) \
        == data.header


def test_delivered_pointer_waits_for_drain():
    link = records.DeliveredPointer()
    fill = records.Record(records.record_header(REC_DATA, cid=4, seq=100, length=50, info=300))
    direct = records.Record(records.record_header(REC_DATA, cid=4, seq=450, length=100))
    drain = records.Record(records.record_header(REC_DRAIN, cid=4, seq=150, length=300, info=1))
    out = link.commit(fill) + link.commit(direct) + link.commit(drain)
    assert [record.header["spare"] for record in out[:2]] == [1, 0]
    assert out[-1].header["kind"] == REC_DELIVERED and out[-1].header["seq"] == 550
    with pytest.raises(ValueError):
        link.commit(drain)


def test_drain_bursts():
    rings = records.Rings("wan")
    drain = {"cid": 7, "seq": 0xFFFFFF00, "length": 1300, "write_stamp": 0}
    bursts = [(record.header["seq"], record.header["length"], record.header["info"])
              for record in rings.drain_records(drain)]
    assert bursts == [(0xFFFFFF00, 256, 0), (0, 512, 0), (512, 512, 0), (1024, 20, 1)]


def data_record(cid, seq=0, length=1, drain=10):
    return records.Record(records.record_header(REC_DATA, cid=cid, seq=seq, length=length,
                                                info=drain))


def test_tracker_holds_eight_connections_a_group():
    # Eight entries in each group, sixteen in all: a ninth connection of
    # either group must have been held until an entry frees.
    link = records.DeliveredPointer()
    for group in (0, 1):
        for index in range(8):
            link.commit(data_record((group << 11) | index))
    for group in (0, 1):
        with pytest.raises(ValueError):
            link.commit(data_record((group << 11) | 8))
    link.commit(records.Record(records.record_header(REC_DRAIN, cid=(1 << 11) | 2, seq=1,
                                                     length=10, info=1)))
    link.commit(data_record((1 << 11) | 8))


def test_tracker_counts_63_drains_an_entry():
    link = records.DeliveredPointer()
    for count in range(63):
        link.commit(data_record(5, seq=20 * count))
    with pytest.raises(ValueError):
        link.commit(data_record(5, seq=20 * 63))
    link.commit(records.Record(records.record_header(REC_DRAIN, cid=5, seq=1, length=10, info=1)))
    link.commit(data_record(5, seq=20 * 63))


def test_mover_exception_and_event_records():
    stored = build(protocol=17)
    summary = frames.parse(stored)
    engine = GroupEngine("storage")
    output = records.mover("storage", 0, engine.segment(3, summary).verdict, summary, stored)
    header = output.records[0].header
    assert (header["kind"], header["length"], header["info"], header["port"]) == \
        (REC_EXCEPTION, len(stored), EXC_NOT_TCP, 3)
    assert output.records[0].payload == stored
    output = records.mover("storage", 1, VERDICT.pack(dict(event_record=1, event_code=3, conn=9)))
    assert output.records[0].header == records.record_header(REC_EVENT, cid=(1 << 11) | 9,
                                                             info=3)


def test_ring_writes_split_at_wrap():
    writes = records.ring_writes("wan", 0, 3, 0x1FFF0, bytes(40))
    assert [(address & 0xFFFF, len(data)) for address, data in writes] == [(0xFFF0, 16),
                                                                           (0, 24)]


# REPLAY
def test_replay_round_trip(tmp_path):
    engine_events = [install_event(5, 1, 40000, 5001, 1000, 7000, 21000)]
    summary = frames.parse(build(seq=1200, payload=b"y" * 100))
    trace = tmp_path / "trace.txt"
    trace.write_text("variant wan\n"
                     f"evt c1 1 0 5 {engine_events[0]:071x}\n"
                     f"seg c2 1 0 5 {frames.pack_summary(summary):080x}\n"
                     "swp c3 0 0 6 0\n")
    expected = tmp_path / "expected.txt"
    assert replay.main(["replay", str(trace), str(expected)]) == 0
    lines = expected.read_text().split()
    assert lines[0:2] == ["verdict", "r0"] and "ack" in lines
    trace.write_text("variant wan\nseg c2 1 0 5\n")
    assert replay.main(["replay", str(trace), str(expected)]) == 1
    trace.write_text("variant wan\nswp c3 0 0 6\n")
    assert replay.main(["replay", str(trace), str(expected)]) == 1
