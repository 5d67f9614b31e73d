Daqing-PRS interface
====================

Daqing-PRS sits between the port's MAC and its crypto engine. It receives each
frame on ``mac_``, sends it to the engine on ``cry_`` with its security
association (SA) and its authenticate-only, decrypt and ICV byte masks, takes
the engine's plaintext back on ``pt_`` and sends it to the receive classifier on
``cls_`` with its inner L3 and L4 headers. A 512-bit bus of the neighboring DMA
block passes through on ``tr_``. Software reaches the parse table, the SA table
and the counters over AXI4-Lite on ``axi_``.

This document states what is seen at the ports and registers. Byte positions
count from byte 0 of the frame, which is ``data[7:0]`` of its first beat.
Cycles are ``clk_core`` cycles unless stated otherwise.

Streams
-------

Beat format
~~~~~~~~~~~

The four stream interfaces share one beat format.

========== ===== ============================================================
Signal     Width Meaning
========== ===== ============================================================
``valid``  1     a beat is present
``sop``    1     first beat of a frame
``eop``    1     last beat of a frame
``bytes``  6     valid bytes in the beat, 1 to 32; 32 on every beat but the last
``err``    1     the frame is bad (set on any beat; the block forwards it)
``data``   256   byte *k* of the beat is ``data[8k+7:8k]``
========== ===== ============================================================

A frame is a run of beats from ``sop`` to ``eop``. Its beats come in
consecutive cycles: ``valid`` stays high from ``sop`` to ``eop``, as the
specification's one beat per cycle requires of the MAC and of the engine. There
is no backpressure. A frame is at least 33 bytes long, so two starts are at
least two cycles apart, and frames on ``mac_`` and ``cry_`` include their
4-byte FCS. Frames may be up to 16,383 bytes long.

