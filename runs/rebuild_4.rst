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
