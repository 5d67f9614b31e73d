Daqing-PRS implementation plan
==============================

Daqing-PRS is the receive parser of one 200GbE port of a secure NIC, and the
chip holds one instance per port. It parses the outer headers of each received
frame, looks up the frame's MACsec or IPsec security association, and passes
the frame to the crypto engine with its authenticate-only, decrypt and ICV
byte ranges marked on every beat. The plaintext that the engine returns is
parsed again for its inner L3 and L4 headers and sent to the receive
classifier. The block also carries the neighboring DMA block's 512-bit host
write bus from its north edge to its south edge through exactly two register
stages.

The block is implemented flat as one level, ``daqing_prs``, in ASAP7 at
900 MHz on the approved cell list. Ports and registers are specified in the
Daqing-PRS interface document. This plan covers the structure, the pipeline,
the memories, clocking, the floorplan and the derivation of the main sizes
and margins.

Units
-----

=================== ========================= ==================================================
Unit                Module                    Function
=================== ========================= ==================================================
Input stage         ``prs_rx_input``          registers the MAC beat, tracks frame state, counts
                                              the length up to 8 beats, finds gaps, drops beats
L2 front            ``prs_l2_front``          Ethernet header and up to two VLAN tags,
                                              interface index
Parse step          ``prs_parse_step``        one header of the walk, ``PARSE_STEPS`` instances
Key unit            ``prs_key_unit``          67-bit SA key
SA table            ``prs_sa_table``          CRC-8 set index, four ways of 256 entries,
                                              67-bit compare, way select, command slot
Range marker        ``prs_range_marker``      per-beat masks, descriptor, late fault check
Delay buffer        ``prs_delay_buffer``      fixed delay line of 320-bit words, one per lane
Inner lane          ``prs_inner_lane``        inner L2, L3 and L4 walk within 64 bytes
Register interface  ``prs_axi_slave``         AXI4-Lite slave on ``clk_axi``
Registers           ``prs_csr``               control, parse table, SA staging, counters
Transit stages      ``prs_transit``           two 512-bit register stages on ``clk_transit``
Wrappers            ``prs_sram_sp_256x128``,  macros, clock gates and synchronizers
                    ``prs_sram_2p_64x64``,
                    ``prs_clock_gate``,
                    ``prs_sync``
=================== ========================= ==================================================

Line rate
---------

Each lane takes one 256-bit beat per cycle. The tightest case is a stream of
back-to-back 65-byte frames, which need three beats each. Counting the 20
bytes of preamble and inter-frame gap, 200 Gb/s carries one such frame every
85 x 8 / 200 = 3.4 ns, so three beats must pass in 3.4 ns and the clock must
reach 882 MHz. At 900 MHz a lane carries 3 beats in 3.333 ns, which gives
204 Gb/s on that stream. Back-to-back 64-byte frames need two beats each and
start every second cycle, which sets the rate at which the parse steps, the SA
table and the marker must accept new frames.

Pipeline
--------

Cycle 0 is the cycle in which a frame's first beat is on the ``mac_`` ports.

======================================== ======= ================
Stage                                    Cycles  First beat, S = 4
======================================== ======= ================
Port register                            1       1
Input register                           1       2
L2 front                                 1       3
Parse steps, extract then decode         2 x S   11
Key formation                            1       12
SA path: hash, macro address, read data,
four-way compare, way select             5       17
Range marker                             1       18
Output register                          1       19
======================================== ======= ================

``PARSE_STEPS`` (S) is 4. The outer latency is 11 + 2 x S cycles: 19, 21 or
23 at four, five or six steps, against the specification's limit of 23. The SA
path is 5 cycles against 7. The port register takes one of the spare cycles:
it registers every ``mac_`` input at the block's edge, since the first trial
placement showed the frame logic behind the pins 330 ps over the cycle. Every stage accepts
a new frame every second cycle, so line rate holds at any step count.

Each step holds its own 96-byte window, which it keeps for the two cycles of
its extract and decode. The extract cycle selects 16 bytes at the header's
offset with a two-level mux, first the beat and then the byte rotation, into
the 128-bit extracted field register. In the same cycle the step cuts the
16-bit next-protocol field with a small rotator of its own and registers the
header kind as a one-hot code, its field class and the next EtherType
position, since the walk state holds still for both cycles. The decode cycle
then starts from local registers: it checks the header, matches the field
against every parse table entry with the step's own comparators through a
balanced priority tree, and computes the next offset.