Outer lane (``mac_`` to ``cry_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every beat that enters on ``mac_`` leaves on ``cry_`` exactly
``OUTER_LATENCY`` cycles later with the same ``valid``, ``sop``, ``eop``,
``bytes`` and ``data``. ``OUTER_LATENCY`` is 11 + 2 x ``PARSE_STEPS``, which is
19 at the chosen four parse steps and never more than 23. Idle cycles keep
their place, so ``cry_`` repeats the ``mac_`` stream, masks and descriptor
added. A dropped beat leaves as an idle cycle. Beats are dropped while the core
domain is in reset, for a frame whose ``sop`` was not taken, and for a ``sop``
beat in the cycle after a taken ``sop``, together with the rest of its frame.

==================== ===== ===================================================
Port                 Width Meaning
==================== ===== ===================================================
``cry_auth_mask``    32    bit *k* set: byte *k* of the beat is authenticated only
``cry_dec_mask``     32    bit *k* set: byte *k* is decrypted (and authenticated)
``cry_icv_mask``     32    bit *k* set: byte *k* belongs to the ICV
``cry_hit``          1     the SA lookup hit; the frame carries marks
``cry_kind``         2     security header found (table below)
``cry_sa_index``     16    SA index of the hit entry
``cry_cipher``       4     cipher suite of the hit entry
``cry_exception``    4     exception code (table below)
``cry_err``          1     ``mac_err``, or a fault found at the end of the frame
==================== ===== ===================================================

The masks are driven on every beat and are zero on idle cycles and on bytes
beyond ``bytes``. ``cry_hit``, ``cry_kind``, ``cry_sa_index``, ``cry_cipher``
and ``cry_exception`` are valid on the ``sop`` beat and zero on every other
cycle. ``cry_sa_index`` and ``cry_cipher`` are zero unless ``cry_hit`` is set.
``cry_kind`` is zero when ``cry_exception`` is not.

=========== =====================================================
``kind``    Security header
=========== =====================================================
0           none (plain frame, or IKE in UDP)
1           MACsec SecTAG
2           ESP over IPv4 or IPv6
3           ESP in UDP (a port that the parse table maps to ESP,
            4500 at reset; SPI not zero)
=========== =====================================================

``cry_err`` is ``mac_err`` delayed, except that it is also set on the ``eop``
beat of a frame whose lookup hit but whose marks run past its FCS start, and
on the ``eop`` beat of a frame with an idle cycle between its ``sop`` and
``eop``. When that idle cycle lies beyond the first 8 beats, the masks of the
two beats before it are free. The engine discards a frame that leaves with
``cry_err`` set.

Inner lane (``pt_`` to ``cls_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every beat that enters on ``pt_`` leaves on ``cls_`` exactly
``INNER_LATENCY`` = 8 cycles later with the same ``valid``, ``sop``, ``eop``,
``bytes``, ``err`` and ``data``. Frames on ``pt_`` carry no FCS.
``cls_err`` is also set on the ``eop`` beat of a frame with an idle cycle
between its ``sop`` and ``eop``.

On ``pt_``, these travel with ``sop`` and are ignored on other beats.

================== ===== =====================================================
Port               Width Meaning
================== ===== =====================================================
``pt_kind``        2     0: starts with an Ethernet header; 1: with an IP
                         header (tunnel mode); 2: with an L4 header
                         (transport mode, protocol in ``pt_proto``); 3:
                         reserved
``pt_proto``       8     IP protocol of the L4 header when ``pt_kind`` is 2
``pt_decrypted``   1     the engine decrypted the frame
``pt_sa_index``    16    SA index that the engine used
================== ===== =====================================================

On ``cls_``, these are valid on the ``sop`` beat and zero on every other cycle.

================== ===== =====================================================
Port               Width Meaning
================== ===== =====================================================
``cls_l3_kind``    2     0 none, 1 IPv4, 2 IPv6
``cls_l3_offset``  6     first byte of the IP header; 0 when none
``cls_l4_kind``    2     0 none, 1 TCP, 2 UDP, 3 other protocol
``cls_l4_offset``  6     first byte of the L4 header; 0 when none
``cls_proto``      8     IP protocol or next header of the L4 header; 0 when
                         there is no L4 header
``cls_src_port``   16    TCP or UDP source port, bytes in network order
                         (first byte in bits 15:8); 0 otherwise
``cls_dst_port``   16    TCP or UDP destination port; 0 otherwise
``cls_sa_index``   16    ``pt_sa_index``
``cls_decrypted``  1     ``pt_decrypted``
``cls_exception``  4     exception code (table below)
================== ===== =====================================================

Transit bus
~~~~~~~~~~~

``tr_out`` equals ``tr_in`` two ``clk_transit`` rising edges later, in every
state of the block and during either reset. The transit stages have no reset,
so the bus is flushed 2 ns after the DMA block holds it idle.

Exception codes
~~~~~~~~~~~~~~~

==== ========= ===============================================================
Code Name      Cause
==== ========= ===============================================================
0    none
1    window    a header's walked bytes lie beyond the window (byte 95 on the
               outer lane, byte 63 on the inner lane)
2    short     the frame ends before a walked header ends, or its marks fail
               the short rule of their security header (Range marks)
3    fragment  an IPv4 fragment (MF set or offset not zero) or an IPv6
               fragment header
4    header    a malformed header (field values below)
5    steps     the outer walk had not ended after the last parse step
6    gap       an idle cycle between ``sop`` and ``eop`` within the first 8
               beats (outer lane) or the first 2 beats (inner lane)
==== ========= ===============================================================

A frame with an exception leaves with no marks and ``cry_hit`` clear. Where
several causes apply, the one met first in the walk is reported, and a gap
wins over every other cause. Within one outer header the checks run in the
order window, short, header, fragment.

Outer parse
-----------

Walk
~~~~

The outer lane walks the frame's first 96 bytes, one header at a time. The L2
front reads the Ethernet header and up to two VLAN tags, and each of the
``PARSE_STEPS`` parse steps then walks one header. The walk ends at payload, at
a SecTAG, at ESP, at a fragment or at an exception.

Each header is found by the parse table entry that matches the previous
header's next-protocol field. Headers announced by an EtherType (VLAN tag,
SecTAG, programmable tag) start at that EtherType's first byte. IPv4 and IPv6
start at the byte after their EtherType.

================ ============================= ================================
Kind             Walked bytes from its start   Next-protocol field and class
================ ============================= ================================
VLAN tag         6 (with the EtherType after   EtherType at start + 4
                 it)
SecTAG           8, or 16 when the SC bit is   none; the walk ends
                 set
IPv4             IHL x 4; the window check     protocol at start + 9
                 counts at least 20
IPv6             40                            next header at start + 6
IPv6 extension   (byte 1 + 1) x 8              next header at start + 0
IPv6 fragment    8                             none; fragment exception
UDP              8                             destination port at start + 2
ESP              4 (the SPI)                   none; the walk ends
programmable tag tag length of its entry; the  EtherType at start + the entry's
                 window check also covers its  next-protocol position
                 next EtherType
payload          0                             none; the walk ends
================ ============================= ================================

