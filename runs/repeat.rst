Repeatable builds
=================

Release 1.0 did not rebuild to itself. ``make signoff`` on a clean checkout
of its commit, with an empty build, came to a layout whose three Liberty
models differed from the committed ones in 3,270 to 3,645 entries, so
``rebuilt`` failed. Its logs gave the same figures as route-6 up to the
global route's repair, which then inserted 296 slew buffers and 669 hold
buffers against route-6's 293 and 712. Route-4, route-5 and route-6 had
already read -8.8, -6.1 and -7.7 ps after that repair on one placed netlist.

How the stages were compared
----------------------------

Each stage was run again, at the thread counts its script pins, from
route-6's database of the stage before it, and two such runs were run side
by side where the stage was in question. Results are compared by their
digests (``scripts/stage_digest.py``). A database is written as DEF, with
its route guides listed beside it, and hashed, so that neither the date nor
the build's path enters the digest. A text result is hashed without the
lines that carry the date or the tool's version. Where two digests differed,
the two DEF files were compared line by line.

Results before the fix
----------------------

=================== ============================== ======================================
Stage               Runs compared                  Result
=================== ============================== ======================================
synthesis           one run against route-6        equal
floorplan, power    one run against route-6        equal
placement           one run against route-6        netlist equal, one cell mirrored
                                                   otherwise
tree stage          one run against route-6        tree database equal, 23 cells
                                                   mirrored otherwise in the final one
global route        two runs from route-6's tree   26 cells mirrored otherwise between
                    database, and route-6          the two runs, 13 and 10 against
                                                   route-6
extraction, ECO,    two runs from route-6's        equal to each other and to route-6's
final               routed database                parasitics, ECO and final databases,
                                                   final netlist and parasitics
hand-off            two runs from route-6's final  all 14 views equal to each other,
                    database                       and the Liberty models, LEF, pin
                                                   order, cell list, SDC and netlist
                                                   equal to route-6's own
=================== ============================== ======================================

Every difference was a cell's orientation, and every one came from the last
command before the stage's legalisation check, ``optimize_mirroring``. In
the two global routes every figure of the log was equal up to it: the same
wire length (1,113,515 um), 293 slew buffers in 192 nets, 48 resized cells
and 712 hold buffers. The mirroring then differed::

    global route run 1   [INFO DPL-0020] Mirrored 36362 instances
                         [INFO DPL-0022] HPWL after           890512.3 u
    global route run 2   [INFO DPL-0020] Mirrored 36367 instances
                         [INFO DPL-0022] HPWL after           890513.6 u
    route-6              [INFO DPL-0020] Mirrored 36361 instances

Most of the cells that came out otherwise were hold buffers stacked at the
core's west edge, x = 2.268 um, where flipping one buffer or its neighbour
shortens the same nets by the same amount.

Cause
-----

``optimize_mirroring`` ranks the nets by their half-perimeter from a table
keyed by the nets' heap addresses and sorts them with an unstable sort, so
that nets of equal length come in an order that follows the heap. It flips a
cell whenever that does not lengthen its nets, so between two neighbours
that tie, the first one visited flips. The heap's layout depends on what the
session did before. The command alone on a saved database, in a new session,
gave the same result five times at one and four threads, with and without
address randomisation, and again four times on a database with every cell
unflipped. In a stage, after repair has run on four threads, it does not.

The fix
-------

The flow's own ``mirror_cells`` (``flow/mirror.tcl``) replaces the command
in placement, the tree stage and global route. It visits the cells in
database order and flips a cell only where the half-perimeter of its nets
gets strictly shorter, leaving out supply nets and nets of over 100 pins. On
route-6's global route database with every cell unflipped it took 17 s and
shortened the nets by 8,519 um, where ``optimize_mirroring`` shortens them
by about 8,776 um in the stage.

Global route was run twice more with the fix, side by side at four threads,
from route-6's tree database. Both runs gave the same digest, and each
mirrored 32,793 cells for 8,796 um::

    digest 5_1_grt 5_1_grt.odb a2cfe5ce2b675fa301d5d1b426dd719e9192e4e0ca9819fda6997f07aaa6fa40
    digest 5_1_grt 5_1_grt.odb a2cfe5ce2b675fa301d5d1b426dd719e9192e4e0ca9819fda6997f07aaa6fa40
    5_global_route_repaired slow setup wns -9.5 ps tns -24.5 ps

Each stage now writes its digests into its log and under ``digests/`` in
its build folder, the hand-off writes one for each view, and ``make
digests`` lists them all in stage order. The GDS is streamed without
timestamps, so that the same layout always gives the same bytes.