The delay buffers carry the frame's beats past the parse and lookup. The
outer buffer holds each beat for the lane's latency less the marker's
look-ahead and output stages, 15 of its 64 words at four steps. The
marker must know where a frame ends two beats before its last beat leaves,
because a 32-byte ICV and the 4-byte FCS can start two beats before the last
one. The input stage writes each last beat's FCS position into the buffer
word, and the marker reads it from a short look-ahead line beside the data.
The line counts cycles, not beats, so an idle cycle among a long frame's last
two beats hides the end from the beats before it, whose masks the interface
document leaves free. The inner lane takes a fixed 8 cycles.

Window and frame length
~~~~~~~~~~~~~~~~~~~~~~~

The walk covers the first 96 bytes (three beats). The longest required chain
is two VLAN tags (EtherType at byte 20), IPv6 with one 8-byte extension
header, UDP and the ESP SPI: 22 + 40 + 8 + 8 + 4 = 82 bytes. Two VLAN tags,
IPv4 with a 60-byte header and UDP put the SPI at bytes 90 to 93, which is why
only the SPI of an ESP header must lie in the window.

The input stage counts the frame length up to 8 beats (256 bytes), enough for
the longest requirement of 96 + 64 + 32 + 4 = 196 bytes (window, largest
confidentiality offset, largest ICV, FCS). The exception and ``cry_hit`` are
therefore decided before the first beat leaves. A frame that is longer is
checked again at its end, when the marker sees its last beat two words ahead.

Memories
--------

============== ===================== ===== ============================ ==========
Memory         Macro                 Count Organization                 Clock
============== ===================== ===== ============================ ==========
SA table       ``fakeram_256x128``   4     one way each, 256 x 128 bits ``clk_core``
Outer buffer   ``fakeregfile_64x64`` 5     64 words of 320 bits         ``clk_core``
Inner buffer   ``fakeregfile_64x64`` 5     64 words of 320 bits         ``clk_core``
============== ===================== ===== ============================ ==========

The SA table holds 4 x 256 = 1,024 entries. A lookup reads one word of every
way and compares the four 67-bit keys. Commands from the register interface
take the next cycle in which no lookup reads the macros. Lookups come at most
every second cycle, so a command waits at most one cycle.

The kit's Liberty views of both macros are typical only, so every figure
that rests on them is an estimate and carries a 10% derate. The kit's
simulation model of the two-port macro has the wrong ports and its model of
the single-port macro ORs a write into the old word, so the project keeps its
own models of both.

Clocks and resets
-----------------

=============== ========== ===================================================
Clock           Period     Domain
=============== ========== ===================================================
``clk_core``    1.111 ns   lanes, SA table, registers
``clk_axi``     2.222 ns   AXI4-Lite slave, ``clk_core`` divided by two outside
                           the block
``clk_transit`` 1.000 ns   transit stages, asynchronous to both others
=============== ========== ===================================================

``clk_core`` and ``clk_axi`` are timed together. The request and acknowledge
handshake between ``prs_axi_slave`` and ``prs_csr`` has no synchronizer: every
signal between them is an ordinary single-cycle timed path. Nothing crosses
between ``clk_transit`` and the other clocks. The clock tree of ``clk_axi`` is
balanced to that of ``clk_core`` at their crossing registers.

Each of the two resets passes a two-flop ``prs_sync`` in its own domain and
resets that domain synchronously. No flop has an asynchronous reset, since
the kit's scan flops have none, and data registers have no reset.

Clock tree
~~~~~~~~~~

``clk_core`` has about 9,900 register clock pins and 24 SRAM clock pins. Of
the registers, about 7,600 sit below its 100 clock gates and 2,300 are
ungated. The four window gates of the parse steps hold 512 or 768 flops
each and set the depth of the tree, while the 64 gates of the parse table
hold 19 or 32 flops each. The pin is on the north edge, above SA way 3, so
its buffer stands in channel B, about 150 um from the middle of the die.
The tree is built in this order:

=================== ==============================================================
Part                Structure
=================== ==============================================================
Builder's tree      an H-tree to the clock gates and to sink clusters of up to
                    10 flops within 30 um, in BUFx4, BUFx8 and BUFx12 LVT; the
                    builder pads shallow branches with delay buffers so that
                    they arrive with the deepest one
Pin buffer          a BUFx16f at each clock pin
Long wires          every clock wire over 60 um, the pin's wire to the root
                    among them, is cut by BUFx12 or stronger LVT buffers
SRAM feeds          each SRAM clock pin has its own BUFx12 at the pin, fed from
                    a buffer beside the driver of the ungated tree net whose
                    arrival puts the pin 130 ps before the mean arrival of the
                    ungated registers at SS, with a relay halfway on a feed
                    over 60 um