A header whose walked bytes run past byte 95 ends the walk with the window
exception. For ESP only the SPI counts, so an ESP header whose SPI lies in
bytes 90 to 93 is accepted although its sequence number lies beyond the
window. A header whose walked bytes run past the frame's FCS start ends the
walk with the short exception. When no table entry matches, the header is
payload: the walk ends with no exception and the frame leaves with
``cry_kind`` 0.

The walk applies these checks to header fields:

- IPv4: version not 4, IHL below 5, or total length below IHL x 4 is the
  header exception. MF set or a non-zero fragment offset is the fragment
  exception, first fragment included, since ESP is processed only after
  reassembly.
- IPv6: version not 6 is the header exception.
- SecTAG: V bit set, or a short length of 48 or more, is the header exception.
- After IPv4, a match whose next kind is an IPv6 extension or fragment header
  is taken as payload.
- ESP reached through UDP with an SPI of zero is IKE, payload with
  ``cry_kind`` 0.

Parse table
~~~~~~~~~~~

The table has 32 entries. An entry matches when it is enabled, its class is
the class of the field, and the field ANDed with the mask equals the value
ANDed with the mask. The lowest-numbered matching entry wins. EtherType and
UDP port fields are 16 bits in network order. An IP protocol field is 8 bits
and is compared as a 16-bit field with its upper byte zero.

===== ===============================
Class Field
===== ===============================
0     EtherType (L2 front, VLAN tag, programmable tag)
1     IP protocol or next header (IPv4, IPv6, IPv6 extension)
2     UDP destination port
3     never matches
===== ===============================

===== =====================
Kind  Next header
===== =====================
0     payload
1     VLAN tag
2     SecTAG
3     IPv4
4     IPv6
5     IPv6 extension
6     UDP
7     ESP
8     programmable tag
9     IPv6 fragment
10-15 payload
===== =====================

Reset loads these entries. Entries 12 to 31 reset disabled and zero.

===== ===== ======= ====== =========
Entry Class Value   Mask   Kind
===== ===== ======= ====== =========
0     0     0x8100  0xFFFF VLAN tag
1     0     0x88A8  0xFFFF VLAN tag
2     0     0x88E5  0xFFFF SecTAG
3     0     0x0800  0xFFFF IPv4
4     0     0x86DD  0xFFFF IPv6
5     1     17      0xFFFF UDP
6     1     50      0xFFFF ESP
7     1     0       0xFFFF IPv6 extension
8     1     43      0xFFFF IPv6 extension
9     1     60      0xFFFF IPv6 extension
10    1     44      0xFFFF IPv6 fragment
11    2     4500    0xFFFF ESP
===== ===== ======= ====== =========

The L2 front uses the table too: the EtherType at byte 12 and, behind a VLAN
tag, at bytes 16 and 20. Any step can walk a further VLAN tag.

Security association
--------------------

Key
~~~

============ ====== ============================================================
Kind         Bit 66 Bits 65:0
============ ====== ============================================================
MACsec       1      SCI in 65:2, association number in 1:0
IPsec        0      zero in 65:45, interface index in 44:33, address family in
                    32 (1 for IPv6), SPI in 31:0
============ ====== ============================================================

The SCI is the SecTAG's explicit SCI when its SC bit is set, and the source
MAC address followed by port 0x0001 otherwise. Multi-byte fields keep network
order: the first byte on the wire is the most significant. The interface index
is the VLAN ID (low 12 bits of the TCI) of the outer VLAN tag when the frame
has one, and the ``DEFAULT_INTERFACE`` register otherwise.

Hash
~~~~

The set index is the CRC-8 of the 67-bit key with the polynomial
x^8 + x^2 + x + 1 (0x07), initial value zero, no final XOR, the key fed most
significant bit first (bit 66 first). The CRC register after the last bit is
the set index.

Entry
~~~~~

The SA table has four ways of 256 sets. Way *w* of set *s* is one 128-bit
entry. A lookup hits when a valid entry of its set has its key; no two valid
entries of one set may hold the same key, and if they do the lowest way wins.

======== ===== ===========================================================
Bits     Width Field
======== ===== ===========================================================
127      1     valid
126:60   67    key
59:44    16    SA index
43:40    4     cipher suite
39:32    8     confidentiality offset in bytes, 0 to 64
31:26    6     ICV length in bytes, 0 to 32
25:0     26    reserved, stored and returned as written
======== ===== ===========================================================

