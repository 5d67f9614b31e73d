import zlib

SOURCE_MAC = bytes.fromhex("02a0c9112233")
DESTINATION_MAC = bytes.fromhex("02a0c9445566")

# sectag tci bits
TCI_V = 0x80
TCI_ES = 0x40
TCI_SC = 0x20
TCI_SCB = 0x10
TCI_E = 0x08
TCI_C = 0x04


def word16(value):
    return bytes([(value >> 8) & 0xFF, value & 0xFF])


def word32(value):
    return bytes([(value >> 24) & 0xFF, (value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF])


def filler(count, seed=0):
    return bytes(((seed * 29 + k * 7 + 0x41) & 0xFF) for k in range(count))


def ethernet(ethertype, vlans=(), source=SOURCE_MAC, destination=DESTINATION_MAC):
    header = bytearray(destination + source)
    for tpid, tci in vlans:
        header += word16(tpid) + word16(tci)
    header += word16(ethertype)
    return bytes(header)


def ipv4(protocol, payload, ihl=5, total=None, flags=0, fragment_offset=0, version=4):
    options = bytes(4 * (ihl - 5)) if ihl > 5 else b""
    header_length = max(ihl, 0) * 4
    if total is None:
        total = max(header_length, 20) + len(payload)
    header = bytearray(20)
    header[0] = (version << 4) | (ihl & 0xF)
    header[2:4] = word16(total)
    header[4:6] = word16(0x1234)
    header[6:8] = word16((flags << 13) | fragment_offset)
    header[8] = 64
    header[9] = protocol
    header[12:16] = bytes([10, 0, 0, 1])
    header[16:20] = bytes([10, 0, 0, 2])
    return bytes(header) + options + payload


def ipv6(next_header, payload, payload_length=None, version=6):
    if payload_length is None:
        payload_length = len(payload)
    header = bytearray(40)
    header[0] = version << 4
    header[4:6] = word16(payload_length)
    header[6] = next_header
    header[7] = 64
    header[8:24] = bytes([0x20, 0x01, 0x0d, 0xb8] + [0] * 11 + [1])
    header[24:40] = bytes([0x20, 0x01, 0x0d, 0xb8] + [0] * 11 + [2])
    return bytes(header) + payload


def extension(next_header, payload, units=0):
    header = bytearray(8 * (units + 1))
    header[0] = next_header
    header[1] = units
    return bytes(header) + payload


def fragment_header(next_header, payload, offset=0, more=0):
    header = bytearray(8)
    header[0] = next_header
    header[2:4] = word16((offset << 3) | more)
    return bytes(header) + payload


def udp(source_port, destination_port, payload):
    return word16(source_port) + word16(destination_port) + word16(8 + len(payload)) + word16(0) + payload


def tcp(source_port, destination_port, payload=b""):
    header = bytearray(20)
    header[0:2] = word16(source_port)
    header[2:4] = word16(destination_port)
    header[12] = 0x50
    header[13] = 0x10
    return bytes(header) + payload


def esp(spi, sequence, payload):
    return word32(spi) + word32(sequence) + payload


def sectag(tci, short_length=0, packet_number=1, sci=None):
    tag = bytearray(word16(0x88E5))
    tag += bytes([tci, short_length & 0x3F])
    tag += word32(packet_number)
    if sci is not None:
        tag += sci.to_bytes(8, "big")
    return bytes(tag)


def with_fcs(body, length=None):
    """Pad the body with zeros to length - 4 bytes, then append the FCS."""
    body = bytes(body)
    if length is not None:
        if len(body) > length - 4:
            body = body[:length - 4]
        body = body + bytes(length - 4 - len(body))
    return body + zlib.crc32(body).to_bytes(4, "little")


def sci_of(source=SOURCE_MAC, port=1):
    return int.from_bytes(source, "big") << 16 | port
