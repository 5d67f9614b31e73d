import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frames as f
import prs_model as m


def ranges(flags):
    spans = []
    for k, flag in enumerate(flags):
        if flag and spans and spans[-1][1] == k - 1:
            spans[-1][1] = k
        elif flag:
            spans.append([k, k])
    return [tuple(span) for span in spans]


def load(registers, key, sa_index, cipher, offset, icv, way=0):
    word = m.SaEntry(1, key, sa_index, cipher, offset, icv).word()
    for n in range(4):
        registers.write(m.SA_DATA + 4 * n, (word >> (32 * n)) & 0xFFFFFFFF)
    registers.write(m.SA_COMMAND, (way << 8) | m.crc8(key))
    assert registers.status == 0


def test_macsec_short_length():
    registers = m.Registers(5)
    sci = 0x0011223344550007
    load(registers, m.macsec_key(sci, 1), 0x0101, 0x1, 0, 16)
    body = f.ethernet(0x88E5)[:12] + f.sectag(f.TCI_SC | f.TCI_E | 1, 42, 5, sci) + f.filler(42) + f.filler(16, 3)
    frame = f.with_fcs(body)
    assert len(frame) == 90
    result = registers.outer(frame)
    assert (result.hit, result.kind, result.exception, result.sa_index) == (1, m.KIND_MACSEC, 0, 0x0101)
    assert ranges(result.auth) == [(0, 27)]
    assert ranges(result.dec) == [(28, 69)]
    assert ranges(result.icv) == [(70, 85)]


def test_macsec_padding():
    registers = m.Registers(5)
    load(registers, m.macsec_key(f.sci_of(), 0), 7, 0x2, 0, 16)
    frame = f.with_fcs(f.ethernet(0x88E5)[:12] + f.sectag(f.TCI_E), 64)
    result = registers.outer(frame)
    assert result.hit and ranges(result.icv) == [(44, 59)]
    assert ranges(result.auth) == [(0, 19)] and ranges(result.dec) == [(20, 43)]
    assert not any(result.auth[60:] + result.dec[60:] + result.icv[60:])


def test_esp_padding():
    registers = m.Registers(5)
    load(registers, m.ipsec_key(0, False, 0x1000), 9, 0x8, 8, 8)
    packet = f.ipv4(50, f.esp(0x1000, 1, f.filler(8 + 4 + 8)))
    frame = f.with_fcs(f.ethernet(0x0800) + packet, 80)
    result = registers.outer(frame)
    stop = 14 + len(packet)
    assert result.hit and result.kind == m.KIND_ESP
    assert ranges(result.auth) == [(34, 41)]
    assert ranges(result.dec) == [(50, stop - 9)]
    assert ranges(result.icv) == [(stop - 8, stop - 1)]


def test_esp_at_byte_90():
    registers = m.Registers(5)
    vlans = [(0x88A8, 0x0123), (0x8100, 0x0456)]
    load(registers, m.ipsec_key(0x123, False, 0xABCD0001), 3, 0xC, 16, 16)
    udp_packet = f.udp(4500, 4500, f.esp(0xABCD0001, 1, f.filler(16 + 32 + 16)))
    frame = f.with_fcs(f.ethernet(0x0800, vlans) + f.ipv4(17, udp_packet, ihl=15))
    result = registers.outer(frame)
    assert result.path[-1] == (m.ESP, 90)
    assert (result.hit, result.kind, result.exception) == (1, m.KIND_ESP_UDP, 0)
    assert ranges(result.auth)[0] == (90, 97 + 16)

    vlans.append((0x8100, 0x0789))
    frame = f.with_fcs(f.ethernet(0x0800, vlans) + f.ipv4(17, udp_packet, ihl=15))
    result = registers.outer(frame)
    assert result.path[-1] == (m.ESP, 94)
    assert (result.hit, result.kind, result.exception) == (0, 0, m.EXC_WINDOW)


def crc8_bytes(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def test_crc8():
    # the standard check value of this polynomial with zero start and no final xor
    assert crc8_bytes(b"123456789") == 0xF4
    # leading zero bits leave a zero register unchanged, so a 64-bit key matches the byte form
    assert m.crc8(int.from_bytes(b"12345678", "big")) == crc8_bytes(b"12345678")
    assert m.crc8(1) == 0x07


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            function()
            print("pass", name)
