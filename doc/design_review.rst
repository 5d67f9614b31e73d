Daqing-PRS design review
========================

The plan was reviewed against the requirements before design work. Each
finding below has its failing case, its severity, the fix now in the plan or
the interface document, and the bench case or run that covers it. Findings R14 to R19 came from a second reading
of the plan, R20 and R21 from the design and the first placement, and R22
from a review of the clock tree's structure against the requirements and
the plan alone. All went through the same table.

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
     - Frames carry the FCS, which is never marked. The protected payload
       ends before the FCS for MACsec with a short length of zero, and at
       the IP length for ESP, which excludes Ethernet padding.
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
