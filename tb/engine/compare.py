"""Usage: python3 tb/engine/compare.py TRACE EXPECTED ACTUAL"""
import difflib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from refmodel.engine import VARIANTS                                        # noqa: E402
from refmodel.fields import VERDICT, ACK_REQUEST, CONTEXT, INTERVAL, SUMMARY  # noqa: E402
from refmodel.replay import read_trace, TraceError                          # noqa: E402

KINDS = ("verdict", "ack", "read", "counters")
FIELD_COUNT = {"verdict": 1, "ack": 2, "read": 2, "counters": 3, "port": 1, "grant": 1, "pair": 3,
               "displace": 2}
SLOT_CYCLES = 12
EVENT_STREAM = 4

# Cycle after the grant in which the ACK request leaves, from the slot table of
# the specification (Receive state engine).
ACK_CYCLE = {"storage": 19, "wan": 24}


class CompareError(Exception):
    pass


def read_outputs(path):
    streams = {kind: [] for kind in KINDS + ("port", "grant", "pair", "displace")}
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "error":
                errors.append(" ".join(words[1:]))
                continue
            if words[0] not in streams or len(words) != 2 + FIELD_COUNT[words[0]]:
                raise CompareError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                values = tuple(int(word, 16) for word in words[2:])
            except ValueError:
                raise CompareError(f"{path}:{number}: cannot parse '{line.strip()}'")
            streams[words[0]].append((words[1], values))
    return streams, errors


def field_differences(kind, expected, actual, niv):
    if kind == "verdict":
        layouts = [VERDICT]
    elif kind == "ack":
        layouts = [None, ACK_REQUEST]
    elif kind == "read":
        layouts = [CONTEXT, None]
    else:
        layouts = [None, None, None]
    differences = []
    for position, (want, got) in enumerate(zip(expected, actual)):
        if want == got:
            continue
        layout = layouts[position]
        if kind == "read" and position == 1:
            for index in range(niv):
                want_word = (want >> (64 * index)) & ((1 << 64) - 1)
                got_word = (got >> (64 * index)) & ((1 << 64) - 1)
                for name, value in INTERVAL.unpack(want_word).items():
                    other = INTERVAL.unpack(got_word)[name]
                    if value != other:
                        differences.append(f"interval[{index}].{name} expected {value:#x} "
                                           f"got {other:#x}")
        elif layout is None:
            label = {"ack": ["ack_valid"],
                     "counters": ["ecc_corrected", "ecc_failed", "hash_failed"]}
            differences.append(f"{label[kind][position]} expected {want:#x} got {got:#x}")
        else:
            want_fields, got_fields = layout.unpack(want), layout.unpack(got)
            for name, value in want_fields.items():
                if got_fields[name] != value:
                    differences.append(f"{name} expected {value:#x} got {got_fields[name]:#x}")
    return differences


def request_index(tag):
    return int(tag[1:]) if tag.startswith("r") else -1


def describe_request(requests, index):
    if index is None or not 0 <= index < len(requests):
        return "no request"
    kind, tag, port, ack_full, conn, value = requests[index]
    if kind == "seg":
        summary = SUMMARY.unpack(value)
        return (f"r{index} segment at {tag} port {port} ack_full {ack_full}: seq {summary['seq']:#x} "
                f"length {summary['payload_length']} flags {summary['tcp_flags']:#04x} "
                f"src port {summary['src_port']}")
    if kind == "ecc":
        return f"r{index} bit flip at {tag} conn {conn:#x} word {value[0]} mask {value[1]:#x}"
    if kind == "hash":
        return f"r{index} hash slot flip at {tag} slot {value[0]:#x} bit {value[1]}"
    if kind == "evt":
        return f"r{index} event at {tag} ack_full {ack_full}: op {value >> 280} conn {conn:#x}"
    step = "owed step" if value else "sweep step"
    return f"r{index} {step} at {tag} ack_full {ack_full} conn {conn:#x}"


