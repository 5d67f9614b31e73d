OUTER_WINDOW = 96
INNER_WINDOW = 64
LENGTH_KNOWN = 256

# header kinds of the parse table
PAYLOAD = 0
VLAN = 1
SECTAG = 2
IPV4 = 3
IPV6 = 4
IPV6_EXTENSION = 5
UDP = 6
ESP = 7
PROGRAMMABLE = 8
IPV6_FRAGMENT = 9

# match classes
CLASS_ETHERTYPE = 0
CLASS_PROTOCOL = 1
CLASS_UDP_PORT = 2
CLASS_NEVER = 3

# cry_kind values
KIND_NONE = 0
KIND_MACSEC = 1
KIND_ESP = 2
KIND_ESP_UDP = 3

# exception codes
EXC_NONE = 0
EXC_WINDOW = 1
EXC_SHORT = 2
EXC_FRAGMENT = 3
EXC_HEADER = 4
EXC_STEPS = 5
EXC_GAP = 6

# register map
IDENTIFICATION = 0x0000
CONTROL = 0x0004
DEFAULT_INTERFACE = 0x0008
STATUS = 0x000C
SA_DATA = 0x0010
SA_COMMAND = 0x0020
COUNTER_CLEAR = 0x0040
COUNTER = 0x0080
PARSE_MATCH = 0x0100
PARSE_ACTION = 0x0104

OKAY = 0
SLVERR = 2

IDENTIFICATION_BASE = 0x50520000
PARSE_ACTION_MASK = 0x003F3FF7

# counter numbers
CNT_ACCEPTED = 0
CNT_HIT = 1
CNT_MISS = 2
CNT_EXCEPTION = 3
CNT_DROPPED = 4
CNT_INNER = 5
CNT_INNER_EXCEPTION = 6
CNT_LATE_FAULT = 7

# suite code: (family, marks its IV, encrypts)
CIPHERS = {
    0x1: ("macsec", False, True),
    0x2: ("macsec", False, True),
    0x3: ("macsec", False, True),
    0x4: ("macsec", False, True),
    0x8: ("esp", False, True),
    0x9: ("esp", False, True),
    0xA: ("esp", False, True),
    0xC: ("esp", True, True),
    0xD: ("esp", True, False),
}

RESET_TABLE = [
    (CLASS_ETHERTYPE, 0x8100, VLAN),
    (CLASS_ETHERTYPE, 0x88A8, VLAN),
    (CLASS_ETHERTYPE, 0x88E5, SECTAG),
    (CLASS_ETHERTYPE, 0x0800, IPV4),
    (CLASS_ETHERTYPE, 0x86DD, IPV6),
    (CLASS_PROTOCOL, 17, UDP),
    (CLASS_PROTOCOL, 50, ESP),
    (CLASS_PROTOCOL, 0, IPV6_EXTENSION),
    (CLASS_PROTOCOL, 43, IPV6_EXTENSION),
    (CLASS_PROTOCOL, 60, IPV6_EXTENSION),
    (CLASS_PROTOCOL, 44, IPV6_FRAGMENT),
    (CLASS_UDP_PORT, 4500, ESP),
]


class Ambiguous(Exception):
    """The specification leaves the outcome of this frame open."""


