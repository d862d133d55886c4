"""Turn a top-level scenario into PHY stimulus files, a testbench command list and check data.

Usage: python3 tb/top/gen.py VARIANT SCENARIO OUTDIR

A scenario is a list of statements, one a line, with # comments. Numbers are
decimal or 0x hexadecimal; times are in microseconds and may have decimals.

    variants storage wan          variants the scenario runs in (default both)
    limit T                       end of the run (default: last stimulus plus settle)
    settle T                      quiet time after the last stimulus (default 60)
    drift P PPM                   receive clock offset of port P in ppm
    conn NAME index=N port=P peer=IP:PORT local=IP:PORT rcv=N window=N
         [snd=N] [shift=S] [mac=MAC] [vlan=TCI] [neighbor=K]
    at T                          time of what follows
    install NAME | remove NAME | read NAME    events through the register port
    credit NAME edge=N|+N [snd=N] [update=1] [count=N every=T]
    seg NAME off=N [len=L] [flags=AF] [win=W] [ack=N] [gap=B] [fcs=bad] [er=K]
             [kind=bad_ip_sum|bad_tcp_sum] [cut=BYTES stop=T] [id=ID] [count=N]
    run NAME off=N len=L mss=M [gap=B]        consecutive segments
    frame port=P kind=K [fcs=bad] [len=L] [id=ID]
          K: arp ipv6 udp ip_options fragment truncated unknown runt long syn
             fill (len bytes of value fill=B after an Ethernet header of type=T)
    stop port=P for=T             RXC of port P stopped
    reset DOMAIN                  reset pulse of tx sdram eng host host_l
    rxreset port=P                reset pulse of the receive domain of port P
    hold_host for=T               host acknowledgments frozen
    corrupt forward|return words=N
    drop_return frames=N
    return_off for=T
    hashflip NAME table=T way=W bit=N
                                  flip bit N of way W of NAME's bucket in hash table T of
                                  its group, while no segment of the group is in the
                                  engine (slot bits: tuple from bit 0, index, valid, check)
    regcheck addr=A value=V [snapshot=0]
                                  write the snapshot register (unless snapshot=0), then
                                  read register A and expect V
    control port=P len=L [fill=B] [type=T]
                                  host control frame of L bytes, with fill, the frame
                                  bytes after the Ethernet header are all B and the
                                  ethertype is T (default 0x88B5)
    control NAME [seq=N] [ack=N] [flags=AF] [len=L]
                                  host control frame holding a TCP segment from NAME's
                                  local end to its peer (seq defaults to snd, ack to rcv)
    latency ID max=one|two|NS [blocks=N] [known_miss=1|storage|wan] [miss_set=NAME]
             [ahead=event]
    expect retrain | expect credit NAME | expect link_up
    expect almost_full group=G    verdict_almost_full of group G rises, holds an event
                                  and falls again
    expect removed NAME | expect release NAME | expect installed NAME
                                  EVC_REMOVED of NAME reaches the host, EV_RELEASE of
                                  NAME is taken while verdict_almost_full is asserted,
                                  NAME's install is taken after the flag falls and
                                  gets EVC_INSTALLED after the index's EVC_REMOVED
    expect overtake NAME          an in-order record of NAME is committed after a filling
                                  record and before its drain ends, with mover records of
                                  other connections ahead of the drain's last record
    expect record NAME kind=data|peer|any [off=N] [fin=0|1] [ack=N] [count=N]
                                  REC_DATA or REC_PEER records of NAME with seq at off
                                  (from the initial RCV.NXT), fin and peer_ack as given
                                  reach the host, count of them or at least one
    expect record NAME kind=exception [reason=R] [count=N]
                                  REC_EXCEPTION records of NAME's frames, found by the
                                  tuple of the frame they carry, with reason R (not_tcp,
                                  unknown, control, failed, ecc, hash)
    expect ack_seq NAME seq=N     every ACK frame to NAME's peer that starts after this
                                  time carries TCP seq N, and there is one
    option KEY=VALUE              check options (repeat_writes=1, refusals=1,
                                  peer_records=1 for one REC_DATA or REC_PEER a segment,
                                  frame_records=1 for one record a committed segment,
                                  built from that segment,
                                  stream_bytes=1 for every payload byte once and
                                  unchanged in well-formed records, port_reset=1 for
                                  counters without the frames cut by a receive reset
                                  or a stopped RXC,
                                  counters=0, final_pointer=0, the least numbers of
                                  untagged four-block ACKs by IPv4 header sum
                                  ip_sum_carry=N, ip_sum_multiple_carry=N,
                                  ip_sum_refold=N, ip_sum_all_ones=N, and for a
                                  full-rate run full_rate=1, load=PERCENT,
                                  ooo_share=PERCENT, in_order_ports=MASK, drain_ports=N,
                                  and ack_bound=NS for every out-of-order segment,
                                  displaced=N and owed_pass=1 for displacement reports,
                                  arbiter_wait_max=N and arbiter_wait_reach=N in
                                  eng_clk cycles for every port summary)

A latency line marked known_miss (in both variants, or in the one named)
expects the wire limit: at least one of the marked segments of each miss_set
must be acknowledged later than its bound. ahead=event asks that the slot in progress
when the segment's summary was first offered to the arbiter served an event.

off and edge=+N count from the connection's initial RCV.NXT, and off=ring+N or
ring-N counts from the ring size of the variant; window=N puts the initial right
edge N bytes beyond it. flags are letters of A F S R P U. A latency bound of one
or two is the variant's bound for one or two urgent ACKs on a port. seg with
count=N sends N copies of the segment back to back.

Register operations run one after another over QSPI. The local MAC addresses
and the installs ahead of the first other statement are the setup, and traffic
starts at that statement's time, which must leave room for the setup.
"""
import json
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)

