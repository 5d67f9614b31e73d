Rebuild-4
=========

Rebuild-4 is a clean build of commit 0584aa0 from an empty build folder,
through detailed routing, the ECO, the final layout, the hand-off views and
sign-off. It is the first build of the flow with the global route stage's
transition margin of 30%.

Cause
-----

The sign-off of a clean build of commit 9c69cb3 failed on three items that
the pending list did not hold::

    slew/func/SS: 1 pins over; worst place61895/A 0.08152 ns (at most 0.08)
    slew/shift/SS: 1 pins over; worst place61895/A 0.08152 ns (at most 0.08)
    cell_area_um2: 13088, recorded as 13418 (within 268)

``place61895/A`` is the only load of ``net12794``, a 67 um wire from the
long-wire buffer ``wire12795``, a BUFx4f. In a global route of that build
(``grt20`` below, the stage of commit 9c69cb3 on rebuild-4's tree), the
estimate read 60.2 ps at that pin, under the 64 ps at which the stage's
repair aimed with its 20% margin. Sign-off read 81.5 ps, 1.35 times as
much. Route-10's scan enable net had read 63.4 ps there and 84.9 ps at
sign-off, 1.34 times as much. The ECO can only give a driver a faster
flavour, which did not bring either net under 80 ps.

The cell area failed because the record still held release 1.0.1's figures,
and the flow on ``main`` places 2,000 to 5,000 fewer hold buffers than that
release did.

Fix
---

The global route stage's transition repair now aims 30% under the limit, at
56 ps. With the ratio of 1.35 that both nets showed, a pin at 56 ps there
reads about 76 ps at sign-off, which is where the ECO's slew swaps begin.
The record and the stage digests are renewed from rebuild-4.

Global route
------------

Both global routes ran on rebuild-4's tree database. ``grt20`` ran the stage
of commit 9c69cb3 in a folder of its own, and rebuild-4 ran the committed
one::

    grt20      Resized 64 instances.   Inserted 432 buffers in 267 nets.    Inserted 4774 hold buffers.
    rebuild-4  Resized 2623 instances. Inserted 2296 buffers in 1532 nets.  Inserted 4725 hold buffers.

===================================== ========== ==========
After the stage's repair, at SS       grt20      rebuild-4
===================================== ========== ==========
Setup WNS                             -13.4 ps   -41.8 ps
Setup TNS                             -58.5 ps   -548.8 ps
Hold at SS and FF                     0          0
Overflow                              0          0
Stage time                            2,663 s    4,931 s
===================================== ========== ==========

The added buffers and larger drivers load the setup paths that they sit on,
so setup at this estimate fell by 28 ps. That is within what the ECO closed
in release 1.0.1, -39.9 ps at this stage. The stage took longer mostly in
hold repair, which ran beside ``grt20``.

Detailed route, ECO and final layout
------------------------------------

The detailed route ended with no violation after 5,013 s. The ECO met setup
at SS on the extraction of the routed layout with 362 threshold swaps::

    5_3_eco_before slow setup wns -42.8 ps tns -673.3 ps
    eco cells swapped to a faster flavour: 362
    5_3_eco_after slow setup wns 0.0 ps tns 0.0 ps
    5_3_eco_after fast hold wns 0.0 ps tns 0.0 ps

Placed cells of the final netlist by cause, from ``scripts/buffer_report.py``:

======================= ============= ======== =========
Cause                   Release 1.0.1 route-10 rebuild-4
======================= ============= ======== =========
Logic from synthesis    50,999        50,999   50,999
Placement repair        22,393        22,393   22,393
Flops and clock gates   11,153        11,153   11,153
Hold                    12,529        7,481    7,691
Long wire               4,394         4,377    5,522
Port                    1,821         1,821    1,821
Tree                    1,645         1,732    1,733
Slew                    822           695      1,413
Tie                     726           726      726
Setup                   22            21       21
Fanout and capacitance  2             1        2
Total                   106,506       101,399  103,474
======================= ============= ======== =========

The global route repair's buffers count as long wire and slew.

Clock trees
-----------

``scripts/clock_tree_report.tcl`` on the extracted final layout at SS,
without derates, as the hand-off build reports it:

=================================== ============= ======== =========
Figure at SS                        Release 1.0.1 route-10 rebuild-4
=================================== ============= ======== =========
``clk_core`` mean over registers    490.6 ps      490.5    492.5
``clk_core`` skew over registers    92.3 ps       98.5     100.5
SRAM clock pins                     up to 99.4    352.0 to 351.3 to
                                    ps apart      376.6    374.9
SRAM pins from their aim            n/a           -8.5 to  -11.2 to
                                                  +16.1    +12.4
``clk_axi`` mean                    592.5 ps      592.5    592.8
``clk_transit`` mean                n/a           303.6    301.1
=================================== ============= ======== =========

The project's clock slew check read every pin of the trees in each mode at
each corner::

    clock slew func slow: 14818 pins, worst 47.6 ps at clkbuf_2_1_0_gen_step\[0\].u_step.u_window_gate.gated_clk/A, 0 over 50 ps, 0 without a slew
    clock slew func typical: 14818 pins, worst 43.3 ps at clkbuf_leaf_9_u_sa_table.data_clock/A, 0 over 50 ps, 0 without a slew
    clock slew func fast: 14818 pins, worst 43.8 ps at clkbuf_leaf_9_u_sa_table.data_clock/A, 0 over 50 ps, 0 without a slew

The shift mode read the same figures. The 40 um threshold of the trunk
rule took the SA table's long leaf net under 50 ps, where route-10 read
51.1 ps.

Own checks
----------

``check-final-cells`` found no withheld cell among 319,959 instances, with
an SLVT share of 7.7%. ``check-utilization`` read 56.9% against 60%,
``check-scan`` shifted all 12 chains, ``check-fourstate`` passed, and the
placement's cell, floorplan and constraint checks passed in both modes.
Each check's bad input failed it, in ``check-scripts``,
``check-backend-scripts`` and ``check-handoff-scripts``.
``check-digests`` passed 29 of 29 against ``runs/digests.txt``, which holds
this build's digests.

Sign-off
--------

``signoff run --record`` ran on this build as soon as the final layout was
written, before the hand-off views were built, so its rebuilt check found no
built view and failed. ``make handoff`` and ``make update-views`` then
replaced the committed timing models, which were release 1.0.1's and
differed in their port arcs, and ``signoff run --only rebuilt`` passed 6 of
6. The recording run's other checks::

    FAIL  electrical   17 of 19 items passed, 329 s
            fail slew/func/SS: 3 pins over; worst place56919/A 0.08097 ns (at most 0.08), u_transit.stage2[374]_reg/SI 0.08076 ns (at most 0.08)
            fail slew/shift/SS: 3 pins over; worst place56919/A 0.08097 ns (at most 0.08), u_transit.stage2[374]_reg/SI 0.08076 ns (at most 0.08)
    PASS  clocks       22 of 22 items passed, 1178 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL daqing_prs (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

=============================== ============= ======== =========
Figure from ``signoff run``     Release 1.0.1 route-10 rebuild-4
=============================== ============= ======== =========
Setup at SS                     +15.7 ps      +6.1     +17.6
Hold at FF                      +2.5 ps       +8.1     +9.8
Hold at SS                      +13.2 ps      +24.9    +16.3
``clk_core`` port register skew 46.9 ps       43.5     46.0
Cell area                       13,418 um2    13,067   13,367
Utilization                     57.0%         56.1%    56.9%
Power at the workload           124.4 mW      124.81   125.63
Standard cells' share of it     28.2 mW       28.6     29.4
Clock network's share           n/a           6.74     6.76
=============================== ============= ======== =========

A full ``signoff run`` on the same build, with the committed views and
record in place and the miss in ``signoff/pending``, then gave::

    PASS  rebuilt      6 of 6 items passed, 3 s
    OPEN  electrical   17 of 19 items passed, 428 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN daqing_prs (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, levels, faults

The three pins over 80 ps all lie on ``_002816_``, the QN net of
``u_transit.stage2[373]_reg``. That SDFHx1 drives the SI pin of the next
flop of its chain and the buffer ``place56919``, 11 um away. The ECO's own
report after its swaps read the same pins at 81.3 to 81.6 ps, but it has no
faster flavour to give a flop, since SLVT flops are withheld. The global
route stage's 30% margin did not reach the net. The miss
stands in ``signoff/pending`` with its figures.

The recorded figures in ``runs/signoff.csv`` are this run's. The cell
area rose by 300 um2 over route-10's with the added repair buffers, and
stays 0.4% under release 1.0.1's.

What was not done
-----------------

- The three pins over 80 ps are not closed. A second build with a stronger
  driver or a buffer on that net before detailed routing was not run.
- The global route stage ran with the 30% margin of commit 0584aa0, but its
  comment was reworded after the stage had begun. The stage's key was
  renewed by hand for that change, which alters no command, so ``make``
  does not run the stage again.
- Rebuild-4 was built once. Its repeatability was not checked by a second
  clean build, and its digests in ``runs/digests.txt`` stand on this one.

The layout picture of the final database, from ``make picture-final``, is
``rebuild_4.png``. It shows the floorplan of route-10, with buffers in
orange, flops in dark blue and logic in light blue.
