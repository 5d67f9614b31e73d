Runs
====

Each run that decided something has a record beside this table. Timing is
setup at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty. Placement
runs have ideal clocks, so their hold figure is not a sign-off figure. Cell
area counts standard cells only, without taps, fill and decap cells.

============== =================== ========= ========== ======= ======== ===== ========== =================
Run            Stage reached       WNS (ps)  TNS (ps)   Hold    Overflow DRC   Cell area  Record
============== =================== ========= ========== ======= ======== ===== ========== =================
synth-s5       synthesis           n/a       n/a        n/a     n/a      n/a   9,226      ``synthesis.rst``
synth-s4       synthesis           n/a       n/a        n/a     n/a      n/a   7,638      ``synthesis.rst``
place-1        placement           -329.6    -37,085    n/a     n/a      n/a   not kept   ``place.rst``
place-2        placement           +36.8     0          -7.6    n/a      n/a   not kept   ``place.rst``
place-3        placement           -43.3     -435       n/a     n/a      n/a   11,184     ``place.rst``
route-trial    global route        -215.8    -31,518    -21.6   0        n/a   not kept   ``route_trial.rst``
cts-1          clock tree          0         0          0       n/a      n/a   n/a        ``cts.rst``
route-1        global route        -12.2     -58.2      0       0        n/a   n/a        ``route.rst``
rtl-probe      logic checks        n/a       n/a        n/a     n/a      n/a   n/a        ``rtl_equivalence.rst``
mutants-2      bench               n/a       n/a        n/a     n/a      n/a   n/a        ``mutants.rst``
place-4        placement           0         0          n/a     n/a      n/a   11,245     ``cts_2.rst``
cts-2          clock tree          0         0          0       n/a      n/a   12,569     ``cts_2.rst``
route-2        global route        -27.7     -125.4     0       0        n/a   12,596     ``route_2.rst``
route-3        GDS, sign-off       -45.4     -441.5     -0.3    0        4     12,596     ``route_3.rst``, ``signoff_route3.rst``
place-5        placement           -101.4    -351.4     n/a     n/a      n/a   11,850     ``route_4.rst``
cts-3          clock tree          -0.8      -0.8       0       n/a      n/a   13,285     ``cts_3.rst``
route-4        global route        -8.8      -19.9      0       0        n/a   13,367     ``route_4.rst``
route-4        GDS, sign-off       -7.5      -20.4      +7.1    0        0     13,367     ``route_4.rst``, ``signoff_route4.rst``
route-5        global route        -6.1      -12.1      0       0        n/a   n/a        ``release_1.0.rst``
eco-1          ECO, GDS, sign-off  +5.8      0          +7.0    0        0     13,367     ``eco_1.rst``
route-6        global route        -7.7      -17.2      0       0        n/a   13,367     ``release_1.0.rst``
route-6        ECO, GDS, sign-off  +7.3      0          +6.9    0        0     13,367     ``release_1.0.rst``
repeat         stage reruns        n/a       n/a        n/a     n/a      n/a   n/a        ``repeat.rst``
rebuild-1      global route        -39.9     -320.4     0       0        n/a   n/a        ``repeat.rst``
rebuild-1      ECO, GDS, sign-off  +15.7     0          +2.5    0        0     13,418     ``repeat.rst``
rebuild-2      global route        -39.9     -320.4     0       0        n/a   n/a        ``release_1.0.1.rst``
rebuild-2      ECO, GDS, sign-off  +15.7     0          +2.5    0        0     13,418     ``release_1.0.1.rst``
tree trials    clock tree          n/a       n/a        n/a     n/a      n/a   n/a        ``cts_4.rst``
place-6        clock tree          -228.1    -39,693    0       n/a      n/a   n/a        ``place_6.rst``
place-7        placement           n/a       n/a        n/a     n/a      n/a   n/a        ``place_6.rst``
cts-5          clock tree          0         0          0       n/a      n/a   n/a        ``cts_4.rst``
cts-5b         clock tree          0         0          0       n/a      n/a   n/a        ``cts_4.rst``
route-7        global route        -27.2     -63.0      0       0        n/a   n/a        ``cts_4.rst``
route-7b       global route        -20.3     -25.2      0       0        n/a   n/a        ``cts_4.rst``
rebuild-3      global route        -31.1     -82.4      0       0        n/a   n/a        ``route_7.rst``
route-7        ECO, GDS, sign-off  +6.4      0          +5.5    0        0     13,055     ``route_7.rst``
cts-6          clock tree          0         0          0       n/a      n/a   n/a        ``cts_6.rst``
route-8        global route        -28.6     -64.6      0       0        n/a   n/a        ``cts_6.rst``
cts-7          clock tree          0         0          0       n/a      n/a   n/a        ``cts_6.rst``
cts-8          clock tree          0         0          0       n/a      n/a   n/a        ``cts_6.rst``
route-9        global route        -23.3     -46.7      0       0        n/a   n/a        ``cts_6.rst``
route-10       global route        -30.1     -76.5      0       0        n/a   n/a        ``cts_6.rst``
route-10       ECO, GDS            0         0          0       0        n/a   n/a        ``route_10.rst``
grt20          global route        -13.4     -58.5      0       0        n/a   n/a        ``rebuild_4.rst``
rebuild-4      global route        -41.8     -548.8     0       0        n/a   n/a        ``rebuild_4.rst``
rebuild-4      ECO, GDS, sign-off  +17.6     0          +9.8    0        0     13,367     ``rebuild_4.rst``
============== =================== ========= ========== ======= ======== ===== ========== =================

