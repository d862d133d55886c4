"""Check the engine outputs of a case against expectations written from the specification.

Usage: python3 tb/engine/expect.py CASE EXPECT TRACE ACTUAL

EXPECT has a line for every segment the engine takes, in the order it takes
them, and may have read lines and a counters line. Numbers are decimal or 0x
hexadecimal.

    NAME off=N len=L FIELD=VALUE ... [noack]
    read NAME [slot=T:W] [rcv=+N] [valid=V] [failed=F] [removing=R] [fin_seen=F]
    counters hash_failed=N

NAME, off and len name the segment as the case sends it and are checked against
the traced summary, except with off=* for a frame whose summary carries no
sequence number (class CLS_BAD_SUM or CLS_MALFORMED). The verdict fields are
action (drop, host, ring, exception), fin, reason (not_tcp, unknown, control,
failed, ecc, hash), conn (a connection name or a number), trim, keep, drain and
peer (peer_record). The fields of the segment's ACK request are ack (+N counts
from the connection's initial RCV.NXT), seq, urgent and blocks, and noack says
that the segment makes no ACK request. Fields not given are not checked.

Read lines, if there are any, name every debug read of the case in order and
check the context it returns. slot=T:W is way W of the connection's bucket in
hash table T, the bucket taken from the tuple's hash as the parser computes it.

The outputs are taken from the testbench logs alone. A segment's verdict is the
next verdict that is not an event record, and its ACK request is the one that
leaves on its port in the fixed cycle after its grant.
"""
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

from compare import ACK_CYCLE, read_outputs, CompareError      # noqa: E402
from refmodel.engine import VARIANTS                            # noqa: E402
from refmodel.fields import VERDICT, ACK_REQUEST, SUMMARY, CONTEXT, MASK32  # noqa: E402
from refmodel.frames import ip_value, tuple_crc                 # noqa: E402
from refmodel.replay import read_trace, TraceError              # noqa: E402

ACTIONS = {"drop": 0, "host": 1, "ring": 2, "exception": 3}
REASONS = {"none": 0, "not_tcp": 1, "unknown": 2, "control": 3, "failed": 4, "ecc": 5,
           "hash": 6}
VERDICT_FIELDS = {"action": "action", "fin": "fin", "reason": "reason", "conn": "conn",
                  "trim": "trim_front", "keep": "keep_length", "drain": "drain_length",
                  "peer": "peer_record"}
ACK_FIELDS = ("ack", "seq", "urgent", "blocks")


class ExpectError(Exception):
    pass


def number(text):
    return int(text, 0)


def read_connections(path):
    connections = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) > 2 and words[0] == "conn":
                options = dict(word.split("=", 1) for word in words[2:] if "=" in word)
                peer_ip, peer_port = options["peer"].rsplit(":", 1)
                local_ip, local_port = options["local"].rsplit(":", 1)
                connections[words[1]] = dict(index=number(options["index"]),
                                             rcv=number(options["rcv"]) & MASK32,
                                             crc=tuple_crc(ip_value(peer_ip), ip_value(local_ip),
                                                           number(peer_port), number(local_port)))
    return connections


def read_expectations(path, connections):
    items, counters, reads = [], {}, []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            if words[0] == "counters":
                for word in words[1:]:
                    name, value = word.split("=", 1)
                    counters[name] = number(value)
                continue
            if words[0] == "read":
                if words[1] not in connections:
                    raise ExpectError(f"{where}: unknown connection {words[1]}")
                reads.append(dict(name=words[1], where=where,
                                  fields=dict(word.split("=", 1) for word in words[2:])))
                continue
            if words[0] not in connections:
                raise ExpectError(f"{where}: unknown connection {words[0]}")
            item = dict(name=words[0], where=where, noack="noack" in words, verdict={}, ack={})
            for word in words[1:]:
                if word == "noack":
                    continue
                if "=" not in word:
                    raise ExpectError(f"{where}: cannot parse '{word}'")
                key, value = word.split("=", 1)
                if key == "off" and value == "*":
                    item[key] = None
                elif key in ("off", "len"):
                    item[key] = number(value)
                elif key == "action":
                    item["verdict"]["action"] = ACTIONS[value]
                elif key == "reason":
                    item["verdict"]["reason"] = REASONS[value]
                elif key == "conn":
                    item["verdict"]["conn"] = connections[value]["index"] \
                        if value in connections else number(value)
                elif key in VERDICT_FIELDS:
                    item["verdict"][VERDICT_FIELDS[key]] = number(value)
                elif key == "ack" and value.startswith("+"):
                    item["ack"]["ack"] = (connections[words[0]]["rcv"] + number(value[1:])) & MASK32
                elif key in ACK_FIELDS:
                    item["ack"][key] = number(value) & MASK32
                else:
                    raise ExpectError(f"{where}: unknown field {key}")
            if "off" not in item or "len" not in item:
                raise ExpectError(f"{where}: off and len name the segment")
            if item["noack"] and item["ack"]:
                raise ExpectError(f"{where}: noack with ACK fields")
            items.append(item)
    if not items:
        raise ExpectError(f"{path}: no expectations")
    return items, counters, reads


