Detailed route and ECO of the frozen RTL
========================================

Run route-3 is the detailed route of the route-2 global-route database,
rebuilt from a clean checkout by ``make signoff`` with every earlier stage
skipped by its content key. Detailed routing ran on twelve threads and
stopped at its twentieth iteration, as the route stage now asks, with four
violations left. It took 2 h 56 min (10,553 s) and up to 37.3 GB. The
iterations repeated route-2 exactly up to its sixteenth, as the fixed thread
count should make them::

    iteration   0      1      2      3    4    5    6    7    8    9   10  11  12  13  14  15  16 to 19
    violations  28414  4341   3089   279  203  130  119  119  111  103  60  39  38  38  10  10  4
    minutes     25     33     24     13   4    3    2    2    5    5    3   11  5   5   11  2   1 to 10

    Viol/Layer          M4     M6
    Metal Spacing        2      0
    Short                1      1
    Total wire length = 910581 um.
    Total number of vias = 1043744.
    [INFO ANT-0002] Found 0 net violations.

All four markers lie at the pins of two SRAMs, which the kit's fakeram
abstracts put on M4 along the macro's west edge. Three are at
``u_outer_buffer.u_bank3`` near (94.9, 101.0) um: a short and a spacing
error between a signal and the macro's own M4, and a short on M6 between
``outer_read_word[229]`` and a repair buffer's net above the pin row. The
fourth is a spacing error between ``u_sa_table.u_way0``'s M4 and a leaf net
of the ``clk_core`` tree. The router reaches these pins only from the
west, and the pin row leaves it one track between pins.

Timing on the extracted layout
------------------------------

Extraction of the routed layout made setup at SS worse than the global
route's estimate, from -27.7 to -45.4 ps, and hold stayed met at both
corners. The worst path runs from a field register of parse step 2 through
fifteen repeaters and twelve gates to a state register of the same step, and
its launch clock arrives 97 ps after its capture clock::

    500.0  500.0   clock network delay (propagated)
    ...
    402.6 1513.6   clock network delay (propagated)
    -30.0 1483.6   clock uncertainty
     23.4 1507.0   clock reconvergence pessimism
          -45.4   slack (VIOLATED)

================== ============= ==================
Figure             global route  extracted, route-3
================== ============= ==================
Setup WNS, SS      -27.7 ps      -45.4 ps
Setup TNS, SS      -125.4 ps     -441.5 ps
Hold WNS, SS, FF   0             0
DRC markers        n/a           4
================== ============= ==================

ECO stage
---------

The ECO stage repairs slew, setup and hold on the extracted layout, places
only the new and resized cells, rips up their nets and the nets at the
route's markers, and routes them again. Its first try stopped in
legalization::

    [ERROR DPL-0017] cannot place instance u_transit.stage1\[1\]_reg.

Repair had resized a transit flop, and the transit regions are as tight as
their bands, so the larger flop found no room among the locked cells. Marking
the 1,024 transit flops dont_touch then stopped repair_design, which could no
longer buffer their inputs::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_transit.stage2\[184\]_reg/D' is dont_touch.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net47576

The stage now lets repair work freely and puts each transit flop's master
back afterwards. The third try stopped in legalization again, on 516 of the
725 new and resized cells::

    Rip-up and replace Failure:      515
    [ERROR DPL-0036] Detailed placement failed.

With only the fillers out, the free sites in reach were the one- and
two-site gaps that the fillers had held, since the decap cells took every
larger gap before detailed routing. The stage now takes the decap cells out
with the fillers and places both again after legalization, before routing.
The fourth try legalized every cell and ripped up 840 nets::

    [INFO RSZ-0038] Inserted 447 buffers in 388 nets.
    [INFO RSZ-0051] Resized 80 instances: 10 up, 0 up match, 0 down, 70 VT
    [INFO RSZ-0032] Inserted 138 hold buffers.
    eco fenced cells given back their masters: 10
    eco instances new or resized: 725
    eco nets at route markers: 5
    eco nets rerouted: 840

Setup repair reached +2.3 ps against its 5 ps margin on the extracted
wires, with 80 resizes and no new buffer. Its detailed route then worked
over the whole die again, not only around the 840 nets, at about the first
route's pace and memory: 31 GB at a fifth of its first iteration, after
seven minutes of pin access. A sign-off probe on the unrepaired layout was
running beside it, and the kernel killed the route for memory at 34 GB::

    Out of memory: Killed process 3940 (openroad.bin) total-vm:35188852kB, anon-rss:34059864kB

At that pace the ECO would have needed about 1 h 40 min more, alone on the
machine. The final stage therefore takes the detailed route's database, and
the ECO runs on its own (``make eco``, then ``make final
FINAL_INPUT=build/backend/5_3_eco.odb``). Two of its lessons stand for the
next round. Its detailed route must run alone, since it needs the first
route's memory. Its repair_design needs a slew margin, since it found 388
slew violations on the flow's extraction where sign-off found 934 pins over
80 ps at SS on its own. The stage now asks for 20%.

With that margin, the ECO ran again alone from the same databases. Repair
found seven times as many slew violations and touched five times as many
cells. It gave 193 transit flops back their masters, which leaves their
input and output nets to the next round::

    [INFO RSZ-0034] Found 2695 slew violations.
    [INFO RSZ-0039] Resized 1510 instances.
    [INFO RSZ-0038] Inserted 2195 buffers in 1624 nets.
    [INFO RSZ-0032] Inserted 147 hold buffers.
    eco instances new or resized: 3758
    eco nets rerouted: 5925

Its detailed route was halfway through its first iteration after 22
minutes, with 10,088 violations and 34.8 GB, and had no chance to end and
be signed off in the time left. It was stopped, and it wrote no database.

=========================== ============== =================
ECO repair                  no margin      20% slew margin
=========================== ============== =================
Slew violations found       388            2,695
Buffers for slew            447            2,195
Hold buffers                138            147
Cells new or resized        725            3,758
Nets rerouted               840            5,925
Route                       killed, memory stopped by hand
=========================== ============== =================