WNS and TNS are on ``clk_core``, the only clock that misses in any run. The
hold figure of route-trial is at FF before hold repair; cts-1 is on place-3,
with setup and hold read at SS and FF after repair. route-3 and the
sign-off row of route-4 are read by ``signoff run`` on the extracted layout,
with hold at FF. place-5 to route-4
use the wire RC fitted to the extraction (``correlation.rst``), which reads
placement's Steiner wires pessimistically. The continuous integration flow
now places without the timing-driven passes and keeps no figure here. route-5 rebuilt
route-4's scripts from an empty build and was stopped at detailed routing
for time. eco-1 is the threshold-swap ECO on route-4's routed database,
read by ``signoff run`` as the others. route-6 is release 1.0, rebuilt from
an empty build through its own ECO and read by ``signoff run`` in the same
way. repeat ran stages again from route-6's databases to find the one that did
not repeat. rebuild-1 is the first rebuild with the fix, from an empty
build, read by ``signoff run`` with the views of route-6 committed.
rebuild-2 is release 1.0.1, the second rebuild from an empty build, which
repeated rebuild-1 at every stage and was read by ``signoff run`` with
rebuild-1's views committed. The tree trials ran the tree stage alone on
rebuild-2's placement. place-6 took the timing-driven repair buffers out and
missed setup after the tree stage's repair. place-7 keeps them and sizes
drivers first, and cts-5 and cts-5b are its tree stage with and without the
input port lead, read after repair with their own estimate. route-7 and
route-7b are their global routes, after that stage's repair. rebuild-3 is
a clean build of the flow committed after them, stopped after its global
route. The second route-7 row is its global route database taken through
detailed routing, the ECO and the final layout, and read by ``signoff
run``, which failed it on the port register skew of ``clk_core``. cts-6 to
cts-8 and route-8 to route-10 are the tree stages that followed and their
global routes. The second route-10 row gives the ECO stage's own figures on
the extraction of the routed layout, since ``signoff run`` had not read it
when it was recorded.
rebuild-4 is a clean build of the flow whose global route stage aims its
transition repair 30% under the limit, and grt20 is the earlier form of
that stage, with a 20% margin, run on rebuild-4's tree database for
comparison. rebuild-4's sign-off row is read by ``signoff run``, which
fails it on data transition at three pins, and ``runs/signoff.csv`` holds
its figures.