=========== =============================== ======= ============ ===========
Code        Suite                           Family  IV marked    Encrypts
=========== =============================== ======= ============ ===========
0x1         GCM-AES-128                     MACsec  (no IV)      yes
0x2         GCM-AES-256                     MACsec  (no IV)      yes
0x3         GCM-AES-XPN-128                 MACsec  (no IV)      yes
0x4         GCM-AES-XPN-256                 MACsec  (no IV)      yes
0x8         AES-GCM-128 (RFC 4106)          ESP     no           yes
0x9         AES-GCM-256 (RFC 4106)          ESP     no           yes
0xA         ChaCha20-Poly1305 (RFC 7634)    ESP     no           yes
0xC         AES-CBC with HMAC-SHA-256-128   ESP     authenticate yes
0xD         AES-GMAC (RFC 4543)             ESP     authenticate no
=========== =============================== ======= ============ ===========

Other codes are refused. For ESP the confidentiality offset is the IV length.

Range marks
-----------

A frame gets marks only when its lookup hits and it has no exception. Every
byte outside the ranges below, the FCS included, is unmarked. Let ``fcs`` be
the position of the FCS's first byte (frame length less 4).

MACsec
~~~~~~

Let ``tag`` be the SecTAG's first byte (its EtherType), ``end`` the byte after
the SecTAG, ``sl`` the short length (low six bits of its byte 3),
``offset`` the confidentiality offset and ``icv`` the ICV length.

- The ICV starts at ``start = end + sl`` when ``sl`` is not zero, and at
  ``start = fcs - icv`` otherwise. It covers ``start`` to ``start + icv - 1``.
- With the E bit set, bytes 0 to 11 and ``tag`` to ``min(end + offset, start) - 1``
  are authenticate-only, and ``min(end + offset, start)`` to ``start - 1``
  are decrypted.
- With the E bit clear, bytes 0 to 11 and ``tag`` to ``start - 1`` are
  authenticate-only and nothing is decrypted.
- VLAN tags between byte 11 and the SecTAG are unmarked.
- The frame is short (exception 2) when ``sl`` is not zero and ``start + icv``
  exceeds ``fcs``.

ESP
~~~

Let ``esp`` be the SPI's first byte, ``iv`` the confidentiality offset, and
``stop`` the end of the IP packet: the IPv4 header's first byte plus its total
length, or the IPv6 header's first byte plus 40 plus its payload length.

- The ICV covers ``stop - icv`` to ``stop - 1``.
- ``esp`` to ``esp + 7`` (SPI and sequence number) are authenticate-only.
- For a suite that marks its IV, ``esp + 8`` to ``esp + 7 + iv`` are
  authenticate-only too. For an AEAD suite they are unmarked.
- For a suite that encrypts, ``esp + 8 + iv`` to ``stop - icv - 1`` are
  decrypted. For AES-GMAC, which does not, those bytes are authenticate-only.
- The packet is short (exception 2) when ``esp + 8 + iv + icv`` exceeds
  ``stop``.

Frame length and late faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input stage counts each frame's length up to 256 bytes. A frame that ends
within its first 256 bytes has its length known before its first beat leaves,
so a frame too short for its marks (``start + icv`` or ``stop`` beyond
``fcs``) takes exception 2 and leaves unmarked. For a longer frame the
check is made when its last beat leaves: a mark that would lie at or beyond
``fcs`` is not driven, and ``cry_err`` is set on the ``eop`` beat. The same
``eop`` rule covers any hit frame whose marks run past its FCS.

Inner parse
-----------

The inner lane walks the first 64 bytes of the plaintext, starting as
``pt_kind`` states. It recognizes only standard values and does not use the
parse table. Within a header the checks run in the order header, window,
short, fragment, and a header exception reports no L3 header.

- Ethernet: EtherType at byte 12; 0x8100 and 0x88A8 are VLAN tags (up to two);
  0x0800 leads to IPv4 and 0x86DD to IPv6, starting after the EtherType. Any
  other EtherType, a third VLAN tag included, ends the walk with no L3 header
  and no exception.
- IPv4: version not 4 or IHL below 5 is the header exception. A fragment (MF
  set or offset not zero) gives the fragment exception. The L4 header, at the
  IP header's first byte plus IHL x 4, is walked only when the fragment offset
  is zero.
- IPv6: version not 6 is the header exception. The L4 header is at the IP
  header's first byte plus 40, and is walked with the next header as its
  protocol. Next header 44 gives the fragment exception and no L4 header.
  Extension headers are not walked.
