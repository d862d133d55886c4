from dataclasses import dataclass, field

from .fields import (VERDICT, CONTEXT, INTERVAL, ACK_REQUEST, EVENT, SACK_MAX, MASK32,
                     CLS_TCP, CLS_EXCEPTION,
                     FLAG_FIN, FLAG_SYN, FLAG_RST, FLAG_ACK, FLAG_URG,
                     ACT_DROP, ACT_HOST, ACT_RING, ACT_EXCEPTION,
                     EXC_NOT_TCP, EXC_UNKNOWN, EXC_CONTROL, EXC_FAILED, EXC_ECC, EXC_HASH,
                     EVC_INSTALLED, EVC_STASH_FULL, EVC_REMOVED, EVC_FAILED, EVC_BUSY,
                     EV_INSTALL, EV_REMOVE, EV_CREDIT, EV_READ, EV_NEIGHBOR, EV_SWEEP,
                     EV_RELEASE, seq_lt, seq_le)
from .frames import tuple_crc

WAYS = 4
STASH = 8
NEIGHBORS = 32


@dataclass(frozen=True)
class Variant:
    name: str
    conns: int
    niv: int
    buckets: int
    ring_w: int
    check_w: int

    @property
    def conn_w(self):
        return self.conns.bit_length() - 1

    @property
    def ring(self):
        return 1 << self.ring_w

    @property
    def bucket_w(self):
        return self.buckets.bit_length() - 1


VARIANTS = {
    "storage": Variant("storage", conns=2048, niv=4, buckets=512, ring_w=14, check_w=8),
    "wan": Variant("wan", conns=512, niv=16, buckets=128, ring_w=16, check_w=2),
}


# HASH SLOTS
# A stored table slot is the tuple from bit 0, the low conn_w bits of the
# index, the valid bit and check_w check bits. Check bit i is the XOR of the
# data bits j with j mod check_w = i.
def tuple_buckets(variant, key):
    mask = variant.buckets - 1
    crc = tuple_crc(*key)
    return crc & 0xFFF & mask, (crc >> 16) & 0xFFF & mask


def slot_check(variant, data):
    code = 0
    for index in range(96 + variant.conn_w + 1):
        if data >> index & 1:
            code ^= 1 << (index % variant.check_w)
    return code


def slot_width(variant):
    return 96 + variant.conn_w + 1 + variant.check_w


def slot_word(variant, slot):
    if slot is None:
        return 0
    (src_ip, dst_ip, src_port, dst_port), conn = slot
    data = ((src_ip << 64) | (dst_ip << 32) | (src_port << 16) | dst_port
            | (conn & (variant.conns - 1)) << 96 | 1 << (96 + variant.conn_w))
    return data | slot_check(variant, data) << (97 + variant.conn_w)


def slot_fields(variant, word):
    """(failing, valid, key, conn) of a stored slot word."""
    data_w = 97 + variant.conn_w
    data = word & ((1 << data_w) - 1)
    failing = slot_check(variant, data) != word >> data_w
    bits = data & ((1 << 96) - 1)
    key = (bits >> 64, (bits >> 32) & MASK32, (bits >> 16) & 0xFFFF, bits & 0xFFFF)
    return failing, data >> (96 + variant.conn_w) & 1, key, (data >> 96) & (variant.conns - 1)


@dataclass
class Result:
    """What one request produced, in emission order within each list."""
    verdicts: list = field(default_factory=list)      # packed verdict_t
    acks: list = field(default_factory=list)          # ack_request_t field dicts
    reads: list = field(default_factory=list)         # (context_t, intervals) packed
    ack_port: int = None                              # port whose ack_full was used
    conn: int = None
    context: int = None                               # packed context_t after the request
    intervals: int = None                             # packed interval_t [NIV-1:0]

    @property
    def verdict(self):
        return self.verdicts[0] if self.verdicts else None

    @property
    def ack(self):
        return self.acks[0] if self.acks else None


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def new_context():
    return {name: 0 for name, _ in CONTEXT.fields}