# GRANTS
# The testbench logs the grant of every segment and event it hands over. One
# request is granted a slot, and a slot that serves neither runs a sweep step,
# so the traced requests must be exactly a slot apart, and each sweep step
# takes the slot of its place in the trace.
def request_grants(requests, logged):
    taken = {stream: [] for stream in range(EVENT_STREAM + 1)}
    for tag, (stream,) in logged:
        if stream not in taken:
            raise CompareError(f"grant {tag} on unknown stream {stream}")
        taken[stream].append(int(tag[1:]))
    used = dict.fromkeys(taken, 0)
    grants = [None] * len(requests)
    slots = [index for index, request in enumerate(requests)
             if request[0] not in ("ecc", "hash")]
    problems = []
    for index in slots:
        kind, port = requests[index][0], requests[index][2]
        if kind == "swp":
            continue
        stream = port if kind == "seg" else EVENT_STREAM
        if used[stream] == len(taken[stream]):
            problems.append(f"no grant logged for {describe_request(requests, index)}")
            continue
        grants[index] = taken[stream][used[stream]]
        used[stream] += 1
    for stream, count in used.items():
        if count != len(taken[stream]):
            problems.append(f"{len(taken[stream]) - count} grants on stream {stream} "
                            f"without a traced request")

    known = [(position, grants[index]) for position, index in enumerate(slots)
             if grants[index] is not None]
    if not known:
        problems.append("no segment or event was granted")
        return grants, problems
    apart = [(first, second) for first, second in zip(known, known[1:])
             if second[1] - first[1] != SLOT_CYCLES * (second[0] - first[0])]
    if apart:
        (first_position, first), (second_position, second) = apart[0]
        problems.append(f"{len(apart)} requests not a slot apart from the one before, first "
                        f"{describe_request(requests, slots[second_position])} granted in cycle "
                        f"{second}, {second - first} cycles after "
                        f"r{slots[first_position]} with {second_position - first_position - 1} "
                        f"sweep steps between")
    for position, index in enumerate(slots):
        if grants[index] is None and requests[index][0] == "swp":
            anchor_position, anchor = min(known, key=lambda item: (abs(item[0] - position),
                                                                   item[0]))
            grants[index] = anchor + SLOT_CYCLES * (position - anchor_position)
    return grants, problems


# SWEEP AND OWED STEPS
# Each traced sweep step is compared with the step that the owed register and
# the owed pass of the specification (ACK scheduler, Owed ACKs) choose for its
# grant cycle, given the displacement reports the testbench made. A report
# pulsed in cycle p is taken in cycle p + 1.
def expected_sweeps(requests, grants, reports, conns):
    taken = sorted((int(tag[1:]) + 1, conn) for tag, (_, conn) in reports)
    steps = []
    pending = None
    served_last = armed = active = False
    position = 0
    sweep_next = 0

    def take(conn):
        nonlocal pending, armed
        if pending is None:
            pending = conn
        else:
            armed = True

    for index, request in enumerate(requests):
        if request[0] != "swp" or grants[index] is None:
            continue
        grant = grants[index]
        while position < len(taken) and taken[position][0] < grant:
            take(taken[position][1])
            position += 1
        if pending is not None and not served_last:
            steps.append((index, pending, 1))
            pending = None
            served_last = True
        else:
            steps.append((index, sweep_next, int(active)))
            if sweep_next == conns - 1:
                active, armed = armed, False
            sweep_next = (sweep_next + 1) % conns
            served_last = False
        while position < len(taken) and taken[position][0] == grant:
            take(taken[position][1])
            position += 1
    return steps


def check_sweeps(requests, grants, reports, conns):
    steps = expected_sweeps(requests, grants, reports, conns)
    wrong = [(index, conn, owed) for index, conn, owed in steps
             if (requests[index][4], requests[index][5]) != (conn, owed)]
    if not wrong:
        return []
    index, conn, owed = wrong[0]
    return [f"sweep: {len(wrong)} of {len(steps)} sweep steps differ from the owed register "
            f"and pass, first {describe_request(requests, index)} granted in cycle "
            f"{grants[index]} where {'an owed' if owed else 'a'} step on {conn:#x} was due"]


# Each displaced index gets an owed step, and when the model finds it valid
# and not failed there (a port line), an ACK request of the index must leave
# after the report.
def check_owed_acks(requests, grants, expected, actual):
    decided = {int(tag[1:]) for tag, _ in expected["port"]}
    acks = [(int(tag[1:]), ACK_REQUEST.unpack(value)["conn"]) for tag, (_, value) in actual["ack"]]
    problems = []
    for tag, (port, conn) in actual["displace"]:
        pulse = int(tag[1:])
        step = next((index for index, request in enumerate(requests)
                     if request[0] == "swp" and request[4] == conn and request[5]
                     and grants[index] is not None and grants[index] > pulse + 1), None)
        if step is None:
            problems.append(f"owed: no owed step on {conn:#x} after its report from port {port} "
                            f"in cycle {pulse}")
        elif step in decided and not any(cycle > pulse and index == conn for cycle, index in acks):
            problems.append(f"owed: no ACK request of {conn:#x} after its report from port "
                            f"{port} in cycle {pulse}, owed step r{step}")
    return problems