- L4: protocol 6 is TCP and 17 is UDP, whose source and destination ports are
  its first four bytes. Any other protocol is reported as kind 3 with its
  offset and protocol, and ports of zero.
- ``pt_kind`` 1: version 4 is IPv4 and 6 is IPv6. Any other version is the
  header exception with nothing reported.
- ``pt_kind`` 2 places the L4 header at byte 0 with protocol ``pt_proto``.
  ``pt_kind`` 3 is the header exception with nothing walked.

An IPv4 header that runs past byte 63, or an L4 header whose first four bytes
do, gives the window exception, and that header and those after it are
reported as none. A header that runs past the frame's end, or an L4 header
whose first four bytes do, gives the short exception in the same way. The
fields found before the exception are reported.

Register interface
------------------

Protocol
~~~~~~~~

The slave takes AXI4-Lite with 16-bit addresses and 32-bit data on
``clk_axi``. It serves one access at a time. When a write (address and data
both valid) and a read are offered in the same cycle, the write is taken
first. Registers are written whole: a write whose ``wstrb`` is not 0xF changes
nothing and answers SLVERR. An address with bits 1:0 not zero, or one that no
register occupies, answers SLVERR and changes nothing. A read of a write-only
register returns zero. A write to a read-only register changes nothing and
answers OKAY.

=================== ======================================================
Response            Meaning
=================== ======================================================
OKAY (0)            done
SLVERR (2)          refused: partial strobe, unmapped or misaligned address,
                    or the core domain was in reset
=================== ======================================================

Register map
~~~~~~~~~~~~

=============== ================== ==== ========== ============================
Address         Name               Type Reset      Fields
=============== ================== ==== ========== ============================
0x0000          IDENTIFICATION     RO   0x5052000S 31:4 0x5052000, 3:0
                                                   ``PARSE_STEPS``
0x0004          CONTROL            RW   0x1        0 lookup enable
0x0008          DEFAULT_INTERFACE  RW   0x0        11:0 interface index
0x000C          STATUS             RO   0x0        0 last SA command refused
0x0010-0x001C   SA_DATA0-3         RW   0x0        SA entry bits 32n+31:32n
0x0020          SA_COMMAND         WO              7:0 set, 9:8 way, 16 read
0x0040          COUNTER_CLEAR      WO              bit n clears counter n
0x0080-0x009C   COUNTER0-7         RO   0x0        event count, wraps at 2^32
0x0100 + 8i     PARSE_MATCH\ *i*   RW   table      15:0 value, 31:16 mask
0x0104 + 8i     PARSE_ACTION\ *i*  RW   table      0 enable, 2:1 class, 7:4
                                                   kind, 13:8 tag length,
                                                   21:16 next-protocol position
=============== ================== ==== ========== ============================

IDENTIFICATION reads 0x5052000\ *S*, where *S* is ``PARSE_STEPS``. Unused
field bits read zero and ignore writes. With lookup disabled every frame misses.
A frame takes CONTROL and DEFAULT_INTERFACE as they stand when its key is
formed, after its walk, so a frame in the lane during a write may see either
value, and every frame whose ``sop`` enters after the write response sees the
new one.

SA commands
~~~~~~~~~~~

A write to SA_COMMAND starts a command on the set and way it names. A write
command (bit 16 clear) stores SA_DATA0-3 as the entry. A read command (bit 16
set) loads the entry into SA_DATA0-3. The write response is given after the
command has completed, so a following access sees its result.

The table is undefined after power-up and no reset clears it. Software writes
all 1,024 entries, invalid where unused, before the port receives frames.

A write command is refused, the table left unchanged and STATUS bit 0 set,
when the entry is valid and its cipher code is not in the table, its cipher
family does not match key bit 66 (MACsec suites need 1, ESP suites 0), its
confidentiality offset is over 64 or its ICV length over 32. An invalid entry
(bit 127 clear) is always accepted. An accepted command clears STATUS bit 0.
The refused command still answers OKAY.

A command takes the next cycle in which no lookup reads the macros, and is
served within two cycles since lookups come at most every second cycle. A
lookup sees the table as it stands in the cycle that it reads the macros: a
write that completes before that cycle is seen and one that completes after it
is not. A lookup never waits for a command.

Counters
~~~~~~~~

