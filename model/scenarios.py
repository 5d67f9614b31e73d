import frames as f
import prs_model as m
from make_cases import (ADDRESS_FIRST, ANY_RESPONSE, BOTH, DATA_FIRST, Access, Run, WRITE, READ)

SCI_IMPLICIT = f.sci_of()
SCI_EXPLICIT = 0x0011223344550007
SCI_OTHER = 0x00AABBCCDDEE0002
EXTENSION_CODES = (0, 43, 60)

# frame builders


def macsec(length, tci=f.TCI_E, short_length=0, an=0, sci=None, vlans=(), user=None, source=f.SOURCE_MAC):
    tci = (tci & ~0x23) | an | (f.TCI_SC if sci is not None else 0)
    body = f.ethernet(0x88E5, vlans, source=source)[:-2] + f.sectag(tci, short_length, 7, sci)
    if user is not None:
        body += user
    return f.with_fcs(body + f.filler(max(length - 4 - len(body), 0), length), length)


def esp_packet(length, spi, ip=4, vlans=(), udp=False, extensions=0, ihl=5, stop=None, pad=0, port=4500,
               fragment=None, ethertype=None):
    if ethertype is None:
        ethertype = 0x0800 if ip == 4 else 0x86DD
    eth = f.ethernet(ethertype, vlans)
    ip_start = len(eth)
    header = ihl * 4 if ip == 4 else 40 + 8 * extensions + (8 if fragment else 0)
    esp_start = ip_start + header + (8 if udp else 0)
    if stop is None:
        stop = length - 4 - pad
    rest = max(stop - esp_start - 8, 0)
    payload = f.esp(spi, 1 + spi % 1000, f.filler(rest, spi))
    if udp:
        payload = f.udp(4500, port, payload)
    protocol = 17 if udp else 50
    if ip == 4:
        flags, offset = fragment or (0, 0)
        packet = f.ipv4(protocol, payload, ihl=ihl, total=stop - ip_start, flags=flags, fragment_offset=offset)
    else:
        next_header = protocol
        if fragment:
            payload = f.fragment_header(next_header, payload, fragment[1], fragment[0])
            next_header = 44
        for n in range(extensions):
            payload = f.extension(next_header, payload)
            next_header = EXTENSION_CODES[(extensions - 1 - n) % 3] if n < extensions - 1 else 0
        packet = f.ipv6(next_header, payload, payload_length=stop - ip_start - 40)
    return f.with_fcs(eth + packet, length)


def plain_frame(length, kind="tcp", vlans=(), port=80):
    if kind == "tcp":
        body = f.ethernet(0x0800, vlans) + f.ipv4(6, f.tcp(1234, port))
    elif kind == "udp":
        body = f.ethernet(0x0800, vlans) + f.ipv4(17, f.udp(1234, port, b""))
    elif kind == "ike":
        body = f.ethernet(0x0800, vlans) + f.ipv4(17, f.udp(4500, 4500, bytes(4)))
    elif kind == "tcp6":
        body = f.ethernet(0x86DD, vlans) + f.ipv6(6, f.tcp(1234, port))
    else:
        body = f.ethernet(0x0806, vlans)
    return f.with_fcs(body, length)


def esp_key(spi, ip=4, interface=0):
    return m.ipsec_key(interface, ip == 6, spi)


def inner_frame(length, kind="tcp", vlans=(), fragment=(0, 0), ihl=5, ports=(1234, 443), protocol=None):
    if kind == "tcp":
        l4, proto = f.tcp(*ports), 6
    elif kind == "udp":
        l4, proto = f.udp(ports[0], ports[1], b""), 17
    else:
        l4, proto = f.filler(8, 5), protocol or 47
    if kind == "tcp6":
        body = f.ethernet(0x86DD, vlans) + f.ipv6(6, f.tcp(*ports))
    elif kind == "frag6":
        body = f.ethernet(0x86DD, vlans) + f.ipv6(44, f.fragment_header(6, f.tcp(*ports)))
    else:
        body = f.ethernet(0x0800, vlans) + f.ipv4(proto, l4, ihl=ihl, flags=fragment[0], fragment_offset=fragment[1])
    body = body + f.filler(max(length - len(body), 0), length)
    return body[:length]


# common setup


def load_standard(run):
    """SA entries used by the directed runs."""
    run.sa_write(m.macsec_key(SCI_IMPLICIT, 0), 0x0010, 0x1, 0, 16)
    run.sa_write(m.macsec_key(SCI_EXPLICIT, 1), 0x0011, 0x2, 0, 16)
    run.sa_write(m.macsec_key(SCI_IMPLICIT, 2), 0x0012, 0x3, 30, 16)
    run.sa_write(m.macsec_key(SCI_IMPLICIT, 3), 0x0013, 0x4, 50, 16)
    run.sa_write(m.macsec_key(SCI_EXPLICIT, 2), 0x0014, 0x2, 0, 32)
    run.sa_write(m.macsec_key(SCI_EXPLICIT, 3), 0x0015, 0x1, 64, 8)
    run.sa_write(esp_key(0x100), 0x0100, 0x8, 8, 16)
    run.sa_write(esp_key(0x101), 0x0101, 0xC, 16, 16)
    run.sa_write(esp_key(0x102), 0x0102, 0xD, 8, 16)
    run.sa_write(esp_key(0x103), 0x0103, 0xA, 8, 16)
    run.sa_write(esp_key(0x104), 0x0104, 0x9, 8, 12)
    run.sa_write(esp_key(0x100, 6), 0x0200, 0x8, 8, 16)
    run.sa_write(esp_key(0x101, 6), 0x0201, 0xC, 16, 16)
    run.sa_write(esp_key(0x102, 6), 0x0202, 0xD, 8, 16)
    run.sa_write(esp_key(0x105, 4, 0x123), 0x0105, 0x8, 8, 16)
    run.sa_write(esp_key(0x106, 4, 0x321), 0x0106, 0x9, 8, 16)
    run.sa_write(esp_key(0x107), 0x0107, 0xC, 64, 32)
    run.barrier()


def spaced(run, frames, spacing=(0, 1, 2, 3)):
    for n, data in enumerate(frames):
        run.send(data)
        run.mac_at += spacing[n % len(spacing)]


# review findings