from refmodel import frames                                   # noqa: E402
from refmodel.ackframe import control_frame                   # noqa: E402
from refmodel.engine import VARIANTS                          # noqa: E402
from refmodel.fields import (EVENT, MASK32, FLAG_ACK, FLAG_FIN, FLAG_SYN,  # noqa: E402
                             FLAG_RST, FLAG_PSH, FLAG_URG, EV_INSTALL, EV_REMOVE,
                             EV_READ, EV_NEIGHBOR)

FLAG_LETTERS = {"A": FLAG_ACK, "F": FLAG_FIN, "S": FLAG_SYN, "R": FLAG_RST, "P": FLAG_PSH,
                "U": FLAG_URG, "-": 0}
DOMAINS = ("tx", "sdram", "eng", "host", "host_l")
BYTE_NS = 8
PREAMBLE_BYTES = 8
MIN_GAP = 12
DEFAULT_SETTLE = 40.0

# REGISTER PORT
# Word addresses of the register map, and the register-bus reset bits of
# the domains (rx_clk of port n is bit n).
ADDR_ID = 0x0000
ADDR_RESET = 0x0002
ADDR_SNAPSHOT = 0x0003
ADDR_READ_STATE = 0x0005
ADDR_MAC = 0x0010
ADDR_EVENT = 0x0020
ADDR_CONTEXT = 0x0100
RESET_BITS = {"tx": 8, "sdram": 9, "eng": 10, "host": 11, "host_l": 12}
EVENT_WORDS = 9
# Fields of event_t that each op uses; the others keep what is staged.
EVENT_FIELDS = {
    EV_INSTALL: ("conn", "port", "peer_ip", "local_ip", "peer_port", "local_port", "rcv_nxt",
                 "snd_nxt", "window_edge", "window_shift", "neighbor"),
    EV_NEIGHBOR: ("neighbor", "peer_mac", "vlan", "vlan_tci"),
    EV_REMOVE: ("conn",),
    EV_READ: ("conn",),
}
# The setup estimate counts SCK periods of each transaction (command, address,
# dummy cycles, data and the select gaps of the master model) and takes the
# first event no earlier than the engine serves after power-up.
SCK_NS = 2 * 33.334
REGISTER_START_US = 1.0         # the register bus is out of reset from 0.8 us
ENGINE_READY_US = {"storage": 24.0, "wan": 7.0}
START_MARGIN_US = 2.0

# Latency bounds for one and two urgent ACKs on a port, the totals of the
# table in the specification, section Budgets, ACK latency (ACK request in
# cycle 19 or 24, 96 ns of measured receive latency and 67 or 72 eng_clk cycles).
LATENCY_BOUNDS = {"storage": {"one": 1864, "two": 1944}, "wan": {"one": 1920, "two": 2000}}