class GroupEngine:
    def __init__(self, variant="storage"):
        self.variant = VARIANTS[variant] if isinstance(variant, str) else variant
        size = self.variant
        self.contexts = [new_context() for _ in range(size.conns)]
        self.intervals = [[] for _ in range(size.conns)]
        self.tables = [[[None] * WAYS for _ in range(size.buckets)] for _ in range(2)]
        self.stash = [None] * STASH
        self.slot_flips = {}
        self.neighbors = [{"peer_mac": 0, "vlan": 0, "vlan_tci": 0} for _ in range(NEIGHBORS)]
        self.ecc_faults = {}
        self.ecc_corrected = 0
        self.ecc_failed = 0
        self.hash_failed = 0

    # PACKED VIEWS
    def context_word(self, conn):
        return CONTEXT.pack(self.contexts[conn])

    def interval_words(self, conn):
        packed = 0
        for entry in self.intervals[conn]:
            word = INTERVAL.pack({"valid": 1, "order": entry["order"], "rank": entry["rank"],
                                  "length": entry["length"], "start": entry["start"]})
            packed |= word << (64 * entry["index"])
        return packed

    def inject_ecc(self, conn, word, mask):
        """Flip the data bits in mask of stored word (0, 1 context, 2 on intervals) of conn.

        The next request that reads the connection's state sees it: one bit is
        corrected and counted, two bits are a double-bit error.
        """
        faults = self.ecc_faults.setdefault(self._index(conn), {})
        faults[word] = faults.get(word, 0) ^ mask

    def _read_state(self, conn):
        """Apply a pending fault to the state read and return the raw words of a double-bit error.

        A double-bit error leaves the words as read (uncorrected), marks the
        connection failed and clears its list. Otherwise None is returned.
        """
        faults = self.ecc_faults.pop(conn, {})
        flips = [bin(mask).count("1") for mask in faults.values()]
        self.ecc_corrected += flips.count(1)
        if not any(count > 1 for count in flips):
            return None
        self.ecc_failed += 1
        raw_context = self.context_word(conn)
        raw_intervals = self.interval_words(conn)
        for word, mask in faults.items():
            if bin(mask).count("1") == 1:
                continue
            if word < 2:
                raw_context ^= mask << (64 * word)
            else:
                raw_intervals ^= mask << (64 * (word - 2))
        self.contexts[conn] = dict(CONTEXT.unpack(raw_context), failed=1)
        self.intervals[conn] = []
        return raw_context, raw_intervals

    # LOOKUP
    def _index(self, conn):
        return conn & (self.variant.conns - 1)

    def _buckets(self, crc):
        mask = self.variant.buckets - 1
        return crc & 0xFFF & mask, (crc >> 16) & 0xFFF & mask

    def inject_hash(self, slot_code, bit):
        """Flip one stored bit of a table slot, kept until the slot is written again."""
        position = self._slot_position(slot_code)
        self.slot_flips[position] = self.slot_flips.get(position, 0) ^ (1 << bit)

    def _slot_position(self, code):
        return (code >> 11) & 1, (code >> 2) & (self.variant.buckets - 1), code & 3

    def _table_slot(self, table, bucket, way):
        """(failing, valid, key, conn) of a table slot as the lookup reads it."""
        word = slot_word(self.variant, self.tables[table][bucket][way])
        return slot_fields(self.variant, word ^ self.slot_flips.get((table, bucket, way), 0))

    def _write_slot(self, table, bucket, way, slot):
        self.tables[table][bucket][way] = slot
        self.slot_flips.pop((table, bucket, way), None)

    def _taken(self, table, bucket, way):
        failing, valid, _, _ = self._table_slot(table, bucket, way)
        return failing or valid

    def _find(self, key, bucket0, bucket1):
        """(conn or None, whether a table slot read fails its check)."""
        failed = False
        for table, bucket in ((0, bucket0), (1, bucket1)):
            for way in range(WAYS):
                failing, valid, stored, conn = self._table_slot(table, bucket, way)
                failed = failed or failing
                if valid and not failing and stored == key:
                    return conn, failed
        for slot in self.stash:
            if slot is not None and slot[0] == key:
                return slot[1], failed
        return None, failed

    def _slot_code(self, table, bucket, way):
        return (table << 11) | (bucket << 2) | way

    # WINDOW AND ACK
    @staticmethod
    def window(context):
        if seq_lt(context["rcv_nxt"], context["window_edge"]):
            return (context["window_edge"] - context["rcv_nxt"]) & MASK32
        return 0

    def _ack(self, result, conn, port, urgent, ack_full, addresses):
        context = self.contexts[conn]
        if not urgent:
            result.ack_port = port
        if not urgent and ack_full:
            context["ack_owed"] = 1
            return
        context["ack_owed"] = 0
        entries = sorted(self.intervals[conn], key=lambda entry: entry["rank"])
        request = dict(port=port, conn=conn, urgent=int(urgent), seq=context["snd_nxt"],
                       ack=context["rcv_nxt"],
                       window=min(0xFFFF, self.window(context) >> context["window_shift"]),
                       blocks=min(SACK_MAX, len(entries)))
        request.update(addresses)
        for index in range(SACK_MAX):
            if index < len(entries):
                start = entries[index]["start"]
                request[f"sack{index}_left"] = start
                request[f"sack{index}_right"] = (start + entries[index]["length"]) & MASK32
            else:
                request[f"sack{index}_left"] = 0
                request[f"sack{index}_right"] = 0
        result.acks.append(request)

    def _stored_addresses(self, conn):
        context = self.contexts[conn]
        if context["slot_stash"]:
            key = self.stash[context["slot"] & (STASH - 1)][0]
        else:
            _, _, key, _ = self._table_slot(*self._slot_position(context["slot"]))
        src_ip, dst_ip, src_port, dst_port = key
        neighbor = self.neighbors[context["neighbor"]]
        return dict(peer_mac=neighbor["peer_mac"], vlan=neighbor["vlan"],
                    vlan_tci=neighbor["vlan_tci"], local_ip=dst_ip, peer_ip=src_ip,
                    local_port=dst_port, peer_port=src_port)

    # INTERVAL LIST
    def _offset(self, start, rcv_nxt):
        return (start - rcv_nxt) & MASK32

    def _store_list(self, conn, entries, newest=None):
        """Renumber ranks newest first and orders by distance from RCV.NXT.

        Entries keep their index. The newest entry takes the lowest index that
        no other entry holds, so a duplicate-hit entry can move down.
        """
        rcv_nxt = self.contexts[conn]["rcv_nxt"]
        others = [entry for entry in entries if entry is not newest]
        ranked = sorted(others, key=lambda entry: entry["rank"])
        if newest is not None:
            held = {entry["index"] for entry in others}
            newest["index"] = min(set(range(self.variant.niv)) - held)
            ranked.insert(0, newest)
        for rank, entry in enumerate(ranked):
            entry["rank"] = rank
        ordered = sorted(ranked, key=lambda entry: self._offset(entry["start"], rcv_nxt))
        for order, entry in enumerate(ordered):
            entry["order"] = order
        self.intervals[conn] = ordered

    # REQUESTS
    def _finish(self, result, conn):
        if conn is not None:
            result.conn = conn
            result.context = self.context_word(conn)
            result.intervals = self.interval_words(conn)
        return result

    def segment(self, port, summary, ack_full=0):
        result = Result()
        verdict = dict(port=port)

        def emit(action, **values):
            verdict.update(action=action, **values)
            result.verdicts.insert(0, VERDICT.pack(verdict))
            return result

        # Class and lookup
        if summary["frame_class"] == CLS_EXCEPTION:
            return emit(ACT_EXCEPTION, reason=EXC_NOT_TCP)
        if summary["frame_class"] != CLS_TCP:
            return emit(ACT_DROP)
        key = (summary["src_ip"], summary["dst_ip"], summary["src_port"], summary["dst_port"])
        conn, failed = self._find(key, summary["hash0"] & (self.variant.buckets - 1),
                                  summary["hash1"] & (self.variant.buckets - 1))
        if conn is None and failed:
            self.hash_failed += 1
            return emit(ACT_EXCEPTION, reason=EXC_HASH)
        if conn is None:
            return emit(ACT_EXCEPTION, reason=EXC_UNKNOWN)
        verdict["conn"] = conn
        self._finish(result, conn)
        context = self.contexts[conn]

        # State read
        if self._read_state(conn) is not None:
            context = self.contexts[conn]
            self._finish(result, conn)
            result.verdicts.append(VERDICT.pack(dict(event_record=1, event_code=EVC_FAILED,
                                                     conn=conn)))
            return emit(ACT_EXCEPTION, reason=EXC_ECC)
        if context["failed"]:
            return emit(ACT_EXCEPTION, reason=EXC_FAILED)

        # Flags
        flags = summary["tcp_flags"]
        if flags & (FLAG_SYN | FLAG_RST | FLAG_URG):
            return emit(ACT_EXCEPTION, reason=EXC_CONTROL)
        if not flags & FLAG_ACK:
            return emit(ACT_DROP)

        addresses = dict(peer_mac=summary["src_mac"], vlan=summary["vlan"],
                         vlan_tci=summary["vlan_tci"], local_ip=summary["dst_ip"],
                         peer_ip=summary["src_ip"], local_port=summary["dst_port"],
                         peer_port=summary["src_port"])

        def reply(urgent):
            self._ack(result, conn, port, urgent, ack_full, addresses)
            self._finish(result, conn)

        # Acceptance
        rcv_nxt = context["rcv_nxt"]
        window = self.window(context)
        seq = summary["seq"]
        payload_length = summary["payload_length"]
        fin = 1 if flags & FLAG_FIN else 0
        length = payload_length + fin
        first = (seq - rcv_nxt) & MASK32
        last = (seq + length - 1 - rcv_nxt) & MASK32
        if length == 0:
            acceptable = first == 0 if window == 0 else first < window
        else:
            acceptable = window > 0 and (first < window or last < window)
        if not acceptable:
            reply(True)
            return emit(ACT_DROP, peer_record=1)

        # Payload kept
        distance = signed32(seq - rcv_nxt)
        kept_start = max(distance, 0)
        kept_end = min(distance + payload_length, window)
        keep_length = max(kept_end - kept_start, 0)
        trim_front = kept_start - distance if keep_length else 0

        # Pure ACK, or a FIN at rcv_nxt with nothing to keep
        if keep_length == 0:
            if fin and (seq + payload_length) & MASK32 == rcv_nxt:
                context["rcv_nxt"] = (rcv_nxt + 1) & MASK32
                context["fin_seen"] = 1
                reply(True)
                return emit(ACT_HOST, fin=1)
            return emit(ACT_HOST)

        entries = self.intervals[conn]
        if kept_start == 0:
            return self._in_order(result, conn, context, entries, emit, reply, seq,
                                  payload_length, fin, trim_front, keep_length)
        return self._out_of_order(result, conn, entries, emit, reply, rcv_nxt, kept_start,
                                  kept_end, trim_front, keep_length)

    def _in_order(self, result, conn, context, entries, emit, reply, seq, payload_length, fin,
                  trim_front, keep_length):
        rcv_nxt = (context["rcv_nxt"] + keep_length) & MASK32
        drain_length = 0
        remaining = []
        taken = False
        for entry in entries:
            if seq_le(entry["start"], rcv_nxt):
                taken = True
                end = (entry["start"] + entry["length"]) & MASK32
                if seq_lt(rcv_nxt, end):
                    drain_length = (end - rcv_nxt) & MASK32
                    rcv_nxt = end
            else:
                remaining.append(entry)
        fin_taken = fin and rcv_nxt == (seq + payload_length) & MASK32
        if fin_taken:
            rcv_nxt = (rcv_nxt + 1) & MASK32
            context["fin_seen"] = 1
        context["rcv_nxt"] = rcv_nxt
        self._store_list(conn, remaining)
        reply(taken or fin_taken)
        return emit(ACT_HOST, fin=int(fin_taken), trim_front=trim_front,
                    keep_length=keep_length, drain_length=drain_length)

    def _out_of_order(self, result, conn, entries, emit, reply, rcv_nxt, kept_start, kept_end,
                      trim_front, keep_length):
        if kept_end > self.variant.ring:
            reply(True)
            return emit(ACT_DROP, peer_record=1)

        spans = [(self._offset(entry["start"], rcv_nxt),
                  self._offset(entry["start"], rcv_nxt) + entry["length"], entry)
                 for entry in entries]
        for start, end, entry in spans:
            if start <= kept_start and kept_end <= end:
                self._store_list(conn, list(entries), newest=entry)
                reply(True)
                return emit(ACT_DROP, peer_record=1)

        merged = [(start, end, entry) for start, end, entry in spans
                  if start <= kept_end and kept_start <= end]
        new_start = min([kept_start] + [start for start, _, _ in merged])
        new_end = max([kept_end] + [end for _, end, _ in merged])
        remaining = [entry for _, _, entry in spans
                     if not any(entry is other for _, _, other in merged)]
        if not merged and len(entries) == self.variant.niv:
            farthest_start, _, farthest = max(spans, key=lambda span: span[0])
            if farthest_start <= kept_start:
                reply(True)
                return emit(ACT_DROP, peer_record=1)
            remaining.remove(farthest)
        newest = {"start": (rcv_nxt + new_start) & MASK32, "length": new_end - new_start,
                  "rank": 0}
        self._store_list(conn, remaining + [newest], newest=newest)
        reply(True)
        return emit(ACT_RING, peer_record=1, trim_front=trim_front, keep_length=keep_length)

    # EVENTS
    def event(self, event, ack_full=0):
        if isinstance(event, int):
            event = EVENT.unpack(event)
        op = event["op"]
        conn = self._index(event["conn"])
        result = Result()
        raw = None
        if op in (EV_INSTALL, EV_REMOVE, EV_CREDIT, EV_READ, EV_RELEASE):
            raw = self._read_state(conn)
        if raw:
            if op == EV_READ:
                result.reads.append(raw)
            self._record(result, conn, EVC_FAILED)
            return self._finish(result, conn)
        if op == EV_INSTALL:
            self._install(result, conn, event)
        elif op == EV_REMOVE:
            self._remove(result, conn)
        elif op == EV_RELEASE:
            if self.contexts[conn]["removing"] and not self.contexts[conn]["valid"]:
                self.contexts[conn]["removing"] = 0
        elif op == EV_CREDIT:
            self._credit(result, conn, event, ack_full)
        elif op == EV_READ:
            result.reads.append((self.context_word(conn), self.interval_words(conn)))
        elif op == EV_NEIGHBOR:
            self.neighbors[event["neighbor"]] = {"peer_mac": event["peer_mac"],
                                                 "vlan": event["vlan"],
                                                 "vlan_tci": event["vlan_tci"]}
            return result
        elif op == EV_SWEEP:
            return self.sweep(conn, ack_full)
        return self._finish(result, conn)

    def _record(self, result, conn, code):
        result.verdicts.append(VERDICT.pack(dict(event_record=1, event_code=code, conn=conn)))

    def _install(self, result, conn, event):
        context = self.contexts[conn]
        key = (event["peer_ip"], event["local_ip"], event["peer_port"], event["local_port"])
        bucket0, bucket1 = self._buckets(tuple_crc(*key))
        present = self._find(key, bucket0, bucket1)[0] is not None
        if context["valid"] or context["removing"] or present:
            return self._record(result, conn, EVC_BUSY)

        # A slot that fails its check counts as taken.
        free0 = [way for way in range(WAYS) if not self._taken(0, bucket0, way)]
        free1 = [way for way in range(WAYS) if not self._taken(1, bucket1, way)]
        if free0 or free1:
            table, bucket, way = ((0, bucket0, free0[0]) if len(free0) >= len(free1)
                                  else (1, bucket1, free1[0]))
            self._write_slot(table, bucket, way, (key, conn))
            slot_code, in_stash = self._slot_code(table, bucket, way), 0
        elif None in self.stash:
            way = self.stash.index(None)
            self.stash[way] = (key, conn)
            slot_code, in_stash = way, 1
        else:
            return self._record(result, conn, EVC_STASH_FULL)

        self.contexts[conn] = dict(new_context(), valid=1, rcv_nxt=event["rcv_nxt"],
                                   snd_nxt=event["snd_nxt"], window_edge=event["window_edge"],
                                   window_shift=event["window_shift"], port=event["port"],
                                   neighbor=event["neighbor"], slot=slot_code,
                                   slot_stash=in_stash)
        self.intervals[conn] = []
        self._record(result, conn, EVC_INSTALLED)

    def _remove(self, result, conn):
        context = self.contexts[conn]
        if not context["valid"]:
            return self._record(result, conn, EVC_BUSY)
        if context["slot_stash"]:
            self.stash[context["slot"] & (STASH - 1)] = None
        else:
            self._write_slot(*self._slot_position(context["slot"]), None)
        context["valid"] = 0
        context["removing"] = 1
        self.intervals[conn] = []
        self._record(result, conn, EVC_REMOVED)

    def _credit(self, result, conn, event, ack_full):
        context = self.contexts[conn]
        if not context["valid"] or context["failed"]:
            return
        if seq_lt(context["window_edge"], event["window_edge"]):
            context["window_edge"] = event["window_edge"]
        context["snd_nxt"] = event["snd_nxt"]
        if event["window_update"]:
            self._ack(result, conn, context["port"], False, ack_full,
                      self._stored_addresses(conn))

    # ENG_CLK RESET
    def reset_walk(self):
        """The walk after a reset of eng_clk alone, with its event records in order.

        The hash tables, stash, neighbor table and ECC counters start afresh.
        Each index whose context is valid, or whose state read is
        uncorrectable, gets EVC_FAILED and is put into the removing state with
        its list cleared and its other fields kept. Once the walk has passed
        every index, each index that is removing gets EVC_REMOVED. Other
        contexts keep their contents, and pending single-bit faults are
        rewritten by the walk without a count.
        """
        result = Result()
        faults = self.ecc_faults
        self.ecc_faults = {}
        for conn, context in enumerate(self.contexts):
            flips = [bin(mask).count("1") for mask in faults.get(conn, {}).values()]
            uncorrectable = any(count > 1 for count in flips)
            if uncorrectable:
                self.ecc_faults[conn] = faults[conn]
                self._read_state(conn)
                context = self.contexts[conn]
            if context["valid"] or uncorrectable:
                self._record(result, conn, EVC_FAILED)
                self.contexts[conn] = dict(context, valid=0, removing=1)
                self.intervals[conn] = []
        for conn, context in enumerate(self.contexts):
            if context["removing"]:
                self._record(result, conn, EVC_REMOVED)

        size = self.variant
        self.tables = [[[None] * WAYS for _ in range(size.buckets)] for _ in range(2)]
        self.stash = [None] * STASH
        self.slot_flips = {}
        self.neighbors = [{"peer_mac": 0, "vlan": 0, "vlan_tci": 0} for _ in range(NEIGHBORS)]
        self.ecc_corrected = 0
        self.ecc_failed = 0
        self.hash_failed = 0
        return result

    def sweep(self, conn, ack_full=0, owed=0):
        """One sweep step, or with owed set an owed step, which acts as if ack_owed were set."""
        conn = self._index(conn)
        result = Result()
        if self._read_state(conn) is not None:
            self._record(result, conn, EVC_FAILED)
            return self._finish(result, conn)
        context = self.contexts[conn]
        if context["valid"] and not context["failed"] and (context["ack_owed"] or owed):
            result.ack_port = context["port"]
            self._ack(result, conn, context["port"], False, ack_full,
                      self._stored_addresses(conn))
        return self._finish(result, conn)


