Route-7 routed
==============

Route-7 is the global route of cts-5 on place-7, the flow of release 1.1 as
far as ``cts_4.rst`` takes it. This record takes its global route database
through detailed routing, the ECO, the final layout, the hand-off views and
a sign-off run, to read release 1.1's targets on a routed and extracted
layout. It also records rebuild-3, a clean build of the flow as it was then
committed, which was stopped after its global route.

Rebuild-3
---------

Rebuild-3 ran ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
054962c with an empty build folder. Its placement digest equals place-7's.
Its tree stage does not equal cts-5, since the committed clock slew table
had one more step than the one that cts-5 ran, from BUFx12f to BUFx16f. The
tree stage made 40 and 22 drivers stronger in its first two passes, against
36 and 20, and the global route came out 3.9 ps worse::

    5_global_route slow setup wns -2.0 ps tns -2.0 ps
    [INFO RSZ-0046] Found 4351 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4258 hold buffers.
    5_global_route_repaired slow setup wns -31.1 ps tns -82.4 ps

========================================= ========== ==========
Figure after global route                 route-7    rebuild-3
========================================= ========== ==========
Tree stage nets over 45 ps after upsizing 23         20
Setup WNS at SS after repair              -27.2 ps   -31.1 ps
Setup TNS at SS after repair              -63.0 ps   -82.4 ps
Hold buffers inserted at global route     4,261      4,258
Wire length                               1,115,064  1,115,348
Stage time                                3,772 s    3,827 s
========================================= ========== ==========

The extra step lowers the estimated clock slew on three nets and costs
setup, and route-7 was already on its way through detailed routing, which
takes about 37 GB and cannot share the machine with a second one. Rebuild-3
was stopped at the start of its detailed route, and the tree stage's table
went back to the one that cts-5 ran. The flow on ``main`` now runs
route-7's scripts at every stage, and rebuild-3 showed that a clean build
of it places exactly as place-7 did.

Detailed route
--------------

``flow/route.tcl`` ran on route-7's global route database on its twelve
threads, in the same form as for release 1.0.1. Each pass took about twice
as long as in release 1.0.1, with about as many violations:

====== ============================ ============================
Pass   Release 1.0.1                route-7
====== ============================ ============================
0      31 min 21 s, 28,557 left     65 min 53 s, 31,912 left
1      43 min 39 s, 4,645           87 min 46 s, 4,645
2      30 min 7 s, 3,326            58 min 28 s, 3,457
3      13 min 21 s, 73              26 min 58 s, 99
4      1 min 42 s, 25               4 min 17 s, 16
after  12 more passes, 15 min,      2 more passes, 9 min,
       0 left                       0 left
whole  8,558 s                      15,141 s
====== ============================ ============================

The route ran beside rebuild-3's tree and global route stages, on four
threads, and one continuous integration run at low priority. The CPU time
of the first pass, 12.2 hours against 5.9, shows that the router did twice
the work, not that it waited for the machine. The global
routes use the same wire length (1,115,064 um against 1,116,900) and the
same layers within one point of usage. The one known difference is the
clock wire rules: 679 clock nets with 2,531 pins carry one, 676 of them the
tree stage's ``clock_trunk``, where release 1.0.1 had the builder's own
rule on 252 nets with 851 pins.

To test that, a probe ran the router's first pass once more on route-7's
global route database, with the rule taken off every clock net, the
builder's included, on the same twelve threads and an otherwise idle
machine:

=============================== ============= =========== ==============
First pass                      Release 1.0.1 route-7     route-7, no
                                                          clock rule
=============================== ============= =========== ==============
Nets with a non-default rule    252           679         0
Elapsed                         31 min 21 s   65 min 53 s 21 min 1 s
CPU time                        5.9 h         12.2 h      3.8 h
Violations left                 28,557        31,912      26,356
=============================== ============= =========== ==============

The clock rules set the router's work. Without any, the first pass needs
a third of route-7's CPU time and two thirds of release 1.0.1's, so the
trunk rule on 676 nets is what doubled the route.

ECO and final layout
--------------------

The ECO stage read setup at SS on the extraction of the routed layout and
met it with 67 threshold swaps, where release 1.0.1 needed 183::

    5_3_eco_before slow setup wns -33.2 ps tns -117.6 ps
    eco cells swapped to a faster flavour: 67
    5_3_eco_after slow setup wns 0.0 ps tns 0.0 ps
    5_3_eco_after fast hold wns 0.0 ps tns 0.0 ps