# The SDRAM controller waits 100 us after power-up, so ring writes and drains
# of a short scenario still execute before the end.
MIN_LIMIT = 125.0

# exception_e codes of REC_EXCEPTION
REASONS = {"not_tcp": 1, "unknown": 2, "control": 3, "failed": 4, "ecc": 5, "hash": 6}


def write_us(words):
    return (9 + 8 * words) * SCK_NS / 1000


def read_us(words):
    return (11 + 8 * words) * SCK_NS / 1000


def local_mac(port):
    return 0x0200_0A00_0000 | port


def filled_frame(destination, source, length, options):
    """An Ethernet frame whose bytes after the header all hold one value."""
    fill = number(options.pop("fill"))
    ethertype = number(options.pop("type", "0x88B5"))
    if not 0 <= fill <= 0xFF or length < 0:
        raise ScenarioError(f"fill {fill:#x} and length {length} make no frame")
    return frames.build_ethernet(destination, source, ethertype, bytes([fill]) * length)


def payload_byte(cid, seq):
    """The host ASIC model's payload pattern, so it can check bytes itself."""
    value = (seq & 0xFF) ^ ((seq >> 8) & 0xFF) ^ ((seq >> 16) & 0xFF) ^ 0x5A
    value ^= ((cid & 0xF) << 4) | ((cid >> 8) & 0xF)
    return value


class ScenarioError(Exception):
    pass


def number(text):
    return int(text, 0)


def microseconds(text):
    return float(text)


def endpoint(text):
    address, port = text.rsplit(":", 1)
    return frames.ip_value(address), number(port)