def crc8(key):
    crc = 0
    for i in range(66, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((key >> i) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def macsec_key(sci, association):
    return (1 << 66) | ((sci & ((1 << 64) - 1)) << 2) | (association & 3)


def ipsec_key(interface, ipv6, spi):
    return ((interface & 0xFFF) << 33) | ((1 if ipv6 else 0) << 32) | (spi & 0xFFFFFFFF)


class ParseEntry:
    def __init__(self, enable=0, match_class=0, value=0, mask=0, kind=0, tag_length=0, next_position=0):
        self.enable = enable
        self.match_class = match_class
        self.value = value
        self.mask = mask
        self.kind = kind
        self.tag_length = tag_length
        self.next_position = next_position

    @property
    def match_word(self):
        return (self.mask << 16) | self.value

    @property
    def action_word(self):
        return (self.enable | (self.match_class << 1) | (self.kind << 4)
                | (self.tag_length << 8) | (self.next_position << 16))

    def set_match(self, word):
        self.value = word & 0xFFFF
        self.mask = (word >> 16) & 0xFFFF

    def set_action(self, word):
        self.enable = word & 1
        self.match_class = (word >> 1) & 3
        self.kind = (word >> 4) & 0xF
        self.tag_length = (word >> 8) & 0x3F
        self.next_position = (word >> 16) & 0x3F

    def copy(self):
        return ParseEntry(self.enable, self.match_class, self.value, self.mask,
                          self.kind, self.tag_length, self.next_position)


def reset_parse_table():
    table = [ParseEntry() for _ in range(32)]
    for i, (match_class, value, kind) in enumerate(RESET_TABLE):
        table[i] = ParseEntry(1, match_class, value, 0xFFFF, kind)
    return table


def table_lookup(table, match_class, field):
    for entry in table:
        if not entry.enable or entry.match_class != match_class or match_class == CLASS_NEVER:
            continue
        if (field & entry.mask) == (entry.value & entry.mask):
            return entry
    return None


class SaEntry:
    def __init__(self, valid=1, key=0, sa_index=0, cipher=0, offset=0, icv=0, reserved=0):
        self.valid = valid
        self.key = key
        self.sa_index = sa_index
        self.cipher = cipher
        self.offset = offset
        self.icv = icv
        self.reserved = reserved

    def word(self):
        return ((self.valid << 127) | (self.key << 60) | (self.sa_index << 44) | (self.cipher << 40)
                | (self.offset << 32) | (self.icv << 26) | self.reserved)

    @staticmethod
    def from_word(word):
        return SaEntry((word >> 127) & 1, (word >> 60) & ((1 << 67) - 1), (word >> 44) & 0xFFFF,
                       (word >> 40) & 0xF, (word >> 32) & 0xFF, (word >> 26) & 0x3F, word & ((1 << 26) - 1))


def sa_word_refused(word):
    entry = SaEntry.from_word(word)
    if not entry.valid:
        return False
    if entry.cipher not in CIPHERS:
        return True
    macsec = CIPHERS[entry.cipher][0] == "macsec"
    if macsec != bool(entry.key >> 66):
        return True
    return entry.offset > 64 or entry.icv > 32


class SaTable:
    """Four ways of 256 sets. None marks a word never written, which is undefined.

    A lookup passes over such a word: no key that a bench frame carries matches a random or all-ones word.
    """

    def __init__(self):
        self.words = [[None] * 256 for _ in range(4)]

    def lookup(self, key):
        index = crc8(key)
        for way in range(4):
            word = self.words[way][index]
            if word is None:
                continue
            entry = SaEntry.from_word(word)
            if entry.valid and entry.key == key:
                return entry
        return None


class OuterResult:
    def __init__(self, length):
        self.length = length
        self.hit = 0
        self.kind = KIND_NONE
        self.sa_index = 0
        self.cipher = 0
        self.exception = EXC_NONE
        self.auth = bytearray(length)
        self.dec = bytearray(length)
        self.icv = bytearray(length)
        self.late_fault = False
        self.key = None
        self.path = []

    def mark(self, flags, first, last):
        for k in range(max(first, 0), min(last + 1, self.length)):
            flags[k] = 1

    def clear_marks(self):
        self.auth = bytearray(self.length)
        self.dec = bytearray(self.length)
        self.icv = bytearray(self.length)


def _byte(frame, position):
    return frame[position] if 0 <= position < len(frame) else 0


def _word16(frame, position):
    return (_byte(frame, position) << 8) | _byte(frame, position + 1)


class _WalkEnd(Exception):
    def __init__(self, exception=EXC_NONE):
        super().__init__()
        self.exception = exception


def outer_parse(frame, table, sa_table, lookup_enable, default_interface, steps, gap=False):
    """Outer lane result for one whole frame, FCS included."""
    length = len(frame)
    fcs = length - 4
    result = OuterResult(length)
    if gap:
        result.exception = EXC_GAP
        return result

    def announced(match_class, field_position, after):
        entry = table_lookup(table, match_class, _word16(frame, field_position) if match_class != CLASS_PROTOCOL
                             else _byte(frame, field_position))
        if entry is None or entry.kind >= 10 or entry.kind == PAYLOAD:
            return PAYLOAD, 0, None
        kind = entry.kind
        if match_class == CLASS_ETHERTYPE:
            if kind in (VLAN, SECTAG, PROGRAMMABLE):
                return kind, field_position, entry
            if kind in (IPV4, IPV6):
                return kind, field_position + 2, entry
            raise Ambiguous("kind %d announced by an EtherType" % kind)
        if kind in (VLAN, SECTAG, PROGRAMMABLE):
            raise Ambiguous("kind %d announced by class %d" % (kind, match_class))
        return kind, after, entry

    def check_extent(start, extent, window_extent=None):
        window = start + (extent if window_extent is None else window_extent) > OUTER_WINDOW
        short = start + extent > fcs
        if window and short:
            raise Ambiguous("header past both the window and the FCS")
        if window:
            raise _WalkEnd(EXC_WINDOW)
        if short:
            raise _WalkEnd(EXC_SHORT)

    outer_vlan = None
    ip_start = None
    ip_kind = None
    via_udp = False
    sectag = None
    esp = None

    # l2 front
    kind, start, entry = announced(CLASS_ETHERTYPE, 12, None)
    for _ in range(2):
        if kind != VLAN:
            break
        if outer_vlan is None:
            outer_vlan = _word16(frame, start + 2) & 0xFFF
        result.path.append(("vlan", start))
        kind, start, entry = announced(CLASS_ETHERTYPE, start + 4, None)

    try:
        step = 0
        while kind != PAYLOAD:
            if step == steps:
                raise _WalkEnd(EXC_STEPS)
            step += 1
            result.path.append((kind, start))
            if kind == VLAN:
                check_extent(start, 6)
                if outer_vlan is None:
                    raise Ambiguous("vlan tag walked behind another header")
                kind, start, entry = announced(CLASS_ETHERTYPE, start + 4, None)
            elif kind == PROGRAMMABLE:
                check_extent(start, entry.tag_length, max(entry.tag_length, entry.next_position + 2))
                if start + entry.next_position + 2 > length:
                    raise Ambiguous("programmable tag EtherType beyond the frame")
                kind, start, entry = announced(CLASS_ETHERTYPE, start + entry.next_position, None)
            elif kind == SECTAG:
                tci = _byte(frame, start + 2)
                extent = 16 if tci & 0x20 else 8
                check_extent(start, extent)
                if tci & 0x80 or (_byte(frame, start + 3) & 0x3F) >= 48:
                    raise _WalkEnd(EXC_HEADER)
                sectag = start
                break
            elif kind == IPV4:
                version = _byte(frame, start) >> 4
                ihl = _byte(frame, start) & 0xF
                check_extent(start, ihl * 4, max(ihl, 5) * 4)
                total = _word16(frame, start + 2)
                bad = version != 4 or ihl < 5 or total < ihl * 4
                flags = _word16(frame, start + 6)
                fragment = bool(flags & 0x2000) or (flags & 0x1FFF) != 0
                if bad and fragment:
                    raise Ambiguous("ipv4 header and fragment faults together")
                if bad:
                    raise _WalkEnd(EXC_HEADER)
                if fragment:
                    raise _WalkEnd(EXC_FRAGMENT)
                ip_start, ip_kind = start, IPV4
                kind, start, entry = announced(CLASS_PROTOCOL, start + 9, start + ihl * 4)
                if kind in (IPV6_EXTENSION, IPV6_FRAGMENT):
                    kind = PAYLOAD
            elif kind == IPV6:
                check_extent(start, 40)
                if _byte(frame, start) >> 4 != 6:
                    raise _WalkEnd(EXC_HEADER)
                ip_start, ip_kind = start, IPV6
                kind, start, entry = announced(CLASS_PROTOCOL, start + 6, start + 40)
            elif kind == IPV6_EXTENSION:
                if start + 2 > OUTER_WINDOW:
                    raise Ambiguous("extension length byte beyond the window")
                extent = (_byte(frame, start + 1) + 1) * 8
                check_extent(start, extent)
                kind, start, entry = announced(CLASS_PROTOCOL, start, start + extent)
            elif kind == IPV6_FRAGMENT:
                check_extent(start, 8)
                raise _WalkEnd(EXC_FRAGMENT)
            elif kind == UDP:
                check_extent(start, 8)
                kind, start, entry = announced(CLASS_UDP_PORT, start + 2, start + 8)
                if kind not in (ESP, PAYLOAD):
                    raise Ambiguous("udp port leads to kind %d" % kind)
                via_udp = kind == ESP
            elif kind == ESP:
                check_extent(start, 4)
                spi = (_word16(frame, start) << 16) | _word16(frame, start + 2)
                if via_udp and spi == 0:
                    kind = PAYLOAD
                    break
                if ip_start is None:
                    raise Ambiguous("esp without an ip header")
                esp = start
                break
            else:
                raise Ambiguous("kind %d" % kind)
    except _WalkEnd as end:
        result.exception = end.exception
        return result

    if sectag is None and esp is None:
        return result

    # key and lookup
    if sectag is not None:
        result.kind = KIND_MACSEC
        tci = _byte(frame, sectag + 2)
        if tci & 0x20:
            sci = 0
            for k in range(8):
                sci = (sci << 8) | _byte(frame, sectag + 8 + k)
        else:
            sci = 0
            for k in range(6, 12):
                sci = (sci << 8) | _byte(frame, k)
            sci = (sci << 16) | 0x0001
        key = macsec_key(sci, tci & 3)
    else:
        result.kind = KIND_ESP_UDP if via_udp else KIND_ESP
        spi = (_word16(frame, esp) << 16) | _word16(frame, esp + 2)
        interface = outer_vlan if outer_vlan is not None else default_interface
        key = ipsec_key(interface, ip_kind == IPV6, spi)
    result.key = key
    hit = sa_table.lookup(key) if lookup_enable else None
    if hit is None:
        return result

    result.hit = 1
    result.sa_index = hit.sa_index
    result.cipher = hit.cipher
    offset = hit.offset
    icv = hit.icv
    if sectag is not None:
        tci = _byte(frame, sectag + 2)
        end = sectag + (16 if tci & 0x20 else 8)
        short_length = _byte(frame, sectag + 3) & 0x3F
        start = end + short_length if short_length else fcs - icv
        if short_length and start + icv > fcs:
            return _short(result)
        result.mark(result.auth, 0, 11)
        if tci & 0x08:
            split = min(end + offset, start)
            result.mark(result.auth, sectag, split - 1)
            result.mark(result.dec, split, start - 1)
        else:
            result.mark(result.auth, sectag, start - 1)
        result.mark(result.icv, start, start + icv - 1)
        return result

    if ip_kind == IPV4:
        stop = ip_start + _word16(frame, ip_start + 2)
    else:
        stop = ip_start + 40 + _word16(frame, ip_start + 4)
    _, marks_iv, encrypts = CIPHERS[hit.cipher]
    if esp + 8 + offset + icv > stop:
        return _short(result)
    if stop > fcs and length <= LENGTH_KNOWN:
        return _short(result)
    result.mark(result.auth, esp, esp + 7)
    if marks_iv:
        result.mark(result.auth, esp + 8, esp + 7 + offset)
    result.mark(result.dec if encrypts else result.auth, esp + 8 + offset, stop - icv - 1)
    result.mark(result.icv, stop - icv, stop - 1)
    if stop > fcs:
        result.late_fault = True
        for flags in (result.auth, result.dec, result.icv):
            for k in range(fcs, length):
                flags[k] = 0
    return result


def _short(result):
    result.hit = 0
    result.kind = KIND_NONE
    result.sa_index = 0
    result.cipher = 0
    result.exception = EXC_SHORT
    result.clear_marks()
    return result


class InnerResult:
    def __init__(self):
        self.l3_kind = 0
        self.l3_offset = 0
        self.l4_kind = 0
        self.l4_offset = 0
        self.proto = 0
        self.src_port = 0
        self.dst_port = 0
        self.exception = EXC_NONE
        # fields that the specification leaves open for this frame
        self.free_l3 = False
        self.free_l4 = False


def inner_parse(data, pt_kind, pt_proto, gap=False):
    """Inner lane descriptor for one plaintext frame (no FCS)."""
    length = len(data)
    result = InnerResult()
    if gap:
        result.exception = EXC_GAP
        result.free_l3 = True
        result.free_l4 = True
        return result

    def fail(code):
        if result.exception == EXC_NONE:
            result.exception = code
        else:
            raise Ambiguous("second inner exception")

    def extent_fault(start, extent):
        if start + extent > INNER_WINDOW:
            return EXC_WINDOW
        if start + extent > length:
            return EXC_SHORT
        return EXC_NONE

    def walk_l4(start, proto):
        fault = extent_fault(start, 4)
        if fault:
            fail(fault)
            return
        result.l4_offset = start
        result.proto = proto
        if proto == 6:
            result.l4_kind = 1
        elif proto == 17:
            result.l4_kind = 2
        else:
            result.l4_kind = 3
            return
        result.src_port = _word16(data, start)
        result.dst_port = _word16(data, start + 2)

    def walk_ipv4(start):
        version = _byte(data, start) >> 4
        ihl = _byte(data, start) & 0xF
        if version != 4 or ihl < 5:
            fail(EXC_HEADER)
            return
        fault = extent_fault(start, ihl * 4)
        if fault:
            fail(fault)
            return
        result.l3_kind = 1
        result.l3_offset = start
        flags = _word16(data, start + 6)
        fragment_offset = flags & 0x1FFF
        if flags & 0x2000 or fragment_offset:
            fail(EXC_FRAGMENT)
        if fragment_offset == 0:
            walk_l4(start + ihl * 4, _byte(data, start + 9))

    def walk_ipv6(start):
        if _byte(data, start) >> 4 != 6:
            fail(EXC_HEADER)
            return
        fault = extent_fault(start, 40)
        if fault:
            fail(fault)
            return
        result.l3_kind = 2
        result.l3_offset = start
        next_header = _byte(data, start + 6)
        if next_header == 44:
            fail(EXC_FRAGMENT)
            return
        walk_l4(start + 40, next_header)

    if pt_kind == 3:
        fail(EXC_HEADER)
    elif pt_kind == 2:
        walk_l4(0, pt_proto)
    elif pt_kind == 1:
        version = _byte(data, 0) >> 4
        if version == 4:
            walk_ipv4(0)
        elif version == 6:
            walk_ipv6(0)
        else:
            fail(EXC_HEADER)
    else:
        position = 12
        for _ in range(2):
            if _word16(data, position) in (0x8100, 0x88A8):
                position += 4
        ethertype = _word16(data, position)
        if ethertype == 0x0800:
            walk_ipv4(position + 2)
        elif ethertype == 0x86DD:
            walk_ipv6(position + 2)
    return result


class Registers:
    """Register file, parse table, SA table and counters in access order."""

    def __init__(self, steps):
        self.steps = steps
        self.sa = SaTable()
        self.reset_core()

    def reset_core(self):
        self.control = 1
        self.default_interface = 0
        self.status = 0
        self.sa_data = [0, 0, 0, 0]
        self.table = reset_parse_table()
        self.counters = [0] * 8

    @staticmethod
    def decode(address):
        if address & 3:
            return None
        if address <= SA_COMMAND or address == COUNTER_CLEAR:
            return address
        if COUNTER <= address <= COUNTER + 0x1C:
            return address
        if PARSE_MATCH <= address <= PARSE_MATCH + 0xFC:
            return address
        return None

    def read(self, address):
        if self.decode(address) is None:
            return SLVERR, None
        if address == IDENTIFICATION:
            return OKAY, IDENTIFICATION_BASE | self.steps
        if address == CONTROL:
            return OKAY, self.control
        if address == DEFAULT_INTERFACE:
            return OKAY, self.default_interface
        if address == STATUS:
            return OKAY, self.status
        if SA_DATA <= address < SA_COMMAND:
            return OKAY, self.sa_data[(address - SA_DATA) >> 2]
        if address in (SA_COMMAND, COUNTER_CLEAR):
            return OKAY, 0
        if COUNTER <= address < COUNTER + 0x20:
            return OKAY, self.counters[(address - COUNTER) >> 2]
        entry = self.table[(address - PARSE_MATCH) >> 3]
        if address & 4:
            return OKAY, entry.action_word
        return OKAY, entry.match_word

    def write(self, address, data, strobe=0xF):
        if self.decode(address) is None or strobe != 0xF:
            return SLVERR
        if address == CONTROL:
            self.control = data & 1
        elif address == DEFAULT_INTERFACE:
            self.default_interface = data & 0xFFF
        elif SA_DATA <= address < SA_COMMAND:
            self.sa_data[(address - SA_DATA) >> 2] = data
        elif address == SA_COMMAND:
            self.command(data)
        elif address == COUNTER_CLEAR:
            for n in range(8):
                if data >> n & 1:
                    self.counters[n] = 0
        elif address >= PARSE_MATCH:
            entry = self.table[(address - PARSE_MATCH) >> 3]
            if address & 4:
                entry.set_action(data)
            else:
                entry.set_match(data)
        return OKAY

    def command(self, data):
        index = data & 0xFF
        way = (data >> 8) & 3
        if data >> 16 & 1:
            word = self.sa.words[way][index]
            self.sa_data = [None] * 4 if word is None else [(word >> (32 * n)) & 0xFFFFFFFF for n in range(4)]
            return
        word = sum(self.sa_data[n] << (32 * n) for n in range(4))
        if sa_word_refused(word):
            self.status = 1
            return
        self.status = 0
        self.sa.words[way][index] = word

    def count(self, number):
        self.counters[number] = (self.counters[number] + 1) & 0xFFFFFFFF

    def outer(self, frame, gap=False):
        return outer_parse(frame, self.table, self.sa, self.control, self.default_interface, self.steps, gap)