Input port leaves   a leaf net whose flops are mostly input port registers is
                    fed the same way, 40 ps before that mean
Branch balance      a gated branch whose mean arrival is more than 10 ps before
                    the mean of the ungated registers gets delay buffers at its
                    gate's input
Wire rule           every clock net above the leaf nets is routed with the
                    trunk rule, the minimum width and twice the minimum spacing
                    on M4 to M7, which keeps a free track on each side; the kit
                    allows no width between the minimum and five times it on
                    these layers
``clk_axi``         a line of BUFx2 at its pin, as many as bring the mean
                    arrival at its crossing registers to within half a buffer
                    of that of ``clk_core`` at theirs, at SS
``clk_transit``     the builder's tree alone, for 1,024 flops in two bands
=================== ==============================================================

Every tree, feed, relay and delay buffer is an approved LVT buffer, and
detailed placement moves each to a legal site, off the macros, after it is
placed. The stage measures every fed pin and taps it again until the fitted
feed delay puts it nearest its aim.

The SRAM lead serves the macros' 50 ps input hold, which the views ask at
every corner. Clock buffer delays at FF are about half those at SS, so a
lead of 130 ps at SS leaves about 65 ps at FF, which covers the 50 ps, the
8 ps of hold uncertainty and the skew between a launching register and the
SRAM pin. The same lead takes 130 ps from the setup of every path into an
SRAM and adds it to every path out of one. Setup into the SRAMs had more
than 500 ps to spare at the tree stage of release 1.0.1.

The port budgets count from the mean clock arrival at the registers, and
the block's timing models carry the insertion delay, so the chip's tree
meets the registers at their mean and the insertion takes nothing from a
port budget. The minimum input delay is zero, so an input port register
clocked after the mean needs as much delay on its port's path. The 40 ps
lead of the input port leaves takes that from the clock, at the cost of
40 ps of the port's own input budget, which had more than 300 ps to spare.

Scan chains are stitched after placement by location within each clock
net's group, so that shift neighbors share a branch of the tree and the
shift paths need no hold buffers where the chain order allows.

The targets at SS, on the final layout and without the OCV derates, are a
mean ``clk_core`` insertion delay of 350 ps or less, a skew of 60 ps or less
over the registers, and every SRAM clock pin within 20 ps of its aim.
Transition stays at or under the 50 ps limit at every pin of every tree at
SS, TT and FF.

Budgets
-------

================================== ==========================================
Path                               Budget
================================== ==========================================
Byte extraction                    one cycle, window register to extracted
                                   field register
SA macro read data to register     218 ps typical, derated 10% to 240 ps,
                                   plus the channel wire
``tr_in`` to stage 1, stage 2 to   1,000 - 350 - 30 = 620 ps
``tr_out``
``axi_`` inputs to first register  2,222 - 1,000 - 30 = 1,192 ps
``mac_`` inputs to input register  1,111 - 450 - 30 = 631 ps
``cry_`` outputs                   1,111 - 550 - 30 = 531 ps
``pt_`` inputs                     1,111 - 500 - 30 = 581 ps
``cls_`` outputs                   1,111 - 450 - 30 = 631 ps
================================== ==========================================

Every input and output is registered at the block's edge, so a port path
holds one flop and its wire to the pin.

Floorplan
---------

The die is a rectangle whose north-south side is 1.3 times its east-west side.
It was sized at the RTL freeze for 46% utilization at the floorplan stage,
counted as standard cells and macros over the core area. The macros take
4 x 16.72 x 84 + 10 x 8.36 x 28 = 7,959 um2, and the synthesized cells of the
frozen RTL with their scan flops 9,497 um2, 17,456 um2 together. At 46% the
core needs 37,948 um2. Its height is rounded to a multiple of 2.16 um, where
rows of 0.27 um meet M4 tracks of 0.048 um, and a margin of 2.16 um on every
side leaves room for the pins. The result is fixed in the floorplan script as
figures, so that a new synthesis cannot move the outline.

=============== ===================== ==========
Outline         Size                  Area
=============== ===================== ==========
Die             174.474 x 226.800 um  39,571 um2
Core            170.154 x 222.480 um  37,856 um2
=============== ===================== ==========