class Scenario:
    def __init__(self, variant, name):
        self.variant = VARIANTS[variant]
        self.name = name
        self.variants = list(VARIANTS)
        self.time = 0.0
        self.limit = None
        self.settle = DEFAULT_SETTLE
        self.drift = [0.0] * 8
        self.connections = {}
        self.neighbors = {}
        self.port_items = [[] for _ in range(8)]
        self.commands = []
        self.frames = {}
        self.latency = []
        self.options = {}
        self.expectations = []
        self.controls = []
        self.counter = 0
        self.last_time = 0.0
        self.cursor = [0] * 8           # ns at which each PHY finishes its items
        self.registers = []             # (time, order, text)
        self.start = None               # time of the first statement after the setup
        self.register_end = 0.0         # estimated end of the register operations so far
        self.setup_end = None
        self.staged = [0] * EVENT_WORDS
        self.issued = 0
        self.neighbor_tables = [{}, {}]

    # HELPERS
    def advance(self, port, gap, length):
        start = max(self.cursor[port] + gap * BYTE_NS, int(self.time * 1000))
        self.cursor[port] = start + length * BYTE_NS

    def new_id(self, port, given=None):
        self.counter += 1
        return given or f"p{port}f{self.counter}"

    def command(self, text):
        self.commands.append((self.time, len(self.commands), text))
        self.last_time = max(self.last_time, self.time)

    # REGISTER OPERATIONS
    def register(self, text, duration, ready=0.0):
        """Queue one register operation, estimated to run after the one before it."""
        start = max(self.time, self.register_end)
        self.register_end = max(start + duration, ready + read_us(1)) if ready else \
            start + duration
        self.registers.append((self.time, len(self.registers), text))
        self.last_time = max(self.last_time, self.time, self.register_end)

    def register_write(self, address, words):
        text = " ".join(f"{word:08x}" for word in words)
        self.register(f"write {{time}} {address:04x} {len(words)} {text}", write_us(len(words)))

    def local_macs(self):
        words = []
        for port in range(8):
            words += [local_mac(port) >> 32, local_mac(port) & MASK32]
        self.register_write(ADDR_MAC, words)

    def event(self, group, op, values):
        """Stage an event, writing only the words that change, and start it."""
        staged = sum(word << (32 * index) for index, word in enumerate(self.staged))
        fields = dict(EVENT.unpack(staged & ((1 << EVENT.width) - 1)), op=op)
        for name in EVENT_FIELDS[op]:
            fields[name] = values.get(name, 0)
        packed = EVENT.pack(fields)
        words = [(packed >> (32 * index)) & MASK32 for index in range(EVENT_WORDS)]
        changed = [index for index in range(EVENT_WORDS) if words[index] != self.staged[index]]
        runs = []
        for index in changed:
            # A word between two changed ones costs less than a new transaction.
            if runs and index - runs[-1][-1] <= 2:
                runs[-1].extend(range(runs[-1][-1] + 1, index + 1))
            else:
                runs.append([index])
        for run in runs:
            self.register_write(ADDR_EVENT + run[0], [words[index] for index in run])
        self.staged = words
        self.issued = (self.issued + 1) & 0xFFFF
        ready = ENGINE_READY_US[self.variant.name] if self.start is None else 0.0
        self.register(f"event {{time}} {group} {self.issued}", write_us(1) + read_us(1), ready)

    def eng_reset(self):
        # The registers and the neighbor tables return to their reset values,
        # so the MAC addresses are written again.
        self.staged = [0] * EVENT_WORDS
        self.issued = 0
        self.neighbor_tables = [{}, {}]
        self.local_macs()

    def begin_traffic(self):
        if self.start is not None:
            return
        self.setup_end = self.register_end + read_us(4)
        if self.setup_end + START_MARGIN_US > self.time:
            raise ScenarioError(f"the setup over the register port ends at about "
                                f"{self.setup_end:.1f} us, so traffic may start at "
                                f"{self.setup_end + START_MARGIN_US:.0f} us at the earliest, "
                                f"not {self.time:g} us")
        self.start = self.time
        self.register("start {time}", read_us(4))

    def add_frame(self, port, stored, kind, options, committed=True):
        identifier = self.new_id(port, options.pop("id", None))
        wire = frames.wire_frame(stored, bad_fcs=options.pop("fcs", "good") == "bad")
        error_byte = number(options.pop("er", "-1"))
        cut = number(options.pop("cut", "-1"))
        stop = options.pop("stop", None)
        gap = number(options.pop("gap", str(MIN_GAP)))
        if options:
            raise ScenarioError(f"unknown options {sorted(options)}")
        good = (committed and frames.receive(wire) is not None and error_byte < 0 and cut < 0
                and 64 <= len(wire) - PREAMBLE_BYTES <= 1522)
        self.port_items[port].append(
            f"frame {identifier} {gap} {int(self.time * 1000)} {error_byte} {cut} {wire.hex()}")
        self.advance(port, gap, len(wire) if cut < 0 else cut)
        if stop is not None:
            self.port_items[port].append(f"stop {int(microseconds(stop) * 1000)}")
            self.cursor[port] += int(microseconds(stop) * 1000)
        self.frames[identifier] = dict(port=port, stored=bytes(wire[8:-4]).hex(), kind=kind,
                                       good=good, at_ns=int(self.time * 1000))
        self.last_time = max(self.last_time, self.time)
        return identifier

    def connection(self, name):
        if name not in self.connections:
            raise ScenarioError(f"unknown connection {name}")
        return self.connections[name]

    # STATEMENTS
    def conn(self, name, options):
        peer_ip, peer_port = endpoint(options.pop("peer"))
        local_ip, local_port = endpoint(options.pop("local"))
        port = number(options.pop("port"))
        index = number(options.pop("index"))
        if index >= self.variant.conns:
            raise ScenarioError(f"index {index} beyond {self.variant.conns} connections")
        rcv = number(options.pop("rcv")) & MASK32
        connection = dict(
            name=name, index=index, port=port, group=port // 4,
            cid=((port // 4) << 11) | index, peer_ip=peer_ip, peer_port=peer_port,
            local_ip=local_ip, local_port=local_port, rcv=rcv,
            snd=number(options.pop("snd", "1000")) & MASK32,
            edge=(rcv + number(options.pop("window"))) & MASK32,
            shift=number(options.pop("shift", "0")),
            mac=frames.mac_value(options.pop("mac", f"02:10:00:00:{port:02x}:{index & 0xFF:02x}")),
            vlan=number(options["vlan"]) if "vlan" in options else None,
            neighbor=number(options.pop("neighbor", str(index % 32))))
        options.pop("vlan", None)
        if options:
            raise ScenarioError(f"unknown options {sorted(options)}")
        self.connections[name] = connection

    def install(self, name, options):
        connection = self.connection(name)
        connection["installed"] = True
        group = connection["group"]
        vlan = connection["vlan"]
        neighbor = dict(peer_mac=connection["mac"], vlan=int(vlan is not None),
                        vlan_tci=vlan or 0)
        if self.neighbor_tables[group].get(connection["neighbor"]) != neighbor:
            self.event(group, EV_NEIGHBOR, dict(neighbor, neighbor=connection["neighbor"]))
            self.neighbor_tables[group][connection["neighbor"]] = neighbor
        self.event(group, EV_INSTALL, dict(
            conn=connection["index"], port=connection["port"] % 4,
            peer_ip=connection["peer_ip"], local_ip=connection["local_ip"],
            peer_port=connection["peer_port"], local_port=connection["local_port"],
            rcv_nxt=connection["rcv"], snd_nxt=connection["snd"],
            window_edge=connection["edge"], window_shift=connection["shift"],
            neighbor=connection["neighbor"]))

    def simple_event(self, op, name):
        connection = self.connection(name)
        if op == EV_REMOVE:
            connection["removed"] = True
        self.event(connection["group"], op, dict(conn=connection["index"]))
        if op == EV_READ:
            words = 4 + 2 * self.variant.niv
            self.register(f"read {{time}} {ADDR_READ_STATE:04x} 1 read_state", read_us(1))
            self.register(f"read {{time}} {ADDR_CONTEXT:04x} {words} "
                          f"context_g{connection['group']}", read_us(words))

    def credit(self, name, options):
        connection = self.connection(name)
        edge = options.pop("edge")
        edge = (connection["rcv"] + number(edge[1:])) & MASK32 if edge.startswith("+") \
            else number(edge) & MASK32
        snd = number(options.pop("snd", str(connection["snd"]))) & MASK32
        update = number(options.pop("update", "0"))
        # credit_t: window_update, snd_nxt, window_edge, cid
        value = (update << 76) | (snd << 44) | (edge << 12) | connection["cid"]
        count = number(options.pop("count", "1"))
        every = microseconds(options.pop("every", "0"))
        if options or (count > 1 and every <= 0):
            raise ScenarioError("credit takes edge, snd, update, and count with every")
        start = self.time
        for index in range(count):
            self.time = start + index * every
            self.command(f"credit {value:020x}")
        self.time = start

    def offset(self, text):
        if text.startswith("ring"):
            return self.variant.ring + (number(text[4:]) if len(text) > 4 else 0)
        return number(text)

    def seg(self, name, options):
        connection = self.connection(name)
        seq = (connection["rcv"] + self.offset(options.pop("off"))) & MASK32
        length = number(options.pop("len", "0"))
        flags = 0
        for letter in options.pop("flags", "A"):
            flags |= FLAG_LETTERS[letter]
        kind = options.pop("kind", "tcp")
        payload = bytes(payload_byte(connection["cid"], (seq + k) & MASK32) for k in range(length))
        stored = frames.build_segment(
            connection["mac"], local_mac(connection["port"]), connection["peer_ip"],
            connection["local_ip"], connection["peer_port"], connection["local_port"], seq,
            number(options.pop("ack", str(connection["snd"]))) & MASK32, flags,
            number(options.pop("win", "8192")), payload, vlan_tci=connection["vlan"],
            bad_ip_sum=kind == "bad_ip_sum", bad_tcp_sum=kind == "bad_tcp_sum")
        return self.add_frame(connection["port"], stored, kind, options)

    def run(self, name, options):
        offset = number(options.pop("off"))
        length = number(options.pop("len"))
        mss = number(options.pop("mss"))
        gap = options.pop("gap", str(MIN_GAP))
        if options:
            raise ScenarioError(f"unknown options {sorted(options)}")
        for start in range(offset, offset + length, mss):
            self.seg(name, dict(off=str(start), len=str(min(mss, offset + length - start)),
                                gap=gap))

    def frame(self, options):
        port = number(options.pop("port"))
        kind = options.pop("kind")
        length = number(options.pop("len", "46"))
        peer_mac = 0x0210_0000_F000 | port
        body = bytes((k * 7 + port) & 0xFF for k in range(length))
        committed = True
        if kind == "fill":
            stored = filled_frame(local_mac(port), peer_mac, length, options)
        elif kind == "arp":
            stored = frames.build_ethernet(local_mac(port), peer_mac, frames.ETHERTYPE_ARP, body)
        elif kind == "ipv6":
            stored = frames.build_ethernet(local_mac(port), peer_mac, frames.ETHERTYPE_IPV6, body)
        elif kind in ("udp", "ip_options", "fragment", "unknown", "syn"):
            segment = dict(src_ip="10.99.0.2", dst_ip="10.0.0.1", src_port=5555 + port,
                           dst_port=80, seq=1, ack=1, payload=body[:length])
            extra = {}
            if kind == "udp":
                extra["protocol"] = 17
            elif kind == "ip_options":
                extra["ip_options"] = bytes(4)
            elif kind == "fragment":
                extra["flags_fragment"] = 0x2000
            elif kind == "syn":
                extra["flags"] = FLAG_SYN
            stored = frames.build_segment(local_mac(port), peer_mac, **segment, **extra)
        elif kind == "truncated":
            stored = frames.build_ethernet(local_mac(port), peer_mac, frames.ETHERTYPE_IPV4,
                                           bytes([0x45]) + body[:10])
        elif kind == "runt":
            stored = frames.build_ethernet(local_mac(port), peer_mac, frames.ETHERTYPE_ARP,
                                           body[:20], pad=False)
            wire = bytes(frames.PREAMBLE) + stored + frames.fcs(stored)
            identifier = self.new_id(port, options.pop("id", None))
            gap = number(options.pop("gap", str(MIN_GAP)))
            self.port_items[port].append(
                f"frame {identifier} {gap} {int(self.time * 1000)} -1 -1 {wire.hex()}")
            self.advance(port, gap, len(wire))
            self.frames[identifier] = dict(port=port, stored=stored.hex(), kind=kind,
                                           good=False, at_ns=int(self.time * 1000))
            return identifier
        elif kind == "long":
            stored = frames.build_ethernet(local_mac(port), peer_mac, frames.ETHERTYPE_ARP,
                                           bytes(1520))
            committed = False
        else:
            raise ScenarioError(f"unknown frame kind {kind}")
        return self.add_frame(port, stored, kind, options, committed)

    def control_segment(self, name, options):
        connection = self.connection(name)
        flags = 0
        for letter in options.pop("flags", "AF"):
            flags |= FLAG_LETTERS[letter]
        data = frames.build_segment(
            connection["mac"], local_mac(connection["port"]), connection["local_ip"],
            connection["peer_ip"], connection["local_port"], connection["peer_port"],
            number(options.pop("seq", str(connection["snd"]))) & MASK32,
            number(options.pop("ack", str(connection["rcv"]))) & MASK32, flags,
            number(options.pop("win", "8192")), bytes(number(options.pop("len", "0"))),
            vlan_tci=connection["vlan"])
        if len(data) > 98:
            raise ScenarioError(f"control frame of {len(data)} bytes, at most 98 pass the link")
        return connection["port"], data

    def control(self, options, plain=()):
        if plain:
            port, data = self.control_segment(plain[0], options)
        else:
            port = number(options.pop("port"))
            length = number(options.pop("len", "60"))
            if "fill" in options:
                data = filled_frame(0x0210_0000_E000 | port, local_mac(port), length - 14, options)
                data = data[:length]
            else:
                data = local_mac(port).to_bytes(6, "big") + \
                    (0x0210_0000_E000 | port).to_bytes(6, "big")
                data += bytes([0x08, 0x06]) + bytes((k * 13 + 1) & 0xFF for k in range(length - 14))
        self.controls.append(dict(port=port, frame=control_frame(data).hex(),
                                  at_ns=int(self.time * 1000)))
        self.command(f"control {port} {data.hex()}")

    def statement(self, words):
        keyword, arguments = words[0], words[1:]
        options = dict(word.split("=", 1) for word in arguments if "=" in word)
        plain = [word for word in arguments if "=" not in word]
        if keyword not in ("variants", "limit", "settle", "drift", "conn", "at", "install",
                           "latency", "expect", "option"):
            self.begin_traffic()
        if keyword == "variants":
            self.variants = plain
        elif keyword == "limit":
            self.limit = microseconds(plain[0])
        elif keyword == "settle":
            self.settle = microseconds(plain[0])
        elif keyword == "drift":
            self.drift[number(plain[0])] = float(plain[1])
        elif keyword == "conn":
            self.conn(plain[0], options)
        elif keyword == "at":
            self.time = microseconds(plain[0])
        elif keyword == "install":
            self.install(plain[0], options)
        elif keyword == "remove":
            self.simple_event(EV_REMOVE, plain[0])
        elif keyword == "read":
            self.simple_event(EV_READ, plain[0])
        elif keyword == "credit":
            self.credit(plain[0], options)
        elif keyword == "seg":
            count = number(options.pop("count", "1"))
            if count > 1 and "id" in options:
                raise ScenarioError("a segment sent more than once takes no id")
            for _ in range(count):
                self.seg(plain[0], dict(options))
        elif keyword == "run":
            self.run(plain[0], options)
        elif keyword == "frame":
            self.frame(options)
        elif keyword == "stop":
            port = number(options.pop("port"))
            duration = int(microseconds(options.pop("for")) * 1000)
            self.port_items[port].append(f"idle_until {int(self.time * 1000)}")
            self.port_items[port].append(f"stop {duration}")
            self.cursor[port] = max(self.cursor[port], int(self.time * 1000)) + duration
        elif keyword == "reset":
            if plain[0] not in DOMAINS or options:
                raise ScenarioError(f"reset takes one of {', '.join(DOMAINS)} and no options, "
                                    f"since a reset pulse has a fixed length")
            self.register_write(ADDR_RESET, [1 << RESET_BITS[plain[0]]])
            if plain[0] == "eng":
                self.eng_reset()
        elif keyword == "rxreset":
            port = number(options.pop("port"))
            if options:
                raise ScenarioError(f"unknown options {sorted(options)}")
            self.register_write(ADDR_RESET, [1 << port])
        elif keyword == "hold_host":
            self.command(f"hold_host {int(microseconds(options.pop('for')) * 1000)}")
        elif keyword == "corrupt":
            self.command(f"corrupt_{plain[0]} {number(options.pop('words'))}")
        elif keyword == "drop_return":
            self.command(f"drop_return {number(options.pop('frames'))}")
        elif keyword == "return_off":
            self.command(f"return_off {int(microseconds(options.pop('for')) * 1000)}")
        elif keyword == "control":
            self.control(options, plain)
        elif keyword == "hashflip":
            connection = self.connection(plain[0])
            table, way = number(options.pop("table")), number(options.pop("way"))
            crc = frames.tuple_crc(connection["peer_ip"], connection["local_ip"],
                                   connection["peer_port"], connection["local_port"])
            bucket = (crc >> (16 * table)) & (self.variant.buckets - 1)
            slot = (table << 11) | (bucket << 2) | way
            self.command(f"hashflip {connection['group']} {slot:x} "
                         f"{number(options.pop('bit')):x}")
        elif keyword == "regcheck":
            if number(options.pop("snapshot", "1")):
                self.register_write(ADDR_SNAPSHOT, [1])
            self.register(f"check {{time}} {number(options.pop('addr')):04x} "
                          f"{number(options.pop('value')):08x}", read_us(1))
        elif keyword == "latency":
            bound = options.pop("max")
            bound = LATENCY_BOUNDS[self.variant.name].get(bound) or number(bound)
            marked = options.pop("known_miss", "0")
            marked = int(marked == self.variant.name) if marked in VARIANTS else number(marked)
            ahead = options.pop("ahead", None)
            if ahead not in (None, "event"):
                raise ScenarioError(f"ahead={ahead}, only ahead=event is known")
            self.latency.append(dict(frame=plain[0], max_ns=bound,
                                     blocks=number(options.pop("blocks", "-1")),
                                     known_miss=marked, ahead=ahead,
                                     miss_set=options.pop("miss_set", "")))
        elif keyword == "expect":
            item = dict(kind=plain[0])
            if plain[0] in ("credit", "removed", "release", "installed", "overtake"):
                connection = self.connection(plain[1])
                item.update(name=plain[1], group=connection["group"], index=connection["index"],
                            cid=connection["cid"], peer_port=connection["peer_port"])
            elif plain[0] in ("record", "ack_seq"):
                connection = self.connection(plain[1])
                item.update(name=plain[1], cid=connection["cid"], port=connection["port"],
                            peer_ip=connection["peer_ip"], peer_port=connection["peer_port"],
                            at_ns=int(self.time * 1000))
                if plain[0] == "record":
                    item["record_kind"] = options.pop("kind", "any")
                    if item["record_kind"] not in ("data", "peer", "any", "exception"):
                        raise ScenarioError(f"record kind {item['record_kind']}")
                    if "reason" in options:
                        item["reason"] = REASONS[options.pop("reason")]
                    item.update(local_ip=connection["local_ip"],
                                local_port=connection["local_port"])
                for key in ("fin", "ack", "seq", "count"):
                    if key in options:
                        item[key] = number(options.pop(key)) & MASK32
                if "off" in options:
                    item["seq"] = (connection["rcv"] + number(options.pop("off"))) & MASK32
            elif plain[0] == "almost_full":
                item.update(group=number(options.pop("group")))
            elif plain[0] not in ("retrain", "link_up"):
                raise ScenarioError(f"unknown expectation {plain[0]}")
            self.expectations.append(item)
        elif keyword == "option":
            for key, value in options.items():
                self.options[key] = number(value)
            options = {}
        else:
            raise ScenarioError(f"unknown statement {keyword}")


def generate(variant, path, outdir):
    name = os.path.splitext(os.path.basename(path))[0]
    scenario = Scenario(variant, name)
    scenario.time = REGISTER_START_US
    scenario.register(f"check {{time}} {ADDR_ID:04x} {0x544F4500 | (variant == 'wan'):08x}",
                      read_us(1))
    scenario.local_macs()
    scenario.time = 0.0
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                scenario.statement(words)
            except (ScenarioError, KeyError, ValueError, IndexError) as error:
                raise ScenarioError(f"{path}:{number_}: {error}")
    if variant not in scenario.variants:
        return None
    if scenario.start is None:
        raise ScenarioError(f"{path}: no traffic after the setup")

    busy = max([scenario.last_time * 1000] + scenario.cursor) / 1000
    limit = scenario.limit or max(busy + scenario.settle, MIN_LIMIT)
    os.makedirs(outdir, exist_ok=True)
    for port in range(8):
        with open(os.path.join(outdir, f"phy{port}.txt"), "w") as handle:
            handle.write("\n".join(scenario.port_items[port] + ["end"]) + "\n")
    with open(os.path.join(outdir, "commands.txt"), "w") as handle:
        handle.write(f"variant {variant}\n")
        handle.write(f"limit {int(limit * 1000)}\n")
        for port in range(8):
            handle.write(f"drift {port} {scenario.drift[port]}\n")
        for time, _, text in sorted(scenario.registers):
            handle.write("reg " + text.format(time=int(time * 1000)) + "\n")
        for time, _, text in sorted(scenario.commands):
            handle.write(f"at {int(time * 1000)} {text}\n")
        handle.write("done\n")
    meta = dict(scenario=name, variant=variant, limit_ns=int(limit * 1000),
                start_ns=int(scenario.start * 1000), setup_end_ns=int(scenario.setup_end * 1000),
                connections=scenario.connections, frames=scenario.frames,
                controls=scenario.controls, latency=scenario.latency,
                expectations=scenario.expectations,
                options=scenario.options, local_macs=[local_mac(port) for port in range(8)])
    with open(os.path.join(outdir, "meta.json"), "w") as handle:
        json.dump(meta, handle, indent=1)
    return meta


def main(argv):
    if len(argv) != 4:
        print("usage: python3 tb/top/gen.py VARIANT SCENARIO OUTDIR", file=sys.stderr)
        return 2
    try:
        meta = generate(argv[1], argv[2], argv[3])
    except (ScenarioError, OSError) as error:
        print(f"gen: {error}", file=sys.stderr)
        return 1
    if meta is None:
        print(f"gen: {argv[2]} does not run in the {argv[1]} variant")
        return 3
    print(f"gen: {len(meta['frames'])} frames, setup ends at about {meta['setup_end_ns']} ns, "
          f"traffic from {meta['start_ns']} ns, limit {meta['limit_ns']} ns, variant {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
