Tree runs cts-6 to cts-8
========================

Route-7 missed sign-off on ``clk_core`` port register skew, failed the
project's clock slew check by 0.4 ps on one net, and took 4 h 12 min in
detailed routing (``route_7.rst``). These two tree stages take on the three
causes on route-7's placement, place-7, which a clean build of the
committed flow reproduces exactly. Each ran ``flow/cts.tcl`` at four
threads, and each adds one change to the one before.

Changes
-------

The input port lead goes from 40 to 30 ps. Route-7's port registers spread
56.8 ps from the register mean at SS against the port skew limit of 55.55
ps, and the lead sets their early end.

The trunk rule covers only the clock nets above the leaves whose pins span
more than 60 um. On route-7 it lay on all 676 such nets, and a probe of the
router's first pass without any clock rule took a third of route-7's CPU
time. The builder's own rule stays on its root nets, so that the
detailed route carries about as many ruled nets as release 1.0.1's (252).

From cts-7 on, each clock gate that drives a BUFx16f or BUFx24 root, or a
wire over 10 um, becomes an ICGx3. The net that failed the slew check in
route-7, ``clknet_0_gen_step[0].u_step.extract_clock``, is driven by a
BUFx24 whose input came from an ICGx1 at 41.9 ps of routed transition. The
tree stage's upsizing loop never saw the gate's output over its aim: in the
session that built the tree, the gate's output read 37 ps, as if its clock
input were ideal, and neither ``set_propagated_clock`` nor invalidating the
delays changed that, while a new session with propagated clocks read 43 ps
on the same database. The gates are therefore sized by what they drive.

cts-8 also splits each BUFx24 with twelve or more loads. Such a driver has
no stronger size, and the failing net of route-7 was one, with sixteen
BUFx12 loads over 11 by 30 um. A twin BUFx24 on the same input net takes the
loads on one side of the middle of the net's longer side, and each of the
two stands at the centre of its own loads.

Tree stage figures
------------------

The figures are the stage's own log lines, with setup at SS and hold at SS
and FF on placement's wire estimate. Clock transition is read on that
estimate in a new session with propagated clocks.

========================================== ======== ======== ======== ========
Figure, tree stage                         cts-5    cts-6    cts-7    cts-8
========================================== ======== ======== ======== ========
Input port lead                            40 ps    30 ps    30 ps    30 ps
Nets with the trunk rule                   676      23       23       23
Clock gates made ICGx3                     0        0        6        6
BUFx24 roots split                         0        0        0        6
Worst of the six gates' outputs            50.8 ps  50.8 ps  23.7 ps  47.7 ps
At the loads of route-7's failing net      43.9 ps  43.9 ps  43.5 ps  20.9 ps
Setup endpoints to repair                  388      401      439      424
Hold endpoints repaired                    1,311    1,215    1,207    1,176
Hold buffers inserted                      3,082    3,142    3,148    3,150
Setup and hold after repair                met      met      met      met
Stage time                                 1,959 s  1,345 s  1,571 s  1,463 s
========================================== ======== ======== ======== ========

Sizing the gates brought their outputs from 38 to 51 ps down to 18 to 24 ps,
but the BUFx24 root behind the first of them read 43.5 ps at its loads
against 43.9, since a buffer that strong sets its output edge mostly by its
load. Splitting the six roots brought their loads to 19 to 22 ps on the
estimate, and the tree stage still met setup and hold with about as many
hold buffers as cts-5. The split has a cost at two gates, whose outputs now
reach two BUFx24 over 22 um and read 47.7 and 46.7 ps on the estimate. On
route-7, nets of that kind came out of routing at 0.94 to 1.05 times their
estimate, so those two inputs are the ones to read first on the routed
layout.

Global route
------------

Route-8, route-9 and route-10 are the global routes of cts-6, cts-7 and
cts-8, by ``flow/global_route.tcl`` at four threads. Each routed without
overflow and repaired hold to the stage's 17 ps margin. Route-10 logged::

    5_global_route slow setup wns 0.0 ps tns 0.0 ps
    5_global_route fast hold wns -7.2 ps tns -52.6 ps
    [INFO RSZ-0046] Found 4365 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4331 hold buffers.
    5_global_route_repaired slow setup wns -30.1 ps tns -76.5 ps
    5_global_route_repaired fast hold wns 0.0 ps tns 0.0 ps

=============================== ============= ========== ========== ========== ==========
Figure after global route       Release 1.0.1 route-7    route-8    route-9    route-10
=============================== ============= ========== ========== ========== ==========
Tree stage                                    cts-5      cts-6      cts-7      cts-8
Overflow                        0             0          0          0          0
Setup WNS at SS after repair    -39.9 ps      -27.2 ps   -28.6 ps   -23.3 ps   -30.1 ps
Setup TNS at SS after repair    -320.4 ps     -63.0 ps   -64.6 ps   -46.7 ps   -76.5 ps
Hold endpoints repaired         841           4,351      4,378      4,347      4,365
Hold buffers inserted           n/a           4,261      4,357      4,341      4,331
Wire length                     1,116,900 um  1,115,064  1,114,138  1,114,100  1,114,206
Stage time                      n/a           3,772 s    3,079 s    2,940 s    3,218 s
=============================== ============= ========== ========== ========== ==========

Against route-7, the three runs inserted 60 to 68 more hold buffers at the
tree stage and 70 to 96 more here, and left setup within 4 ps of it before
the ECO, which in route-7 recovered 33 ps by threshold swaps. The shorter
port lead asks for more hold delay on paths from input ports, which is the
likely cause, though the paths were not sorted by start. Route-10, the
global route of the committed flow, went on to detailed routing.
