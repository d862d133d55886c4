"""Usage: python3 tb/top/check.py [--plant FAULT] RUNDIR

FAULT is one of ack, record, drain, stream, control, pointer, write, latency, trace, missing,
empty, read, header_sum, arbiter, owed, displaced, own_frame, and of line_rate, share, refusal,
sdram_bytes, sdram_rate, histogram, concurrency, delivery, acked for a full-rate run, and is
put into the expected data, the logs or a threshold before the comparison. The owed fault
replays every owed step as a plain sweep step.
"""
import bisect
import json
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)

from refmodel import frames                                   # noqa: E402
from refmodel.ackframe import ack_frame                       # noqa: E402
from refmodel.engine import GroupEngine, VARIANTS             # noqa: E402
from refmodel.fields import (SUMMARY, EVENT, VERDICT, RECORD_HEADER, MASK32,  # noqa: E402
                             EV_CREDIT, EV_INSTALL, EV_RELEASE, EVC_INSTALLED, EVC_REMOVED,
                             REC_DATA, REC_DRAIN, REC_EXCEPTION, REC_EVENT, REC_DELIVERED,
                             REC_PEER, ACT_RING, FLAG_ACK, FLAG_FIN, FLAG_SYN, FLAG_RST,
                             FLAG_URG)
from refmodel.records import (Record, Rings, DeliveredPointer, mover,  # noqa: E402
                              CONN_BITS)

KIND_NAMES = {1: "REC_DATA", 2: "REC_DRAIN", 3: "REC_EXCEPTION", 4: "REC_EVENT",
              5: "REC_PEER", 6: "REC_DELIVERED"}
REPEAT_WINDOW = 256       # bytes a repeated SDRAM write may reach back
PLANTS = ("ack", "record", "drain", "stream", "control", "pointer", "write", "latency", "trace", "missing", "empty",
          "read", "header_sum", "arbiter", "owed", "displaced", "line_rate", "share", "refusal",
          "sdram_bytes", "sdram_rate", "histogram", "concurrency", "delivery", "acked",
          "own_frame")
plant = None


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, area, text):
        self.failures.append(f"{area}: {text}")

    def note(self, area, text):
        self.notes.append(f"{area}: {text}")


