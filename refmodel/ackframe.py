import struct

from .fields import ACK_REQUEST, FLAG_ACK
from .frames import (ETHERTYPE_IPV4, ETHERTYPE_VLAN, MIN_STORED, PREAMBLE, fcs, mac_value,
                     internet_checksum, tcp_checksum)

IPG = 12                  # idle bytes after every frame
LONGEST_ACK = 98          # VLAN tag, four SACK blocks, FCS


def blocks_sent(request, another_urgent_waiting):
    """SACK blocks carried: only the first one while another urgent ACK waits."""
    if another_urgent_waiting:
        return min(1, request["blocks"])
    return request["blocks"]


def ack_frame(request, local_mac, another_urgent_waiting=False, preamble=True):
    """Wire bytes of the ACK for one ack_request_t: preamble, SFD, frame, padding, FCS."""
    if isinstance(request, int):
        request = ACK_REQUEST.unpack(request)
    blocks = blocks_sent(request, another_urgent_waiting)

    options = b""
    if blocks:
        options = bytes([0x01, 0x01, 0x05, 2 + 8 * blocks])
        for index in range(blocks):
            options += struct.pack(">II", request[f"sack{index}_left"],
                                   request[f"sack{index}_right"])
    data_offset = 5 + len(options) // 4
    tcp = struct.pack(">HHIIBBHHH", request["local_port"], request["peer_port"],
                      request["seq"], request["ack"], data_offset << 4, FLAG_ACK,
                      request["window"], 0, 0) + options
    checksum = tcp_checksum(request["local_ip"], request["peer_ip"], tcp)
    tcp = tcp[:16] + struct.pack(">H", checksum) + tcp[18:]

    ip = struct.pack(">BBHHHBBHII", 0x45, 0x00, 20 + len(tcp), 0x0000, 0x4000, 64, 6, 0,
                     request["local_ip"], request["peer_ip"])
    ip = ip[:10] + struct.pack(">H", internet_checksum(ip)) + ip[12:]

    frame = mac_value(request["peer_mac"]).to_bytes(6, "big") + mac_value(local_mac).to_bytes(6, "big")
    if request["vlan"]:
        frame += struct.pack(">HH", ETHERTYPE_VLAN, request["vlan_tci"])
    frame += struct.pack(">H", ETHERTYPE_IPV4) + ip + tcp
    return pad_and_check(frame, preamble)


def control_frame(frame, preamble=True):
    """A host control frame as sent: the given bytes, padding and FCS."""
    return pad_and_check(bytes(frame), preamble)


def pad_and_check(frame, preamble=True):
    if len(frame) < MIN_STORED:
        frame += bytes(MIN_STORED - len(frame))
    return (PREAMBLE if preamble else b"") + frame + fcs(frame)
