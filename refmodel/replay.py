"""Replay a group engine trace and write the outputs the engine must produce.

Usage: python3 -m refmodel.replay TRACE EXPECTED

The trace lists the requests in the order the engine accepted them, one a
line, with numbers in hexadecimal without prefix:

    variant storage|wan
    seg TAG PORT ACK_FULL CONN SUMMARY     summary_t, 80 digits
    evt TAG PORT ACK_FULL CONN EVENT       event_t, 71 digits
    swp TAG PORT ACK_FULL CONN OWED        one ack-owed sweep step, OWED 1 for an owed step
    ecc TAG CONN WORD MASK                 data bits MASK of stored word WORD flipped
    hash TAG SLOT BIT                      bit BIT of the table slot with code SLOT flipped

TAG is free text without blanks (the testbench writes its cycle, c123).
PORT, ACK_FULL, CONN and OWED are trace_port, trace_ack_full, trace_conn and
trace_owed. The segment's port and the sweep's CONN and OWED are inputs, the
other values are checked.
WORD counts the stored words of a connection, 0 and 1 for the context and 2 on
for the interval entries.
Blank lines and lines starting with # are skipped, and any other line is an
error.

The expected file has one line an output, in emission order per kind, tagged
with the index of the request that made it (r0 is the first request):

    verdict rN VERDICT                     verdict_t, 16 digits
    ack rN MASK REQUEST                    ack_valid bit mask, ack_request_t, 129 digits
    read rN CONTEXT INTERVALS              context_t, 32 digits, interval_t [NIV-1:0]
    port rN PORT                           port whose ack_full decided request N
    counters rN CORRECTED FAILED HASH      ECC and hash_failed counters after the last request
"""
import sys

from .engine import GroupEngine, VARIANTS, pack_ack
from .fields import SUMMARY, EVENT, VERDICT, CONTEXT, INTERVAL, ACK_REQUEST


class TraceError(Exception):
    pass


def read_trace(path):
    variant = None
    requests = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "variant" and len(words) == 2 and words[1] in VARIANTS:
                    variant = words[1]
                elif words[0] == "seg" and len(words) == 6:
                    requests.append(("seg", words[1], int(words[2], 16), int(words[3], 16),
                                     int(words[4], 16), int(words[5], 16)))
                elif words[0] == "evt" and len(words) == 6:
                    requests.append(("evt", words[1], int(words[2], 16), int(words[3], 16),
                                     int(words[4], 16), int(words[5], 16)))
                elif words[0] == "swp" and len(words) == 6 and words[5] in ("0", "1"):
                    requests.append(("swp", words[1], int(words[2], 16), int(words[3], 16),
                                     int(words[4], 16), int(words[5])))
                elif words[0] == "hash" and len(words) == 4:
                    requests.append(("hash", words[1], None, None, None,
                                     (int(words[2], 16), int(words[3], 16))))
                elif words[0] == "ecc" and len(words) == 5:
                    requests.append(("ecc", words[1], None, None, int(words[2], 16),
                                     (int(words[3], 16), int(words[4], 16))))
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                raise TraceError(f"{path}:{number}: cannot parse '{line.strip()}' ({error})")
    if variant is None:
        raise TraceError(f"{path}: no variant line")
    return variant, requests


def replay(variant, requests):
    engine = GroupEngine(variant)
    niv = engine.variant.niv
    lines = []
    index = -1
    for index, (kind, _tag, port, ack_full, conn, value) in enumerate(requests):
        if kind == "seg":
            if value >> SUMMARY.width:
                raise TraceError(f"request r{index}: summary wider than {SUMMARY.width} bits")
            result = engine.segment(port, SUMMARY.unpack(value), ack_full)
        elif kind == "evt":
            result = engine.event(EVENT.unpack(value), ack_full)
        elif kind == "ecc":
            engine.inject_ecc(conn, *value)
            continue
        elif kind == "hash":
            engine.inject_hash(*value)
            continue
        else:
            result = engine.sweep(conn, ack_full, value)
        for verdict in result.verdicts:
            lines.append(f"verdict r{index} {verdict:0{VERDICT.hex_digits()}x}")
        for request in result.acks:
            lines.append(f"ack r{index} {1 << request['port']:x} "
                         f"{pack_ack(request):0{ACK_REQUEST.hex_digits()}x}")
        if result.ack_port is not None:
            lines.append(f"port r{index} {result.ack_port:x}")
        for context, intervals in result.reads:
            lines.append(f"read r{index} {context:0{CONTEXT.hex_digits()}x} "
                         f"{intervals:0{niv * INTERVAL.hex_digits()}x}")
    lines.append(f"counters r{index} {engine.ecc_corrected:x} {engine.ecc_failed:x} "
                 f"{engine.hash_failed:x}")
    return lines


def main(argv):
    if len(argv) != 3:
        print("usage: python3 -m refmodel.replay TRACE EXPECTED", file=sys.stderr)
        return 2
    try:
        variant, requests = read_trace(argv[1])
        lines = replay(variant, requests)
    except TraceError as error:
        print(f"replay: {error}", file=sys.stderr)
        return 1
    with open(argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"replay: {len(requests)} requests, {len(lines) - 1} outputs, variant {variant}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