def review():
    run = Run("review", 11)
    load_standard(run)
    frames = []

    # R1 ranges end before the FCS and any padding
    frames.append(macsec(64, sci=SCI_EXPLICIT, an=1))
    frames.append(macsec(64, short_length=10))
    frames.append(macsec(64, short_length=10, vlans=[(0x8100, 5)]))
    frames.append(esp_packet(80, 0x100))
    frames.append(esp_packet(100, 0x100, pad=18))
    frames.append(esp_packet(64, 0x104, stop=58))
    frames.append(esp_packet(96, 0x104, udp=True, pad=6))

    # R2 aead, iv authenticated and gmac over ipv4, ipv6 with an extension header, and udp
    for spi in (0x100, 0x101, 0x102):
        frames.append(esp_packet(120, spi))
        frames.append(esp_packet(160, spi, ip=6, extensions=1))
        frames.append(esp_packet(130, spi, udp=True))
        frames.append(esp_packet(170, spi, ip=6, extensions=1, udp=True))
    frames.append(esp_packet(150, 0x103, vlans=[(0x8100, 0x123)]))
    frames.append(esp_packet(150, 0x105, vlans=[(0x8100, 0x123)]))
    frames.append(esp_packet(150, 0x106, vlans=[(0x88A8, 0x321), (0x8100, 0x055)]))

    # R3 confidentiality offsets 0, 30 and 50 with short and long user data
    for an in (0, 2, 3):
        for short_length in (20, 42, 0):
            length = 150 if short_length == 0 else 96
            frames.append(macsec(length, short_length=short_length, an=an))
    frames.append(macsec(90, sci=SCI_EXPLICIT, an=3, short_length=42))
    frames.append(macsec(200, sci=SCI_EXPLICIT, an=3))

    # R4 first, middle and last fragments
    frames.append(esp_packet(1514, 0x100, fragment=(1, 0)))
    frames.append(esp_packet(200, 0x100, fragment=(1, 185)))
    frames.append(esp_packet(200, 0x100, fragment=(0, 370)))
    frames.append(esp_packet(200, 0x100, ip=6, fragment=(1, 0)))
    frames.append(esp_packet(200, 0x100, ip=6, fragment=(1, 100)))
    frames.append(esp_packet(200, 0x100, ip=6, fragment=(0, 200)))
    frames.append(esp_packet(200, 0x100, udp=True, fragment=(1, 0)))

    # R6 lengths around each frame's minimum
    for stop, spi in ((93 + 16 + 1, 0x101), (150, 0x101), (180, 0x100), (120, 0x107)):
        for length in range(stop + 1, stop + 8):
            frames.append(esp_packet(length, spi, stop=stop))
    for length in range(100, 109):
        frames.append(macsec(length, sci=SCI_EXPLICIT, an=2, short_length=40))
    for length in range(97, 101):
        frames.append(esp_packet(length, 0x101, stop=70))
    frames.append(esp_packet(200, 0x107, stop=34 + 8 + 64 + 31))

    # R10 spi at byte 90 and at byte 94
    ip_udp = dict(ihl=15, udp=True)
    frames.append(esp_packet(200, 0x105, vlans=[(0x8100, 0x123), (0x8100, 0x77)], **ip_udp))
    frames.append(esp_packet(200, 0x105, vlans=[(0x8100, 0x123), (0x8100, 0x77), (0x8100, 0x78)], **ip_udp))
    frames.append(esp_packet(200, 0x106, vlans=[(0x88A8, 0x321), (0x8100, 0x77)], ihl=15, udp=True, stop=180))

    spaced(run, frames)
    run.barrier()
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    return run


# second review of the plan


def plan_cases():
    run = Run("plan", 12)
    load_standard(run)
    frames = []

    # (a) short length 42 with explicit sci
    frames.append(macsec(90, sci=SCI_EXPLICIT, an=1, short_length=42))
    frames.append(macsec(120, sci=SCI_EXPLICIT, an=1, short_length=42))
    # (b) vlan tags between the source address and the sectag stay unmarked
    frames.append(macsec(100, vlans=[(0x8100, 0x010)]))
    frames.append(macsec(100, vlans=[(0x88A8, 0x010), (0x8100, 0x020)], an=2))
    frames.append(macsec(100, vlans=[(0x8100, 0x010)], sci=SCI_EXPLICIT, an=1, short_length=30))
    # (c) integrity only
    frames.append(macsec(100, tci=0, an=0))
    frames.append(macsec(100, tci=0, an=3, short_length=40))
    frames.append(macsec(90, tci=0, sci=SCI_EXPLICIT, an=1, short_length=42))
    # sectag faults and misses
    frames.append(macsec(100, tci=f.TCI_E | f.TCI_V))
    frames.append(macsec(100, short_length=48))
    frames.append(macsec(100, short_length=47, an=1))
    frames.append(macsec(100, sci=SCI_OTHER))
    frames.append(macsec(64, sci=SCI_EXPLICIT, an=1, short_length=40))
    spaced(run, frames)

    # (d) an idle cycle inside the first beats, and one late in a long frame
    run.idle(2)
    run.send(esp_packet(200, 0x100), gaps={2: 1})
    run.idle(3)
    run.send(macsec(120), gaps={1: 2})
    run.idle(3)
    run.send(esp_packet(400, 0x101), gaps={11: 1})
    run.idle(3)
    run.send(plain_frame(100), gaps={3: 3})
    run.idle(3)

    # (e) truncated esp longer than 256 bytes, and the 256-byte boundary
    run.send(esp_packet(300, 0x100, stop=320))
    run.idle(1)
    run.send(esp_packet(300, 0x101, stop=400))
    run.idle(1)
    run.send(esp_packet(256, 0x100, stop=260))
    run.idle(1)
    run.send(esp_packet(257, 0x100, stop=260))
    run.idle(1)
    run.send(esp_packet(257, 0x100, stop=253))
    run.idle(1)
    run.send(esp_packet(600, 0x102, ip=6, extensions=1, stop=700))
    run.idle(2)

    # (f) a 32-byte ICV ending on the FCS of a frame longer than 256 bytes, whose last beat holds 1, 2 or 4 bytes
    for tail in (1, 2, 4):
        run.send(macsec(32 * 9 + tail, sci=SCI_EXPLICIT, an=2))
        run.idle(1)
        run.send(macsec(32 * 10 + tail, sci=SCI_EXPLICIT, an=2, tci=0))
        run.idle(1)
        run.send(esp_packet(32 * 9 + tail, 0x107))
        run.idle(1)
    for tail in (3, 31, 32):
        run.send(macsec(32 * 9 + tail, sci=SCI_EXPLICIT, an=2))
        run.idle(1)
    run.send(macsec(32 * 9 + 1, an=0))
    run.idle(2)

    # errors on later beats of the outer lane
    run.send(esp_packet(200, 0x100), errors={3})
    run.idle(1)
    run.send(macsec(150), errors={4})
    run.idle(1)
    run.send(esp_packet(400, 0x101, stop=420), errors={12})
    run.idle(2)

    # step and header faults of the outer walk
    run.send(esp_packet(120, 0x100, ihl=4))
    run.idle(1)
    bad_version = bytearray(esp_packet(120, 0x100))
    bad_version[14] = 0x55
    run.send(bytes(bad_version))
    run.idle(1)
    bad_total = bytearray(esp_packet(120, 0x100))
    bad_total[16:18] = f.word16(16)
    run.send(bytes(bad_total))
    run.idle(1)
    bad_version6 = bytearray(esp_packet(160, 0x100, ip=6, extensions=1))
    bad_version6[14] = 0x40
    run.send(bytes(bad_version6))
    run.idle(1)
    for kind in ("tcp", "udp", "ike", "tcp6", "arp"):
        run.send(plain_frame(90, kind))
        run.idle(1)
    run.send(esp_packet(100, 0x999))
    run.idle(1)
    run.send(esp_packet(100, 0x100, udp=True, port=4501))
    run.idle(1)
    run.send(f.with_fcs(f.ethernet(0x0800) + f.ipv4(0, f.filler(40)), 100))
    run.idle(1)
    run.send(f.with_fcs(f.ethernet(0x0800) + f.ipv4(44, f.filler(40)), 100))
    run.idle(1)
    run.send(f.with_fcs(f.ethernet(0x88E5, [(0x8100, 1)])[:-2] + f.sectag(f.TCI_E | f.TCI_SC, 0, 1, SCI_OTHER), 33))
    run.idle(1)
    run.send(f.with_fcs(f.ethernet(0x0800) + f.ipv4(50, bytes(20))[:14], 33))
    run.idle(4)

    # inner lane
    inner = [
        (inner_frame(80), 0, 0),
        (inner_frame(80, "udp", ports=(53, 5353)), 0, 0),
        (inner_frame(80, vlans=[(0x8100, 1)]), 0, 0),
        (inner_frame(80, vlans=[(0x88A8, 1), (0x8100, 2)]), 0, 0),
        (inner_frame(80, "other", protocol=47), 0, 0),
        (inner_frame(90, "tcp6"), 0, 0),
        (inner_frame(90, "frag6"), 0, 0),
        (inner_frame(90, "tcp6", vlans=[(0x8100, 1), (0x8100, 2)]), 0, 0),
        (inner_frame(80, fragment=(1, 0)), 0, 0),
        (inner_frame(80, fragment=(1, 100)), 0, 0),
        (inner_frame(80, fragment=(0, 200)), 0, 0),
        (inner_frame(80, "udp", fragment=(0, 7)), 0, 0),
        (inner_frame(80, ihl=10), 0, 0),
        (inner_frame(90, ihl=11, vlans=[(0x8100, 1)]), 0, 0),
        (inner_frame(90, ihl=15, vlans=[(0x8100, 1), (0x8100, 2)]), 0, 0),
        (inner_frame(40), 0, 0),
        (inner_frame(36), 0, 0),
        (inner_frame(80, ihl=4), 0, 0),
        (f.ethernet(0x0806) + f.filler(50), 0, 0),
        (f.ipv4(6, f.tcp(7, 8)) + f.filler(30), 1, 0),
        (f.ipv6(17, f.udp(9, 10, b"")) + f.filler(30), 1, 0),
        (f.ipv6(44, f.filler(30)) + f.filler(30), 1, 0),
        (f.tcp(1111, 2222) + f.filler(30), 2, 6),
        (f.udp(3333, 4444, f.filler(30)), 2, 17),
        (f.filler(60), 2, 132),
        (f.filler(60), 3, 6),
        (f.ipv4(6, f.tcp(7, 8), ihl=15)[:44] + f.filler(30), 1, 0),
        (f.ipv4(6, f.tcp(7, 8), ihl=15), 1, 0),
    ]
    for n, (data, kind, proto) in enumerate(inner):
        run.plain(data, kind, proto, n & 1, 0x300 + n)
        run.pt_at += n % 3
    # gaps on the inner lane
    run.plain(inner_frame(100), 0, 0, 1, 0x3A0, gaps={1: 1})
    run.pt_at += 2
    run.plain(inner_frame(200, "udp"), 0, 0, 0, 0x3A1, gaps={4: 2})
    run.pt_at += 2
    run.plain(inner_frame(100), 0, 0, 1, 0x3A2, errors={1})
    run.pt_at += 1
    # errors on the eop beat and on a middle beat, a gap before the last beat, and a clean frame right after a gap
    run.plain(inner_frame(100), 0, 0, 0, 0x3A3, errors={3})
    run.plain(inner_frame(160, "udp"), 0, 0, 1, 0x3A4, errors={2})
    run.plain(inner_frame(130), 0, 0, 1, 0x3A5, gaps={4: 1})
    run.plain(inner_frame(96), 0, 0, 0, 0x3A6)
    run.plain(inner_frame(100), 0, 0, 1, 0x3A7, gaps={2: 3}, errors={0})
    run.plain(inner_frame(64), 0, 0, 1, 0x3A8)
    run.pt_at += 1
    run.plain(inner_frame(250), 0, 0, 0, 0x3A9, gaps={7: 1}, errors={7})
    run.plain(inner_frame(65), 0, 0, 1, 0x3AA, errors={2})
    run.barrier()
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    return run