def colliding_peers(variant, peer_ip, peer_port, local_ip, local_port, count):
    """Peers (ip, port) near the given one whose tuples share both buckets with it.

    The CRC is affine in its input, so the differences that leave the bucket
    bits alone form a linear space; they are found by elimination over the low
    16 bits of the peer address and the peer port.
    """
    size = VARIANTS[variant] if isinstance(variant, str) else variant
    mask = size.buckets - 1

    def signature(ip, port):
        crc = tuple_crc(ip, local_ip, port, local_port)
        return (crc & mask) | (((crc >> 16) & mask) << size.bucket_w)

    base = signature(peer_ip, peer_port)
    rows = []
    for bit in range(32):
        flip = (0, 1 << bit) if bit < 16 else (1 << (bit - 16), 0)
        rows.append([signature(peer_ip ^ flip[0], peer_port ^ flip[1]) ^ base, 1 << bit])
    kernel = []
    pivots = []
    for row in rows:
        for pivot_bit, pivot in pivots:
            if row[0] >> pivot_bit & 1:
                row = [row[0] ^ pivot[0], row[1] ^ pivot[1]]
        if row[0]:
            pivots.append((row[0].bit_length() - 1, row))
        else:
            kernel.append(row[1])
    if count > 1 << len(kernel):
        raise ValueError("not enough colliding tuples")
    peers = []
    for index in range(count):
        difference = 0
        for bit, vector in enumerate(kernel):
            if index >> bit & 1:
                difference ^= vector
        peers.append((peer_ip ^ (difference >> 16), peer_port ^ (difference & 0xFFFF)))
    return peers


def pack_ack(request):
    return ACK_REQUEST.pack(request)


def unpack_ack(value):
    return ACK_REQUEST.unpack(value)


def pack_event(**values):
    return EVENT.pack(values)
