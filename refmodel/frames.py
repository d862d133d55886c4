import struct
import zlib

from .fields import (SUMMARY, CLS_TCP, CLS_EXCEPTION, CLS_BAD_SUM, CLS_MALFORMED,
                     FLAG_ACK, words64, from_words64)

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_ARP = 0x0806
MIN_STORED = 60           # shortest frame without its FCS
PREAMBLE = bytes([0x55] * 7 + [0xD5])


# ADDRESS HELPERS
def mac_value(text):
    if isinstance(text, int):
        return text
    return int(text.replace(":", ""), 16)


def ip_value(text):
    if isinstance(text, int):
        return text
    value = 0
    for part in text.split("."):
        value = (value << 8) | int(part)
    return value


# CHECKSUMS
def ones_complement_sum(data):
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for (word,) in struct.iter_unpack(">H", data):
        total += word
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_checksum(data):
    return ~ones_complement_sum(data) & 0xFFFF


def tcp_checksum(src_ip, dst_ip, segment):
    pseudo = struct.pack(">IIBBH", src_ip, dst_ip, 0, 6, len(segment))
    return internet_checksum(pseudo + segment)


def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFF_FFFF)


def tuple_crc(src_ip, dst_ip, src_port, dst_port):
    data = struct.pack(">IIHH", src_ip, dst_ip, src_port, dst_port)
    crc = 0xFFFF_FFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB8_8320 if crc & 1 else crc >> 1
    return ~crc & 0xFFFF_FFFF


def tuple_hashes(src_ip, dst_ip, src_port, dst_port):
    crc = tuple_crc(src_ip, dst_ip, src_port, dst_port)
    return crc & 0xFFF, (crc >> 16) & 0xFFF


# FRAME BUILD
def build_tcp(src_ip, dst_ip, src_port, dst_port, seq, ack, flags=FLAG_ACK, window=8192,
              payload=b"", options=b"", bad_sum=False):
    if len(options) % 4:
        raise ValueError("TCP options must fill whole words")
    data_offset = 5 + len(options) // 4
    header = struct.pack(">HHIIBBHHH", src_port, dst_port, seq, ack, data_offset << 4,
                         flags, window, 0, 0) + options
    checksum = tcp_checksum(src_ip, dst_ip, header + payload)
    if bad_sum:
        checksum ^= 0x0100
    return header[:16] + struct.pack(">H", checksum) + header[18:] + payload


def build_ipv4(src_ip, dst_ip, body, protocol=6, options=b"", flags_fragment=0x4000,
               identification=0, ttl=64, bad_sum=False, total_length=None, version=4):
    if len(options) % 4:
        raise ValueError("IP options must fill whole words")
    ihl = 5 + len(options) // 4
    if total_length is None:
        total_length = 4 * ihl + len(body)
    header = struct.pack(">BBHHHBBHII", (version << 4) | ihl, 0, total_length, identification,
                         flags_fragment, ttl, protocol, 0, src_ip, dst_ip) + options
    checksum = internet_checksum(header)
    if bad_sum:
        checksum ^= 0x0001
    return header[:10] + struct.pack(">H", checksum) + header[12:] + body


def build_ethernet(dst_mac, src_mac, ethertype, body, vlan_tci=None, pad=True):
    frame = mac_value(dst_mac).to_bytes(6, "big") + mac_value(src_mac).to_bytes(6, "big")
    if vlan_tci is not None:
        frame += struct.pack(">HH", ETHERTYPE_VLAN, vlan_tci)
    frame += struct.pack(">H", ethertype) + body
    if pad and len(frame) < MIN_STORED:
        frame += bytes(MIN_STORED - len(frame))
    return frame


def build_segment(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, seq, ack,
                  flags=FLAG_ACK, window=8192, payload=b"", vlan_tci=None, tcp_options=b"",
                  ip_options=b"", bad_ip_sum=False, bad_tcp_sum=False, flags_fragment=0x4000,
                  protocol=6, total_length=None):
    """Stored frame bytes (destination MAC onward, no FCS) of one TCP/IPv4 segment."""
    src_ip, dst_ip = ip_value(src_ip), ip_value(dst_ip)
    segment = build_tcp(src_ip, dst_ip, src_port, dst_port, seq, ack, flags, window, payload,
                        tcp_options, bad_tcp_sum)
    packet = build_ipv4(src_ip, dst_ip, segment, protocol, ip_options, flags_fragment,
                        bad_sum=bad_ip_sum, total_length=total_length)
    return build_ethernet(dst_mac, src_mac, ETHERTYPE_IPV4, packet, vlan_tci)