# line rate runs


def workload():
    run = Run("workload", 21)
    keys = []
    for n in range(8):
        run.sa_write(m.macsec_key(SCI_IMPLICIT + (n << 16), n & 3), 0x1000 + n, 1 + (n & 3), 0, 16)
    for n in range(8):
        run.sa_write(esp_key(0x5000 + n), 0x2000 + n, (0x8, 0x9, 0xA, 0xD)[n & 3], 8, 8)
    for n in range(4):
        run.sa_write(esp_key(0x6000 + n), 0x3000 + n, 0x8, 0, 8)
    run.barrier()
    rng = run.random
    kinds = ["macsec", "esp", "udp", "plain", "miss"]
    start = run.now
    for n in range(600):
        kind = kinds[n % 5] if n % 7 else kinds[rng.randrange(5)]
        if kind == "macsec":
            k = rng.randrange(8)
            source = ((SCI_IMPLICIT + (k << 16)) >> 16).to_bytes(6, "big")
            data = macsec(65, an=k & 3, source=source)
        elif kind == "esp":
            data = esp_packet(65, 0x5000 + rng.randrange(8))
        elif kind == "udp":
            data = esp_packet(65, 0x6000 + rng.randrange(4), udp=True)
        elif kind == "plain":
            data = plain_frame(65, rng.choice(["tcp", "udp", "tcp6", "ike"]))
        else:
            data = esp_packet(65, 0x7000 + n) if n & 1 else macsec(65, sci=SCI_OTHER + n)
        frame = run.send(data)
        run.control[frame.entries[0]].measure = 1
        inner_kind = ("tcp", "udp", "tcp6", "other")[n & 3]
        run.plain(inner_frame(65, inner_kind), 0, 0, n & 1, n)
    run.barrier()
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    return run


def sustained():
    run = Run("sustained", 22)
    # one entry in each way
    for n in range(6):
        run.sa_write(m.macsec_key(SCI_IMPLICIT, n & 3) if n < 4 else m.macsec_key(SCI_EXPLICIT + n, 0),
                     0x4000 + n, 1 + (n & 3), 0, 16, way=n & 3)
    run.barrier()
    rng = run.random
    pending = []
    live = [(None, n) for n in range(4)]
    total = 640
    for n in range(total):
        if n % 128 == 8 and n < total - 128:
            # an SA command while lookups come every second cycle
            key = m.macsec_key(SCI_OTHER + n, n & 3)
            run.sa_write(key, 0x5000 + n, 0x2, 0, 16, at=run.mac_at)
            pending.append((n + 90, key, n))
        if n % 128 == 40:
            # The read command lands between two lookups of other sets, and neither may see the other's word.
            way = 2 if n // 128 % 2 == 0 else n // 128 % 4
            index = m.crc8(m.macsec_key(SCI_IMPLICIT, way))
            run.write(m.SA_COMMAND, (1 << 16) | (way << 8) | index, at=run.mac_at)
            for part in range(4):
                run.read(m.SA_DATA + 4 * part, at=run.mac_at)
        if n % 128 == 100:
            run.control[run.mac_at].deadline = 1
            live.extend((SCI_OTHER + p[2], p[2] & 3) for p in pending if p[0] <= n)
            pending = [p for p in pending if p[0] > n]
        sci, an = live[rng.randrange(len(live))]
        if sci is None:
            data = macsec(64, an=an)
        else:
            data = macsec(64, sci=sci, an=an)
        if n % 9 == 4:
            data = macsec(64, sci=SCI_OTHER - 1 - n)
        frame = run.send(data)
        run.control[frame.entries[0]].measure = 1
        run.plain(inner_frame(64, ("tcp", "udp")[n & 1]), 0, 0, 1, n)
    run.control[run.mac_at].deadline = 1
    run.barrier()
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    return run


