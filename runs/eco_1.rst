ECO run eco-1 on route-4
========================

The sign-off of route-4 left three misses, each small: setup at SS by 7.5 ps
on four endpoints from parse step 0 to step 1, three data pins at SS up to
0.9 ps over the 80 ps slew limit, and three leaf buffer inputs at 52.5 ps in
the project's clock slew check, all on the 60 um output wire of
``clkbuf_2_0_0_u_sa_table.data_clock``. Run eco-1 closes them on the routed
database of route-4 in the ECO stage (``make eco``), which now reads the
route's own extraction and changes no wire.

The flow's extraction of route-4 reads setup 7.7 ps worse than sign-off's
and the worst slews within 1 ps of it, so the stage aims at its own figures
with a small margin::

    5_3_eco_before slow setup wns -15.2 ps tns -80.0 ps
    5_3_eco_before slow hold wns 0.0 ps tns 0.0 ps

Buffering and moving cells
--------------------------

The first form of the stage repaired slew 10% under the limit, setup with
5 ps and hold with 5 ps of margin, and moved each clock buffer whose load
slewed past 46 ps halfway toward its loads. Repair buffered 46 nets with 52
buffers, swapped or sized 12 cells, found no hold miss and moved four clock
buffers. That left 140 nets without wires. The router then works over the
whole die in its first two iterations, and each attempt took about 70
minutes and 38 GB on twelve threads, as much as the first route.

Every attempt stopped with DRT-1231, a pin without an access point, on a
net that the repair had not touched::

    Completing 30% with 622 violations.
    [ERROR DRT-1231] Pin u_csr.gen_entry\[0\].action\[16\]_reg/SE does not have access point

============================================ ================================ ===========================
Attempt                                      Change                           End
============================================ ================================ ===========================
1                                            fill placed afresh after repair  DRT-1231 at 30% of
                                                                              iteration 0, ``SE`` pin
2                                            fill put back where it stood     the same pin, the same
                                                                              point
3, in the same session as 2                  the pin's net unrouted           the same pin; the router
                                                                              kept its pin access and
                                                                              counted 1,244 violations
4, in a new session                          the pin's net unrouted before    iteration 0 ended at 1,659
                                             pin access                       and iteration 1 at 763;
                                                                              DRT-1231 in iteration 2 on
                                                                              ``gen_step\[2\].u_step.``
                                                                              ``state_out\[59\]_reg/SI``
============================================ ================================ ===========================

Each new pin cost another 70 minutes, and nothing showed how many more the
router would find, so this form of the stage was dropped.

Threshold swaps
---------------

The stage now changes only the threshold flavour of cells, R to L or L to
SL, whose layouts differ only in their implant layers. Pins, outline and
wires stay as routed, so the stage needs no legalization and no route, and
it ran in 204 s. It swaps, in this order,

- the driver of each clock net whose load slews past 46 ps at SS, which took
  three tree buffers, ``clkbuf_2_0_0_u_sa_table.data_clock`` among them,
- the driver of each net whose load slews past 76 ps at SS, 17 cells,
- the data path cells of every endpoint with less than 5 ps of setup slack
  at SS, in passes, 74 cells in the first pass and none left to swap in the
  second.

Flops and clock gates keep their flavour, and only cells on the approved
list are used. The stage's report after the swaps::

    eco setup pass 0: 74 swaps, worst slack 1.0 ps
    eco cells swapped to a faster flavour: 92
    5_3_eco_after slow setup wns 0.0 ps tns 0.0 ps
    5_3_eco_after slow hold wns 0.0 ps tns 0.0 ps
    5_3_eco_after fast hold wns 0.0 ps tns 0.0 ps

Results
-------

The final stage and the hand-off ran on the ECO's database, and ``make
signoff SIGNOFF_ARGS=--record`` judged it::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS daqing_prs: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================== ======================= =======================
Figure                              route-4                 eco-1
=================================== ======================= =======================
Setup at SS, sign-off               -7.5 ps, TNS -20.4 ps   +5.8 ps
Setup at SS, flow extraction        -15.2 ps, TNS -80.0 ps  +1.0 ps
Hold, sign-off                      +7.1 ps                 +7.0 ps
Data slew at SS, sign-off           80.9 ps, 3 pins over    75.1 ps, none over
Clock slew at SS, own check         52.5 ps, 3 pins over    51.5 ps, 3 pins over
Port register skew, ``clk_core``    47.8 ps                 50.0 ps
Cells swapped                       none                    92
Power at the workload               124.3 mW                124.3 mW
Static IR drop, VDD and VSS         2.00% and 1.87%         2.00% and 1.87%
=================================== ======================= =======================

What stays open
---------------

The clock slew check still reads 51.5 ps at SS on the three far leaf
buffers of ``clkbuf_2_0_0_u_sa_table.data_clock``, 50.0 ps at FF and
49.6 ps at TT. The driver slews at 20 ps, so the wire's resistance makes
most of it, and a faster driver gains only 1 ps. The move of the driver
halfway to its loads, which the flow's wire estimate put at about 27 ps,
needs a route, and the route of this stage did not end. The wire can only
be shortened by the tree stage, in a new tree and route.

The stage ran here as committed on the route-4 database and the extraction
that its first step writes. The whole flow from an empty build, with this
stage in it, ran later as route-6, whose ECO made 101 swaps and which is
release 1.0 (``release_1.0.rst``).