def wire_frame(stored, bad_fcs=False, preamble=True):
    """Bytes on the wire: preamble and SFD, frame padded to 60 bytes, FCS."""
    if len(stored) < MIN_STORED:
        stored = stored + bytes(MIN_STORED - len(stored))
    check = bytearray(fcs(stored))
    if bad_fcs:
        check[0] ^= 0x01
    return (PREAMBLE if preamble else b"") + stored + bytes(check)


def receive(wire, preamble=True):
    """The stored bytes of a wire frame, or None when its FCS is bad."""
    if preamble:
        if wire[:8] != PREAMBLE:
            return None
        wire = wire[8:]
    if len(wire) < MIN_STORED + 4 or fcs(wire[:-4]) != wire[-4:]:
        return None
    return wire[:-4]


# PARSE
def parse(stored):
    """Header summary fields of a stored frame (FCS removed, padding kept).

    Only a CLS_TCP frame fills the tuple, sequence and length fields; every
    other class carries src_mac, vlan, vlan_tci, frame_class and frame_length
    and zero elsewhere.
    """
    summary = {field: 0 for field, _ in SUMMARY.fields}
    summary["frame_length"] = len(stored)

    def finish(frame_class):
        summary["frame_class"] = frame_class
        if frame_class != CLS_TCP:
            keep = ("src_mac", "vlan", "vlan_tci", "frame_class", "frame_length")
            for field in summary:
                if field not in keep:
                    summary[field] = 0
        return summary

    if len(stored) < 14:
        return finish(CLS_MALFORMED)
    summary["src_mac"] = int.from_bytes(stored[6:12], "big")
    offset = 12
    (ethertype,) = struct.unpack_from(">H", stored, offset)
    if ethertype == ETHERTYPE_VLAN:
        if len(stored) < 18:
            return finish(CLS_MALFORMED)
        summary["vlan"] = 1
        summary["vlan_tci"] = struct.unpack_from(">H", stored, 14)[0]
        offset = 16
        (ethertype,) = struct.unpack_from(">H", stored, offset)
    offset += 2
    if ethertype != ETHERTYPE_IPV4:
        return finish(CLS_EXCEPTION)

    # IPv4 header
    available = len(stored) - offset
    if available < 20:
        return finish(CLS_MALFORMED)
    version_ihl, _, total_length, _, flags_fragment, _, protocol, _, src_ip, dst_ip = \
        struct.unpack_from(">BBHHHBBHII", stored, offset)
    ihl = version_ihl & 0xF
    if version_ihl >> 4 != 4 or ihl < 5:
        return finish(CLS_MALFORMED)
    if total_length < 4 * ihl or total_length > available:
        return finish(CLS_MALFORMED)
    if ihl != 5 or flags_fragment & 0x3FFF or protocol != 6:
        return finish(CLS_EXCEPTION)
    if internet_checksum(stored[offset:offset + 20]) != 0:
        return finish(CLS_BAD_SUM)

    # TCP header
    tcp = offset + 20
    tcp_length = total_length - 20
    if tcp_length < 20:
        return finish(CLS_MALFORMED)
    src_port, dst_port, seq, ack, offset_byte, flags, window = \
        struct.unpack_from(">HHIIBBH", stored, tcp)
    data_offset = offset_byte >> 4
    if data_offset < 5 or 4 * data_offset > tcp_length:
        return finish(CLS_MALFORMED)
    if tcp_checksum(src_ip, dst_ip, stored[tcp:tcp + tcp_length]) != 0:
        return finish(CLS_BAD_SUM)

    hash0, hash1 = tuple_hashes(src_ip, dst_ip, src_port, dst_port)
    summary.update(src_ip=src_ip, dst_ip=dst_ip, src_port=src_port, dst_port=dst_port,
                   seq=seq, ack=ack, window=window, tcp_flags=flags, data_offset=data_offset,
                   payload_offset=tcp + 4 * data_offset,
                   payload_length=tcp_length - 4 * data_offset, hash0=hash0, hash1=hash1)
    return finish(CLS_TCP)


def payload(stored, summary):
    start = summary["payload_offset"]
    return stored[start:start + summary["payload_length"]]


# SUMMARY WORDS
def pack_summary(summary):
    return SUMMARY.pack(summary)


def unpack_summary(value):
    return SUMMARY.unpack(value)


def summary_words(summary):
    """The five 64-bit summary words of a port FIFO record, word 0 first."""
    return words64(pack_summary(summary), 5)


def summary_from_words(words):
    return unpack_summary(from_words64(words))
