Incremental route of the ECO stage
==================================

The detailed route of the ECO stage of route-3 worked like a first route.
With the 20% slew margin the stage took the wires off 5,925 nets, and the
router then reached 34.8 GB, was halfway through its first iteration after 22
minutes, and had 10,088 violations at 30% of it, where the first route had
6,915 at the same point::

    eco nets rerouted: 5925
    [INFO DRT-0267] cpu time = 00:59:05, elapsed time = 00:07:26, memory = 4879.41 (MB), peak = 4915.37 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 10088 violations.
        elapsed time = 00:12:38, memory = 35769.18 (MB).

This record explains why, measures each suspected cause on a study block,
and gives the method that the ECO stage now uses.

How the router treats a routed database
---------------------------------------

The detailed router keeps a net that still has its wires. When the database
holds routed nets, the router's first three iterations run in incremental
mode. They route the nets without wires and may not rip up the others, so
violations between a new net and an old one wait for the fourth iteration,
the first in DRC mode. From then on the router rips up old nets, but only
near markers. The router has no other ECO mode, and it reads no option that
limits the area it works on.

Three things make an ECO route cost much more than its changed nets.

1. Global routing takes the wires off every net that repair touched.
   ``global_route -end_incremental`` destroys the detailed wires of each net
   that its callbacks marked during the repair, whether or not the change
   stayed. Repair tries sizes and buffers and undoes most of them, and the
   stage puts the masters of the fenced flops back after repair. All those
   nets arrive at the router without wires. The stage's own count of 5,925
   did not see them. Setup repair of route-3 ran 237 iterations over 115
   endpoints, which is the likely source of the excess, but the number of
   nets that lost their wires that way was never printed.
2. The first two iterations of every run visit each tile of the die. The
   router counts at least one marker in every tile in iterations 0 and 1, so
   each tile builds its grid graph and checks its design rules even with
   nothing to route. Only from iteration 2 on are tiles without markers
   skipped.
3. Pin access runs again for every instance whenever the router starts. It
   took 7 min 26 s in the ECO of route-3. ``-no_pin_access`` on a database
   read from disk stops on a failed assertion in the router, so it cannot be
   skipped.

Fill and decap cells are not a cause. Taking them all out and placing them
again gives the same iteration-0 markers and the same rerouted nets as taking
out only those near the changed cells.

Study block
-----------

The study used the example design gcd of the ASAP7 platform, and a block of
32 gcd units in a chain built from it by the same platform flow: 10,575
cells, 575 taps and 13,147 fill and decap cells on a 53.8 um square die,
11,348 routed nets on M2 to M7. Fill and decap cells went in before detailed
routing, as in the block. Each ECO inserted buffers on nets with three or
more pins and sized cells up, removed and replaced the fill, locked all other
cells around legalization and destroyed the wires of the nets whose pins
changed or moved, as the stage does. "Resized and put back" imitates a repair
move that was undone. Every run used four threads on a shared machine, where
two runs of the same routing work differed by up to 30% in time.

The first route of the study block took 18.1 min and 3.9 GB. Pin access took
1.7 min, its first four iterations 4.9, 5.0, 3.1 and 1.7 min. Every ECO in
the next table visited all 196 tiles in iterations 0 and 1, and between 5 and
39 tiles in iteration 2.

=============================== ========= ============ ========= ======= =========
ECO on the study block          Nets      Nets without Markers   Route   Old nets
                                changed   wires        after     time    rerouted
                                          at route     iter. 0   (min)   beyond
=============================== ========= ============ ========= ======= =========
None                            0         0            6         7.9     7
8 buffers, 8 sizes              34        34           52        9.8     8
40 buffers, 40 sizes            166       166          258       7.5     14
same, fill out near changes     166       166          258       8.6     13
same, 389 cells resized and     166       964          1,052     10.9    27
put back
same, wires held                166       166          258       9.6     14
240 buffers, 240 sizes          983       983          1,272     10.1    40
=============================== ========= ============ ========= ======= =========