# registers


def registers():
    run = Run("registers", 31)
    read_write = [m.CONTROL, m.DEFAULT_INTERFACE] + [m.SA_DATA + 4 * n for n in range(4)]
    table = [m.PARSE_MATCH + 8 * i + k for i in range(32) for k in (0, 4)]

    # reset values
    for address in [m.IDENTIFICATION, m.CONTROL, m.DEFAULT_INTERFACE, m.STATUS] + read_write[2:] + \
            [m.SA_COMMAND, m.COUNTER_CLEAR] + [m.COUNTER + 4 * n for n in range(8)] + table:
        run.read(address)

    # every field written with ones and read back
    for address in read_write + table:
        run.write(address, 0xFFFFFFFF)
        run.read(address)
    for address in read_write + table:
        run.write(address, 0x5A5A5A5A, order=(ADDRESS_FIRST, DATA_FIRST)[address >> 3 & 1])
        run.read(address, ready_delay=address >> 2 & 3)
    # a value of its own in every register, read back once all are written
    for n, address in enumerate(read_write + table):
        run.write(address, (0x9E3779B9 * (n + 7)) >> 3 & 0xFFFFFFFF)
    for address in read_write + table:
        run.read(address)
    # read back twice, since a read changes nothing
    for address in read_write + table:
        run.read(address)
    reset_state = m.Registers(5)
    for address in read_write + table:
        run.write(address, reset_state.read(address)[1])

    # read-only and write-only registers
    for address in (m.IDENTIFICATION, m.STATUS, m.COUNTER, m.COUNTER + 0x1C):
        run.write(address, 0xFFFFFFFF)
        run.read(address)
    run.read(m.SA_COMMAND)
    run.read(m.COUNTER_CLEAR)

    # refused accesses
    for address in (0x0001, 0x0002, 0x0006, 0x0024, 0x0028, 0x003C, 0x0044, 0x0060, 0x007C, 0x00A0, 0x00FC,
                    0x0103, 0x0200, 0x0204, 0x1000, 0x8000, 0xFFFC):
        run.write(address, 0x12345678)
        run.read(address)
    # every unmapped word of the low page, each page bit alone and beside the table page, then nothing changed
    holes = [address for address in range(0, 0x100, 4) if m.Registers.decode(address) is None]
    pages = [(1 << b) | low for b in range(9, 16) for low in (0x0004, 0x0104)] + [0x0107, 0x0083, 0x0011]
    for address in holes + pages:
        run.write(address, 0xC3C3C3C3 ^ address)
        run.read(address)
    for address in read_write + table:
        run.read(address)
    for strobe in (0x0, 0x1, 0x7, 0x8, 0xE):
        run.write(m.DEFAULT_INTERFACE, 0x00000ABC, strobe=strobe)
        run.write(m.PARSE_MATCH + 8 * 20, 0x00001111, strobe=strobe)
        run.read(m.DEFAULT_INTERFACE)
        run.read(m.PARSE_MATCH + 8 * 20)

    # write and read offered in the same cycle
    run.access(Access(BOTH, m.DEFAULT_INTERFACE, 0x0000_0777, read_address=m.DEFAULT_INTERFACE))
    run.access(Access(BOTH, m.SA_DATA, 0xCAFEF00D, read_address=m.SA_DATA, ready_delay=2))
    run.access(Access(BOTH, m.COUNTER_CLEAR, 0xFF, read_address=m.CONTROL))
    run.write(m.DEFAULT_INTERFACE, 0)
    run.barrier()

    # sa commands, their bounds and their refusals
    key_macsec = m.macsec_key(SCI_EXPLICIT, 1)
    key_esp = esp_key(0x100)
    index_macsec = m.crc8(key_macsec)
    index_esp = m.crc8(key_esp)
    run.sa_write(key_macsec, 0x0011, 0x2, 64, 32, way=1, reserved=0x2ABCDEF)
    run.read(m.STATUS)
    run.sa_read(index_macsec, 1)
    run.sa_write(key_esp, 0x0100, 0x8, 8, 16, way=3)
    refused = [
        (key_macsec, 0x0, 0, 16), (key_macsec, 0x5, 0, 16), (key_macsec, 0x7, 0, 16), (key_macsec, 0xB, 0, 16),
        (key_macsec, 0xE, 0, 16), (key_macsec, 0xF, 0, 16), (key_macsec, 0x8, 0, 16), (key_esp, 0x1, 0, 16),
        (key_esp, 0x4, 0, 16), (key_macsec, 0x1, 65, 16), (key_esp, 0xC, 0xFF, 16), (key_macsec, 0x3, 0, 33),
        (key_esp, 0xD, 8, 63),
    ]
    for key, cipher, offset, icv in refused:
        way = 1 if key == key_macsec else 3
        run.sa_write(key, 0x7777, cipher, offset, icv, way=way)
        run.read(m.STATUS)
        run.sa_read(m.crc8(key), way)
    run.sa_write(key_macsec, 0x0011, 0x2, 64, 32, way=1, reserved=0x1555555)
    run.read(m.STATUS)
    run.sa_write(key_esp, 0x7778, 0x0, 0xFF, 0x3F, way=2, valid=0)
    run.read(m.STATUS)
    run.sa_read(index_esp, 2)
    run.sa_write(key_esp, 0x0100, 0x8, 8, 16, way=3)
    run.sa_write(esp_key(0x101), 0x0101, 0xC, 16, 16)
    run.barrier()

    # a lookup sees a command whose response returned before its sop
    run.send(esp_packet(100, 0x100))
    run.send(macsec(100, sci=SCI_EXPLICIT, an=1))
    run.send(esp_packet(100, 0x101))
    run.barrier()
    run.sa_write(key_esp, 0x0100, 0x8, 8, 16, way=3, valid=0)
    run.barrier(drain=0)
    run.send(esp_packet(100, 0x100))
    run.sa_write(key_esp, 0x0180, 0x9, 8, 12, way=0)
    run.barrier(drain=0)
    run.send(esp_packet(100, 0x100))
    run.barrier()

    # one key in every way of a free set, where the lowest valid way wins and each way reads back alone
    spi = next(spi for spi in range(0x1F0, 0x300)
               if all(run.plan.sa.words[way][m.crc8(esp_key(spi))] is None for way in range(4)))
    key = esp_key(spi)
    for way in (3, 2, 1, 0):
        run.sa_write(key, 0x0A00 + way, (0x8, 0x9, 0xA, 0xD)[way], 8, 16, way=way, reserved=0x10000 * way + 0x55)
        run.barrier()
        run.send(esp_packet(100, spi))
        run.barrier()
    for way in range(4):
        run.sa_read(m.crc8(key), way)
    for way in (0, 1, 2):
        run.sa_write(key, 0x0A00 + way, 0x8, 8, 16, way=way, valid=0)
        run.barrier()
        run.send(esp_packet(100, spi))
        run.barrier()
        run.sa_read(m.crc8(key), 3 - way)

    # lookup enable and default interface
    run.sa_write(esp_key(0x200, 4, 0x5A5), 0x0200, 0xA, 8, 16)
    run.write(m.CONTROL, 0)
    run.barrier()
    run.send(esp_packet(100, 0x100))
    run.send(macsec(100, sci=SCI_EXPLICIT, an=1))
    run.send(esp_packet(100, 0x200))
    run.write(m.CONTROL, 1)
    run.write(m.DEFAULT_INTERFACE, 0x5A5)
    run.barrier()
    run.send(esp_packet(100, 0x200))
    run.send(esp_packet(100, 0x100))
    run.send(esp_packet(100, 0x200, vlans=[(0x8100, 0x5A5)]))
    run.send(esp_packet(100, 0x200, vlans=[(0x8100, 0xA5A5)]))
    run.write(m.DEFAULT_INTERFACE, 0)
    run.barrier()

    # counters: every event, then clears
    run.write(m.COUNTER_CLEAR, 0xFF)
    run.barrier()
    run.send(esp_packet(100, 0x101))
    run.send(esp_packet(100, 0x999))
    run.send(esp_packet(100, 0x101, fragment=(1, 0)))
    run.send(esp_packet(300, 0x101, stop=330))
    run.send(plain_frame(80))
    run.plain(inner_frame(80), 0, 0, 1, 5)
    run.plain(inner_frame(80, fragment=(0, 9)), 0, 0, 1, 6)
    run.plain(f.filler(40), 3, 0, 0, 7)
    run.idle(4)
    # a sop in the cycle after an accepted sop is dropped with its frame
    first = run.place("mac", esp_packet(100, 0x101)[:32], incomplete=True)
    run.send(esp_packet(100, 0x101), at=first.entries[0] + 1)
    run.idle(3)
    run.send(esp_packet(100, 0x101))
    run.barrier()
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    run.write(m.COUNTER_CLEAR, 0x0F)
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    run.write(m.COUNTER_CLEAR, 0xF0)
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    run.barrier()

    # a clear swept across an event: the count is 0 or 1, never the old value plus one
    for offset in range(0, 16):
        run.send(esp_packet(100, 0x101))
        run.plain(inner_frame(80), 0, 0, 1, 5)
        run.barrier()
        t = run.now + 1
        run.write(m.COUNTER_CLEAR, 0x23, at=t)
        run.send(esp_packet(100, 0x101), at=t + offset)
        run.plain(inner_frame(80), 0, 0, 1, 5, at=t + offset + 1)
        run.barrier()
        for n in (0, 1, 5):
            run.access(Access(READ, read_address=m.COUNTER + 4 * n, read_allowed={m.OKAY}, expect=0, alternative=1))
        run.write(m.COUNTER_CLEAR, 0xFF)
        run.barrier()

    # set 0 and the sets one address bit away, in every way, each read back after all are written
    sets = [0] + [1 << b for b in range(8)]
    for way in range(4):
        for n, index in enumerate(sets):
            word = m.SaEntry(0, (way << 60) | (index << 8) | n, 0x5A00 | index, n & 0xF, way, n, 0x2000000 | index).word()
            for part in range(4):
                run.write(m.SA_DATA + 4 * part, (word >> (32 * part)) & 0xFFFFFFFF)
            run.write(m.SA_COMMAND, (way << 8) | index)
    for way in range(4):
        for index in sets:
            run.sa_read(index, way)
    run.barrier()
    return run


