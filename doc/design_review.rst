Daqing-PRS design review
========================

The plan was reviewed against the requirements before design work. Each
finding below has its failing case, its severity, the fix now in the plan or
the interface document, and the bench case or run that covers it. Findings R14 to R19 came from a second reading
of the plan, R20 and R21 from the design and the first placement, R22
from a review of the clock tree's structure against the requirements and
the plan alone, and R23 to R30 from a review of the clock tree of release
1.1 in the same way, before its first tree run. All went through the same
table.

Bench runs are named by their ``+test`` value. The cases of each finding are
grouped under its name in the run's scenario in the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-byte MACsec frame with explicit SCI and a 16-byte ICV has its ICV
       at bytes 44 to 59 and its FCS at 60 to 63. Marking the last 16 bytes
       as ICV put it on 48 to 63.
     - high
     - Frames carry the FCS, which the ranges leave unmarked. The protected
       payload ends before the FCS for MACsec with a short length of zero,
       and at the IP length for ESP, which excludes Ethernet padding.
     - ``review`` run, R1 frames: MACsec and ESP with and without padding
   * - R2
     - ESP over IPv4 at byte 34 with an 8-byte IV and AES-GCM had bytes 34
       to 49 marked authenticate-only, although RFC 4106 takes only the SPI
       and sequence number as AAD.
     - high
     - The IV is authenticate-only only for suites whose ICV covers it, as
       the cipher suite code states.
     - ``review`` run, R2 frames: AEAD, IV-authenticating and GMAC suites
       over IPv4, IPv6 with an extension header, and UDP
   * - R3
     - An 86-byte IPv4 TCP ACK on a channel with confidentiality offset 50
       had its authenticate-only end at 78, past the ICV start at 70, and
       became an exception.
     - medium
     - The authenticate-only end is clamped to the ICV start and the
       decrypt range left empty.
     - ``review`` run, R3 frames: offsets 0, 30 and 50, user data shorter
       and longer
   * - R4
     - A 1,514-byte first fragment of an ESP datagram walked to ESP and was
       marked with an ICV on ciphertext.
     - medium
     - The walk ends at any IPv4 or IPv6 fragment with the fragment code.
     - ``review`` run, R4 frames: first, middle and last fragments over IPv4
       and IPv6
   * - R5
     - Back-to-back 65-byte frames give 156 Gb/s counting frame bits only,
       and the two-cycle frame rate was untested.
     - medium
     - The figure counts each frame's length plus 20 bytes. A second run
       of back-to-back 64-byte frames with SA writes checks a frame every
       two cycles.
     - ``workload`` run (``FIGURE line_rate_gbps``) and ``sustained`` run
   * - R6
     - A 100-byte ESP frame whose IV ends at byte 93 and whose 16-byte ICV
       needs 110 bytes went out as a hit, since its length was known only
       at beat 2.
     - high
     - The input stage counts the length up to 8 beats and sends it with
       the parse state.
     - ``review`` run, R6 frames: 97 to 200 bytes around each minimum
   * - R7
     - Same as R5, found independently.
     - medium
     - As R5.
     - As R5
   * - R8
     - A transit reset port drove nothing, since the stages are data
       registers without reset.
     - medium
     - The transit domain has no reset port. ``tr_out`` equals ``tr_in``
       two ``clk_transit`` edges later in every state.
     - ``resets`` run: transit check through both resets and from a
       random start
   * - R9
     - With ``rst_core_n`` alone asserted, the AXI slave raised its readies
       and forwarded a write to registers in reset.
     - medium
     - The AXI slave reads the core domain's synchronized reset, holds its
       readies low and answers a forwarded access with SLVERR. The minimum
       core reset covers the handshake.
     - ``resets`` run: each reset alone in mid transaction, at every cycle
       of a transfer, and an access in the first cycle after each reset
   * - R10
     - Two VLAN tags, IPv4 with a 60-byte header and UDP 4500 put the SPI
       at 90 to 93, but the sequence number at 94 to 97, and the frame was
       rejected.
     - medium
     - For ESP only the SPI must lie within the window.
     - ``review`` run, R10 frames: SPI at 90 (hit) and at 94 (window
       exception)
   * - R11
     - Five stacked 64x64 macros are 140 um tall, with 121 um left under the
       SA row.
     - high
     - Each delay buffer is two facing stacks of three and two macros around
       a 15 um channel, 31.7 by 84 um, never rotated. Stage 2 of the
       transit bus moves about 20 um above the south edge.
     - Floorplan script and the placement run records
   * - R12
     - About five hold buffers on each of 1,332 macro inputs, plus
       ``scan_en`` and clock fan-out, need about 6,500 cells, not 3,000,
       which could pick the wrong step count.
     - medium
     - The buffer line is 6,500 and the step count is chosen from the first
       synthesis plus that line.
     - First synthesis record and ``placed_cells``
   * - R13
     - Each parse step needs its own 768-bit window, its 128-bit extracted
       field register and captured fields, about 1,050 flops, not 800.
     - medium
     - 5,250 flops for five steps.
     - First synthesis record (flop count against the budget)
   * - R14
     - An untagged MACsec frame with explicit SCI, 42 bytes of secure data
       and SL = 42 has its ICV at 70 to 85. Ending the protected payload at
       SecTAG end plus SL marked 54 to 69 as ICV.
     - high
     - The ICV starts at SecTAG end plus SL when SL is not zero, and the
       protected payload ends after it.
     - ``plan`` run, case (a)
   * - R15
     - A VLAN tag between the source address and the SecTAG was marked
       authenticate-only, but IEEE 802.1AE covers only the addresses, the
       SecTAG and the secure data.
     - high
     - Bytes 0 to 11 and the SecTAG onward are marked. Tags before the
       SecTAG are unmarked.
     - ``plan`` run, case (b)
   * - R16
     - An integrity-only MACsec frame (E clear, offset 0) had its user data
       in neither range.
     - high
     - With E clear the authenticate-only range runs to the ICV start.
     - ``plan`` run, case (c)
   * - R17
     - An idle cycle inside a frame shifts its beats against the fixed
       parse schedule, so the SCI is read wrong.
     - medium
     - ``valid`` stays high from ``sop`` to ``eop``, as one beat per cycle
       requires. A gap within the first 8 beats (2 on the inner lane) gives
       the gap exception, and any gap sets ``err`` on the ``eop`` beat.
     - ``plan`` run, case (d), inner lane gaps
   * - R18
     - An ESP frame of 400 bytes whose IPv4 length says 1,500 hit and left
       with decrypt marks and no ICV, since its length saturated at 256.
     - high
     - At the last beat the marker compares the protected end with the FCS
       start, sets ``cry_err`` on the ``eop`` beat and marks nothing at or
       beyond the FCS.
     - ``plan`` run, case (e)
   * - R19
     - A later IPv4 fragment of a UDP datagram returned as plaintext had
       four payload bytes reported as ports.
     - medium
     - The inner lane walks L4 only when the fragment offset is zero, and
       reports the fragment code.
     - ``plan`` run, inner lane fragments
   * - R20
     - A 32-byte ICV and the 4-byte FCS end on a last beat of one byte, so
       the ICV starts two beats before ``eop``, and a marker reading one word
       ahead could not place it.
     - medium
     - The marker reads two words ahead of its output.
     - ``plan`` run, case (f): last beats of 1, 2 and 4 bytes
   * - R21
     - At the first trial placement the frame logic behind the ``mac_``
       pins (start acceptance, byte limit) fed the first step's extraction
       and the FCS position in the same cycle as the 450 ps input budget,
       and missed the slow corner by 330 ps.
     - high
     - Every ``mac_`` input is registered at the edge, using one of the
       spare cycles. The outer latency becomes 11 + 2 x ``PARSE_STEPS``,
       19 cycles at four steps.
     - Placement run records; every bench run checks the latency
   * - R22
     - Levelling the gated branches of ``clk_core`` and clocking the SRAMs
       60 ps ahead of the registers moves every path into and out of a moved
       branch. Paths launched by a delayed branch, such as a step's window
       into its extracted fields, lose setup, and paths into it lose hold.
       The SRAM lead is set at SS while the hold it serves is worst at FF,
       and the SRAM's clock shares less of its path with its sources, so
       more of it is derated.
     - high
     - Only early branches are delayed, and only to the mean arrival of the
       ungated registers. Late branches stay as built. The ``clk_axi`` delay
       line is built after the levelling, against the levelled registers.
       The tree stage reports setup at SS and hold at FF before and after,
       and hold at the SRAM inputs apart from the rest.
     - Run cts-3: on the tree of route-3, before repair, setup at SS went
       from -118.2 to -67.5 ps, hold TNS at FF from -107.3 to -52.6 ns, and
       hold misses at SRAM inputs from 764 to 13. Sign-off setup and hold in
       both modes at SS and FF, clock slew at every tree pin, and the SLVT
       share on the routed netlist.
   * - R23
     - The plan gave ``cry_`` outputs 531 ps after the 550 ps budget and 30
       ps of uncertainty. Clocked through a 350 ps tree, 367.5 ps with the
       late derate, the output register would keep only 163.5 ps for its
       clock-to-output delay and the wire to the pin.
     - high
     - None to the budgets. Every port delay counts from the mean clock
       arrival at the registers, and the timing models carry the insertion
       delay, so the chip's tree meets the registers at their mean. The plan
       now says so under Clock tree.
     - Sign-off port budgets and port register skew in every run; the
       hand-off timing models
   * - R24
     - A 90 ps SRAM lead at SS is about 45 ps at FF. With the macros' 50 ps
       hold, 8 ps of uncertainty, OCV on the unshared part of the tree and a
       pin 20 ps off its aim, the launching flop had to give up to 51 ps,
       which is hold buffers again.
     - medium
     - The lead is 130 ps at SS, about 65 ps at FF, and the stage measures
       every SRAM pin and taps it again toward its aim.
     - Tree stage hold misses at SRAM inputs at FF before repair, 317 for
       release 1.0.1 and 0 with the lead (runs/cts_4.rst); sign-off hold
       at FF
   * - R25
     - The H-tree root at the middle of the core lies on the outer delay
       buffer block, and its north branch points on SA ways 0 and 3.
     - medium
     - Detailed placement moves every tree, feed and relay buffer to a legal
       site after it is placed, and the tree's long wires over the SRAM row
       run on M5 and above.
     - ``check_placement`` in the tree stage; sign-off placement and
       routing checks
   * - R26
     - The ``clk_core`` pin lies above SA way 3, where no buffer can stand,
       and the ``clk_axi`` pin sits in the north-east, where the
       architecture drew it in the north-west beside ``axi_``.
     - medium
     - The pins are fixed, since chip integration builds on them. The pin
       buffer stands at the nearest free site, in channel B about 9 um from
       the pin. ``clk_axi`` enters beside ``clk_core`` so that the two
       related clocks start their trees from one corner.
     - Floorplan check and the committed pin order
   * - R27
     - A feed from a tree net to an SRAM pin can run 84 um without a
       repeater, and its wire delay does not halve at FF, so the FF lead
       falls with the feed's length.
     - low
     - A feed over 60 um gets a relay halfway, the stage fits the feed
       delay to each tap's distance, and every pin of the tree is held to
       the transition limit at every corner.
     - Own clock slew check at SS, TT and FF in both modes
   * - R28
     - The ``clk_axi`` balance named no tolerance or corner, and the two
       trees share no cell, so their OCV is about 35 ps at SS.
     - low
     - The line stops within half a buffer of ``clk_core`` at SS, and the
       crossing paths are timed both ways at SS and FF with the OCV
       derates, where hold repair covers the handshake bits.
     - Sign-off setup and hold in both modes at SS and FF
   * - R29
     - The kit's only delay cells, HB1xp67 to HB4xp67, are withheld, so a
       delay line built from them would fail the approved list.
     - low
     - Every tree, feed, relay and delay buffer is a BUF cell on the
       approved list.
     - Approved-list check on the routed netlist
   * - R30
     - The ten core chains hold 993 or 994 flops, the transit chain 1,024
       and the ``clk_axi`` chain 92, so the chains are not all of similar
       length, and hops between clock branches need hold buffers.
     - low
     - None to the lengths, which follow from keeping each clock in its
       own chains. Chains are stitched by clock net within each stripe, so
       that most shift neighbors share a branch.
     - Scan shift simulation through all 12 chains; tree stage hold misses
       at scan inputs (runs/cts_4.rst)