def read_faults(variant, connections, reads, results):
    problems = []
    if len(results) != len(reads):
        problems.append(f"{len(results)} debug reads, {len(reads)} expected")
    buckets = VARIANTS[variant].buckets
    for item, (_, (context, _)) in zip(reads, results):
        connection = connections[item["name"]]
        state = CONTEXT.unpack(context & ((1 << CONTEXT.width) - 1))
        for key, value in item["fields"].items():
            if key == "slot":
                table, way = (number(part) for part in value.split(":"))
                bucket = (connection["crc"] >> (16 * table)) & (buckets - 1)
                want = dict(slot=(table << 11) | (bucket << 2) | way, slot_stash=0)
            elif key == "rcv":
                want = dict(rcv_nxt=(connection["rcv"] + number(value.lstrip("+"))) & MASK32)
            elif key in ("valid", "fin_seen", "failed", "removing"):
                want = {key: number(value)}
            else:
                raise ExpectError(f"{item['where']}: unknown read field {key}")
            for field, expected in want.items():
                if state[field] != expected:
                    problems.append(f"{item['where']} (read {item['name']}): {field} "
                                    f"{state[field]:#x}, expected {expected:#x}")
    return problems


def check(case, expect, trace, actual):
    connections = read_connections(case)
    items, counters, reads = read_expectations(expect, connections)
    variant, requests = read_trace(trace)
    outputs, errors = read_outputs(actual)
    problems = [f"testbench error: {text}" for text in errors]

    # Segments with their grant cycles, the k-th traced segment of a port being
    # the k-th grant on its stream
    grants = {}
    for tag, (stream,) in outputs["grant"]:
        grants.setdefault(stream, []).append(int(tag[1:]))
    taken = {}
    segments = []
    for kind, _tag, port, _ack_full, _conn, value in requests:
        if kind != "seg":
            continue
        position = taken.get(port, 0)
        taken[port] = position + 1
        if position >= len(grants.get(port, [])):
            raise ExpectError(f"no grant logged for segment {len(segments)} on port {port}")
        segments.append(dict(summary=SUMMARY.unpack(value), port=port,
                             grant=grants[port][position]))

    verdicts = [VERDICT.unpack(values[0]) for _, values in outputs["verdict"]]
    verdicts = [verdict for verdict in verdicts if not verdict["event_record"]]
    acks = {}
    for tag, (valid, value) in outputs["ack"]:
        if valid & (valid - 1) or not valid:
            problems.append(f"ACK request at {tag} with ack_valid {valid:#x}")
            continue
        acks[(int(tag[1:]), valid.bit_length() - 1)] = ACK_REQUEST.unpack(value)

    if len(segments) != len(items):
        problems.append(f"{len(segments)} segments traced, {len(items)} expected")
    if len(verdicts) != len(segments):
        problems.append(f"{len(verdicts)} segment verdicts for {len(segments)} traced segments")

    for index, (item, segment) in enumerate(zip(items, segments)):
        connection = connections[item["name"]]
        summary = segment["summary"]
        label = f"{item['where']} ({item['name']} off={item['off']} len={item['len']})"
        seq = (connection["rcv"] + (item["off"] or 0)) & MASK32
        if item["off"] is not None and (summary["seq"] != seq
                                        or summary["payload_length"] != item["len"]):
            problems.append(f"{label}: segment {index} taken is seq {summary['seq']:#x} length "
                            f"{summary['payload_length']}, not seq {seq:#x} length {item['len']}")
            continue
        if index < len(verdicts):
            verdict = verdicts[index]
            for field, want in item["verdict"].items():
                if verdict[field] != want:
                    problems.append(f"{label}: verdict {field} {verdict[field]:#x}, expected "
                                    f"{want:#x}")
        request = acks.get((segment["grant"] + ACK_CYCLE[variant], segment["port"]))
        if item["noack"] and request is not None:
            problems.append(f"{label}: ACK request with ack {request['ack']:#x} urgent "
                            f"{request['urgent']}, expected none")
        elif item["ack"] and request is None:
            problems.append(f"{label}: no ACK request in cycle {ACK_CYCLE[variant]} after the "
                            f"grant in cycle {segment['grant']}")
        elif item["ack"]:
            for field, want in item["ack"].items():
                if request[field] != want:
                    problems.append(f"{label}: ACK request {field} {request[field]:#x}, "
                                    f"expected {want:#x}")

    if reads:
        problems.extend(read_faults(variant, connections, reads, outputs["read"]))

    if counters:
        if not outputs["counters"]:
            problems.append("no counters line in the outputs")
        else:
            values = outputs["counters"][-1][1]
            for name, want in counters.items():
                if name != "hash_failed":
                    raise ExpectError(f"{expect}: unknown counter {name}")
                if len(values) < 3:
                    problems.append("the counters line carries no hash_failed value")
                elif values[2] != want:
                    problems.append(f"hash_failed {values[2]}, expected {want}")
    return len(items), problems


def main(argv):
    if len(argv) != 5:
        print("usage: expect.py CASE EXPECT TRACE ACTUAL", file=sys.stderr)
        return 2
    try:
        count, problems = check(*argv[1:])
    except (ExpectError, CompareError, TraceError, OSError, KeyError, ValueError) as error:
        print(f"expect: FAIL: {error}")
        return 1
    for problem in problems:
        print(f"expect: {problem}")
    print(f"expect: {count} segments, {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
