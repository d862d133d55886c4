"""Turn an engine case file into the stimulus memories of the engine testbench.

Usage: python3 tb/engine/make_inputs.py VARIANT CASE OUTDIR

A case is a list of statements, one a line, with # comments. Numbers are
decimal or 0x hexadecimal.

    conn NAME index=N peer=IP:PORT local=IP:PORT rcv=N window=N
         [port=P] [snd=N] [shift=S] [neighbor=K] [mac=MAC] [vlan=TCI]
    at T                     release time of what follows, in cycles from the
                             first request the engine serves
    wait N                   move the release time on by N cycles
    install NAME             also index=, port=, rcv=, snd=, window=, shift=, neighbor=
    remove NAME | remove index=N      (release, read and credit likewise)
    neighbor K mac=MAC [vlan=TCI]
    credit NAME edge=N|+N [snd=N] [update=1]
    seg NAME off=N|seq=N [len=L] [flags=A] [port=P] [win=W] [ack=N] [kind=K]
    ackfull MASK             ack_full of ports 3..0 from the release time on
    almostfull 0|1
    ecc NAME word=W bits=B[,B]       flip data bits of stored word W in the RAM
    hashflip NAME table=T way=W bit=N|index+K|valid|check+K
                             flip one stored bit of way W of the bucket of
                             the connection's tuple in hash table T (0 or 1)
    displace NAME [port=P] | displace index=N port=P
                             a displacement report of the index from port P
                             (the connection's port by default), at least a
                             slot after the one before
    variant storage|wan      the case runs in that variant only
    next STATEMENT           a seg or event paired with the request line before
                             it: released once that request is taken, and it
                             must be granted in the next slot

conn only names a connection. off and edge=+N count from the connection's
initial RCV.NXT, window=N puts the initial right edge N bytes beyond it.
flags are letters of A F S R P U (- for none). kind builds a frame that is not a
plain TCP segment: bad_ip_sum, bad_tcp_sum, ip_options, fragment, udp, ipv6,
arp, truncated or tcp_options. Stored words 0 and 1 are the context, and word
2 + i is the interval entry at index i. A flip must be planted while no request
of the connection is in the pipeline.

A stored hash slot counts its bits from bit 0 of the tuple {peer ip, local ip,
peer port, local port}. Bits 95:0 are the tuple, followed by the low CONN_W bits
of the index, the valid bit and the CHECK_W check bits, 116 bits in the storage
variant and 108 in WAN, and index+K, valid and check+K name a bit in either.
The model keeps a flipped slot as it is until an install, a remove or the
reset walk writes it. A hashflip must be planted while no request that reads
or writes the bucket is in the pipeline.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from refmodel import frames                                   # noqa: E402
from refmodel.engine import VARIANTS, tuple_buckets, slot_width  # noqa: E402
from refmodel.fields import (EVENT, MASK32, CLS_TCP, CLS_EXCEPTION, CLS_BAD_SUM,  # noqa: E402
                             CLS_MALFORMED, FLAG_ACK, FLAG_FIN, FLAG_SYN, FLAG_RST, FLAG_PSH,
                             FLAG_URG, EV_INSTALL, EV_REMOVE, EV_CREDIT, EV_READ, EV_NEIGHBOR,
                             EV_RELEASE)

DEPTH = 8192              # entries a stream, as in the testbench
EVENT_STREAM = 4          # stream number of the event queue in a lead
REQUESTS = ("seg", "install", "remove", "release", "read", "neighbor", "credit")
MAX_FRAME = 1518
CONTROL_ACK_FULL = 1
CONTROL_ALMOST_FULL = 2
CONTROL_ECC = 3
CONTROL_HASH = 4
CONTROL_DISPLACE = 5
FLAG_LETTERS = {"A": FLAG_ACK, "F": FLAG_FIN, "S": FLAG_SYN, "R": FLAG_RST, "P": FLAG_PSH,
                "U": FLAG_URG, "-": 0}
KIND_CLASS = {"tcp": CLS_TCP, "tcp_options": CLS_TCP, "bad_ip_sum": CLS_BAD_SUM,
              "bad_tcp_sum": CLS_BAD_SUM, "ip_options": CLS_EXCEPTION,
              "fragment": CLS_EXCEPTION, "udp": CLS_EXCEPTION, "ipv6": CLS_EXCEPTION,
              "arp": CLS_EXCEPTION, "truncated": CLS_MALFORMED}


class CaseError(Exception):
    pass


def number(text):
    return int(text, 0)


def endpoint(text):
    address, port = text.rsplit(":", 1)
    return frames.ip_value(address), number(port)


def slot_bit(variant, text):
    name, _, offset = text.partition("+")
    base = {"index": 96, "valid": 96 + variant.conn_w, "check": 97 + variant.conn_w}
    if name not in base:
        return number(text)
    return base[name] + number(offset or "0")


class Case:
    def __init__(self, variant):
        self.variant = VARIANTS[variant]
        self.time = 100
        self.connections = {}
        self.ports = [[] for _ in range(4)]
        self.events = []
        self.controls = []
        self.last_request = None     # (stream, index) of the last seg or event
        self.lead = 0

    # STATEMENTS
    def conn(self, name, options):
        peer_ip, peer_port = endpoint(options.pop("peer"))
        local_ip, local_port = endpoint(options.pop("local"))
        connection = dict(index=number(options.pop("index")), port=number(options.pop("port", "0")),
                          peer_ip=peer_ip, peer_port=peer_port, local_ip=local_ip,
                          local_port=local_port, rcv=number(options.pop("rcv")) & MASK32,
                          snd=number(options.pop("snd", "1000")),
                          window=number(options.pop("window")),
                          shift=number(options.pop("shift", "0")),
                          neighbor=number(options.pop("neighbor", "0")),
                          mac=frames.mac_value(options.pop("mac", "02:00:00:00:10:00")),
                          vlan=number(options["vlan"]) if "vlan" in options else None)
        options.pop("vlan", None)
        if connection["index"] >= self.variant.conns:
            raise CaseError(f"index {connection['index']} beyond {self.variant.name} size")
        self.connections[name] = connection

    def install(self, connection, options):
        values = dict(connection)
        for key in ("index", "port", "rcv", "snd", "window", "shift", "neighbor"):
            if key in options:
                values[key] = number(options.pop(key))
        self.event(op=EV_INSTALL, conn=values["index"], port=values["port"],
                   peer_ip=values["peer_ip"], local_ip=values["local_ip"],
                   peer_port=values["peer_port"], local_port=values["local_port"],
                   rcv_nxt=values["rcv"] & MASK32, snd_nxt=values["snd"] & MASK32,
                   window_edge=(values["rcv"] + values["window"]) & MASK32,
                   window_shift=values["shift"], neighbor=values["neighbor"])

    def credit(self, connection, options):
        edge = options.pop("edge")
        if edge.startswith("+"):
            edge = connection["rcv"] + number(edge[1:])
        else:
            edge = number(edge)
        self.event(op=EV_CREDIT, conn=connection["index"], window_edge=edge & MASK32,
                   snd_nxt=number(options.pop("snd", str(connection.get("snd", 0)))) & MASK32,
                   window_update=number(options.pop("update", "0")))

    def segment(self, connection, options):
        if "off" in options:
            seq = connection["rcv"] + number(options.pop("off"))
        else:
            seq = number(options.pop("seq"))
        length = number(options.pop("len", "0"))
        flags = 0
        for letter in options.pop("flags", "A"):
            flags |= FLAG_LETTERS[letter]
        port = number(options.pop("port", str(connection["port"])))
        kind = options.pop("kind", "tcp")
        seq &= MASK32
        payload = bytes((seq + index) & 0xFF for index in range(length))
        arguments = dict(dst_mac=0x02_00_00_00_00_00 | port, src_mac=connection["mac"],
                         src_ip=connection["peer_ip"], dst_ip=connection["local_ip"],
                         src_port=connection["peer_port"], dst_port=connection["local_port"],
                         seq=seq, ack=number(options.pop("ack", str(connection["snd"]))) & MASK32,
                         flags=flags, window=number(options.pop("win", "8192")),
                         payload=payload, vlan_tci=connection["vlan"])
        if kind == "bad_ip_sum":
            arguments["bad_ip_sum"] = True
        elif kind == "bad_tcp_sum":
            arguments["bad_tcp_sum"] = True
        elif kind == "ip_options":
            arguments["ip_options"] = bytes([0x01, 0x01, 0x01, 0x00])
        elif kind == "tcp_options":
            arguments["tcp_options"] = bytes([0x01, 0x01, 0x08, 0x0A]) + bytes(8)
        elif kind == "fragment":
            arguments["flags_fragment"] = 0x2000
        elif kind == "udp":
            arguments["protocol"] = 17
        elif kind not in ("tcp", "ipv6", "arp", "truncated"):
            raise CaseError(f"unknown kind {kind}")
        stored = frames.build_segment(**arguments)
        if kind in ("ipv6", "arp"):
            ethertype = frames.ETHERTYPE_IPV6 if kind == "ipv6" else frames.ETHERTYPE_ARP
            stored = frames.build_ethernet(arguments["dst_mac"], connection["mac"], ethertype,
                                           stored[14 if connection["vlan"] is None else 18:],
                                           connection["vlan"])
        elif kind == "truncated":
            stored = stored[:14 + 30] + bytes(16)
        if len(stored) > MAX_FRAME:
            raise CaseError(f"frame of {len(stored)} bytes is longer than {MAX_FRAME}")
        summary = frames.parse(stored)
        if summary["frame_class"] != KIND_CLASS[kind]:
            raise CaseError(f"frame of kind {kind} parsed as class {summary['frame_class']}")
        self.ports[port].append((self.time, self.lead, frames.pack_summary(summary)))
        self.last_request = (port, len(self.ports[port]) - 1)

    def event(self, **values):
        self.events.append((self.time, self.lead, EVENT.pack(values)))
        self.last_request = (EVENT_STREAM, len(self.events) - 1)

    # PARSER
    def statement(self, words):
        command, arguments = words[0], words[1:]
        if command == "next":
            if not arguments or arguments[0] not in REQUESTS:
                raise CaseError("next takes a seg or an event")
            if self.last_request is None:
                raise CaseError("next without a request before it")
            stream, index = self.last_request
            self.lead = (1 << 19) | (stream << 16) | index
            try:
                self.statement(arguments)
            finally:
                self.lead = 0
            return
        options = {}
        positional = []
        for argument in arguments:
            if "=" in argument:
                key, value = argument.split("=", 1)
                options[key] = value
            else:
                positional.append(argument)

        def named():
            if positional:
                if positional[0] not in self.connections:
                    raise CaseError(f"unknown connection {positional[0]}")
                connection = dict(self.connections[positional[0]])
                if "index" in options:
                    connection["index"] = number(options.pop("index"))
                return connection
            return {"index": number(options.pop("index"))}

        if command == "variant":
            if positional[0] not in ("storage", "wan"):
                raise CaseError(f"unknown variant {positional[0]}")
            if positional[0] != self.variant.name:
                raise CaseError(f"case for the {positional[0]} variant only")
        elif command == "conn":
            self.conn(positional[0], options)
        elif command == "at":
            self.time = number(positional[0])
        elif command == "wait":
            self.time += number(positional[0])
        elif command == "install":
            self.install(named(), options)
        elif command in ("remove", "release", "read"):
            op = {"remove": EV_REMOVE, "release": EV_RELEASE, "read": EV_READ}[command]
            self.event(op=op, conn=named()["index"])
        elif command == "neighbor":
            tci = options.pop("vlan", None)
            self.event(op=EV_NEIGHBOR, neighbor=number(positional[0]),
                       peer_mac=frames.mac_value(options.pop("mac")),
                       vlan=int(tci is not None), vlan_tci=number(tci) if tci else 0)
        elif command == "credit":
            self.credit(named(), options)
        elif command == "seg":
            self.segment(named(), options)
        elif command == "ackfull":
            self.controls.append((self.time, 0, CONTROL_ACK_FULL, number(positional[0])))
        elif command == "almostfull":
            self.controls.append((self.time, 0, CONTROL_ALMOST_FULL, number(positional[0])))
        elif command == "ecc":
            connection = named()
            word = number(options.pop("word"))
            mask = 0
            for bit in options.pop("bits").split(","):
                mask |= 1 << number(bit)
            if not 0 <= word < 2 + self.variant.niv or mask >> 64:
                raise CaseError("word or bits out of range")
            self.controls.append((self.time, 0, CONTROL_ECC,
                                  (mask << 32) | (word << 16) | connection["index"]))
        elif command == "displace":
            connection = named()
            port = number(options.pop("port")) if "port" in options else connection["port"]
            if not 0 <= port < 4:
                raise CaseError("port out of range")
            self.controls.append((self.time, 0, CONTROL_DISPLACE,
                                  (port << 16) | connection["index"]))
        elif command == "hashflip":
            if not positional or positional[0] not in self.connections:
                raise CaseError("hashflip names a connection")
            connection = self.connections[positional[0]]
            table = number(options.pop("table"))
            way = number(options.pop("way"))
            bit = slot_bit(self.variant, options.pop("bit"))
            if table not in (0, 1) or not 0 <= way < 4 or not 0 <= bit < slot_width(self.variant):
                raise CaseError("table, way or bit out of range")
            key = (connection["peer_ip"], connection["local_ip"], connection["peer_port"],
                   connection["local_port"])
            bucket = tuple_buckets(self.variant, key)[table]
            slot = (table << 11) | (bucket << 2) | way
            self.controls.append((self.time, 0, CONTROL_HASH, (bit << 16) | slot))
        else:
            raise CaseError(f"unknown statement {command}")
        if options:
            raise CaseError(f"unused options {sorted(options)}")

    def read(self, path):
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                try:
                    self.statement(words)
                except (CaseError, KeyError, ValueError, IndexError) as error:
                    raise CaseError(f"{path}:{line_number}: {line.strip()}: {error}")

    # MEMORIES
    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        streams = [("ports.memh", [(port * DEPTH, items) for port, items in enumerate(self.ports)],
                    320),
                   ("events.memh", [(0, self.events)], 284),
                   ("controls.memh", [(0, [(time, lead, (kind << 96) | value)
                                           for time, lead, kind, value in self.controls])],
                    100)]
        for name, blocks, width in streams:
            with open(os.path.join(directory, name), "w") as handle:
                for base, items in blocks:
                    if len(items) >= DEPTH:
                        raise CaseError(f"{name}: more than {DEPTH - 1} entries")
                    previous = 0
                    handle.write(f"@{base:x}\n")
                    for time, lead, value in items:
                        if time < previous:
                            raise CaseError(f"{name}: release times go backwards")
                        previous = time
                        entry = ((1 << (width + 52)) | (lead << (width + 32)) | (time << width)
                                 | value)
                        handle.write(f"{entry:0{(width + 56) // 4}x}\n")


def main(argv):
    if len(argv) != 4 or argv[1] not in VARIANTS:
        print("usage: make_inputs.py storage|wan CASE OUTDIR", file=sys.stderr)
        return 2
    case = Case(argv[1])
    try:
        case.read(argv[2])
        case.write(argv[3])
    except CaseError as error:
        print(f"make_inputs: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