Even an empty ECO cost 44% of the first route, and the ECO's size hardly
changed its time. The empty ECO also shows that a database read back has
markers that the router did not report at the end of its own run: six M1 and
M2 spacing markers here, left over until iteration 3.

The 389 cells resized and put back cost 798 more nets their wires, and 1,052
markers instead of 258. With the wires held through global routing, the same
ECO routed exactly as the one without the undone moves: the same markers in
each iteration and the same 14 other nets touched.

Running the router's iterations one at a time, with DRC mode from iteration
1, saves the second sweep but not always time:

================================ ========= ============== ====== ===== =========
ECO and schedule                 Markers   Markers after  Sweeps Route Old nets
                                 after     later                 time  rerouted
                                 iter. 0   iterations            (min) beyond
================================ ========= ============== ====== ===== =========
8 buffers, 8 sizes, 97 cells     52        6, 6, 0        2      7.0   8
put back, router's schedule
same, DRC mode from iteration 1  52        1, 1, 0        1      5.8   39
40 buffers, 40 sizes, router's   258       12, 10, 0      2      7.5   14
schedule
same, DRC mode from iteration 1  258       54, 0          2      8.9   189
240 buffers, 240 sizes, 91 cells 1,272     98, 52, 0      2      10.1  40
put back, the stage's schedule
================================ ========= ============== ====== ===== =========

The first two rows ran back to back under the same load. With 100 markers or
fewer after iteration 0, DRC mode works only around the markers, as the
router does itself below that count, and the second sweep of 2.4 min is
saved. The route of route-3 shows the count, with a sweep of the die at 103
markers and guide tiles at 60. The repair around the markers took back 1.3
min of it, in a stubborn tile iteration for the last marker, and rerouted 31
more old nets. With more than 100 markers DRC mode sweeps the die as well and
rips up old nets on the way, 189 of them against 14. The stage's schedule
therefore keeps the router's incremental iterations in that case, and the
last row repeats the router's own run of that ECO marker for marker.

Method
------

The ECO stage now detaches the wires of every net that still has them before
``global_route -end_incremental`` and attaches them again after it. Global
routing still makes the guides of the changed and new nets, which the router
needs. Without it the new nets of a gcd ECO stayed unrouted. The stage then
prints how many nets are left without wires, so that each run shows the size
of its route. The same holding protects the branch in which repair changed
nothing, where global routing used to strip the touched nets and nothing
routed them again. On gcd, 40 cells resized and put back left 83 nets without
wires there, and none with the wires held.

The detailed route runs its iterations one at a time. The first is the
router's own incremental iteration. After 100 markers or fewer, repair in DRC
mode follows at once, with the router's own costs for iterations 3 to 16 and
then with higher costs, up to twenty iterations in all. After more than 100,
the router's two further incremental iterations come first. The retry after
DRT-1231 is kept around the whole route.

Both procedures of the stage ran on the study block as they stand, in the
second and last rows of the table above, with 97 and 91 cells resized and put
back. Each routed only the changed nets, 34 and 983. The first printed::

    eco nets holding their wires through global route: 11322
    eco route iteration 0: 52 violations
    eco route iteration 1: 1 violations
    eco route iteration 2: 1 violations
    eco route iteration 3: 0 violations

On gcd both branches ran to zero violations, the second with its branch
point lowered to ten markers.

Unchecked
---------

No part of this ran on the block, whose memory was held by its own detailed
route. On the study block a sweep cost 50 to 75% of an iteration of the first
route, and those iterations take 25 and 33 minutes on the block at twelve
threads. With pin access, an ECO route of the block should take half an hour
to forty minutes on the stage's eight threads when its first iteration leaves
100 markers or fewer, and twenty to thirty minutes more otherwise. It will
not take minutes. It also needs the first route's memory, since the router
loads the whole block whatever it routes, 4.0 to 4.3 GB against 3.9 GB on
the study block. How many nets the repair of route-3 made lose their wires through
global routing is not known, and the stage now prints the count. The schedule
of single iterations uses the router's ``-single_step_dr`` hook, which its
help leaves out as meant for development.