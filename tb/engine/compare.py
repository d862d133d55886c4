"""Usage: python3 tb/engine/compare.py TRACE EXPECTED ACTUAL"""
import difflib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from refmodel.engine import VARIANTS                                        # noqa: E402
from refmodel.fields import VERDICT, ACK_REQUEST, CONTEXT, INTERVAL, SUMMARY  # noqa: E402
from refmodel.replay import read_trace, TraceError                          # noqa: E402

KINDS = ("verdict", "ack", "read", "counters")
FIELD_COUNT = {"verdict": 1, "ack": 2, "read": 2, "counters": 2, "port": 1}


class CompareError(Exception):
    pass


def read_outputs(path):
    streams = {kind: [] for kind in KINDS + ("port",)}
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
        layouts = [None, None]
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
            label = {"ack": ["ack_valid"], "counters": ["ecc_corrected", "ecc_failed"]}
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
    if kind == "evt":
        return f"r{index} event at {tag} ack_full {ack_full}: op {value >> 280} conn {conn:#x}"
    return f"r{index} sweep at {tag} ack_full {ack_full} conn {conn:#x}"


def compare(trace_path, expected_path, actual_path):
    """Return (passed, report lines, counts)."""
    variant, requests = read_trace(trace_path)
    niv = VARIANTS[variant].niv
    expected, _ = read_outputs(expected_path)
    actual, errors = read_outputs(actual_path)
    report = [f"testbench error: {text}" for text in errors]

    sweeps = [conn for kind, _, _, _, conn, _ in requests if kind == "swp"]
    for previous, current in zip(sweeps, sweeps[1:]):
        if current != (previous + 1) % VARIANTS[variant].conns:
            report.append(f"sweep order: {current:#x} follows {previous:#x}")
            break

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
    traced = {tag: index for index, (_, tag, *_) in enumerate(requests)}
    for kind in KINDS:
        want, got = expected[kind], actual[kind]
        fields = {}
        differing = missing = extra = 0
        matcher = difflib.SequenceMatcher(a=[values for _, values in want],
                                          b=[values for _, values in got], autojunk=False)
        for operation, want_start, want_end, got_start, got_end in matcher.get_opcodes():
            if operation == "equal":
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

    if mismatches:
        index, kind, position, want_tag, got_tag, differences = min(
            mismatches, key=lambda item: item[0])
        report.append(f"first mismatch: {kind} #{position} (expected {want_tag}, seen {got_tag}), "
                      f"{describe_request(requests, index)}")
        report.extend(f"  {line}" for line in differences[:12])
        report.append("mismatches by output:")
        report.extend(tally)
    counts = {"requests": len(requests), **{kind: len(expected[kind]) for kind in KINDS[:3]}}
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