def compare(trace_path, expected_path, actual_path):
    """Return (passed, report lines, counts)."""
    variant, requests = read_trace(trace_path)
    niv = VARIANTS[variant].niv
    expected, _ = read_outputs(expected_path)
    actual, errors = read_outputs(actual_path)
    report = [f"testbench error: {text}" for text in errors]
    grants, problems = request_grants(requests, actual["grant"])
    report.extend(f"grant: {text}" for text in problems)

    # Pairs of the case must be granted in consecutive slots.
    granted = {grant: index for index, grant in enumerate(grants) if grant is not None}
    split = [(int(tag[1:]), lead) for tag, (_, lead, _) in actual["pair"]
             if int(tag[1:]) - lead != SLOT_CYCLES]
    if split:
        grant, lead = split[0]
        report.append(f"pair: {len(split)} of {len(actual['pair'])} pairs not in consecutive "
                      f"slots, first {describe_request(requests, granted.get(grant))} granted "
                      f"{grant - lead} cycles after "
                      f"{describe_request(requests, granted.get(lead))}")

    report.extend(check_sweeps(requests, grants, actual["displace"], VARIANTS[variant].conns))
    report.extend(check_owed_acks(requests, grants, expected, actual))

    for tag, (port,) in expected["port"]:
        index = int(tag[1:])
        if requests[index][2] != port:
            report.append(f"trace_port {requests[index][2]} where ack_full[{port}] decides, "
                          f"{describe_request(requests, index)}")
            break

    # Each output kind is aligned as a sequence, so an extra or a missing output
    # is reported as such and the outputs after it are still compared in pairs.
    mismatches = []
    tally = []
    timed = []
    traced = {tag: index for index, (_, tag, *_) in enumerate(requests)}
    for kind in KINDS:
        want, got = expected[kind], actual[kind]
        fields = {}
        differing = missing = extra = 0
        matcher = difflib.SequenceMatcher(a=[values for _, values in want],
                                          b=[values for _, values in got], autojunk=False)
        for operation, want_start, want_end, got_start, got_end in matcher.get_opcodes():
            if operation == "equal":
                if kind == "ack":
                    timed.extend((request_index(want[want_start + offset][0]),
                                  int(got[got_start + offset][0][1:]))
                                 for offset in range(want_end - want_start))
                continue
            pairs = min(want_end - want_start, got_end - got_start)
            for offset in range(pairs):
                (want_tag, want_values), (got_tag, got_values) = \
                    want[want_start + offset], got[got_start + offset]
                differences = field_differences(kind, want_values, got_values, niv)
                mismatches.append((request_index(want_tag), kind, want_start + offset,
                                   want_tag, got_tag, differences))
                differing += 1
                for difference in differences:
                    name = difference.split()[0]
                    fields[name] = fields.get(name, 0) + 1
            for position in range(want_start + pairs, want_end):
                mismatches.append((request_index(want[position][0]), kind, position,
                                   want[position][0], "-", ["expected, not seen"]))
                missing += 1
            # An extra output is charged to the request traced in its cycle, if any.
            anchor = want[min(want_start, len(want) - 1)][0] if want else "r0"
            for position in range(got_start + pairs, got_end):
                index = traced.get(got[position][0], request_index(anchor))
                mismatches.append((index, kind, want_start, "-", got[position][0],
                                   ["seen, not expected"]))
                extra += 1
        if differing or missing or extra:
            named = ", ".join(f"{name} {count}" for name, count in sorted(fields.items()))
            tally.append(f"  {kind}: {len(want)} expected, {len(got)} seen, {differing} differ"
                         + (f" ({named})" if named else "")
                         + f", {missing} missing, {extra} extra")

    # ACK request cycle
    # Only ACK requests that match the model are timed, since the others fail
    # the case already.
    ack_cycle = ACK_CYCLE[variant]
    late = [(index, cycle) for index, cycle in timed
            if grants[index] is None or cycle - grants[index] != ack_cycle]
    if late:
        index, cycle = late[0]
        after = "no grant" if grants[index] is None else f"cycle {cycle - grants[index]} after it"
        report.append(f"ack cycle: {len(late)} of {len(timed)} ACK requests not in cycle "
                      f"{ack_cycle} after their grant, first at c{cycle} for "
                      f"{describe_request(requests, index)} granted in cycle {grants[index]} "
                      f"({after})")

    if mismatches:
        index, kind, position, want_tag, got_tag, differences = min(
            mismatches, key=lambda item: item[0])
        report.append(f"first mismatch: {kind} #{position} (expected {want_tag}, seen {got_tag}), "
                      f"{describe_request(requests, index)}")
        report.extend(f"  {line}" for line in differences[:12])
        report.append("mismatches by output:")
        report.extend(tally)
    counts = {"requests": len(requests), **{kind: len(expected[kind]) for kind in KINDS[:3]},
              f"timed at cycle {ack_cycle}": len(timed), "pairs": len(actual["pair"]),
              "displacements": len(actual["displace"]),
              "owed steps": sum(1 for request in requests if request[0] == "swp" and request[5])}
    return not report, report, counts


def main(argv):
    if len(argv) != 4:
        print("usage: compare.py TRACE EXPECTED ACTUAL", file=sys.stderr)
        return 2
    try:
        passed, report, counts = compare(*argv[1:])
    except (CompareError, TraceError, OSError) as error:
        print(f"compare: {error}")
        return 1
    print(", ".join(f"{value} {name}" for name, value in counts.items()))
    for line in report:
        print(line)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