::

              north:  axi_ | tr_in clk_transit | clk_core clk_axi rst_
          +------------+---------------------------------+------------+
          | AXI slave  | SA0 | ch A | SA1 SA2 | ch B | SA3 | marker     |
          | registers  |  MY |      |  R0  MY |      |  R0 | cry_ regs  |
   mac_   | parse table+---------------------------------+            |  cry_
   west   | input stage|      transit stage 1 band       +------------+  east
          | L2 front   | key unit  | DB MY x3 | ch | R0 x2 | inner lane |  pt_
          | parse steps| way select|                      | DB MY ch R0|  east
          | counters   |      transit stage 2 band       |            |
          +------------+---------------------------------+------------+
              south:  scan_ | tr_out (under tr_in)        | cls_

The outer lane runs west to east along the north half. The parse steps, the
largest logic, fill the west third next to the ``mac_`` pins. The SA table is
one row of four macros, flush with the north edge and centered, arranged as
two facing pairs so that each pair's pins open onto a shared channel of at
least 15 um. The kit's single-port macro has all its pins on its west edge, so
way 0 and way 2 are mirrored (MY) to face their channels. The way select sits
south of the row between the channels.

Each delay buffer is a block of two facing stacks, three mirrored macros and
two unmirrored, around a 15 um channel: 8.36 + 15 + 8.36 = 31.7 um wide and
3 x 28 = 84 um tall. No macro is rotated by 90 degrees, since its M4 supply
stripes must stay horizontal. The outer block sits in the middle third under
the stage 1 band, between the input stage that writes it and the marker that
reads it. The inner lane and its block occupy the south-east, between the
``pt_`` and ``cls_`` pins.

The transit bus owns the middle third from edge to edge, and bit *i* of
``tr_out`` lies directly under bit *i* of ``tr_in``. The stage 1 registers sit
in a band just south of the SA row and the stage 2 registers in a band about
20 um above the south edge, each held by a placement region. The macros block
M1 to M4 only, so the bus runs over the SA row and the delay buffer on M5 and
M7, and the lanes cross the corridor on M4 and M6. Macros lie flush with the
core's edge or at least 15 um from any other edge, so every row beside them
is tapped.

Pins are placed in bit order along their data path. There are 2,459 signal
pins, 1,024 of them on the transit bus.

Power
-----

The grid has M1 and M2 rails, M5 and M7 straps north-south, and M6 and M8
straps east-west, with M9 straps as the block's supply pins. M5 straps cross
every macro to reach its M4 supply pins. Signals use M1 to M7. For the static
drop each 256x128 macro draws 4 mW and each 64x64 macro 2 mW, 36 mW in all.

Test
----

Every flop is a scan flop in one of 12 chains of similar length. Ten chains
hold ``clk_core`` flops, one the 1,024 transit flops and one the ``clk_axi``
flops, so no chain mixes clocks and no lockup latch is needed. No chain ends on
a synchronizer's first stage. Every clock gate is an ICG cell behind
``prs_clock_gate`` with its test enable on ``scan_en``.

Cell budget
-----------

``PARSE_STEPS`` is set within 4 to 6 so that the first synthesis, plus a line
of 6,500 tree, repair and hold buffers, comes nearest 50,000 placed cells.
The first synthesis of the full RTL gave 72,621 cells at five steps and
59,737 at four, so the block has four steps. The budget below is that
synthesis with its buffer line. The flop line is the per-unit estimate at
five steps, which the synthesis at four steps stays under.

============================================= ======== =======
Line                                          Cells    Flops
============================================= ======== =======
First synthesis at four steps                 59,737   10,655
Tree, repair and hold buffers                 6,500
Total                                         66,237   13,174
============================================= ======== =======

The buffer line counts about five hold buffers on each of the 1,332 macro
inputs, whose views hold them to 50 ps of hold at every corner, plus the
``scan_en`` and clock fan-out.

Measured since
~~~~~~~~~~~~~~

The ``mac_`` port register and the extract-cycle decode of the parse steps
took the synthesis to 66,937 cells and 11,053 flops. The layout then grew
far past the buffer line, mostly by the placement's timing repair, which
buffers the wide matchers and byte rotators for slew, and by hold buffers.
The placed standard cells of the release 1.0 layout (route-6), by the
names the flow gives them, are below.

============================================= ========
Placed standard cells, release 1.0            Cells
============================================= ========
Logic from synthesis                          50,999
Flops and clock gates                         11,153
Tie cells, one a load                         726
Placement repair and port buffers             24,214
Clock tree buffers                            1,654
Hold buffers                                  11,851
Long-wire, slew and other repair buffers      5,233
Total                                         105,830
============================================= ========

RTL freeze
----------

The RTL is frozen at commit 5df64f8, the last change that a report called
for: the RTL equivalence check could not pair the input stage's slot
registers with the netlist until they became packed arrays. A later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, and is recorded in ``runs/`` with that reason.