# LOGS
def read_lines(path, required=True):
    if plant == "missing" and path.endswith("records.txt"):
        path += ".planted"
    if not os.path.exists(path):
        raise CheckError(f"missing log {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if plant == "empty" and path.endswith("sdram_writes.txt"):
        lines = []
    if required and not lines:
        raise CheckError(f"empty log {path}")
    return lines


def read_trace(path):
    requests = []
    lines = read_lines(path)
    if not lines[0].startswith("variant "):
        raise CheckError(f"{path}: no variant line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        try:
            if words[0] == "seg" and len(words) == 6:
                requests.append(("seg", words[1], int(words[2], 16), int(words[3], 16),
                                 int(words[4], 16), int(words[5], 16)))
            elif words[0] == "evt" and len(words) == 5:
                requests.append(("evt", words[1], None, int(words[2], 16), int(words[3], 16),
                                 int(words[4], 16)))
            elif words[0] == "swp" and len(words) == 5 and words[4] in ("0", "1"):
                requests.append(("swp", words[1], None, int(words[2], 16), int(words[3], 16),
                                 int(words[4])))
            elif words[0] == "rst" and len(words) == 2:
                requests.append(("rst", words[1], None, 0, 0, None))
            elif words[0] == "hash" and len(words) == 4:
                requests.append(("hash", words[1], None, 0, 0,
                                 (int(words[2], 16), int(words[3], 16))))
            else:
                raise ValueError("unknown line")
        except (ValueError, IndexError) as error:
            raise CheckError(f"{path}:{number}: cannot parse '{line}' ({error})")
    if plant == "trace":
        segments = [index for index, request in enumerate(requests) if request[0] == "seg"]
        if segments:
            del requests[segments[0]]
    return lines[0].split()[1], requests


def read_port_log(path):
    received, transmitted, stops = {}, [], []
    for line in read_lines(path):
        words = line.split()
        if words[0] == "rx":
            received[words[1]] = dict(first=int(words[2]), last=int(words[3]), count=int(words[4]))
        elif words[0] == "tx":
            transmitted.append(dict(start=int(words[1]), end=int(words[2]), gap=int(words[3]),
                                    error=int(words[4]), data=bytes.fromhex(words[5])))
        elif words[0] in ("port", "stop", "restart", "end", "txer"):
            stops.append(words)
        else:
            raise CheckError(f"{path}: cannot parse '{line}'")
    if not any(words[0] == "end" for words in stops):
        raise CheckError(f"{path}: no end line, the run did not finish")
    return received, transmitted, stops


def read_records(path):
    records, aborts = [], 0
    for line in read_lines(path):
        words = line.split()
        if words[0] == "#":
            continue
        if words[0] == "abort":
            aborts += 1
        elif words[0] == "rec" and len(words) >= 4:
            records.append((int(words[1]), [int(word, 16) for word in words[2:]]))
        else:
            raise CheckError(f"{path}: cannot parse '{line}'")
    return records, aborts


def read_writes(path):
    writes = []
    for line in read_lines(path):
        words = line.split()
        if words[0] == "#":
            continue
        if words[0] != "w" or len(words) != 5:
            raise CheckError(f"{path}: cannot parse '{line}'")
        writes.append((int(words[1]), int(words[2], 16), int(words[3], 16), int(words[4], 16)))
    return writes


# RECORDS
def record_from_words(words):
    header = RECORD_HEADER.unpack(words[0] | (words[1] << 64))
    payload = b"".join(word.to_bytes(8, "little") for word in words[2:])
    return Record(header, payload[:header["length"]])


def describe(record):
    header = record.header
    kind = KIND_NAMES.get(header["kind"], f"kind {header['kind']}")
    return (f"{kind} cid {header['cid']:#05x} port {header['port']} seq {header['seq']} "
            f"length {header['length']} info {header['info']} fin {header['fin']} "
            f"delivered {header['spare']} peer_ack {header['peer_ack']} "
            f"peer_window {header['peer_window']}")


def first_difference(expected, actual):
    for index, (left, right) in enumerate(zip(expected, actual)):
        if left != right:
            return index
    return min(len(expected), len(actual))


# REPLAY
class FrameMatcher:
    """Pairs each summary the engine took with the frame the PHY sent."""

    def __init__(self, meta):
        self.by_port = [[] for _ in range(8)]
        for identifier, frame in meta["frames"].items():
            stored = bytes.fromhex(frame["stored"])
            self.by_port[frame["port"]].append((identifier, stored, frames.parse(stored)))
        self.next = [0] * 8

    def match(self, port, summary):
        """The frame of a summary, and the fields in which the summary is not the frame's."""
        queue = self.by_port[port]
        for index in range(self.next[port], len(queue)):
            identifier, stored, parsed = queue[index]
            if parsed == summary:
                self.next[port] = index + 1
                return identifier, stored, []
        for index in range(self.next[port], len(queue)):
            identifier, stored, parsed = queue[index]
            if all(parsed[name] == summary[name]
                   for name in ("frame_class", "frame_length", "src_mac")):
                self.next[port] = index + 1
                return identifier, stored, [f"{name} {summary[name]} (frame {parsed[name]})"
                                            for name in parsed if parsed[name] != summary[name]]
        return None, None, None


def replay(variant, group, requests, matcher, report):
    engine = GroupEngine(variant)
    rings = Rings(variant)
    expected = dict(records=[], writes=[], drains=[], acks=[[] for _ in range(4)], segments=[],
                    reads=[], owed={}, engine=engine)
    area = f"group {group} replay"
    summary_faults, first_fault = 0, None

    def emit(verdicts, summary=None, frame=b"", segment=None):
        for verdict in verdicts:
            output = mover(variant, group, verdict, summary, frame)
            expected["records"].extend(output.records)
            for address, data in output.ring_writes:
                rings.write(address, data)
                expected["writes"].append((address, data))
            for drain in output.drains:
                expected["drains"].extend(rings.drain_records(drain))

    for index, (kind, tag, port, ack_full, conn, value) in enumerate(requests):
        if kind == "seg":
            summary = SUMMARY.unpack(value)
            identifier, stored, differences = matcher.match(4 * group + port, summary)
            if identifier is None:
                report.fail(area, f"request r{index} ({tag}): the summary taken on port "
                                  f"{4 * group + port} matches no frame sent after the previous "
                                  f"one (seq {summary['seq']}, class {summary['frame_class']})")
                return expected
            if differences:
                summary_faults += 1
                if summary_faults == 1:
                    first_fault = (f"port {4 * group + port} frame {identifier}, request r{index} "
                                   f"({tag}): " + ", ".join(differences))
            result = engine.segment(port, summary, ack_full)
            emit(result.verdicts, summary, stored)
            verdicts = [VERDICT.unpack(verdict) for verdict in result.verdicts]
            verdict = next((item for item in verdicts if not item["event_record"]), None)
            segment = dict(frame=identifier, requests=[], port=4 * group + port,
                           payload=summary["payload_length"],
                           action=verdict["action"] if verdict else None,
                           kept=verdict["keep_length"] if verdict else 0)
            expected["segments"].append(segment)
        elif kind == "evt":
            result = engine.event(EVENT.unpack(value), ack_full)
            emit(result.verdicts)
            expected["reads"].extend(result.reads)
            segment = None
        elif kind == "swp":
            result = engine.sweep(conn, ack_full, 0 if plant == "owed" else value)
            if value:
                expected["owed"][index] = result.ack_port is not None
            segment = None
        elif kind == "hash":
            engine.inject_hash(*value)
            continue
        else:
            emit(engine.reset_walk().verdicts)
            continue
        issued = int(tag[1:]) if tag.startswith("t") else 0
        for request in result.acks:
            expected["acks"][request["port"]].append(dict(request, request_index=index,
                                                          frame=segment and segment["frame"],
                                                          issued=issued))
    if summary_faults:
        report.fail("header summary", f"group {group}: {summary_faults} summaries differ from "
                                      f"their frames, the first at {first_fault}")
    return expected


# HOST RECORDS
def plant_byte(records, kind):
    for record in records:
        if record.header["kind"] == kind and record.payload:
            record.payload = bytes([record.payload[0] ^ 0x01]) + record.payload[1:]
            return True
    return False


def check_records(meta, expected, records, report):
    actual = [(time, record_from_words(words)) for time, words in records]
    area = "host records"
    if plant == "record" and not any(plant_byte(e["records"], REC_DATA) for e in expected):
        report.fail("plant", "no REC_DATA to plant a wrong byte in")
    if plant == "drain" and not any(plant_byte(e["drains"], REC_DRAIN) for e in expected):
        report.fail("plant", "no REC_DRAIN to plant a wrong byte in")

    # Mover and drain records of each group in their own order
    for group in range(2):
        mover_actual = [record for _, record in actual
                        if record.header["cid"] >> CONN_BITS == group
                        and record.header["kind"] not in (REC_DRAIN, REC_DELIVERED)]
        drain_actual = [record for _, record in actual
                        if record.header["cid"] >> CONN_BITS == group
                        and record.header["kind"] == REC_DRAIN]
        for name, wanted, got in (("mover", expected[group]["records"], mover_actual),
                                  ("drain", expected[group]["drains"], drain_actual)):
            # The delivered bit is the host link's and is checked below.
            wanted = [Record(dict(record.header, spare=0), record.payload) for record in wanted]
            got = [Record(dict(record.header, spare=0), record.payload) for record in got]
            wanted_words = [record.words() for record in wanted]
            got_words = [record.words() for record in got]
            index = first_difference(wanted_words, got_words)
            if index < max(len(wanted_words), len(got_words)):
                text = f"group {group} {name} record {index} of {len(wanted_words)} expected, " \
                       f"{len(got_words)} received:"
                text += "\n    expected " + (describe(wanted[index]) if index < len(wanted)
                                             else "nothing")
                text += "\n    received " + (describe(got[index]) if index < len(got)
                                             else "nothing")
                if index < len(wanted) and index < len(got) and \
                        wanted[index].payload != got[index].payload:
                    offset = first_difference(wanted[index].payload, got[index].payload)
                    text += f"\n    payload differs from byte {offset}"
                report.fail(area, text)

    # Delivered bits and REC_DELIVERED records from the commit order
    pointer = DeliveredPointer()
    wanted = []
    try:
        for _, record in actual:
            if record.header["kind"] == REC_DELIVERED:
                continue
            wanted.extend(pointer.commit(Record(dict(record.header, spare=0), record.payload)))
    except ValueError as error:
        report.fail(area, f"delivered pointer: {error}")
        return None
    if plant == "pointer":
        for record in wanted:
            if record.header["kind"] == REC_DATA:
                record.header["spare"] ^= 1
                break
    got = [record for _, record in actual]

    # A set delivered bit on REC_DELIVERED is reported once and then masked,
    # so that it does not hide the comparison of the pointer values.
    marked = sum(1 for record in got
                 if record.header["kind"] == REC_DELIVERED and record.header["spare"])
    if marked:
        report.fail(area, f"{marked} REC_DELIVERED records carry the delivered bit, which the "
                          f"record format leaves zero for that kind")
        got = [Record(dict(record.header, spare=0), record.payload)
               if record.header["kind"] == REC_DELIVERED else record for record in got]
    wanted_words = [record.words() for record in wanted]
    got_words = [record.words() for record in got]
    index = first_difference(wanted_words, got_words)
    if index < max(len(wanted_words), len(got_words)):
        report.fail(area, f"delivered pointer, record {index} in commit order:"
                          f"\n    expected {describe(wanted[index]) if index < len(wanted) else 'nothing'}"
                          f"\n    received {describe(got[index]) if index < len(got) else 'nothing'}")
    return pointer


def check_final_pointers(meta, engines, pointer, report):
    if pointer is None or meta["options"].get("final_pointer", 1) == 0:
        return
    for name, connection in meta["connections"].items():
        engine = engines[connection["group"]]
        context = engine.contexts[connection["index"] & (engine.variant.conns - 1)]
        if not context["valid"]:
            continue
        end = (context["rcv_nxt"] - context["fin_seen"]) & MASK32
        if end == connection["rcv"]:
            continue
        got = pointer.pointer.get(connection["cid"])
        if got != end:
            report.fail("delivered pointer", f"connection {name} ends at {end}, the host's "
                                             f"delivered pointer is at {got}")


# ACK FRAMES
def ack_key(request):
    return (request["peer_ip"], request["peer_port"], request["local_ip"], request["local_port"])


def frame_key(data):
    stored = frames.receive(data)
    if stored is None:
        return None
    summary = frames.parse(stored)
    if summary["frame_class"] != frames.CLS_TCP:
        return None
    return (summary["dst_ip"], summary["dst_port"], summary["src_ip"], summary["src_port"])


def check_acks(meta, expected, transmitted, tx_resets, report, eng_resets=()):
    covered = {}
    planted_ack = False
    for port in range(8):
        group, local_port = divmod(port, 4)
        area = f"port {port} ACK frames"
        requests = expected[group]["acks"][local_port]
        if plant == "ack" and requests and not planted_ack:
            requests[0] = dict(requests[0], window=requests[0]["window"] ^ 1)
            planted_ack = True
        controls = ControlFrames(meta, port, meta.get("start_shift_ps", 0))
        mac = meta["local_macs"][port]
        pending = {}
        for index, request in enumerate(requests):
            pending.setdefault(ack_key(request), []).append(index)
        position = {key: 0 for key in pending}
        failed = False

        for number, frame in enumerate(transmitted[port]):
            data = frame["data"]
            if frame["error"]:
                report.fail(area, f"frame {number} at {frame['start']} ps has TX_ER set")
            if number and frame["gap"] < 12:
                report.fail(area, f"frame {number} follows a gap of {frame['gap']} bytes")
            if frames.receive(data) is None:
                if any(start <= frame["end"] and frame["start"] <= end for start, end in tx_resets):
                    report.note(area, f"frame {number} at {frame['start']} ps was cut by the "
                                      f"tx_clk reset")
                else:
                    report.fail(area, f"frame {number} at {frame['start']} ps has a bad "
                                      f"preamble, length or FCS: {data.hex()}")
                continue
            if controls.take(area, number, frame, tx_resets, report):
                continue
            key = frame_key(data)
            if key not in pending:
                report.fail(area, f"frame {number} at {frame['start']} ps answers no request "
                                  f"of the model: {data.hex()}")
                failed = True
                break
            indexes = pending[key]
            found = None
            for slot in range(position[key], len(indexes)):
                request = requests[indexes[slot]]
                for trimmed in (False, True):
                    if ack_frame(request, mac, trimmed) == data:
                        found = slot, trimmed
                        break
                if found:
                    break
            if found is None:
                want = ack_frame(requests[indexes[min(position[key], len(indexes) - 1)]], mac)
                offset = first_difference(want, data)
                report.fail(area, f"frame {number} at {frame['start']} ps equals no remaining "
                                  f"request of its connection; against the next one it differs "
                                  f"from wire byte {offset}:\n    expected {want.hex()}"
                                  f"\n    received {data.hex()}")
                failed = True
                break
            slot, trimmed = found
            for skipped in range(position[key], slot + 1):
                covered[(port, indexes[skipped])] = dict(start=frame["start"], trimmed=trimmed,
                                                         data=data)
            position[key] = slot + 1

        if failed:
            continue
        check_trimming(area, port, requests, covered, report)
        for key, indexes in pending.items():
            if position[key] < len(indexes):
                request = requests[indexes[-1]]
                if lost_at_reset(requests, indexes[position[key]:], eng_resets):
                    report.note(area, f"{len(indexes) - position[key]} ACK requests of peer "
                                      f"port {request['peer_port']} were pending at an eng_clk "
                                      f"reset and lost with it")
                    continue
                report.fail(area, f"the last ACK request of peer port {request['peer_port']} "
                                  f"(ack {request['ack']}, {request['blocks']} blocks) was never "
                                  f"sent, {len(indexes) - position[key]} requests left")
        controls.finish(area, tx_resets, report)
    return covered


# Pending ACK requests are lost at an eng_clk reset, so the unsent requests
# of a connection are excused when every one of them was issued before one.
def lost_at_reset(requests, unsent, eng_resets):
    return bool(eng_resets) and all(requests[index]["issued"] < max(eng_resets)
                                    for index in unsent)


# A frame carries one SACK block only while another urgent request of the
# port waits. A request counts as waiting from its trace pulse, and a frame
# that keeps all its blocks is faulted only when the other request had been
# waiting for longer than the crossing to tx_clk can take.
CROSSING_MARGIN_PS = 200_000


def check_trimming(area, port, requests, covered, report):
    sent = {}
    for index, request in enumerate(requests):
        frame = covered.get((port, index))
        if frame is not None:
            sent.setdefault(frame["start"], []).append(index)
    for start, indexes in sorted(sent.items()):
        own = max(indexes)
        request = requests[own]
        frame = covered[(port, own)]
        waiting = [other for other, candidate in enumerate(requests)
                   if other not in indexes and candidate["urgent"] and candidate["issued"] < start
                   and (covered.get((port, other)) is None
                        or covered[(port, other)]["start"] > start)]
        if frame["trimmed"] and request["blocks"] > 1 and not waiting:
            report.fail(area, f"the frame at {start} ps carries one of {request['blocks']} SACK "
                              f"blocks while no other urgent request waits")
        long_waiting = [other for other in waiting
                        if requests[other]["issued"] < start - CROSSING_MARGIN_PS]
        if not frame["trimmed"] and request["blocks"] > 1 and long_waiting:
            report.fail(area, f"the frame at {start} ps carries {request['blocks']} SACK blocks "
                              f"while an urgent request issued at "
                              f"{requests[long_waiting[0]]['issued']} ps waits")


def sack_blocks(data):
    stored = frames.receive(data)
    summary = frames.parse(stored)
    return (summary["data_offset"] - 5 - 1) // 2 if summary["data_offset"] > 5 else 0


def check_latency(meta, expected, received, covered, waits, report):
    if plant == "latency":
        if not meta["latency"]:
            report.fail("plant", "no latency item to plant a bound in")
        else:
            meta["latency"][0] = dict(meta["latency"][0], max_ns=1, known_miss=0)
    marked = {}
    for item in meta["latency"]:
        identifier = item["frame"]
        frame = meta["frames"].get(identifier)
        area = f"latency {identifier}"
        if frame is None or identifier not in received[frame["port"]]:
            report.fail(area, "the segment was not sent")
            continue
        port = frame["port"]
        group, local_port = divmod(port, 4)
        requests = expected[group]["acks"][local_port]
        ends = [covered.get((port, index)) for index, request in enumerate(requests)
                if request["frame"] == identifier]
        if not ends or ends[0] is None:
            report.fail(area, "no ACK frame answers the segment")
            continue
        latency = (ends[0]["start"] - received[port][identifier]["last"]) / 1000
        blocks = sack_blocks(ends[0]["data"])
        text = f"{latency:.0f} ns against {item['max_ns']} ns, {blocks} SACK blocks"
        wait = waits.get(identifier) if waits else None
        if wait:
            text += f", arbiter wait {wait['wait']} cycles behind a slot of {wait['ahead']}"
        if item.get("ahead") and not wait:
            report.fail(area, f"{text}, and no arbiter wait was logged for it")
        elif item.get("ahead") and wait["ahead"] != item["ahead"]:
            report.fail(area, f"{text}, not of {item['ahead']} as the scenario asks")
        elif item["blocks"] >= 0 and blocks != item["blocks"]:
            report.fail(area, f"{text}, expected {item['blocks']} blocks")
        elif item["known_miss"]:
            marked.setdefault(item.get("miss_set", ""), []).append(latency - item["max_ns"])
            report.note(area, f"{text}: " + ("known miss of the wire limit, as expected"
                                            if latency > item["max_ns"] else "within the bound"))
        elif latency > item["max_ns"]:
            report.fail(area, text)
        else:
            report.note(area, text)

    # A known miss is shown when one segment of its set misses the bound. A
    # scenario in which none does no longer reaches the case it was written for.
    for name, margins in sorted(marked.items()):
        if max(margins) <= 0:
            report.fail("latency", f"none of the {len(margins)} segments marked as the known "
                                   f"miss{' ' + name if name else ''} was acknowledged later "
                                   f"than its bound, the nearest {-max(margins):.0f} ns within it")
        else:
            report.note("latency", f"known miss{' ' + name if name else ''} shown by "
                                   f"{sum(1 for margin in margins if margin > 0)} of "
                                   f"{len(margins)} marked segments, the latest "
                                   f"{max(margins):.0f} ns beyond the bound")


# ARBITER WAIT
# The testbench logs the eng_clk cycle in which each port summary is first
# offered, the cycle in which it is taken and the cycle of each event grant.
# A summary is granted in the cycle before it is taken, and its wait runs from
# its offer to its grant. The slot in progress at the offer is the last grant
# of the group no more than a slot before it, or a sweep step if there is none.
SLOT_CYCLES = 12


def arbiter_waits(meta, expected, lines, report):
    """Every summary's wait by port, and by frame when the run had no eng_clk reset."""
    offers = [None] * 8
    by_port = [[] for _ in range(8)]
    grants = [[], []]
    resets = 0
    for words in (line.split() for line in lines if line.startswith("arb ")):
        try:
            if words[1] == "reset":
                offers = [None] * 8
                resets += any(by_port)
            elif words[1] == "offer":
                offers[int(words[2])] = int(words[3])
            elif words[1] == "take":
                port, cycle = int(words[2]), int(words[3])
                if offers[port] is None:
                    raise CheckError(f"tb.txt: port {port} summary taken in cycle {cycle} was "
                                     f"never offered")
                by_port[port].append(dict(offer=offers[port], grant=cycle - 1))
                grants[port // 4].append((cycle - 1, "segment"))
                offers[port] = None
            elif words[1] == "event":
                grants[int(words[2])].append((int(words[3]), "event"))
            else:
                raise ValueError("unknown line")
        except (ValueError, IndexError) as error:
            raise CheckError(f"tb.txt: cannot parse '{' '.join(words)}' ({error})")
    if not any(by_port):
        return None, None

    if plant == "arbiter":
        # The longest wait is passed over by one more slot.
        top = max((wait for port in by_port for wait in port),
                  key=lambda wait: wait["grant"] - wait["offer"])
        top["grant"] += SLOT_CYCLES
    for group in range(2):
        grants[group].sort()
    for port in range(8):
        cycles = [cycle for cycle, _ in grants[port // 4]]
        for wait in by_port[port]:
            wait["wait"] = wait["grant"] - wait["offer"]
            index = bisect.bisect_right(cycles, wait["offer"]) - 1
            if index >= 0 and wait["offer"] - cycles[index] < SLOT_CYCLES:
                wait["ahead"] = grants[port // 4][index][1]
            else:
                wait["ahead"] = "sweep"

    by_frame = {}
    if resets == 0:
        for group in range(2):
            for local_port in range(4):
                port = 4 * group + local_port
                segments = [segment for segment in expected[group]["segments"]
                            if segment["port"] == port]
                if len(segments) != len(by_port[port]):
                    report.fail("arbiter wait", f"port {port}: {len(by_port[port])} summaries "
                                                f"taken, {len(segments)} in the trace")
                    continue
                for segment, wait in zip(segments, by_port[port]):
                    wait["frame"] = segment["frame"]
                    by_frame[segment["frame"]] = wait
    return by_port, by_frame


def check_arbiter(run, meta, by_port, report):
    options = meta["options"]
    wanted = {name: options[name] for name in ("arbiter_wait_max", "arbiter_wait_reach")
              if name in options}
    if not wanted:
        return
    area = "arbiter wait"
    if by_port is None:
        report.fail(area, "the testbench logged no arbiter offers and takes")
        return
    figures = dict(scenario=meta["scenario"], variant=meta["variant"], groups=[])
    largest = None
    for group in range(2):
        waits = [wait for port in range(4 * group, 4 * group + 4) for wait in by_port[port]]
        if not waits:
            continue
        histogram = {}
        for wait in waits:
            histogram[wait["wait"]] = histogram.get(wait["wait"], 0) + 1
        top = max(waits, key=lambda wait: wait["wait"])
        behind_event = sum(1 for wait in waits if wait["ahead"] == "event")
        figures["groups"].append(dict(group=group, summaries=len(waits), histogram=histogram,
                                      largest=top["wait"], largest_frame=top.get("frame"),
                                      behind_event=behind_event))
        report.note(area, f"group {group}: {len(waits)} summaries, {behind_event} offered during "
                          f"an event slot, waits in cycles " +
                    " ".join(f"{cycles}:{count}" for cycles, count in sorted(histogram.items())) +
                    f", largest {top['wait']} ({top.get('frame', 'frame unknown')}, behind a "
                    f"slot of {top['ahead']})")
        if largest is None or top["wait"] > largest["wait"]:
            largest = top
        over = [wait for wait in waits if wait["wait"] > wanted.get("arbiter_wait_max", 1 << 30)]
        if over:
            report.fail(area, f"group {group}: {len(over)} of {len(waits)} summaries waited more "
                              f"than {wanted['arbiter_wait_max']} cycles, the first "
                              f"{over[0].get('frame', '')} {over[0]['wait']} cycles from cycle "
                              f"{over[0]['offer']} behind a slot of {over[0]['ahead']}")
    if largest is None:
        report.fail(area, "no port summary was taken")
    elif largest["wait"] < wanted.get("arbiter_wait_reach", 0):
        report.fail(area, f"the largest wait is {largest['wait']} cycles, the scenario asks "
                          f"that one reach {wanted['arbiter_wait_reach']}")
    with open(os.path.join(run, "arbiter.json"), "w") as handle:
        json.dump(figures, handle, indent=1)


# ACK LATENCY OF EVERY OUT-OF-ORDER SEGMENT
def check_ack_bound(meta, expected, received, covered, report):
    bound = meta["options"].get("ack_bound")
    if bound is None or meta["options"].get("full_rate"):
        return
    area = "ACK bound"
    latencies, unanswered = [], 0
    for group in range(2):
        for local_port in range(4):
            port = 4 * group + local_port
            first_request = {}
            for index, request in enumerate(expected[group]["acks"][local_port]):
                first_request.setdefault(request["frame"], index)
            for segment in expected[group]["segments"]:
                if segment["action"] != ACT_RING or segment["port"] != port:
                    continue
                index = first_request.get(segment["frame"])
                answer = covered.get((port, index)) if index is not None else None
                if answer is None:
                    unanswered += 1
                    continue
                last = received[port][segment["frame"]]["last"]
                latencies.append(((answer["start"] - last) / 1000, segment["frame"]))
    if not latencies:
        report.fail(area, "no out-of-order segment was acknowledged")
        return
    edges = list(range(0, bound + 1, HISTOGRAM_STEP_NS))
    histogram = [f"{low}-{high}:{sum(1 for value, _ in latencies if low <= value < high)}"
                 for low, high in zip(edges, edges[1:])]
    histogram.append(f"{bound}+:{sum(1 for value, _ in latencies if value >= bound)}")
    latest = max(latencies)
    report.note(area, f"{len(latencies)} out-of-order segments acknowledged after "
                      f"{min(latencies)[0]:.0f} to {latest[0]:.0f} ns ({latest[1]}), ns " +
                " ".join(histogram))
    above = [value for value, _ in latencies if value > bound]
    if unanswered:
        report.fail(area, f"{unanswered} out-of-order segments have no ACK frame")
    if above:
        report.fail(area, f"{len(above)} of {len(latencies)} out-of-order segments acknowledged "
                          f"later than {bound} ns, the latest {latest[1]} after {latest[0]:.0f} ns")


# IPV4 HEADER SUMS OF ACK FRAMES
# The check of the frames above compares every byte, but only for the sums that
# a scenario happens to produce. A scenario that asks for these counts fails
# when its untagged four-block ACKs no longer reach the sums it was written
# for, for example after its addresses change.
HEADER_SUM_OPTIONS = {
    "ip_sum_carry": "carries out of 16 bits",
    "ip_sum_multiple_carry": "carries two or more out of 16 bits",
    "ip_sum_refold": "carries again when the carry is added back",
    "ip_sum_all_ones": "folds to 0xffff",
}
FOUR_BLOCK_OFFSET = 14          # TCP data offset with four SACK blocks


def header_sum_classes(stored):
    """Classes of the IPv4 header sum of an untagged four-block ACK, else None."""
    if stored is None or len(stored) < 54 or stored[12:14] != b"\x08\x00" or \
            stored[14] != 0x45 or stored[46] >> 4 != FOUR_BLOCK_OFFSET:
        return None
    header = stored[14:24] + (b"" if plant == "header_sum" else stored[26:34])
    total = sum(int.from_bytes(header[k:k + 2], "big") for k in range(0, len(header), 2))
    once = (total & 0xFFFF) + (total >> 16)
    folded = (once & 0xFFFF) + (once >> 16)
    classes = set()
    if total >> 16:
        classes.add("ip_sum_carry")
    if total >> 17:
        classes.add("ip_sum_multiple_carry")
    if once >> 16:
        classes.add("ip_sum_refold")
    if folded == 0xFFFF:
        classes.add("ip_sum_all_ones")
    return classes


def check_header_sums(meta, transmitted, report):
    wanted = {name: meta["options"][name] for name in HEADER_SUM_OPTIONS
              if name in meta["options"]}
    if not wanted:
        return
    counts = {name: 0 for name in HEADER_SUM_OPTIONS}
    frames_counted = 0
    for port in range(8):
        for frame in transmitted[port]:
            classes = header_sum_classes(frames.receive(frame["data"]))
            if classes is None:
                continue
            frames_counted += 1
            for name in classes:
                counts[name] += 1
    area = "IPv4 header sums"
    report.note(area, f"{frames_counted} untagged four-block ACK frames, whose header sum " +
                ", ".join(f"{text} in {counts[name]}" for name, text in HEADER_SUM_OPTIONS.items()))
    for name, least in wanted.items():
        if counts[name] < least:
            report.fail(area, f"the header sum {HEADER_SUM_OPTIONS[name]} in {counts[name]} "
                              f"untagged four-block ACK frames, the scenario asks for at least "
                              f"{least}")


# SDRAM WRITES
def check_writes(meta, expected, writes, report):
    allow_repeat = meta["options"].get("repeat_writes", 0)
    planted = False
    for group in range(2):
        area = f"group {group} SDRAM writes"
        wanted = [(address + offset, value) for address, data in expected[group]["writes"]
                  for offset, value in enumerate(data)]
        if plant == "write" and wanted and not planted:
            wanted[0] = (wanted[0][0], wanted[0][1] ^ 0x01)
            planted = True
        got = []
        for time, word_address, mask, data in writes:
            if word_address >> 23 != group:
                continue
            for lane in range(4):
                if not mask >> lane & 1:
                    got.append((4 * word_address + lane, data >> (8 * lane) & 0xFF, time))
        index, position = 0, 0
        while position < len(got):
            address, value, time = got[position]
            if index < len(wanted) and (address, value) == wanted[index]:
                index += 1
                position += 1
                continue
            if allow_repeat and (address, value) in wanted[max(0, index - REPEAT_WINDOW):index]:
                position += 1
                continue
            break
        if position < len(got) or index < len(wanted):
            expect = wanted[index] if index < len(wanted) else None
            seen = got[position] if position < len(got) else None
            report.fail(area, f"byte {index} of {len(wanted)} expected, {len(got)} written: "
                              f"expected {'nothing' if expect is None else f'{expect[1]:02x} at {expect[0]:#09x}'}, "
                              f"written {'nothing' if seen is None else f'{seen[1]:02x} at {seen[0]:#09x} ({seen[2]} ps)'}")


# FULL-RATE FIGURES
# Measured only with option full_rate=1. The SDRAM limit is the usable rate of
# the specification, section Budgets, SDRAM, and the ACK bound its 2 us.
LINE_RATE_MBPS = 949.3
LINE_RATE_FLOOR = 0.995
USABLE_SDRAM_GBPS = 2.8
SHARE_TOLERANCE = 1.0            # percentage points either side of the scenario's share
ACK_BOUND_NS = 2000
HISTOGRAM_STEP_NS = 250
PEAK_WINDOW_PS = 100_000_000
FULL_RATE_PLANTS = PLANTS[PLANTS.index("line_rate"):]


def add_resends(run, meta):
    """Frames of a run with the testbench sender, in the order each port sent them. A
    resend is logged as the planned frame's id with _rN and gets that frame's entry."""
    order = []
    for port in range(8):
        received, _, _ = read_port_log(os.path.join(run, f"port{port}.txt"))
        for identifier, timing in received.items():
            base = identifier.rsplit("_r", 1)[0]
            if base not in meta["frames"] or meta["frames"][base]["port"] != port:
                raise CheckError(f"port{port}.txt: frame {identifier} was never planned")
            entry = dict(meta["frames"][base], resent_of=base) if base != identifier \
                else meta["frames"][base]
            order.append((port, timing["first"], identifier, entry))
    sent = {identifier for _, _, identifier, _ in order}
    frames_in_order = {identifier: entry for _, _, identifier, entry in sorted(order)}
    frames_in_order.update((identifier, entry) for identifier, entry in meta["frames"].items()
                           if identifier not in sent)
    meta["frames"] = frames_in_order


def check_delivery(meta, records, report):
    """Every planned byte of each connection reaches the host exactly once, and the
    delivered pointer moves forward over committed bytes only, to the end of the stream."""
    area = "full rate delivery"
    streams = {}
    for frame in meta["frames"].values():
        if frame.get("resent_of"):
            continue
        summary = frames.parse(bytes.fromhex(frame["stored"]))
        if summary["frame_class"] != frames.CLS_TCP or not summary["payload_length"]:
            continue
        key = (summary["src_ip"], summary["src_port"])
        streams.setdefault(key, []).append((summary["seq"], summary["payload_length"]))
    by_cid = {}
    for name, connection in meta["connections"].items():
        planned = streams.get((connection["peer_ip"], connection["peer_port"]), [])
        if planned:
            size = sum(length for _, length in planned)
            by_cid[connection["cid"]] = dict(name=name, rcv=connection["rcv"], size=size,
                                             covered=bytearray(size), pointer=0, faults=[])

    committed = [(time, RECORD_HEADER.unpack(words[0] | (words[1] << 64)))
                 for time, words in records]
    if plant == "delivery":
        duplicate = next((index for index, (_, header) in enumerate(committed)
                          if header["kind"] == REC_DATA and header["length"]), None)
        if duplicate is not None:
            committed.insert(duplicate + 1, committed[duplicate])
    for time, header in committed:
        stream = by_cid.get(header["cid"])
        if stream is None:
            continue
        start = (header["seq"] - stream["rcv"]) & MASK32
        if header["kind"] in (REC_DATA, REC_DRAIN) and header["length"]:
            end = start + header["length"]
            if end > stream["size"]:
                stream["faults"].append(f"bytes {start} to {end} at {time} ps lie beyond the "
                                        f"{stream['size']} bytes sent")
                continue
            twice = sum(stream["covered"][start:end])
            if twice:
                stream["faults"].append(f"{twice} bytes of {start} to {end} delivered again "
                                        f"at {time} ps")
            stream["covered"][start:end] = bytes([1]) * header["length"]
        if header["kind"] == REC_DATA and header["spare"]:
            moved = start + header["length"]
        elif header["kind"] == REC_DELIVERED:
            moved = start
        else:
            continue
        if moved < stream["pointer"]:
            stream["faults"].append(f"delivered pointer moved back from {stream['pointer']} to "
                                    f"{moved} at {time} ps")
        elif 0 in stream["covered"][:moved]:
            stream["faults"].append(f"delivered pointer passed byte "
                                    f"{stream['covered'].index(0)}, not yet received, at "
                                    f"{time} ps")
        stream["pointer"] = max(stream["pointer"], moved)

    complete = 0
    for stream in by_cid.values():
        missing = stream["size"] - sum(stream["covered"])
        if missing:
            stream["faults"].append(f"{missing} of {stream['size']} bytes never delivered, the "
                                    f"first at byte {stream['covered'].index(0)}")
        if stream["pointer"] != stream["size"]:
            stream["faults"].append(f"delivered pointer ends at byte {stream['pointer']} of "
                                    f"{stream['size']}")
        for fault in stream["faults"][:3]:
            report.fail(area, f"connection {stream['name']}: {fault}")
        complete += not stream["faults"]
    return complete, len(by_cid)


def sender_figures(meta, received, lines, report):
    """Resends, refusals and the end state of the testbench sender from the log."""
    area = "full rate sender"
    figures = dict(resends=[0] * 8, resend_causes={}, first_resend_ps=None, refusals=[],
                   refusal_kinds={}, open=0, connections=0)
    unsent = sum(1 for identifier, frame in meta["frames"].items()
                 if not frame.get("resent_of") and identifier not in received[frame["port"]])
    if unsent:
        report.fail(area, f"{unsent} planned frames were not sent before the end of the run")
    planted = plant == "acked"
    for words in (line.split() for line in lines):
        if words[0] == "resend":
            port, time, cause = int(words[1]), int(words[2]), words[4]
            figures["resends"][port] += 1
            figures["resend_causes"][cause] = figures["resend_causes"].get(cause, 0) + 1
            if figures["first_resend_ps"] is None:
                figures["first_resend_ps"] = time
        elif words[0] == "refusal":
            figures["refusals"].append(dict(port=int(words[1]), ps=int(words[2]),
                                            state=" ".join(words[3:])))
        elif words[0] == "refusal_kind":
            figures["refusal_kinds"][words[3]] = figures["refusal_kinds"].get(words[3], 0) + 1
        elif words[0] == "sender":
            figures["connections"] += 1
            unacknowledged = (int(words[14]) - int(words[12]) + (1 if planted else 0)) & MASK32
            planted = False
            if unacknowledged:
                report.fail(area, f"port {words[1]} peer port {words[2]}: {unacknowledged} bytes "
                                  f"sent and never acknowledged")
        elif words[0] == "sender_open":
            figures["open"] += 1
    if not figures["connections"]:
        report.fail(area, "the testbench sender wrote no figures, so it did not run")
    return figures


def rate_windows(first, received, meta, writes, reads, records, lines):
    """Port, SDRAM and host link rates over consecutive 100 us windows from the first frame."""
    def window(time):
        return max(0, (time - first) // PEAK_WINDOW_PS)

    count = 1 + max([window(time) for time, _, _, _ in writes] + [window(time) for time in reads] +
                    [window(time) for time, _ in records] + [0])
    rows = [dict(payload=0, frames=0, sdram=0, words=0, refusals=0, resends=0)
            for _ in range(count)]
    for port in range(8):
        for identifier, timing in received[port].items():
            index = window(timing["last"])
            if index < count and identifier in meta["frames"]:
                stored = bytes.fromhex(meta["frames"][identifier]["stored"])
                rows[index]["payload"] += frames.parse(stored)["payload_length"]
                rows[index]["frames"] += 1
    for time, _, mask, _ in writes:
        rows[window(time)]["sdram"] += 4 - bin(mask).count("1")
    for time in reads:
        rows[window(time)]["sdram"] += 4
    for time, words in records:
        rows[window(time)]["words"] += len(words)
    for words in (line.split() for line in lines):
        if words[0] in ("refusal", "resend") and int(words[2]) >= first:
            index = min(window(int(words[2])), count - 1)
            rows[index]["refusals" if words[0] == "refusal" else "resends"] += 1

    # Host link intake words and the SDRAM controller's commands a cycle, from the
    # testbench's stage figures every 100 us
    intake, commands, before = [], [], dict(words=0, cycles=0, commands=0)
    for words in (line.split() for line in lines):
        if words[:4] == ["rates", "window", "intake", "words"]:
            intake.append(int(words[4]) - before["words"])
            before["words"] = int(words[4])
        elif words[:3] == ["rates", "window", "at"]:
            cycles = int(words[7])
        elif words[:3] == ["rates", "window", "controller"]:
            issued = sum(int(words[index]) for index in (4, 6, 8, 10, 12))
            commands.append((issued - before["commands"]) / max(1, cycles - before["cycles"]))
            before.update(commands=issued, cycles=cycles)
    seconds = PEAK_WINDOW_PS / 1e12
    table = []
    for index, row in enumerate(rows):
        table.append(dict(
            window_us=round((first + index * PEAK_WINDOW_PS) / 1e6, 1),
            port_gbps=round(row["payload"] * 8 / seconds / 1e9, 3),
            mfps=round(row["frames"] / seconds / 1e6, 3),
            sdram_gbps=round(row["sdram"] * 8 / seconds / 1e9, 3),
            record_mwps=round(row["words"] / seconds / 1e6, 1),
            intake_mwps=round(intake[index] / seconds / 1e6, 1) if index < len(intake) else None,
            sdram_busy=round(100 * commands[index], 1) if index < len(commands) else None,
            refusals=row["refusals"], resends=row["resends"]))
    return table


def read_sdram_reads(path):
    reads = []
    for line in read_lines(path, required=False):
        words = line.split()
        if words[0] == "#":
            continue
        if words[0] != "r" or len(words) != 3:
            raise CheckError(f"{path}: cannot parse '{line}'")
        reads.append(int(words[1]))
    return reads


def drain_overlap(meta, records):
    """Most ports with a drain in progress at once, and each drain's time from its fill to
    its last burst, both from the host's commit times."""
    port_of = {connection["cid"]: connection["port"] for connection in meta["connections"].values()}
    outstanding, active, most, most_at = {}, {}, 0, None
    started, durations = {}, []
    for time, words in records:
        header = RECORD_HEADER.unpack(words[0] | (words[1] << 64))
        cid = header["cid"]
        if header["kind"] == REC_DATA and header["info"]:
            outstanding[cid] = outstanding.get(cid, 0) + 1
            started.setdefault(cid, []).append(time)
        elif header["kind"] == REC_DRAIN and header["info"] & 1 and outstanding.get(cid):
            outstanding[cid] -= 1
            durations.append(time - started[cid].pop(0))
        else:
            continue
        port = port_of.get(cid)
        active[port] = sum(count for other, count in outstanding.items()
                           if port_of.get(other) == port)
        ports = sum(1 for count in active.values() if count)
        if ports > most:
            most, most_at = ports, time
    return most, most_at, durations


def check_full_rate(run, meta, expected, received, covered, writes, records, lines, report):
    options = meta["options"]
    area = "full rate"
    figures = dict(scenario=meta["scenario"], variant=meta["variant"])

    # Traffic window and port rates, in frames a second for minimum-size traffic
    frame_rate = options.get("frame_rate")
    floor = LINE_RATE_FLOOR * (frame_rate or LINE_RATE_MBPS) * options.get("load", 100) / 100
    floor *= 2 if plant == "line_rate" else 1
    ports, first, last = [], None, None
    for port in range(8):
        sent = [(received[port][identifier], frame) for identifier, frame in meta["frames"].items()
                if frame["port"] == port and identifier in received[port]]
        if not sent:
            ports.append(dict(port=port, frames=0))
            continue
        start = min(timing["first"] for timing, _ in sent)
        end = max(timing["last"] for timing, _ in sent)
        payload = sum(frames.parse(bytes.fromhex(frame["stored"]))["payload_length"]
                      for _, frame in sent)
        rate = payload * 8 / ((end - start) / 1e6)
        first = start if first is None else min(first, start)
        last = end if last is None else max(last, end)
        # A frame's last byte ends its slot less the gap, so the count over the span is
        # taken between frame starts.
        starts = sorted(timing["first"] for timing, _ in sent)
        per_second = (len(starts) - 1) / ((starts[-1] - starts[0]) / 1e12) \
            if len(starts) > 1 else 0.0
        ports.append(dict(port=port, frames=len(sent), payload=payload, mbps=round(rate, 1),
                          fps=round(per_second),
                          resent=sum(1 for _, frame in sent if frame.get("resent_of"))))
        if frame_rate and per_second < floor:
            report.fail(area, f"port {port} carried {per_second:.0f} frames a second, below "
                              f"{floor:.0f}")
        elif not frame_rate and rate < floor:
            report.fail(area, f"port {port} carried {rate:.1f} Mb/s of payload, below "
                              f"{floor:.1f} Mb/s")
    if first is None:
        report.fail(area, "no frame was sent")
        return
    figures.update(first_ps=first, last_ps=last)

    # Segments, out-of-order share and refusals
    segments = [segment for group in expected for segment in group["segments"]]
    for entry in ports:
        mine = [segment for segment in segments if segment.get("port") == entry["port"]]
        entry["taken"] = len(mine)
        entry["out_of_order"] = sum(1 for segment in mine if segment["action"] == ACT_RING)
    data = sum(1 for segment in segments if segment["payload"])
    ring = [segment for segment in segments if segment["action"] == ACT_RING]
    share = 100 * len(ring) / data if data else 0.0
    target = options.get("ooo_share", 15) * (4 if plant == "share" else 1)
    figures.update(data_segments=data, out_of_order=len(ring), share=round(share, 2),
                   share_target=target)
    if abs(share - target) > SHARE_TOLERANCE:
        report.fail(area, f"{share:.1f}% of {data} data segments out of order, the scenario "
                          f"asks for {target}%")

    counters = {}
    for words in (line.split() for line in lines):
        if words[0] == "counters":
            counters[int(words[1])] = dict(zip(words[2::2], (int(word) for word in words[3::2])))
    in_order = options.get("in_order_ports", 0)
    if plant == "refusal":
        planted = next((port for port in range(8) if in_order >> port & 1), 0)
        in_order |= 1 << planted
        if planted in counters:
            counters[planted]["dropped"] += 1
    for entry in ports:
        port = entry["port"]
        if port not in counters:
            report.fail(area, f"no counters of port {port}")
            continue
        entry["refused"] = counters[port]["dropped"]
        entry["in_order"] = bool(in_order >> port & 1)
        if entry["in_order"] and entry["refused"]:
            report.fail(area, f"port {port} carries in-order traffic and refused "
                              f"{entry['refused']} frames")
    figures["ports"] = ports

    # SDRAM bytes
    reads = read_sdram_reads(os.path.join(run, "sdram_reads.txt"))
    written = sum(4 - bin(mask).count("1") for _, _, mask, _ in writes)
    read = 4 * len(reads)
    ring_bytes = sum(segment["kept"] for segment in ring) + (1 if plant == "sdram_bytes" else 0)
    drained = []
    for _, words in records:
        header = RECORD_HEADER.unpack(words[0] | (words[1] << 64))
        if header["kind"] == REC_DRAIN:
            drained.append(header["length"])
    times = sorted([time for time, _, _, _ in writes] + reads)
    end = max(last, times[-1]) if times else last
    window_ns = (end - first) / 1000
    rate = (written + read) * 8 / window_ns if window_ns else 0.0
    peak, low = 0, 0
    sizes = sorted([(time, 4 - bin(mask).count("1")) for time, _, mask, _ in writes] +
                   [(time, 4) for time in reads])
    total = 0
    for time, size in sizes:
        total += size
        while sizes[low][0] <= time - PEAK_WINDOW_PS:
            total -= sizes[low][1]
            low += 1
        peak = max(peak, total)
    peak_rate = peak * 8 / (PEAK_WINDOW_PS / 1000)
    usable = USABLE_SDRAM_GBPS / (100 if plant == "sdram_rate" else 1)
    figures.update(sdram_written=written, sdram_read=read, ring_bytes=ring_bytes,
                   drained=sum(drained), drain_records=len(drained), sdram_window_ps=end - first,
                   sdram_gbps=round(rate, 3), sdram_share=round(100 * rate / USABLE_SDRAM_GBPS, 1),
                   sdram_peak_gbps=round(peak_rate, 3),
                   sdram_peak_share=round(100 * peak_rate / USABLE_SDRAM_GBPS, 1))
    if written != ring_bytes:
        report.fail(area, f"{written} bytes written to the SDRAM, the model keeps {ring_bytes} "
                          f"out-of-order bytes")
    if not sum(drained) <= read <= sum(drained) + 8 * len(drained):
        report.fail(area, f"{read} bytes read from the SDRAM for {sum(drained)} drained bytes "
                          f"in {len(drained)} bursts")
    if rate > usable:
        report.fail(area, f"SDRAM moved {rate:.3f} Gb/s over the run, above the {usable:g} Gb/s "
                          f"usable")

    # ACK latency of out-of-order segments
    bound = 1 if plant == "histogram" else ACK_BOUND_NS
    latencies, unanswered = [], 0
    for group, local_port in ((group, local_port) for group in range(2) for local_port in range(4)):
        port = 4 * group + local_port
        requests = expected[group]["acks"][local_port]
        first_request = {}
        for index, request in enumerate(requests):
            first_request.setdefault(request["frame"], index)
        for segment in expected[group]["segments"]:
            if segment["action"] != ACT_RING or segment["port"] != port:
                continue
            index = first_request.get(segment["frame"])
            answer = covered.get((port, index)) if index is not None else None
            if answer is None:
                unanswered += 1
                continue
            latencies.append((answer["start"] - received[port][segment["frame"]]["last"]) / 1000)
    edges = list(range(0, ACK_BOUND_NS + 1, HISTOGRAM_STEP_NS))
    histogram = [[f"{low} to {high}", sum(1 for value in latencies if low <= value < high)]
                 for low, high in zip(edges, edges[1:])]
    histogram.append([f"{ACK_BOUND_NS} and above",
                      sum(1 for value in latencies if value >= ACK_BOUND_NS)])
    above = sum(1 for value in latencies if value > bound)
    figures.update(histogram=histogram, latency_count=len(latencies), unanswered=unanswered,
                   latency_min=round(min(latencies), 1) if latencies else None,
                   latency_max=round(max(latencies), 1) if latencies else None,
                   latency_above=above, latency_bound=bound)
    if unanswered:
        report.fail(area, f"{unanswered} out-of-order segments have no ACK frame")
    if above:
        report.fail(area, f"{above} of {len(latencies)} out-of-order segments acknowledged "
                          f"later than {bound} ns, the latest after {max(latencies):.0f} ns")

    # Concurrent drains
    most, most_at, durations = drain_overlap(meta, records)
    wanted = options.get("drain_ports", 0) + (9 if plant == "concurrency" else 0)
    figures.update(drain_ports=most, drain_ports_at_ps=most_at, drain_ports_wanted=wanted,
                   drains=len(durations),
                   drain_mean_us=round(sum(durations) / len(durations) / 1e6, 1)
                   if durations else None,
                   drain_max_us=round(max(durations) / 1e6, 1) if durations else None)
    if most < wanted:
        report.fail(area, f"drains ran on at most {most} ports at once, the scenario asks "
                          f"for {wanted}")

    mover = [line.split() for line in lines if line.startswith(("mover ", "replay "))]
    figures["throughput"] = [" ".join(words) for words in mover]
    figures["windows"] = rate_windows(first, received, meta, writes, reads, records, lines)
    if options.get("resend"):
        figures["delivered"], figures["streams"] = check_delivery(meta, records, report)
        figures["sender"] = sender_figures(meta, received, lines, report)
    report.note(area, f"{data} data segments, {share:.1f}% out of order, SDRAM "
                      f"{written + read} bytes, {rate:.3f} Gb/s ({figures['sdram_share']}% of "
                      f"{USABLE_SDRAM_GBPS}), {len(latencies)} ACK latencies up to "
                      f"{figures['latency_max']} ns, drains on {most} ports at once")
    # A planted run leaves the figures of the real one in place.
    if plant is None:
        with open(os.path.join(run, "full_rate.json"), "w") as handle:
            json.dump(figures, handle, indent=1)


# SCENARIO EXPECTATIONS
# Outcomes that the replay cannot show, because a lost request leaves no
# trace for the model to disagree with.
def check_expectations(meta, traces, testbench_lines, report):
    link = [line.split() for line in testbench_lines if line.startswith("link up")]
    for item in meta["expectations"]:
        if item["kind"] == "credit":
            found = any(kind == "evt" and EVENT.unpack(value)["op"] == EV_CREDIT
                        and EVENT.unpack(value)["conn"] == item["index"]
                        for kind, _, _, _, _, value in traces[item["group"]])
            if not found:
                report.fail("expectation", f"no credit for index {item['index']} of group "
                                           f"{item['group']} reached the engine")
        elif item["kind"] == "retrain" and (not link or int(link[0][4]) < 1):
            report.fail("expectation", "the host link never retrained")
        elif item["kind"] == "link_up" and (not link or link[0][2] != "1"):
            report.fail("expectation", "the host link is not up at the end of the run")


# DRAIN OVERTAKEN BY IN-ORDER DATA
# From the host's commit order. The filling record opens a drain, and the
# drain ends with the record whose info bit 0 is set. The records are checked
# against the model above, so this only shows that the order occurred.
def check_overtake(meta, records, report):
    for item in meta["expectations"]:
        if item["kind"] != "overtake":
            continue
        area = f"overtake {item['name']}"
        fill, others, first_drain, tails, shown = None, 0, None, [], False
        for _, words in records:
            header = RECORD_HEADER.unpack(words[0] | (words[1] << 64))
            own = header["cid"] == item["cid"]
            if own and header["kind"] == REC_DATA and header["info"] and fill is None:
                fill, others, first_drain, tails = header, 0, None, []
            elif fill is None:
                continue
            elif not own and header["kind"] == REC_DATA:
                others += 1
            elif own and header["kind"] == REC_DATA:
                tails.append(header)
            elif own and header["kind"] == REC_DRAIN:
                first_drain = first_drain or header
                if header["info"] & 1:
                    end = (tails[-1]["seq"] + tails[-1]["length"]) & MASK32 if tails else None
                    text = (f"fill at seq {fill['seq']}, {others} other mover records before "
                            f"the last drain record, {len(tails)} in-order records during "
                            f"the drain" + (f", the last ending at {end}" if tails else ""))
                    if tails and others:
                        report.note(area, text)
                        shown = True
                        break
                    fill = None
        if not shown:
            report.fail(area, "no drain of the connection was overtaken by an in-order record "
                              "while its bursts waited behind other mover records")


# PEER RECORDS
# These checks follow the record rules of the specification and do not use
# the model. Every committed TCP segment of an installed connection with ACK
# set, good sums and none of SYN, RST or URG makes exactly one REC_DATA or
# REC_PEER, whatever its verdict, and the records of a port come in the
# order in which its segments arrived.
PEER_KINDS = (REC_DATA, REC_PEER)


def peer_segments(meta):
    """Per port, the frames that must each make one REC_DATA or REC_PEER."""
    installed = {}
    for connection in meta["connections"].values():
        if connection.get("installed") and not connection.get("removed"):
            installed[(connection["peer_ip"], connection["local_ip"], connection["peer_port"],
                       connection["local_port"])] = connection
    wanted = [[] for _ in range(8)]
    for identifier, frame in meta["frames"].items():
        if not frame["good"]:
            continue
        summary = frames.parse(bytes.fromhex(frame["stored"]))
        if summary["frame_class"] != frames.CLS_TCP:
            continue
        connection = installed.get((summary["src_ip"], summary["dst_ip"], summary["src_port"],
                                    summary["dst_port"]))
        flags = summary["tcp_flags"]
        if connection is None or not flags & FLAG_ACK or flags & (FLAG_SYN | FLAG_RST | FLAG_URG):
            continue
        wanted[frame["port"]].append((identifier, summary, connection))
    return wanted


def peer_record_fault(summary, connection, header):
    offset = (header["seq"] - summary["seq"]) & MASK32
    if header["cid"] != connection["cid"]:
        return f"cid {header['cid']:#05x}, the connection is {connection['cid']:#05x}"
    if header["peer_ack"] != summary["ack"] or header["peer_window"] != summary["window"]:
        return (f"peer_ack {header['peer_ack']} peer_window {header['peer_window']}, the "
                f"segment carries {summary['ack']} and {summary['window']}")
    # A REC_PEER with fin set points at the FIN, after the payload.
    fin_offset = summary["payload_length"] if header["fin"] else 0
    if header["kind"] == REC_PEER and (offset != fin_offset or header["length"]):
        return f"REC_PEER with seq {header['seq']} and length {header['length']}"
    if header["kind"] == REC_DATA and (not header["length"]
                                       or offset + header["length"] > summary["payload_length"]):
        return (f"REC_DATA of {header['length']} bytes from seq {header['seq']} is not inside "
                f"the payload")
    if header["fin"] and not summary["tcp_flags"] & FLAG_FIN:
        return "fin set, and the segment has no FIN"
    return None


def check_peer_records(meta, records, report):
    if not meta["options"].get("peer_records"):
        return
    area = "peer records"
    headers = [RECORD_HEADER.unpack(words[0] | (words[1] << 64)) for _, words in records]
    total = 0
    for port, segments in enumerate(peer_segments(meta)):
        got = [header for header in headers
               if header["kind"] in PEER_KINDS and header["port"] == port]
        total += len(segments)
        for number, ((identifier, summary, connection), header) in enumerate(zip(segments, got)):
            fault = peer_record_fault(summary, connection, header)
            if fault:
                report.fail(area, f"port {port} segment {number} of {len(segments)} ({identifier}, "
                                  f"seq {summary['seq']}, {summary['payload_length']} bytes, "
                                  f"flags {summary['tcp_flags']:#04x}) against its record "
                                  f"{describe(Record(header, b''))}: {fault}")
                break
        else:
            if len(got) != len(segments):
                first = segments[len(got)][0] if len(got) < len(segments) else "none"
                report.fail(area, f"port {port}: {len(got)} REC_DATA and REC_PEER records for "
                                  f"{len(segments)} segments, the first without a record "
                                  f"{first}")
    report.note(area, f"{total} segments checked for one REC_DATA or REC_PEER each")


def exception_tuple(words):
    """(src_ip, src_port, dst_ip, dst_port) of the frame a REC_EXCEPTION carries."""
    stored = record_from_words(words).payload
    try:
        summary = frames.parse(stored)
    except (IndexError, ValueError):
        return None
    return summary["src_ip"], summary["src_port"], summary["dst_ip"], summary["dst_port"]


def check_record_expectations(meta, records, report):
    headers = [RECORD_HEADER.unpack(words[0] | (words[1] << 64)) for _, words in records]
    kinds = {"data": (REC_DATA,), "peer": (REC_PEER,), "any": PEER_KINDS}
    for item in meta["expectations"]:
        if item["kind"] != "record":
            continue
        if item["record_kind"] == "exception":
            own = (item["peer_ip"], item["peer_port"], item["local_ip"], item["local_port"])
            matching = [header for header, (_, words) in zip(headers, records)
                        if header["kind"] == REC_EXCEPTION and exception_tuple(words) == own
                        and header["info"] == item.get("reason", header["info"])]
            text = (f"{len(matching)} REC_EXCEPTION records of {item['name']}'s frames" +
                    (f" with reason {item['reason']}" if "reason" in item else ""))
            expect_count(report, text, matching, item.get("count"))
            continue
        fields = [(field, item[key]) for key, field in (("seq", "seq"), ("fin", "fin"),
                                                        ("ack", "peer_ack")) if key in item]
        matching = [header for header in headers
                    if header["cid"] == item["cid"] and header["kind"] in kinds[item["record_kind"]]
                    and all(header[field] == value for field, value in fields)]
        text = f"{len(matching)} records of {item['name']} of kind {item['record_kind']}" + \
            "".join(f", {field} {value}" for field, value in fields)
        expect_count(report, text, matching, item.get("count"))


def expect_count(report, text, matching, count):
    if (not matching) if count is None else len(matching) != count:
        report.fail("expected records", f"{text}, expected "
                                        f"{'at least one' if count is None else count}")
    else:
        report.note("expected records", text)


# OWN FRAME OF EVERY RECORD
# From the record rules of the specification, without the model. Each TCP
# segment that a port commits, with ACK set and none of SYN, RST or URG,
# makes exactly one REC_DATA, REC_PEER or REC_EXCEPTION of that port, in the
# order in which the port received them, and the record is built from its own
# segment: a REC_DATA holds bytes of its payload at their own sequence numbers,
# a REC_PEER its seq, and a REC_EXCEPTION the whole frame. A segment without a
# record must have been refused at the MAC, so on each port their number equals
# rx_dropped at the end of the run. The counter restarts at an eng_clk reset,
# so a scenario that asks for this check (option frame_records=1) must not
# fill a store before its last reset.
def record_frame_fault(header, payload, frame):
    """Why a record was not built from the frame, or None."""
    summary, stored = frame["summary"], frame["stored"]
    if header["kind"] == REC_EXCEPTION:
        if header["length"] != len(stored) or payload != stored:
            return "the record does not carry the frame"
        return None
    if header["peer_ack"] != summary["ack"] or header["peer_window"] != summary["window"]:
        return "peer_ack or peer_window is not the segment's"
    offset = (header["seq"] - summary["seq"]) & MASK32
    if header["kind"] == REC_PEER:
        end = summary["payload_length"] if header["fin"] else 0
        return None if offset == end and not header["length"] else "seq is not the segment's"
    if not header["length"] or offset + header["length"] > summary["payload_length"]:
        return "seq and length do not lie inside the payload"
    start = summary["payload_offset"] + offset
    if payload != stored[start:start + header["length"]]:
        return "the bytes are not the payload's at that seq"
    return None


def check_frame_records(meta, records, lines, report):
    if not meta["options"].get("frame_records"):
        return
    area = "own frame records"
    dropped = {}
    for words in (line.split() for line in lines if line.startswith("counters ")):
        dropped[int(words[1])] = int(words[words.index("dropped") + 1])
    segments = [[] for _ in range(8)]
    for identifier, frame in meta["frames"].items():
        stored = bytes.fromhex(frame["stored"])
        summary = frames.parse(stored)
        if frame["good"] and summary["frame_class"] == frames.CLS_TCP and \
                summary["tcp_flags"] & FLAG_ACK and \
                not summary["tcp_flags"] & (FLAG_SYN | FLAG_RST | FLAG_URG):
            segments[frame["port"]].append(dict(id=identifier, stored=stored, summary=summary))
    built = [(record_from_words(words), time) for time, words in records]
    if plant == "own_frame":
        data = [record for record, _ in built if record.header["kind"] == REC_DATA]
        if len(data) < 2:
            report.fail("plant", "no two REC_DATA records to swap the bytes of")
        else:
            data[0].payload, data[1].payload = data[1].payload, data[0].payload

    for port in range(8):
        own = [(record, time) for record, time in built
               if record.header["kind"] in (REC_DATA, REC_PEER, REC_EXCEPTION)
               and record.header["port"] == port]
        if not own and not segments[port]:
            continue
        position, without, wrong = 0, [], []
        for record, time in own:
            found = next((index for index in range(position, len(segments[port]))
                          if record_frame_fault(record.header, record.payload,
                                                segments[port][index]) is None), None)
            if found is None:
                wrong.append((record, time, position))
                continue
            without.extend(segment["id"] for segment in segments[port][position:found])
            position = found + 1
        without.extend(segment["id"] for segment in segments[port][position:])

        if wrong:
            record, time, position = wrong[0]
            text = (f"port {port}: {len(wrong)} of {len(own)} records carry no segment that "
                    f"the port received after the previous record's, the first at "
                    f"{time / 1e6:.3f} us:\n    received {describe(record)}")
            if position < len(segments[port]):
                segment = segments[port][position]
                text += (f"\n    next segment {segment['id']} seq {segment['summary']['seq']} "
                         f"length {segment['summary']['payload_length']}: "
                         f"{record_frame_fault(record.header, record.payload, segment)}")
            carried = next((segment["id"] for segment in segments[port]
                            if record_frame_fault(record.header, record.payload, segment)
                            is None), None)
            if carried:
                text += f"\n    the record was built from segment {carried}"
            report.fail(area, text)
        refused = dropped.get(port)
        if refused is None:
            report.fail(area, f"no counters of port {port}")
        elif len(without) != refused:
            report.fail(area, f"port {port}: {len(without)} of {len(segments[port])} segments "
                              f"without a record" +
                        (f" (the first {without[0]})" if without else "") +
                        f", and rx_dropped is {refused}")
        else:
            report.note(area, f"port {port}: {len(own)} records of {len(segments[port])} "
                              f"segments, each built from its own, {refused} refused")


def check_ack_seq(meta, transmitted, lines, report):
    shift = next((int(line.split()[3]) for line in lines if line.startswith("start ")), 0)
    for item in meta["expectations"]:
        if item["kind"] != "ack_seq":
            continue
        area = f"ACK seq {item['name']}"
        controls = [bytes.fromhex(control["frame"]) for control in meta["controls"]
                    if control["port"] == item["port"]]
        seen = []
        for frame in transmitted[item["port"]]:
            stored = frames.receive(frame["data"])
            if frame["start"] < 1000 * item["at_ns"] + shift or frame["data"] in controls \
                    or stored is None:
                continue
            summary = frames.parse(stored)
            if summary["frame_class"] == frames.CLS_TCP and \
                    (summary["dst_ip"], summary["dst_port"]) == (item["peer_ip"], item["peer_port"]):
                seen.append((frame["start"], summary["seq"]))
        wrong = [(start, seq) for start, seq in seen if seq != item["seq"]]
        if not seen:
            report.fail(area, f"no ACK frame to the peer after {item['at_ns'] / 1000:g} us")
        elif wrong:
            report.fail(area, f"{len(wrong)} of {len(seen)} ACK frames after "
                              f"{item['at_ns'] / 1000:g} us carry another seq, the first "
                              f"{wrong[0][1]} at {wrong[0][0]} ps, expected {item['seq']}")
        else:
            report.note(area, f"{len(seen)} ACK frames carry seq {item['seq']}")


# VERDICT QUEUE HOLD
# The testbench logs the edges of verdict_almost_full, each event the engine
# takes and each release the mover hands over, all with the verdict queue level.
HOLD_KINDS = ("almost_full", "removed", "release", "installed")


def hold_log(lines):
    edges, events, releases, held = [[], []], [[], []], [[], []], [None, None]
    for words in (line.split() for line in lines):
        if words[0] == "almost_full":
            edges[int(words[1])].append((words[2], int(words[3]), int(words[5]), int(words[7])))
        elif words[0] == "engine_event":
            events[int(words[1])].append(dict(time=int(words[2]), op=int(words[4]),
                                              conn=int(words[6]), flag=int(words[8]),
                                              level=int(words[10])))
        elif words[0] == "release_out":
            releases[int(words[1])].append(dict(time=int(words[2]), conn=int(words[4]),
                                                flag=int(words[6]), level=int(words[8])))
        elif words[0] == "events_held":
            held[int(words[1])] = int(words[3])
    return edges, events, releases, held


def event_records(records, cid, code):
    times = []
    for time, words in records:
        header = RECORD_HEADER.unpack(words[0] | (words[1] << 64))
        if header["kind"] == REC_EVENT and header["cid"] == cid and header["info"] == code:
            times.append(time)
    return times


def check_hold(meta, traces, records, lines, report):
    items = [item for item in meta["expectations"] if item["kind"] in HOLD_KINDS]
    if not items:
        return
    area = "verdict queue hold"
    start = int(next((line.split()[1] for line in lines if line.startswith("start ")), "0"))
    edges, events, releases, held = hold_log(lines)
    for item in items:
        group = item["group"]
        # Periods in which the flag was asserted, from the start of traffic
        periods, rise = [], None
        for kind, time, level, most in edges[group]:
            if time < start:
                continue
            if kind == "rise":
                rise = (time, level)
            elif rise is not None:
                periods.append((rise, (time, level), most))
                rise = None
        if item["kind"] == "almost_full":
            if rise is not None:
                report.fail(area, f"verdict_almost_full of group {group} rose at "
                                  f"{rise[0] / 1e6:.2f} us with {rise[1]} entries in use and "
                                  f"was still asserted at the end of the run")
            elif not periods:
                report.fail(area, f"verdict_almost_full of group {group} did not rise and fall "
                                  f"during the traffic" + ("" if edges[group] else
                                                           " (no edges logged)"))
            if not periods:
                continue
            for (rise_at, rise_level), (fall_at, fall_level), most in periods:
                report.note(area, f"group {group} verdict_almost_full rose at "
                                  f"{rise_at / 1e6:.2f} us with {rise_level} entries in use, "
                                  f"fell at {fall_at / 1e6:.2f} us with {fall_level}, {most} "
                                  f"entries at most")
            if held[group] is None:
                report.fail(area, f"no count of held events for group {group}")
            elif held[group] == 0:
                report.fail(area, f"no event of group {group} was held by verdict_almost_full")
            else:
                report.note(area, f"group {group} events held off for {held[group]} cycles")
        elif item["kind"] == "removed":
            if not event_records(records, item["cid"], EVC_REMOVED):
                report.fail(area, f"no EVC_REMOVED record of {item['name']} (cid "
                                  f"{item['cid']:#05x}) reached the host")
        elif item["kind"] == "release":
            taken = [event for event in events[group]
                     if event["op"] == EV_RELEASE and event["conn"] == item["index"]]
            handed = [release for release in releases[group] if release["conn"] == item["index"]]
            if not taken:
                report.fail(area, f"the engine took no EV_RELEASE of {item['name']} (index "
                                  f"{item['index']})")
                continue
            first = taken[0]
            text = (f"EV_RELEASE of {item['name']} handed over at "
                    f"{handed[0]['time'] / 1e6:.3f} us with {handed[0]['level']} entries, "
                    if handed else f"EV_RELEASE of {item['name']} ")
            text += (f"taken at {first['time'] / 1e6:.3f} us with {first['level']} entries, "
                     f"verdict_almost_full {'asserted' if first['flag'] else 'low'}")
            if first["flag"]:
                report.note(area, text)
            else:
                report.fail(area, text + ", so the release was never offered against the flag")
        elif item["kind"] == "installed":
            installs = [(int(tag[1:]), EVENT.unpack(value))
                        for kind, tag, _, _, _, value in traces[group] if kind == "evt"]
            installs = [time for time, event in installs
                        if event["op"] == EV_INSTALL and event["conn"] == item["index"]
                        and event["peer_port"] == item["peer_port"]]
            removed = event_records(records, item["cid"], EVC_REMOVED)
            installed = [time for time in event_records(records, item["cid"], EVC_INSTALLED)
                         if removed and time > removed[0]]
            falls = [fall_at for _, (fall_at, _), _ in periods]
            if not installs:
                report.fail(area, f"the install of {item['name']} never reached the engine")
            elif not falls or installs[0] < falls[0]:
                report.fail(area, f"the install of {item['name']} was taken before "
                                  f"verdict_almost_full of group {group} fell")
            elif not removed or installs[0] < removed[0]:
                report.fail(area, f"the install of {item['name']} was taken before the "
                                  f"EVC_REMOVED record of index {item['index']} reached the host")
            elif not installed:
                report.fail(area, f"no EVC_INSTALLED record of {item['name']} followed the "
                                  f"EVC_REMOVED record of index {item['index']}")
            else:
                report.note(area, f"{item['name']} taken at {installs[0] / 1e6:.2f} us, its "
                                  f"EVC_INSTALLED record at {installed[0] / 1e6:.2f} us")


# OWED ACKS
# Every request displaced from a port's table must get an owed step on its
# index within 4 CONNS + 2 sweep steps, the longest that a wait for the wrap
# and a pass take when owed register steps take every other sweep slot. When
# the model finds the index valid and not failed there, an ACK frame of the
# connection must leave that port after the report. The first report of a
# group finds the owed register empty, so its step must be one of the first
# four sweep steps traced after it: two sweep slots, and two more that a
# trace pulse can lag behind its grant. The options
# displaced=N and owed_pass=1 ask that the run reach N reports and an owed pass
# over every installed index of the group.
def check_owed(meta, expected, traces, transmitted, lines, report):
    area = "owed ACKs"
    reports = []
    for words in (line.split() for line in lines if line.startswith("displaced ")):
        try:
            reports.append((int(words[1]), int(words[2]), int(words[3], 16)))
        except (ValueError, IndexError) as error:
            raise CheckError(f"tb.txt: cannot parse '{' '.join(words)}' ({error})")
    if plant == "displaced" and reports:
        group, conn = reports[0][1] // 4, reports[0][2]
        traces = list(traces)
        traces[group] = [request[:5] + (0,) if request[0] == "swp" and request[4] == conn
                         else request for request in traces[group]]
    wanted = meta["options"].get("displaced", 0)
    if len(reports) < wanted:
        report.fail(area, f"{len(reports)} displacement reports, the scenario asks for {wanted}")
    keys = {}
    for connection in meta["connections"].values():
        keys.setdefault((connection["group"], connection["index"]), []).append(
            (connection["peer_ip"], connection["peer_port"], connection["local_ip"],
             connection["local_port"]))

    reach = 4 * VARIANTS[meta["variant"]].conns + 2
    first = set()
    sent = 0
    for time, port, conn in reports:
        group = port // 4
        limit = reach if group in first else 4
        first.add(group)
        later = [(index, request) for index, request in enumerate(traces[group])
                 if request[0] == "swp" and int(request[1][1:]) > time]
        step = next((position for position, (_, request) in enumerate(later)
                     if request[4] == conn and request[5]), None)
        if step is None or step >= limit:
            report.fail(area, f"no owed step on index {conn:#x} of group {group} within "
                              f"{limit} sweep steps after its report from port {port} at "
                              f"{time / 1e6:.3f} us"
                        + ("" if step is None else f" (one after {step + 1})"))
            continue
        step = later[step][0]
        if not expected[group]["owed"].get(step):
            continue
        frames_after = [frame for frame in transmitted[port]
                        if frame["start"] > time and frame_key(frame["data"])
                        in keys.get((group, conn), [])]
        if not frames_after:
            report.fail(area, f"no ACK frame of index {conn:#x} left port {port} after its "
                              f"report at {time / 1e6:.3f} us (owed step r{step})")
        else:
            sent += 1

    passes = []
    for group in range(2):
        sweeps = [(conn, owed) for kind, _, _, _, conn, owed in traces[group] if kind == "swp"]
        reach = -1
        for position, (conn, owed) in enumerate(sweeps):
            if conn == 0 and owed:
                run = 0
                while (position + run < len(sweeps) and sweeps[position + run] == (run, 1)):
                    run += 1
                reach = max(reach, run - 1)
        installed = [connection["index"] for connection in meta["connections"].values()
                     if connection["group"] == group and connection.get("installed")]
        if reach >= 0:
            passes.append(group)
            if installed and reach < max(installed):
                report.fail(area, f"the owed pass of group {group} ends at index {reach}, "
                                  f"before the installed index {max(installed)}")
    if meta["options"].get("owed_pass") and not passes:
        report.fail(area, "no owed pass ran")
    owed_steps = sum(1 for trace in traces for request in trace
                     if request[0] == "swp" and request[5])
    report.note(area, f"{len(reports)} displacement reports, {sent} answered by an ACK frame "
                      f"after an owed step, {owed_steps} owed steps, owed pass in groups "
                      f"{passes or 'none'}")


# DEBUG READS
# Each debug read result taken over the register port is compared with the
# model's EV_READ result of the same group, in trace order.
def check_reads(meta, expected, lines, report):
    taken = [[], []]
    for line in lines:
        words = line.split()
        if words[0] == "regread" and words[1].startswith("context_g"):
            taken[int(words[1][len("context_g"):])].append([int(word, 16) for word in words[4:]])
    if plant == "read":
        groups = [group for group in range(2) if expected[group]["reads"]]
        if not groups:
            report.fail("plant", "no debug read to plant a wrong bit in")
        else:
            context, intervals = expected[groups[0]]["reads"][0]
            expected[groups[0]]["reads"][0] = (context ^ 1, intervals)
    for group in range(2):
        wanted = expected[group]["reads"]
        area = f"group {group} debug reads"
        if len(taken[group]) != len(wanted):
            report.fail(area, f"{len(taken[group])} read over the register port, the model "
                              f"made {len(wanted)}")
        for number, (words, (context, intervals)) in enumerate(zip(taken[group], wanted)):
            packed = context | (intervals << 128)
            model = [(packed >> (32 * index)) & MASK32 for index in range(len(words))]
            if words != model:
                index = first_difference(model, words)
                report.fail(area, f"read {number}, word {index} from 0x0100: expected "
                                  f"{model[index]:08x}, read {words[index]:08x}")


# COUNTERS AND TESTBENCH LOG
def check_testbench(meta, lines, report):
    ended = False
    for line in lines:
        words = line.split()
        if words[0] == "error":
            report.fail("testbench", " ".join(words[1:]))
        elif words[0] == "host" and int(words[2]) != 0:
            report.fail("host ASIC model", f"{words[2]} errors (see sim.log)")
        elif words[0] == "sdram" and int(words[2]) != 0:
            report.fail("SDRAM model", f"{words[2]} timing or protocol errors (see sim.log)")
        elif words[0] == "counters" and meta["options"].get("counters", 1):
            port = int(words[1])
            values = dict(zip(words[2::2], (int(word) for word in words[3::2])))
            bad_fcs = sum(1 for frame in meta["frames"].values()
                          if frame["port"] == port and frame["kind"] != "runt" and not frame["good"]
                          and frame["kind"] not in ("long",))
            bad_sum = sum(1 for frame in meta["frames"].values()
                          if frame["port"] == port and frame["good"]
                          and frames.parse(bytes.fromhex(frame["stored"]))["frame_class"]
                          in (frames.CLS_BAD_SUM, frames.CLS_MALFORMED))
            short_long = sum(1 for frame in meta["frames"].values()
                             if frame["port"] == port and frame["kind"] in ("runt", "long"))
            if meta["options"].get("port_reset", 0):
                continue
            if values["bad_fcs"] != bad_fcs:
                report.fail("counters", f"port {port} rx_bad_fcs {values['bad_fcs']}, "
                                        f"{bad_fcs} frames sent with a bad FCS or RX_ER")
            if values["bad_sum"] != bad_sum:
                report.fail("counters", f"port {port} rx_bad_sum {values['bad_sum']}, "
                                        f"{bad_sum} frames sent with a bad checksum or length")
            refusals = meta["options"].get("refusals", 0)
            if values["dropped"] < short_long or (values["dropped"] > short_long and not refusals):
                report.fail("counters", f"port {port} rx_dropped {values['dropped']}, "
                                        f"{short_long} runts and long frames sent")
        elif words[0] == "start" and int(words[3]):
            report.note("testbench", f"traffic started {int(words[3]) / 1e6:.1f} us later than "
                                     f"planned, since the setup took longer, and every later "
                                     f"time moved with it")
        elif words[0] == "skipped":
            report.note("testbench", "not checked in this build: " + " ".join(words[1:]))
        elif words[0] == "end":
            ended = True
    if not ended:
        report.fail("testbench", "the run did not reach its end")


# HOST CONTROL FRAMES
# A port sends each host control frame whole, in the order queued. A tx_clk
# reset loses the control frames queued at the port, so a frame may be missing
# when a tx_clk reset was asserted after it was queued. A frame with a good FCS
# whose bytes are a part of a queued control frame is a fault.
class ControlFrames:
    def __init__(self, meta, port, shift):
        self.queued = [dict(data=bytes.fromhex(control["frame"]), at_ns=control["at_ns"],
                            at_ps=1000 * control["at_ns"] + shift)
                       for control in meta["controls"] if control["port"] == port]
        self.waiting = list(self.queued)
        if plant == "control" and len(self.queued) > 1 and \
                port == min(control["port"] for control in meta["controls"]):
            # The frames expected change places, as if the port had sent them out of order.
            self.waiting[0], self.waiting[1] = self.waiting[1], self.waiting[0]

    def lost(self, control, until, tx_resets):
        return any(control["at_ps"] <= start <= until for start, _ in tx_resets)

    def take(self, area, number, frame, tx_resets, report):
        """True when the frame is a queued control frame or a part of one."""
        data = frame["data"]
        for index, control in enumerate(self.waiting):
            if control["data"] != data:
                continue
            for skipped in self.waiting[:index]:
                if self.lost(skipped, frame["start"], tx_resets):
                    report.note(area, f"the host control frame queued at {skipped['at_ns']} ns "
                                      f"was lost to a tx_clk reset")
                else:
                    report.fail(area, f"the host control frame queued at {skipped['at_ns']} ns "
                                      f"was passed by the one queued at {control['at_ns']} ns "
                                      f"without a tx_clk reset between them")
            del self.waiting[:index + 1]
            return True
        again = next((control for control in self.queued if control["data"] == data), None)
        if again is not None:
            report.fail(area, f"frame {number} at {frame['start']} ps repeats the host control "
                              f"frame queued at {again['at_ns']} ns or passes one queued before it")
            return True
        body = frames.receive(data).rstrip(b"\0")
        for control in self.queued:
            whole = frames.receive(control["data"])
            if len(body) >= 6 and body in whole and body != whole.rstrip(b"\0"):
                start = whole.find(body)
                report.fail(area, f"frame {number} at {frame['start']} ps is bytes {start} to "
                                  f"{start + len(body) - 1} of the {len(whole)}-byte host control "
                                  f"frame queued at {control['at_ns']} ns, sent as a frame of its "
                                  f"own: {data.hex()}")
                return True
        return False

    def finish(self, area, tx_resets, report):
        kept = [control for control in self.waiting if not self.lost(control, 1 << 62, tx_resets)]
        lost = len(self.waiting) - len(kept)
        if lost:
            report.note(area, f"{lost} host control frames lost to a tx_clk reset")
        if kept:
            report.fail(area, f"{len(kept)} host control frames were not sent, the first queued "
                              f"at {kept[0]['at_ns']} ns")


def start_shift(lines):
    return next((int(line.split()[3]) for line in lines if line.startswith("start ")), 0)


# FRAME LENGTH AND TX_EN
# The capture logs a frame only when TX_EN falls, so a port whose TX_EN stays
# high logs nothing more, and the check asks for a frame that starts after the
# port's last host control frame was queued, unless a reset or hold came after
# it. A frame cut by an eng_clk hold alone must be the head of a control frame,
# because the hold leaves ACK frames whole.
LONGEST_TX_BYTES = 8 + 98 + 4             # preamble, longest control frame, FCS


def eng_holds(lines):
    holds = []
    for words in (line.split() for line in lines):
        if words[0] == "assert" and words[1] == "2":
            holds.append([int(words[2]) - TX_RESET_LAG_PS, 1 << 62])
        elif words[0] == "release" and words[1] == "2" and holds:
            holds[-1][1] = int(words[2]) + 100_000
    return [tuple(hold) for hold in holds]


def check_transmit_ends(meta, transmitted, tx_resets, holds, report):
    shift = meta.get("start_shift_ps", 0)
    for port in range(8):
        area = f"port {port} TXD"
        wires = [bytes.fromhex(control["frame"])
                 for control in meta["controls"] if control["port"] == port]
        for number, frame in enumerate(transmitted[port]):
            data = frame["data"]
            if len(data) > LONGEST_TX_BYTES:
                report.fail(area, f"frame {number} at {frame['start']} ps is {len(data)} bytes "
                                  f"long with its preamble, longer than any ACK or host control "
                                  f"frame ({LONGEST_TX_BYTES}), and ends at {frame['end']} ps")
                continue
            if frames.receive(data) is not None:
                continue
            cut = [(start, end) for start, end in holds + tx_resets
                   if start <= frame["end"] and frame["start"] <= end]
            if cut and all(window in holds for window in cut) and \
                    not any(wire.startswith(data) for wire in wires):
                report.fail(area, f"frame {number} at {frame['start']} ps was cut by an eng_clk "
                                  f"hold but is not the head of a host control frame")

        queued = [1000 * control["at_ns"] + shift
                  for control in meta["controls"] if control["port"] == port]
        if not queued or any(start >= max(queued) for start, _ in holds + tx_resets):
            continue
        if not any(frame["start"] >= max(queued) for frame in transmitted[port]):
            last = transmitted[port][-1]["end"] if transmitted[port] else 0
            report.fail(area, f"no frame starts after the last host control frame was queued "
                              f"at {max(queued) // 1000} ns, the last frame ended at {last} ps, "
                              f"so TX_EN stayed high or the port fell silent")


# FRAMES CUT BY A RECEIVE RESET OR A STOPPED RXC
# A software reset of a port's receive domain starts when its register write
# ends, which the testbench logs. A frame on the wire from just before that to
# the time the port is up again is cut or arrives while the port is down, and
# is counted nowhere. A frame that a stopped RXC cuts ends where the stop starts.
RESET_REACH_PS = (100_000, 1_000_000)         # before the write ends, after it
STOP_REACH_PS = 100_000


def receive_cuts(run, lines):
    resets = [[] for _ in range(8)]
    for words in (line.split() for line in lines if line.startswith("regwrite ")):
        if int(words[2], 16) == 0x0002:
            for port in range(8):
                if int(words[3], 16) >> port & 1:
                    resets[port].append(int(words[1]))
    cut = {}
    for port in range(8):
        received, _, stops = read_port_log(os.path.join(run, f"port{port}.txt"))
        halts = [int(words[1]) for words in stops if words[0] == "stop"]
        for identifier, timing in received.items():
            if any(timing["first"] <= time + RESET_REACH_PS[1] and
                   time - RESET_REACH_PS[0] <= timing["last"] for time in resets[port]):
                cut[identifier] = "receive reset"
            elif any(0 <= time - timing["last"] <= STOP_REACH_PS for time in halts):
                cut[identifier] = "stopped RXC"
    return cut


# With option port_reset=1 the counters of each port leave out the frames cut
# by a receive reset or a stopped RXC.
def check_receive_counters(meta, lines, cut, report):
    options = meta["options"]
    if not options.get("port_reset", 0) or not options.get("counters", 1):
        return
    for words in (line.split() for line in lines if line.startswith("counters ")):
        port = int(words[1])
        values = dict(zip(words[2::2], (int(word) for word in words[3::2])))
        kept = [frame for identifier, frame in meta["frames"].items()
                if frame["port"] == port and identifier not in cut]
        lost = sum(1 for identifier in cut if meta["frames"][identifier]["port"] == port)
        wanted = dict(
            bad_fcs=sum(1 for frame in kept if not frame["good"]
                        and frame["kind"] not in ("runt", "long")),
            bad_sum=sum(1 for frame in kept if frame["good"]
                        and frames.parse(bytes.fromhex(frame["stored"]))["frame_class"]
                        in (frames.CLS_BAD_SUM, frames.CLS_MALFORMED)),
            dropped=sum(1 for frame in kept if frame["kind"] in ("runt", "long")))
        for name, count in wanted.items():
            if values[name] != count and not (name == "dropped" and values[name] > count
                                              and options.get("refusals", 0)):
                report.fail("counters", f"port {port} rx_{name} {values[name]}, expected {count}, "
                                        f"since the {lost} frames cut by a receive reset or a "
                                        f"stopped RXC count nowhere")


# PAYLOAD STREAMS
# With option stream_bytes=1 every record is well formed, with as many words as
# its length needs, zero padding and REC_DRAIN bursts inside one 512-byte block,
# and every payload byte of each connection up to its first hole reaches the
# host once, in REC_DATA or REC_DRAIN, with the value its peer sent.
DRAIN_BLOCK = 512


def check_streams(meta, records, report):
    if not meta["options"].get("stream_bytes"):
        return
    area = "payload streams"
    records = list(records)
    if plant == "stream":
        # A copy of the first REC_DRAIN with its first byte changed follows it.
        repeated = next((index for index, (_, words) in enumerate(records)
                         if RECORD_HEADER.unpack(words[0] | (words[1] << 64))["kind"] == REC_DRAIN),
                        None)
        if repeated is None:
            report.fail("plant", "no REC_DRAIN to repeat")
        else:
            time, words = records[repeated]
            records.insert(repeated + 1, (time, words[:2] + [words[2] ^ 1] + words[3:]))
    connections = {(connection["peer_ip"], connection["peer_port"], connection["local_ip"],
                    connection["local_port"]): connection
                   for connection in meta["connections"].values()}
    sent = {}
    for frame in meta["frames"].values():
        summary = frames.parse(bytes.fromhex(frame["stored"]))
        if not frame["good"] or summary["frame_class"] != frames.CLS_TCP:
            continue
        connection = connections.get((summary["src_ip"], summary["src_port"], summary["dst_ip"],
                                      summary["dst_port"]))
        if connection is None:
            continue
        data = frames.payload(bytes.fromhex(frame["stored"]), summary)
        stream = sent.setdefault(connection["cid"], dict(rcv=connection["rcv"], bytes={}))
        for offset, value in enumerate(data):
            stream["bytes"][(summary["seq"] + offset - connection["rcv"]) & MASK32] = value

    if not sent:
        report.fail(area, "no payload of an installed connection was sent")
        return
    malformed, faults = 0, []
    got = {cid: {} for cid in sent}
    for time, words in records:
        header = RECORD_HEADER.unpack(words[0] | (words[1] << 64))
        length, kind = header["length"], header["kind"]
        payload = b"".join(word.to_bytes(8, "little") for word in words[2:])
        shape = None
        if len(words) != 2 + (length + 7) // 8:
            shape = f"{len(words)} words for length {length}"
        elif any(payload[length:]):
            shape = "padding bytes not zero"
        elif kind == REC_DRAIN and not (0 < length and
                                        header["seq"] % DRAIN_BLOCK + length <= DRAIN_BLOCK):
            shape = f"a burst of {length} bytes from seq {header['seq']} crosses a 512-byte block"
        if shape:
            malformed += 1
            if malformed == 1:
                report.fail(area, f"record at {time} ps is not well formed, {shape}: "
                                  f"{KIND_NAMES.get(kind, kind)} cid {header['cid']:#05x} "
                                  f"seq {header['seq']:#010x}")
            continue
        if kind not in (REC_DATA, REC_DRAIN) or header["cid"] not in sent:
            continue
        stream, seen = sent[header["cid"]], got[header["cid"]]
        start = (header["seq"] - stream["rcv"]) & MASK32
        wrong, twice = [], 0
        for offset in range(length):
            position = (start + offset) & MASK32
            if position in seen:
                twice += 1
            seen[position] = True
            if stream["bytes"].get(position) != payload[offset]:
                wrong.append(offset)
        if wrong or twice:
            faults.append(f"{KIND_NAMES[kind]} of cid {header['cid']:#05x} at seq "
                          f"{header['seq']:#010x} ({time} ps, {length} bytes): "
                          f"{len(wrong)} bytes differ from those sent"
                          + (f", from byte {wrong[0]} on" if wrong else "")
                          + (f", {twice} bytes delivered before" if twice else ""))
    if malformed > 1:
        report.fail(area, f"{malformed} records in all are not well formed")
    for fault in faults[:4]:
        report.fail(area, fault)
    if len(faults) > 4:
        report.fail(area, f"{len(faults)} records in all carry wrong or repeated bytes")

    for cid, stream in sorted(sent.items()):
        end = 0
        while end in stream["bytes"]:
            end += 1
        missing = [position for position in range(end) if position not in got[cid]]
        if missing:
            report.fail(area, f"cid {cid:#05x}: {len(missing)} of the first {end} bytes never "
                              f"reached the host, the first at offset {missing[0]}")
        else:
            report.note(area, f"cid {cid:#05x}: the first {end} bytes reached the host once")


TX_RESET_LAG_PS = 20_000


def check(run):
    report = Report()
    meta = json.load(open(os.path.join(run, "meta.json")))
    variant = meta["variant"]
    if meta["options"].get("resend"):
        add_resends(run, meta)
    matcher = FrameMatcher(meta)

    expected, engines, traces = [], [], []
    for group in range(2):
        trace_variant, requests = read_trace(os.path.join(run, f"trace{group}.txt"))
        traces.append(requests)
        if trace_variant != variant:
            raise CheckError(f"trace{group}.txt is for {trace_variant}, the run for {variant}")
        result = replay(variant, group, requests, matcher, report)
        expected.append(result)
        engines.append(result["engine"])

    received, transmitted = [], []
    for port in range(8):
        rx, tx, _ = read_port_log(os.path.join(run, f"port{port}.txt"))
        received.append(rx)
        transmitted.append(tx)
    records, aborts = read_records(os.path.join(run, "records.txt"))
    writes = read_writes(os.path.join(run, "sdram_writes.txt"))
    # An error that quotes a command line ends in that line's newline.
    testbench_lines = [line for line in read_lines(os.path.join(run, "tb.txt")) if line.strip()]
    check_testbench(meta, testbench_lines, report)
    check_expectations(meta, traces, testbench_lines, report)
    check_receive_counters(meta, testbench_lines, receive_cuts(run, testbench_lines), report)
    check_streams(meta, records, report)
    meta["start_shift_ps"] = start_shift(testbench_lines)
    # The assertion is logged on the next eng_clk edge, up to a cycle after TX_CTL falls.
    tx_resets = []
    for words in (line.split() for line in testbench_lines):
        if words[0] == "assert" and words[1] == "0":
            tx_resets.append([int(words[2]) - TX_RESET_LAG_PS, None])
        elif words[0] == "release" and words[1] == "0" and tx_resets and tx_resets[-1][1] is None:
            tx_resets[-1][1] = int(words[2]) + 100_000
    tx_resets = [(start, end if end is not None else 1 << 62) for start, end in tx_resets]

    check_hold(meta, traces, records, testbench_lines, report)
    check_overtake(meta, records, report)
    check_peer_records(meta, records, report)
    check_record_expectations(meta, records, report)
    check_frame_records(meta, records, testbench_lines, report)
    check_ack_seq(meta, transmitted, testbench_lines, report)
    pointer = check_records(meta, expected, records, report)
    check_final_pointers(meta, engines, pointer, report)
    eng_resets = [int(words[2]) for words in (line.split() for line in testbench_lines)
                  if words[0] == "assert" and words[1] == "2"]
    holds = eng_holds(testbench_lines)
    covered = check_acks(meta, expected, transmitted, tx_resets + holds, report, eng_resets)
    check_transmit_ends(meta, transmitted, tx_resets, holds, report)
    by_port, waits = arbiter_waits(meta, expected, testbench_lines, report)
    check_arbiter(run, meta, by_port, report)
    check_latency(meta, expected, received, covered, waits, report)
    check_ack_bound(meta, expected, received, covered, report)
    check_header_sums(meta, transmitted, report)
    check_writes(meta, expected, writes, report)
    check_reads(meta, expected, testbench_lines, report)
    check_owed(meta, expected, traces, transmitted, testbench_lines, report)
    if meta["options"].get("full_rate"):
        check_full_rate(run, meta, expected, received, covered, writes, records,
                        testbench_lines, report)
    elif plant in FULL_RATE_PLANTS:
        report.fail("plant", f"{plant} needs a full-rate run")

    counts = (f"{sum(len(e['segments']) for e in expected)} segments, "
              f"{sum(len(tx) for tx in transmitted)} frames sent, {len(records)} records "
              f"({aborts} aborted), {len(writes)} SDRAM writes")
    return report, counts


def main(argv):
    global plant
    if len(argv) == 4 and argv[1] == "--plant" and argv[2] in PLANTS:
        plant = argv[2]
        argv = argv[:1] + argv[3:]
    if len(argv) != 2:
        print("usage: python3 tb/top/check.py [--plant FAULT] RUNDIR", file=sys.stderr)
        return 2
    try:
        report, counts = check(argv[1])
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check: FAIL: {error}")
        return 1
    for note in report.notes:
        print(f"check: note: {note}")
    for failure in report.failures:
        print(f"check: FAIL: {failure}")
    print(f"check: {counts}")
    planted = f" with planted fault {plant}" if plant else ""
    print(f"check: {'FAIL' if report.failures else 'PASS'} {argv[1]}{planted}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
