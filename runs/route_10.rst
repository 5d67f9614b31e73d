Route-10 routed
===============

Route-10 is the global route of cts-8, the tree stage now committed
(``cts_6.rst``). This record takes it through detailed routing, the ECO,
the final layout and the hand-off views, in the build that ``make`` made
from the committed scripts. Its synthesis and placement are those of
rebuild-3, whose stage inputs are the same.

Detailed route
--------------

``flow/route.tcl`` ran on its twelve threads. With the trunk rule on 23
nets, and the builder's own rule on its root nets, the router did about
the work of release 1.0.1 again:

====== ============================ ============================ ============================
Pass   Release 1.0.1                route-7                      route-10
====== ============================ ============================ ============================
0      31 min 21 s, 28,557 left     65 min 53 s, 31,912 left     35 min 22 s, 28,476 left
1      43 min 39 s, 4,645           87 min 46 s, 4,645           44 min 31 s, 4,323
2      30 min 7 s, 3,326            58 min 28 s, 3,457           29 min 3 s, 3,302
3      13 min 21 s, 73              26 min 58 s, 99              18 min 34 s, 55
whole  8,558 s                      15,141 s                     8,899 s
====== ============================ ============================ ============================

The route ended with no violation. A clean build of this flow, with its
sign-off, therefore takes about six hours again, as release 1.0.1's did.

ECO and final layout
--------------------

The ECO stage met setup at SS on the extraction of the routed layout with
74 threshold swaps::

    5_3_eco_before slow setup wns -19.7 ps tns -96.8 ps
    eco cells swapped to a faster flavour: 74
    5_3_eco_after slow setup wns 0.0 ps tns 0.0 ps
    5_3_eco_after fast hold wns 0.0 ps tns 0.0 ps

The final netlist's placed cells by cause, from ``scripts/buffer_report.py``:

======================= ============= ======== ========
Cause                   Release 1.0.1 route-7  route-10
======================= ============= ======== ========
Logic from synthesis    50,999        50,999   50,999
Placement repair        22,393        22,393   22,393
Flops and clock gates   11,153        11,153   11,153
Hold                    12,529        7,343    7,481
Long wire               4,394         4,361    4,377
Port                    1,821         1,821    1,821
Tree                    1,645         1,739    1,732
Slew                    822           696      695
Tie                     726           726      726
Setup                   22            22       21
Fanout and capacitance  2             1        1
Total                   106,506       101,254  101,399
======================= ============= ======== ========

The layout picture of the final database is ``route_10.png``. It shows the
same floorplan and cell spread as route-7's.

Clock trees
-----------

``scripts/clock_tree_report.tcl`` on the extracted final layout at SS,
without derates:

=================================== ============= ======== ========
Figure at SS                        Release 1.0.1 route-7  route-10
=================================== ============= ======== ========
``clk_core`` mean over registers    490.6 ps      485.0    490.5
``clk_core`` skew over registers    92.3 ps       101.7    98.5
SRAM clock pins                     up to 99.4    340.5 to 352.0 to
                                    ps apart      366.2    376.6
SRAM pins from their aim            n/a           -14.5 to -8.5 to
                                                  +11.2    +16.1
``clk_axi`` mean                    592.5 ps      589.7    592.5
``clk_transit`` mean                n/a           298.8    303.6
=================================== ============= ======== ========

The SRAM aim is 130 ps before the register mean, 360.5 ps here.

Clock transition
----------------

``scripts/check_clock_slew.tcl`` read every pin of the trees in the
functional mode at each corner::

    clock slew func slow: 14816 pins, worst 51.1 ps at clkbuf_leaf_9_u_sa_table.data_clock/A, 2 over 50 ps, 0 without a slew
    clock slew func typical: 14816 pins, worst 49.2 ps at clkbuf_leaf_9_u_sa_table.data_clock/A, 0 over 50 ps, 0 without a slew
    clock slew func fast: 14816 pins, worst 49.8 ps at clkbuf_leaf_9_u_sa_table.data_clock/A, 0 over 50 ps, 0 without a slew

Route-7's failing net now reads under 50 ps, and so do the two gates whose
outputs the split lengthened. The check fails on another net,
``clknet_2_0_0_u_sa_table.data_clock``: a BUFx24 that the ECO made SLVT,
standing about 45 um from its seven BUFx8 loads at the branching point
where the builder put it. Its pins spanned 59 um at the tree stage, just
under the 60 um above which the trunk rule now applies, and the builder's
rule is not on it, so it was routed at the default spacing. In route-7 the
same net carried the trunk rule and read 41.9 ps. The threshold of the
trunk rule was set from the router's time and not from the nets' slew, and
it is too high for long nets with few loads.

Sign-off
--------

``make signoff`` ran on this build with the views of route-10 in place of
the committed ones, so that ``rebuilt`` compares like with like.
``signoff run`` passed 28 checks, clocks among them, and failed two::

    FAIL  electrical   13 of 19 items passed, 697 s
            fail slew/func/SS: 12 pins over; worst place60837/A 0.08486 ns (at most 0.08), place60836/A 0.08474 ns (at most 0.08)
            fail slew/func/FF: 12 pins over; worst place60837/A 0.08877 ns (at most 0.08), place60836/A 0.08862 ns (at most 0.08)
    FAIL  record       15 of 16 items passed, 0 s
            fail cell_area_um2: 13067, recorded as 13418 (within 268)
    SIGNOFF FAIL daqing_prs (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, levels, faults

The record check fails as it must until release 1.1 is recorded, since the
cell area fell by more than 2% from release 1.0.1's. Its figures:

=============================== ============= ======== ========
Figure from ``signoff run``     Release 1.0.1 route-7  route-10
=============================== ============= ======== ========
Setup at SS                     +15.7 ps      +6.4     +6.1
Hold at FF                      +2.5 ps       +5.5     +8.1
Hold at SS                      +13.2 ps      +14.7    +24.9
``clk_core`` port register skew 46.9 ps       56.8     43.5
Cell area                       13,418 um2    13,055   13,067
Utilization                     57.0%         56.0%    56.1%
Power at the workload           124.4 mW      124.73   124.81
Standard cells' share of it     28.2 mW       28.5     28.6
Clock network's share           n/a           6.68     6.74
=============================== ============= ======== ========

The 30 ps port lead brought the port register skew under its limit of
55.55 ps.

The shift mode reads the same. The twelve pins are loads of ``net60837``,
a net of the scan enable tree that placement builds: one BUFx24 drives 26
loads, buffers of that tree and scan enable pins, over about 20 um.
Placement left it with these 26 loads in route-7 too, and there the global
route stage's transition repair split it to 8, while in route-10 the same
repair, with the same 20% margin, left it whole. Its routed transition is 6 to 11% over the limit, so the
margin of that repair does not cover this net's routing. The check passed
in route-7 and in release 1.0.1.

What was not read
-----------------

The shift mode of the clock slew check and the other own checks of ``make
signoff`` had not ended when this record was committed. The hand-off views of route-10 are not committed, since the tree and
repair stages change again before release 1.1 is built from a clean
checkout.