# parse table sweeps

LADDER_VID = 0x0123
LADDER_SPI = 0x999
NO_MATCH = 0x0001
VLAN_TYPES = (0x8100, 0x88A8)
SECTAG_BODY = bytes([f.TCI_E | 1, 0]) + f.word32(1)


def program_table(run, entries):
    """Writes the entries that differ from the table as it stands, between two quiet points."""
    run.barrier()
    for index, entry in enumerate(entries):
        current = run.plan.table[index]
        if current.match_word != entry.match_word:
            run.write(m.PARSE_MATCH + 8 * index, entry.match_word)
        if current.action_word != entry.action_word:
            run.write(m.PARSE_ACTION + 8 * index, entry.action_word)
    run.barrier()


def spread(rng, count, taken, bits=16, distance=3, accept=lambda value: True):
    values = []
    while len(values) < count:
        value = rng.getrandbits(bits)
        if accept(value) and all(bin(value ^ other).count("1") >= distance for other in values + list(taken)):
            values.append(value)
    return values


def ladder_frame(vlans, ethertype, body, length=33):
    data = bytearray(f.DESTINATION_MAC + f.SOURCE_MAC)
    for tpid in vlans:
        data += f.word16(tpid) + f.word16(LADDER_VID)
    data += f.word16(ethertype) + bytes(body)
    return f.with_fcs(data, max(length, len(data) + 4))


def send_open(run, data):
    """Sends a frame unless the specification leaves its outcome open."""
    try:
        run.send(data)
    except m.Ambiguous:
        return False
    return True


def vlan_table(vlan_slots):
    table = [m.ParseEntry() for _ in range(32)]
    for slot, tpid in zip(vlan_slots, VLAN_TYPES):
        table[slot] = m.ParseEntry(1, m.CLASS_ETHERTYPE, tpid, 0xFFFF, m.VLAN)
    return table


def near_misses(rng, entry, count, bits=16):
    on = [b for b in range(bits) if entry.mask >> b & 1]
    off = [b for b in range(bits) if not entry.mask >> b & 1]
    fields = [entry.value ^ (1 << b) for b in rng.sample(on, min(count, len(on)))]
    return fields + [entry.value ^ (1 << b) for b in off]


def sectag_ladder(run, rng, vlan_slots):
    # every entry as a SecTAG at the three L2 positions and behind up to seven VLAN tags
    table = vlan_table(vlan_slots)
    slots = [s for s in range(32) if s not in vlan_slots]
    values = spread(rng, len(slots), VLAN_TYPES + (NO_MATCH,))
    for slot, value in zip(slots, values):
        mask = 0xFFFF
        for _ in range(rng.choice((0, 0, 1, 2))):
            mask &= ~(1 << rng.randrange(16))
        table[slot] = m.ParseEntry(1, m.CLASS_ETHERTYPE, value & mask, mask, m.SECTAG)
    program_table(run, table)
    for depth in range(8):
        for slot in slots:
            entry = table[slot]
            vlans = [rng.choice(VLAN_TYPES) for _ in range(depth)]
            for field in [entry.value] + near_misses(rng, entry, 3):
                send_open(run, ladder_frame(vlans, field, SECTAG_BODY))


def ipv4_ladder(run, rng, vlan_slots, esp_slot):
    # IPv4 announced by every entry, so that its header starts after the EtherType
    table = vlan_table(vlan_slots)
    table[esp_slot] = m.ParseEntry(1, m.CLASS_PROTOCOL, 50, 0xFFFF, m.ESP)
    slots = [s for s in range(32) if s not in vlan_slots and s != esp_slot]
    values = spread(rng, len(slots), VLAN_TYPES + (NO_MATCH,), accept=lambda v: v >> 12 != 4)
    for slot, value in zip(slots, values):
        table[slot] = m.ParseEntry(1, m.CLASS_ETHERTYPE, value, 0xFFFF, rng.choice((m.IPV4, m.IPV4, m.IPV6)))
    program_table(run, table)
    for depth in range(7):
        for slot in slots:
            entry = table[slot]
            vlans = [rng.choice(VLAN_TYPES) for _ in range(depth)]
            esp = f.esp(LADDER_SPI, 1, b"")
            header = f.ipv4(50, esp) if entry.kind == m.IPV4 else f.ipv6(50, esp)
            send_open(run, ladder_frame(vlans, entry.value, header))