The first rebuild
-----------------

Rebuild-1 ran ``make signoff SIGNOFF_CORES=14`` on a clean checkout of
802199d, the commit of the fix, with ``build/`` a link to a new, empty
folder. Its front end gave the same synthesis, floorplan and grid as route-6,
and the same placed netlist. The orientations differ, so every stage from
the placement on has digests of its own.

=============== ========== ===============================================
Stage           Time (s)   Result
=============== ========== ===============================================
synthesis       275        same netlist as route-6
floorplan       22         same database as route-6
power grid      120        same database as route-6
placement       1,376      same netlist as route-6, 23,368 cells mirrored
clock tree      3,087      setup 0 ps at SS after repair, 32,535 mirrored
global route    929        setup -39.9 ps at SS after repair, 859 hold
                           buffers
detailed route  8,983      0 violations after 17 passes, 38.6 GB peak
extraction      129
ECO             301        -41.4 ps to +11.3 ps, 183 swaps
final and GDS   489
=============== ========== ===============================================

The tree and global route stages ran beside the repeat tests above, and the
tree stage took 830 s longer than in route-6 for that. Before its repair the
global route read -26.5 ps, where route-6 had read no miss. The misses run
from parse step 0's state register to step 1's extract registers, whose
clock arrives 91 ps earlier than the launching one, and one of the hold
buffers that repair put at the launching register's output sits on them.
The ECO swapped 163 cells on those paths, 19 drivers of slow nets and 5
clock buffers to faster flavours, and the stage's figures closed::

    5_3_eco_before slow setup wns -41.4 ps tns -378.5 ps
    eco setup pass 0: 163 swaps, worst slack 11.3 ps
    eco setup pass 1: 0 swaps, worst slack 11.3 ps
    eco cells swapped to a faster flavour: 183

``signoff run`` on rebuild-1, with the views of route-6 still committed,
ended as it must::

    FAIL  rebuilt      3 of 6 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL daqing_prs (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every other check passed, and the record check held rebuild-1's main
figures within 2% of release 1.0's. Its views are now the committed ones,
and its digests are ``digests.txt``.

================================ =============== ===============
Figure                           route-6         rebuild-1
================================ =============== ===============
setup at SS                      +7.3 ps         +15.7 ps
hold at FF                       +6.9 ps         +2.5 ps
hold at SS                       +23.8 ps        +13.2 ps
worst data slew at SS            74.4 ps         75.1 ps
register clock slew at TT        35.7 ps         48.9 ps
port register skew, clk_core     48.6 ps         46.9 ps
placed cells                     105,830         106,506
cell area                        13,367 um2      13,418 um2
wire length                      951,063 um      954,260 um
IR drop, VDD and VSS             2.00%, 1.87%    2.00%, 1.87%
power at the workload            124.3 mW        124.4 mW
================================ =============== ===============

The worst setup path is route-6's, from parse step 1's held class register
to its state register. The worst hold path at FF again ends on a write
data pin of inner delay buffer bank 4, now from ``in_sa_index[13]``, with
2.5 ps to spare. The register clock slew at TT is the worst pin of
``gen_step[2].u_step.field[6]_reg`` at 48.9 ps, 1.1 ps under the limit,
where route-6 read 35.7 ps.

The own checks of ``make signoff`` passed on rebuild-1 but two. The clock
slew check read 54.3 ps at SS on four tree pins (``signoff/pending``), and
the digest comparison had no committed digests to compare with at 802199d.
Every bad-input case failed as it must, the digest comparison's included::

    utilization 57.0% against a limit of 60%, 0 empty sites in 0 of 2801 rows
    SCAN PASS: every chain shifts its pattern to scan_out
    clock slew func slow: 14644 pins, worst 54.3 ps at gen_step\[2\].u_step.field\[6\]_reg/CLK, 4 over 50 ps, 0 without a slew
    digests with one result changed fail as expected
    make signoff: failed: signoff check-clock-slew check-digests

The second rebuild
------------------

Rebuild-2 ran the same way on a clean checkout of 0fb6c41, whose stage
inputs are those of 802199d, with rebuild-1's views and digests committed.
Its digests equalled rebuild-1's at every stage, detailed routing and the
hand-off included, and ``signoff run`` passed it, ``rebuilt`` too. The
router's first pass, for one, ended on the same 28,557 violations in both.
Rebuild-2 is release 1.0.1 (``release_1.0.1.rst``).

What was not run
----------------

The router was run twice on one global route database only through its
first two passes, since the second run could not share 48 GB with
rebuild-1's own route, and that test was stopped. Rebuild-2 has since
shown the router's repeat over the whole stage.