======= ==================================================================
Counter Event
======= ==================================================================
0       outer frames accepted (``sop`` taken)
1       outer hits
2       outer misses (a security header was found, no hit)
3       outer exceptions
4       outer starts dropped (a ``sop`` in the cycle after an accepted one)
5       inner frames
6       inner exceptions
7       frames sent with ``cry_err`` set by the late fault check
======= ==================================================================

Counters 0, 4 and 5 count when the ``sop`` beat enters. Counters 1, 2, 3 and
7 count when the frame's ``sop`` (1 to 3) or ``eop`` (7) beat leaves, and 6
when the inner ``sop`` beat leaves. A read returns the value before any event
of that cycle. A clear and an event in the same cycle leave the counter at
zero: the clear wins. Counters wrap.

Parse table writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table write takes effect in one cycle. Each step, and the L2 front, uses the
table as it stands in the cycle that it decodes, so a frame in the lane while
an entry changes may be walked with the old entry at one step and the new one
at a later step. Which of the two it sees is free. Software that needs a clean
change disables the entry, waits 40 cycles, and writes PARSE_MATCH and then
PARSE_ACTION.

Clocks and resets
-----------------

=============== ========= =====================================================
Port            Period    Domain
=============== ========= =====================================================
``clk_core``    1.111 ns  lanes, SA table, registers
``clk_axi``     2.222 ns  AXI4-Lite slave; clk_core divided by two, rising with
                          every second clk_core rising edge
``clk_transit`` 1.000 ns  transit stages, asynchronous to both others
=============== ========= =====================================================

``rst_core_n`` and ``rst_axi_n`` are active low and asynchronous. Each passes a
two-flop synchronizer in its own domain and then resets that domain
synchronously, so a reset acts two of its domain's cycles after the port falls
and releases two cycles after it rises. No flop has an asynchronous reset and
data registers have no reset. The transit stages have none at all.

=============== ============ ================================================
Reset           Minimum low  What it clears
=============== ============ ================================================
``rst_core_n``  16 clk_core  both lanes, the SA command slot, the registers
                cycles       and counters (the SA table keeps its contents)
``rst_axi_n``   8 clk_axi    the AXI slave
                cycles
=============== ============ ================================================

Core reset alone. While the core domain is in reset, ``mac_`` and ``pt_``
beats are dropped, and ``cry_valid`` and ``cls_valid`` are low, so a frame
that was leaving is cut off without ``eop``. After release, a frame whose
``sop`` entered during reset or before it is dropped whole, including its
later beats. Counting the first ``clk_core`` edge that samples ``rst_core_n``
high as edge 0, ``mac_`` and ``pt_`` beats sampled at edge 1 or earlier are
dropped and a ``sop`` sampled at edge 2 is taken. The registers return to
their reset values and the counters to zero. An access taken at the first
``clk_axi`` edge after the core domain enters reset is answered with SLVERR
and changes nothing. From that edge until the domain leaves reset
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low. An access that
the slave had already forwarded is answered with SLVERR, having taken effect
or not.
The minimum length covers the synchronizer, the AXI slave's sampling of the
core reset, and one request and acknowledge round trip.

AXI reset alone. The slave drops any access in progress without a response,
holds all readies and valids low, and after release waits for the core side
to finish any forwarded access before taking a new one, which takes at most
4 ``clk_axi`` cycles. A forwarded write may or may not take effect. Traffic on
the lanes is unaffected.

Both resets. Each behaves as above. An access in the first ``clk_axi`` cycle
after both have ended is served normally.

Test
----

``scan_en`` selects scan shift, ``scan_in[11:0]`` and ``scan_out[11:0]`` are
the 12 chains. In functional mode ``scan_en`` is held low. Until the chains
are stitched, ``scan_out`` is driven low.

Ports
-----

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to
drive 5 fF. Budgets count from the mean clock arrival at the registers.

=================== ======== =========== ============== ===========================
Interface           Edge     Clock       Budget         Signals
=================== ======== =========== ============== ===========================
MAC input           west     clk_core    450 ps input   ``mac_*``
To crypto engine    east     clk_core    550 ps output  ``cry_*``
Plaintext return    east     clk_core    500 ps input   ``pt_*``
To classifier       south    clk_core    450 ps output  ``cls_*``
Transit in          north    clk_transit 350 ps         ``tr_in``
Transit out         south    clk_transit 350 ps         ``tr_out``
Register interface  north    clk_axi     1.0 ns each    ``axi_*``
Clocks, resets      north    none        asynchronous   ``clk_*``, ``rst_*``
Scan                south    per chain   shift only     ``scan_*``
=================== ======== =========== ============== ===========================