def tag_ladder(run, rng, vlan_slots, sectag_slot):
    # programmable tags of every entry, probed for their next-protocol position and their length
    table = vlan_table(vlan_slots)
    table[sectag_slot] = m.ParseEntry(1, m.CLASS_ETHERTYPE, 0x88E5, 0xFFFF, m.SECTAG)
    slots = [s for s in range(32) if s not in vlan_slots and s != sectag_slot]
    values = spread(rng, len(slots), VLAN_TYPES + (NO_MATCH, 0x88E5))
    for n, (slot, value) in enumerate(zip(slots, values)):
        position = rng.randrange(2, 31)
        # alternate the length bits so that each is seen set and clear
        length = max(position + 2, 20 + (n * 37 + rng.randrange(8)) % 41)
        table[slot] = m.ParseEntry(1, m.CLASS_ETHERTYPE, value, 0xFFFF, m.PROGRAMMABLE, length, position)
    program_table(run, table)
    for depth in range(7):
        start = 12 + 4 * depth
        for slot in slots:
            entry = table[slot]
            vlans = [rng.choice(VLAN_TYPES) for _ in range(depth)]
            inner = f.filler(entry.next_position - 2, slot)
            send_open(run, ladder_frame(vlans, entry.value, inner + f.word16(0x88E5) + SECTAG_BODY,
                                        start + max(entry.tag_length, entry.next_position + 8) + 4))
            # the tag as the last header, ending on the FCS start and one byte past it
            for delta in (0, -1):
                send_open(run, ladder_frame(vlans, entry.value, inner + f.word16(NO_MATCH),
                                            start + entry.tag_length + 4 + delta))


def payload_ladder(run, rng, vlan_slots):
    table = vlan_table(vlan_slots)
    slots = [s for s in range(32) if s not in vlan_slots]
    values = spread(rng, len(slots), VLAN_TYPES + (NO_MATCH,))
    for slot, value in zip(slots, values):
        table[slot] = m.ParseEntry(1, m.CLASS_ETHERTYPE, value, 0xFFFF, rng.choice((0, 10, 11, 12, 13, 14, 15)))
    program_table(run, table)
    for depth in range(8):
        for slot in slots:
            vlans = [rng.choice(VLAN_TYPES) for _ in range(depth)]
            send_open(run, ladder_frame(vlans, table[slot].value, f.filler(8, slot)))


def protocol_ladder(run, rng, vlan_slots, ipv4_slot, ipv6_slot):
    # every entry matched on an IP protocol, as ESP, as an extension header and as a fragment header
    table = vlan_table(vlan_slots)
    table[ipv4_slot] = m.ParseEntry(1, m.CLASS_ETHERTYPE, 0x0800, 0xFFFF, m.IPV4)
    table[ipv6_slot] = m.ParseEntry(1, m.CLASS_ETHERTYPE, 0x86DD, 0xFFFF, m.IPV6)
    slots = [s for s in range(32) if s not in vlan_slots and s not in (ipv4_slot, ipv6_slot)]
    values = spread(rng, len(slots), (50,), bits=8, distance=2)
    for n, (slot, value) in enumerate(zip(slots, values)):
        kind = (m.ESP, m.ESP, m.IPV6_EXTENSION, m.IPV6_FRAGMENT)[n % 4]
        table[slot] = m.ParseEntry(1, m.CLASS_PROTOCOL, value, 0xFFFF, kind)
    program_table(run, table)
    esp = f.esp(LADDER_SPI, 1, f.filler(8))
    for depth in range(7):
        vlans_of = lambda: [rng.choice(VLAN_TYPES) for _ in range(depth)]
        for slot in slots:
            entry = table[slot]
            if entry.kind == m.ESP:
                for field in [entry.value] + near_misses(rng, entry, 2, bits=8):
                    send_open(run, ladder_frame(vlans_of(), 0x0800, f.ipv4(field, esp)))
            else:
                # behind IPv4 an extension kind is payload, behind IPv6 it is walked
                send_open(run, ladder_frame(vlans_of(), 0x0800, f.ipv4(entry.value, f.extension(50, esp))))
                ladder_esp = next(s for s in slots if table[s].kind == m.ESP)
                send_open(run, ladder_frame(vlans_of(), 0x86DD,
                                            f.ipv6(entry.value, f.extension(table[ladder_esp].value, esp))))