The final netlist's placed cells by cause, from ``scripts/buffer_report.py``,
against release 1.0.1's final netlist:

======================= ============= ========
Cause                   Release 1.0.1 route-7
======================= ============= ========
Logic from synthesis    50,999        50,999
Placement repair        22,393        22,393
Flops and clock gates   11,153        11,153
Hold                    12,529        7,343
Long wire               4,394         4,361
Port                    1,821         1,821
Tree                    1,645         1,739
Slew                    822           696
Tie                     726           726
Setup                   22            22
Fanout and capacitance  2             1
Total                   106,506       101,254
======================= ============= ========

Nearly every difference lies in the hold buffers, which the tree's SRAM
lead, the port lead and the scan order cut by 5,186, and the rest in the
tree, long-wire and slew buffers of the tree stage. Placement repair is unchanged, since place-7
keeps the timing-driven passes' buffers and only sizes drivers before its
last repair (``place_6.rst``).

Clock transition
----------------

``scripts/check_clock_slew.tcl`` read every pin of the clock trees of the
final layout, at each corner and in both modes::

    clock slew func slow: 14830 pins, worst 50.3 ps at clkbuf_4_11_0_gen_step\[0\].u_step.extract_clock/A, 4 over 50 ps, 0 without a slew
    clock slew func typical: 14830 pins, worst 48.6 ps at clkbuf_4_11_0_gen_step\[0\].u_step.extract_clock/A, 0 over 50 ps, 0 without a slew
    clock slew func fast: 14830 pins, worst 50.4 ps at clkbuf_4_11_0_gen_step\[0\].u_step.extract_clock/A, 3 over 50 ps, 0 without a slew

The shift mode reads the same. The four pins are inputs of BUFx12 buffers
on one net, ``clknet_0_gen_step[0].u_step.extract_clock``, which the
builder gave sixteen BUFx12 loads over about 11 by 30 um, from a driver
that the tree stage had already made a BUFx24 and the ECO its SLVT flavour.
No stronger driver exists, so the pins close only with fewer or smaller
loads on that net, which is a change to the tree stage. The check still
fails, by 0.4 ps, against 4.3 ps in release 1.0.1.

Clock trees
-----------

``scripts/clock_tree_report.tcl`` read the trees of the hand-off build on
the extracted final layout, from the clock pin and without derates. The
SRAM aim is 130 ps before the register mean at SS.

=========================================== ================ ================
Figure at SS                                Release 1.0.1    route-7
=========================================== ================ ================
``clk_core`` register mean insertion        490.6 ps         485.0 ps
``clk_core`` registers, least to greatest   441.2 to 533.5   424.4 to 526.2
``clk_core`` register skew                  92.3 ps          101.7 ps
SRAM clock pins, least to greatest          432.5 to 531.9   340.5 to 366.2
SRAM clock pins from their aim              up to 99.4 ps    -14.5 to +11.2
``clk_axi`` mean insertion                  592.5 ps         589.7 ps
``clk_axi`` skew                            58.9 ps          39.2 ps
``clk_transit`` mean insertion and skew     302.5, 13.7 ps   298.8, 19.6 ps
``clk_axi`` window against ``clk_core``     126.6 before to  128.0 before to
                                            28.9 after       16.0 after
=========================================== ================ ================

At TT and FF the register skew is 79.4 and 66.6 ps (release 1.0.1: 72.3
and 60.6), and the SRAM pins lie within 17.1 and 12.3 ps of each other.
The ``clk_axi`` window is 72.2 ps before to 26.9 ps after at TT and 29.2
ps before to 35.8 ps after at FF.

The SRAM pins now meet their aim at every corner, and the hold buffers fell
with them. The mean insertion and the register skew did not move toward
their targets, for the reason that ``cts_4.rst`` gives: the builder pads
every branch to the deepest one, the window gates of the parse steps.
``clk_axi`` still follows ``clk_core`` through its delay line, and its
window after ``clk_core`` is 12.9 ps narrower at SS than in release 1.0.1.

The hand-off build's LEF and pin order are equal to release 1.0.1's.

The final layout is ``route_7_final.png``.

Sign-off
--------