def byte_limit_sweep(run):
    # an EtherType in the last two walked bytes of a frame that ends in beat 1 or 2, for every byte place
    table = m.reset_parse_table()
    positions = list(range(2, 21))
    for n, position in enumerate(positions):
        table[12 + n] = m.ParseEntry(1, m.CLASS_ETHERTYPE, 0x9200 + position, 0xFFFF, m.PROGRAMMABLE,
                                     position + 2, position)
    last = 0x93C7
    table[31] = m.ParseEntry(1, m.CLASS_ETHERTYPE, last, 0xFFFF, m.PROGRAMMABLE, 4, 2)
    program_table(run, table)
    for target in range(27, 91):
        for vlans in (2, 1, 0):
            rest = target - 12 - 4 * vlans
            chain = []
            while rest > 20:
                step = min(20, rest - 2)
                chain.append(step)
                rest -= step
            chain.append(rest)
            if rest >= 2 and len(chain) <= 4:
                break
        body = bytearray()
        for position in chain:
            body += f.word16(0x9200 + position) + f.filler(position - 2, position)
        # the last tag chains to itself, so a walk that reaches it never ends as payload
        data = ladder_frame(VLAN_TYPES[:vlans], 0x9200 + chain[0], body[2:] + f.word16(last) * 40)
        for length in (target + 6, (target + 6 + 31) // 32 * 32):
            send_open(run, f.with_fcs(data[:length - 4], length))


def table_sweeps(run):
    rng = run.random
    sectag_ladder(run, rng, (30, 31))
    sectag_ladder(run, rng, (0, 1))
    ipv4_ladder(run, rng, (15, 16), 31)
    ipv4_ladder(run, rng, (29, 30), 0)
    tag_ladder(run, rng, (30, 31), 29)
    tag_ladder(run, rng, (1, 2), 0)
    payload_ladder(run, rng, (14, 15))
    protocol_ladder(run, rng, (30, 31), 28, 29)
    protocol_ladder(run, rng, (2, 3), 0, 1)
    byte_limit_sweep(run)
    program_table(run, m.reset_parse_table())
    for index in range(32):
        run.read(m.PARSE_MATCH + 8 * index)
        run.read(m.PARSE_ACTION + 8 * index)



def parse_table():
    run = Run("parse_table", 41)
    load_standard(run)
    run.sa_write(esp_key(0x100, 6), 0x0200, 0x8, 8, 16)

    # programmable tag walked by a step
    tag = f.word16(0x88B5) + bytes([1, 2, 3, 4])
    run.write(m.PARSE_MATCH + 8 * 12, 0xFFFF0000 | 0x88B5)
    run.write(m.PARSE_ACTION + 8 * 12, 1 | (0 << 1) | (m.PROGRAMMABLE << 4) | (8 << 8) | (6 << 16))
    run.barrier()
    ipv4_esp = esp_packet(160, 0x100)
    run.send(f.with_fcs(ipv4_esp[:12] + tag + ipv4_esp[12:-4], 168))
    run.idle(1)
    udp_esp = esp_packet(160, 0x100, udp=True)
    run.send(f.with_fcs(udp_esp[:12] + tag + udp_esp[12:-4], 168))
    run.idle(1)
    vlan_tag = f.word16(0x8100) + f.word16(0x123)
    vlan_esp = esp_packet(160, 0x105)
    run.send(f.with_fcs(vlan_esp[:12] + vlan_tag + tag + vlan_esp[12:-4], 172))
    run.idle(1)
    run.send(f.with_fcs(ipv4_esp[:12] + tag + tag + ipv4_esp[12:-4], 176))
    run.idle(1)
    sectag_frame = macsec(120)
    run.send(f.with_fcs(sectag_frame[:12] + tag + sectag_frame[12:-4], 126))
    run.idle(1)
    run.write(m.PARSE_ACTION + 8 * 12, 1 | (m.PROGRAMMABLE << 4) | (12 << 8) | (10 << 16))
    run.barrier()
    long_tag = f.word16(0x88B5) + bytes(8)
    run.send(f.with_fcs(ipv4_esp[:12] + long_tag + ipv4_esp[12:-4], 170))
    run.idle(1)
    run.send(f.with_fcs(ipv4_esp[:12] + long_tag * 3 + ipv4_esp[12:-4], 190))
    run.idle(1)
    run.send(f.with_fcs(ipv4_esp[:12] + long_tag * 6 + ipv4_esp[12:-4], 220))
    run.barrier()

    # step count: ipv6 with one, two and three extension headers before udp and esp
    for extensions in (1, 2, 3):
        run.send(esp_packet(200, 0x100, ip=6, extensions=extensions, udp=True))
        run.idle(1)
        run.send(esp_packet(200, 0x100, ip=6, extensions=extensions))
        run.idle(1)
    run.send(esp_packet(200, 0x100, ip=6, extensions=4))
    run.idle(1)
    run.send(esp_packet(200, 0x105, vlans=[(0x8100, 0x123), (0x8100, 1), (0x8100, 2)], udp=True))
    run.barrier()

    # an ipv4 header that starts at byte 96, behind two long tags, lies outside the window
    run.write(m.PARSE_MATCH + 8 * 12, 0xFFFF0000 | 0x88B5)
    run.write(m.PARSE_ACTION + 8 * 12, 1 | (m.PROGRAMMABLE << 4) | (40 << 8) | (38 << 16))
    run.write(m.PARSE_MATCH + 8 * 14, 0xFFFF0000 | 0x88B6)
    run.write(m.PARSE_ACTION + 8 * 14, 1 | (m.PROGRAMMABLE << 4) | (38 << 8) | (36 << 16))
    run.barrier()
    vlan_pair = f.word16(0x8100) + f.word16(0x010) + f.word16(0x8100) + f.word16(0x020)
    first_tag = f.word16(0x88B5) + bytes(36)
    second_tag = f.word16(0x88B6) + bytes(34)
    for tail in (ipv4_esp[12:-4], ipv4_esp[12:14] + bytes([0x40]) + ipv4_esp[15:-4]):
        outside = ipv4_esp[:12] + vlan_pair + first_tag + second_tag + tail
        run.send(f.with_fcs(outside, len(outside) + 4))
        run.idle(1)
    run.write(m.PARSE_ACTION + 8 * 14, 0)
    run.barrier()

    # the lowest matching entry wins
    run.write(m.PARSE_MATCH + 8 * 1, 0xFFFF0800)
    run.barrier()
    run.send(esp_packet(120, 0x100))
    run.send(esp_packet(120, 0x100, ip=6, extensions=1))
    run.write(m.PARSE_MATCH + 8 * 1, 0xFFFF88A8)
    # a masked match
    run.write(m.PARSE_MATCH + 8 * 3, 0xFF000800)
    run.barrier()
    run.send(esp_packet(120, 0x100, ethertype=0x0866))
    run.send(esp_packet(120, 0x100, ethertype=0x0966))
    run.write(m.PARSE_MATCH + 8 * 3, 0xFFFF0800)
    # a disabled entry and class 3
    run.write(m.PARSE_ACTION + 8 * 6, m.ESP << 4 | m.CLASS_PROTOCOL << 1)
    run.write(m.PARSE_MATCH + 8 * 13, 0xFFFF0032)
    run.write(m.PARSE_ACTION + 8 * 13, 1 | m.CLASS_NEVER << 1 | m.ESP << 4)
    run.barrier()
    run.send(esp_packet(120, 0x100))
    run.send(esp_packet(120, 0x100, udp=True))
    run.write(m.PARSE_ACTION + 8 * 13, 1 | m.CLASS_PROTOCOL << 1 | m.ESP << 4)
    run.barrier()
    run.send(esp_packet(120, 0x100))
    run.write(m.PARSE_ACTION + 8 * 6, 1 | m.ESP << 4 | m.CLASS_PROTOCOL << 1)
    run.write(m.PARSE_ACTION + 8 * 13, 0)
    # udp port 4500 removed, and the sectag entry removed
    run.write(m.PARSE_ACTION + 8 * 11, 0)
    run.write(m.PARSE_ACTION + 8 * 2, 0)
    run.barrier()
    run.send(esp_packet(120, 0x100, udp=True))
    run.send(macsec(120))
    run.barrier()
    table_sweeps(run)
    run.barrier()
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    return run


# resets


def traffic(run, cycles):
    rng = run.random
    end = run.now + cycles
    while run.mac_at < end - 10:
        choice = rng.randrange(4)
        if choice == 0:
            run.send(esp_packet(rng.randrange(64, 200), 0x100))
        elif choice == 1:
            run.send(macsec(rng.randrange(64, 200), an=rng.choice((0, 2, 3))))
        elif choice == 2:
            run.send(esp_packet(rng.randrange(80, 200), 0x101, udp=True))
        else:
            run.send(plain_frame(rng.randrange(40, 120)))
        run.mac_at += rng.randrange(3)
    while run.pt_at < end - 10:
        run.plain(inner_frame(rng.randrange(40, 200), rng.choice(("tcp", "udp", "tcp6"))), 0, 0, 1, rng.randrange(1 << 16))
        run.pt_at += rng.randrange(3)
    run.sync()


def resets():
    run = Run("resets", 51)
    load_standard(run)
    rng = run.random

    # core reset alone in mid traffic, then a frame, a plaintext and an access in its first cycle after
    start = run.now
    traffic(run, 110)
    released = run.reset_core(start + 95, 16)
    run.mac_at = run.pt_at = released
    run.send(esp_packet(100, 0x100))
    run.plain(inner_frame(80), 0, 0, 1, 1)
    run.read(m.CONTROL, at=released)
    run.access(Access(READ, read_address=m.COUNTER, read_allowed={m.OKAY}, expect=0, alternative=1), released)
    run.idle(60)
    traffic(run, 150)
    run.barrier()
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    run.barrier()

    # axi reset alone in mid traffic and in mid access
    start = run.now + (run.now & 1)
    run.write(m.SA_DATA, 0x0AB, at=start)
    run.access(Access(WRITE, m.SA_DATA, 0x0CD, write_allowed={m.OKAY}, abortable=True), start + 40)
    released = run.reset_axi(start + 42, 16)
    run.access(Access(READ, read_address=m.SA_DATA, read_allowed={m.OKAY}, expect=0x0AB, alternative=0x0CD),
               released)
    run.write(m.SA_DATA, 0, at=released + 2)
    run.mac_at = run.pt_at = start
    traffic(run, 160)
    run.barrier()

    # both resets together at their minimum length
    start = run.now + (run.now & 1)
    run.mac_at = run.pt_at = start
    traffic(run, 70)
    core_released = run.reset_core(start + 60, 16)
    axi_released = run.reset_axi(start + 60, 16)
    run.mac_at = run.pt_at = core_released
    run.send(macsec(100))
    run.plain(inner_frame(100), 0, 0, 0, 2)
    run.read(m.IDENTIFICATION, at=axi_released)
    traffic(run, 120)
    run.barrier()

    # from random points in traffic
    for n in range(4):
        start = run.now
        length = 16 + rng.randrange(20)
        at = start + 20 + rng.randrange(60)
        if n & 1:
            released = run.reset_axi(at, length)
        else:
            released = run.reset_core(at, length)
        traffic(run, 140)
        run.read(m.CONTROL, at=released + (released & 1))
        run.sync()
        run.barrier()

    # core reset as a hit frame leaves, both lanes
    for offset in range(12, 24):
        start = run.now
        frame = run.send(macsec(100))
        run.plain(inner_frame(80, "udp"), 0, 0, 1, 0x3C0 + offset, at=start + 11)
        released = run.reset_core(frame.entries[0] + offset, 16)
        run.mac_at = run.pt_at = released
        run.barrier(drain=8)

    # a reset in every cycle of an access
    for offset in range(0, 28):
        for target in ("core", "axi"):
            start = run.now + (run.now & 1)
            value = 0x100 + offset
            core = target == "core"
            allowed = ANY_RESPONSE if core else {m.OKAY}
            run.access(Access(WRITE, m.SA_DATA + 4, value, write_allowed=allowed, abortable=not core), start)
            run.access(Access(READ, read_address=m.CONTROL, read_allowed=allowed, expect=1, abortable=not core), start)
            if core:
                released = run.reset_core(start + offset, 16)
                old = 0
            else:
                released = run.reset_axi(start + offset, 16)
                old = 0x0FF
            run.access(Access(READ, read_address=m.SA_DATA + 4, read_allowed={m.OKAY}, expect=old,
                              alternative=value), released)
            run.mac_at = run.pt_at = released + 8
            run.write(m.SA_DATA + 4, 0x0FF)
            run.barrier(drain=8)
    run.write(m.SA_DATA + 4, 0)
    run.barrier()
    for n in range(8):
        run.read(m.COUNTER + 4 * n)
    return run


# random traffic


def random_frame(rng, run):
    choice = rng.randrange(10)
    length = rng.choice((rng.randrange(33, 128), rng.randrange(64, 400)))
    vlans = [(rng.choice((0x8100, 0x88A8)), rng.randrange(1 << 16)) for _ in range(rng.choice((0, 0, 0, 1, 2)))]
    if choice < 3:
        an = rng.randrange(4)
        sci = rng.choice((None, SCI_EXPLICIT, SCI_OTHER))
        tci = rng.choice((f.TCI_E, 0, f.TCI_E | f.TCI_ES, f.TCI_E | f.TCI_V if rng.random() < 0.1 else f.TCI_E))
        short_length = rng.choice((0, 0, rng.randrange(64)))
        return macsec(max(length, 40), tci, short_length, an, sci, vlans)
    if choice < 7:
        spi = rng.choice((0x100, 0x101, 0x102, 0x103, 0x104, 0x105, 0x106, 0x107, rng.randrange(1 << 32)))
        ip = rng.choice((4, 4, 6))
        stop = None
        if rng.random() < 0.3:
            stop = rng.randrange(40, length + 40)
        return esp_packet(max(length, 60), spi, ip, vlans, udp=rng.random() < 0.4,
                          extensions=rng.choice((0, 0, 1, 2)) if ip == 6 else 0,
                          ihl=rng.choice((5, 5, 6, 15)) if ip == 4 else 5, stop=stop,
                          fragment=(1, 0) if rng.random() < 0.05 else None)
    if choice < 9:
        return plain_frame(max(length, 60), rng.choice(("tcp", "udp", "ike", "tcp6", "arp")), vlans)
    data = bytearray(rng.getrandbits(8) for _ in range(length))
    data[12:14] = f.word16(rng.choice((0x0800, 0x86DD, 0x88E5, 0x8100, 0x1234)))
    return bytes(data)


def random_inner(rng):
    kind = rng.randrange(4)
    length = rng.randrange(33, 300)
    if kind == 0:
        return inner_frame(length, rng.choice(("tcp", "udp", "tcp6", "frag6", "other")),
                           [(0x8100, 1)] * rng.choice((0, 0, 1, 2)),
                           rng.choice(((0, 0), (0, 0), (1, 0), (0, 9))), rng.choice((5, 5, 6, 9))), 0, 0
    if kind == 1:
        return rng.choice((f.ipv4(6, f.tcp(1, 2), ihl=rng.choice((5, 7))), f.ipv6(17, f.udp(3, 4, b"")))) + \
            f.filler(length), 1, 0
    if kind == 2:
        return f.filler(length, length), 2, rng.choice((6, 17, 1, 132))
    return f.filler(length), 3, 0


def random_run(seed):
    run = Run("random_%d" % seed, 100 + seed)
    run.idle_garbage = True
    rng = run.random
    load_standard(run)
    run.write(m.DEFAULT_INTERFACE, rng.choice((0, 0x123, 0x321)))
    run.barrier()
    for block in range(6):
        for _ in range(90):
            while True:
                data = random_frame(rng, run)
                beats = (len(data) + 31) // 32
                places = [k for k in range(1, beats) if k < 8 or k >= 10]
                gaps = {rng.choice(places): 1} if places and rng.random() < 0.03 else None
                try:
                    run.send(data, gaps=gaps, errors={0} if rng.random() < 0.05 else ())
                    break
                except m.Ambiguous:
                    continue
            run.mac_at += rng.choice((0, 0, 0, 1, 2, 5))
        while run.pt_at < run.mac_at:
            while True:
                data, kind, proto = random_inner(rng)
                try:
                    run.plain(data, kind, proto, rng.randrange(2), rng.randrange(1 << 16),
                              gaps={1: 1} if rng.random() < 0.03 else None)
                    break
                except m.Ambiguous:
                    continue
            run.pt_at += rng.choice((0, 0, 1, 3))
        run.barrier()
        for n in range(8):
            run.read(m.COUNTER + 4 * n)
        if block == 1:
            run.write(m.PARSE_MATCH + 8 * 12, 0xFFFF88B5)
            run.write(m.PARSE_ACTION + 8 * 12, 1 | m.PROGRAMMABLE << 4 | 8 << 8 | 6 << 16)
            run.write(m.COUNTER_CLEAR, 0x55)
            run.barrier()
    return run


def all_runs():
    return [workload(), sustained(), review(), plan_cases(), resets(), registers(), parse_table(),
            random_run(1), random_run(2), random_run(3), random_run(4), random_run(5)]