``make signoff SIGNOFF_CORES=14`` ran on this build, which is not a clean
build: its stages up to global route are those of route-7, its detailed
route ran outside make on a copy of the global route database with the
committed script, and its hand-off views were copied into its own checkout
before the run, so ``rebuilt`` held the views to themselves. ``record``
held the run to release 1.0.1's figures in ``runs/signoff.csv``. The run
failed on two checks::

    FAIL  clocks       21 of 22 items passed, 1773 s
    FAIL  record       15 of 16 items passed, 0 s
    SIGNOFF FAIL daqing_prs (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults

``record`` failed as it must on a new layout, on the cell area, 13,055
um2 against 13,418 within 268. ``clocks`` failed on the skew of the
``clk_core`` port registers at SS, which the limits bound to 5% of the
period::

    port_skew/func/SS/clk_core: 0.056777 ns (at most 0.05555), u_inner_lane.in_data[37]_reg/CLK at 0.428, mean 0.4848; 9 of 1305 port registers over

The tree stage feeds the input port registers 40 ps ahead of the register
mean (``cts_4.rst``). With the spread of their leaves, 9 of them arrive
more than 55.55 ps early. The same check passes at TT (39.1 ps) and FF
(29.1 ps), and in shift mode, where the bound is 500 ps. A lead of about
30 ps keeps the earliest port register within the bound with about 9 ps to spare
on this spread, and saves fewer hold buffers.

Every other check passed, timing included:

================================ ============== ==============
Figure                           Release 1.0.1  route-7
================================ ============== ==============
setup at SS                      +15.7 ps       +6.4 ps
hold at FF                       +2.5 ps        +5.5 ps
hold at SS                       +13.2 ps       +14.7 ps
port register skew, clk_core     46.9 ps        56.8 ps
register clock slew at TT        48.9 ps        42.5 ps
placed cells                     106,506        101,254
cell area                        13,418 um2     13,055 um2
utilization                      57.0%          56.0%
wire length                      954,260 um     960,239 um
IR drop, VDD                     2.00%          2.00%
power at the workload            124.4 mW       124.7 mW
standard cells, the rest         28.2 mW        28.5 mW
of which clock                   6.0 mW         6.7 mW
of which sequential              8.0 mW         8.0 mW
of which combinational           14.2 mW        13.8 mW
================================ ============== ==============

The worst setup path at SS runs inside parse step 1, from
``gen_step[1].u_step.field[5]_reg``, clocked at 530.4 ps, to
``gen_step[1].u_step.state_out[145]_reg``, clocked at 430.7 ps. It loses
99.7 ps to the skew between the two flops, almost the register skew of
the tree. The worst hold path at FF runs from the input port
``mac_data[0]`` to ``u_rx_input.port_data[0]_reg``, with 5.5 ps to spare.

The standard cells draw no less power than in release 1.0.1. The 5,186
hold buffers that went saved 0.4 mW of combinational power, and the clock
network drew 0.7 mW more, from its stronger buffers, the SRAM feeds and
the wider trunk wires.

The project's own checks, run by the same ``make signoff``:

================================ ==========================================
Check                            route-7
================================ ==========================================
Approved cells and SLVT share    pass, 0 withheld of 319,435, SLVT 7.5%
Floorplan and SDC                pass
Four-state reset                 pass
Clock slew, every pin            fail, 50.3 ps at SS and 50.4 ps at FF
Utilization                      pass, 56.0% against 60%
Scan shift, 12 chains            pass
Checks of the scripts            pass
Digests against release 1.0.1    fail, 23 of 29 differ, as they must
================================ ==========================================

Open
----

- Port register skew. The input port lead of 40 ps puts 9 port registers
  over the bound at SS. The next tree run takes the lead to about 30 ps,
  or bounds each port leaf's aim by the port skew limit less a margin.
- Clock slew. One net of sixteen BUFx12 loads is 0.3 to 0.4 ps over at SS
  and FF. The tree stage must give such a net fewer or smaller loads.
- Run time. The detailed route took 4 h 12 min, and the trunk rule on 676
  nets is what doubled it. The rule belongs on the few long nets from the
  clock pin to the gates and macro rows, not on every net that drives
  only buffers and clock gates. The global route stage
  spends most of its 63 minutes in hold repair under incremental routing
  (``cts_4.rst``). A clean build of this flow, with its hand-off views and
  sign-off, takes about nine hours, longer than one working session of
  this machine, so both times must come down before release 1.1 can be
  built and recorded from a clean checkout.
- Mean insertion, register skew, hold buffers, placed cells and power
  miss their targets, as the README's table gives.
- Release 1.1's views are not committed, and ``runs/digests.txt`` still
  holds release 1.0.1's digests.
