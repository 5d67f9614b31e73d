Release 1.0.1
=============

Release 1.0.1 of ``daqing_prs`` is the layout that the committed scripts
build from an empty build folder on a clean checkout, and build again the
same. Two rebuilds were made one after the other, each in a new clone with
``build/`` a link to a new, empty folder. They gave equal digests at every
stage and equal hand-off views. ``signoff run`` gave SIGNOFF PASS for
``daqing_prs`` in both modes on the second rebuild through ``make signoff
SIGNOFF_ARGS=--record``, and again with ``--release`` on commit 44336b8,
which is release 1.0.1. The project's own clock slew check still fails on
four tree pins at SS and stays in ``signoff/pending``.

The layout differs from release 1.0 (route-6) only from placement on, where
the flow now mirrors cells in a fixed order (``repeat.rst``). The RTL, the
bench, the outline, the pins, the constraints and the limits are those of
release 1.0.

The two rebuilds
----------------

Rebuild-1 ran on a clean checkout of 802199d, the commit of the fixed
mirroring and the stage digests. Rebuild-2 ran on a clean checkout of
0fb6c41. The commits between them change the documents, the committed
views, ``runs/digests.txt`` and a message of ``scripts/compare_digests.py``,
none of which a stage reads, so both rebuilds ran the same scripts on the
same inputs. Each ran ``make signoff SIGNOFF_CORES=14``, rebuild-2 with
``SIGNOFF_ARGS=--record``. A continuous integration run shared the machine
with rebuild-2's placement at low priority, and nothing ran beside its back
end until its own checks, which shared it with the release run.

=============== ========== ========== ===================================
Stage           Rebuild-1  Rebuild-2  Result
                (s)        (s)
=============== ========== ========== ===================================
synthesis       275        243        same netlist
floorplan       22         21         same database
power grid      120        102        same database
placement       1,376      1,175      same database
clock tree      3,087      2,447      same databases
global route    929        970        same database, setup -39.9 ps at
                                      SS after repair
detailed route  8,983      8,558      same database, 0 violations after
                                      17 passes
extraction      129        105        same parasitics
ECO             301        175        same database, 183 swaps
final and GDS   489        283        same database, netlist,
                                      parasitics and GDS
hand-off        1,886      1,584      all 14 views equal
sign-off        2,199      2,187      see below
own checks      1,378      1,467      see below
whole build     21,360     19,493
=============== ========== ========== ===================================

The times are wall-clock seconds from each stage's log, and for the
hand-off and sign-off from the first and last file that each wrote.
Rebuild-1's tree and global route stages ran beside the repeat tests of
``repeat.rst``, and its stages from extraction to the hand-off beside a
continuous integration run, and took longer for it.

``make check-digests`` in rebuild-2 compared its 29 digests with those of
rebuild-1 in ``digests.txt``::

    digests: 29 results in build/digests.txt
    digests with one result changed fail as expected
    DIGESTS PASS: 29 of 29 results equal to runs/digests.txt

The hand-off views of rebuild-1 were committed before rebuild-2 began, and
``rebuilt`` held rebuild-2's views to them.

Sign-off
--------

The recording run of rebuild-2 passed every check that had something to
judge::

    PASS  rebuilt      6 of 6 items passed, 5 s
    PASS  gatesim      24 of 24 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 586 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  routing      6 of 6 items passed, 1485 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS daqing_prs: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its 98 figures are those of rebuild-1's run, but for the RTL simulation's
own run time.

The release run, ``signoff run signoff/daqing_prs.toml --release -j 12
--out build/signoff_release``, ran on commit 44336b8, which adds the
recorded ``runs/signoff.csv``, in rebuild-2's clone and on its build, beside
that rebuild's own checks::

    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  lock         3 of 3 items passed, 6 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS daqing_prs: 30 passed; not applicable: frozen, antenna, levels, faults

It took 39 minutes and passed every check that the recording run passed,
and the record check, which holds the main figures to ``runs/signoff.csv``.

================================ =============== ===============
Figure                           release 1.0     release 1.0.1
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

Own checks
----------

``make signoff`` ran the project's own checks after the recording run.

======================== ======== ==============================================
Check                    Result   Figure
======================== ======== ==============================================
approved cells, netlists pass     synthesis, placement and final netlists
withheld cells, final    pass     0 of 323,491 instances
SLVT share, final        pass     7.3% (23,584 instances)
clock slew, SS           fail     54.3 ps, 4 of 14,644 tree pins over 50 ps
clock slew, TT           fail     50.9 ps, 1 pin
clock slew, FF           fail     50.5 ps, 1 pin
utilization              pass     57.0%, every row filled
scan shift, 12 chains    pass     0 wrong bits on every chain
four-state reset         pass     control outputs known in all 91 cycles
floorplan and SDC        pass     both modes
stage digests            pass     29 of 29 equal to rebuild-1's
bad-input cases          pass     each check fails on its bad input
======================== ======== ==============================================

The clock slew figures are the same in both modes and in both rebuilds.
``make signoff`` ended with ``make signoff: failed: check-clock-slew`` and
no other failure, and the item stays in ``signoff/pending``.

Worst paths
-----------

The worst setup path at SS is release 1.0's, inside parse step 1 from the
held class register through 27 cells of the state update to its state
register, with both ends on gated branches of the step's own clock gates.
The lines below are from sign-off's report of the recording run, times in
ns::

    Startpoint: gen_step[1].u_step.held_class[1]_reg (clk_core)
    Endpoint: gen_step[1].u_step.state_out[145]_reg (clk_core)
      0.5201 ^ gen_step[1].u_step.held_class[1]_reg/CLK (SDFHx4_ASAP7_75t_L)
      1.5174 v gen_step[1].u_step.state_out[145]_reg/D (SDFHx2_ASAP7_75t_R)
      1.5643 ^ gen_step[1].u_step.state_out[145]_reg/CLK (SDFHx2_ASAP7_75t_R)
     -0.0300   clock uncertainty
      0.0195   clock reconvergence pessimism
     -0.0206   library setup time
      1.5331   data required time
      0.0157   slack (MET)

The worst hold path at FF again runs from the inner lane's SA index
register to a write data pin of inner delay buffer bank 4, through a hold
buffer, an inverter and a buffer, and the macro's 50 ps hold time sets it.
The launching register's clock arrives 21 ps before the macro's::

    Startpoint: u_inner_lane.in_sa_index[13]_reg (clk_core)
    Endpoint: u_inner_buffer.u_bank4.u_macro (clk_core)
      0.2749 ^ u_inner_lane.in_sa_index[13]_reg/CLK (SDFHx1_ASAP7_75t_L)
      0.3474 ^ u_inner_buffer.u_bank4.u_macro/wdata_in[24] (fakeregfile_64x64)
      0.2959 ^ u_inner_buffer.u_bank4.u_macro/wclk (fakeregfile_64x64)
      0.0080   clock uncertainty
     -0.0090   clock reconvergence pessimism
      0.0500   library hold time
      0.3449   data required time
      0.0025   slack (MET)

Closed and open
---------------

Closed by this release:

- The build repeats. Every stage, detailed routing and the hand-off
  included, gives the same result from an empty build, and ``make
  signoff`` on a clean checkout ends in SIGNOFF PASS without a view
  committed after the run.
- Every stage writes a digest of its results into its log, and ``make
  check-digests`` holds a build to the release's digests.
- The release record has its worst paths, and the plan's cell budget starts
  from the first synthesis at four parse steps.

Open:

- The project's clock slew check fails at SS on four tree pins, the worst
  54.3 ps, and on one pin at TT and FF (``signoff/pending``). Release 1.0
  read 50.5 ps on two pins. Closing it needs shorter leaf wires from the
  tree stage.
- Hold at FF has 2.5 ps to spare, against 6.9 ps in release 1.0, on the
  write data pins of the inner delay buffer's banks.
- SA ways 0 and 1 are clocked about 100 ps later than the other SRAMs
  (``cts_3.rst``).

What was not run
----------------

``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge in
either run, and ``record`` had nothing to judge in the recording run. The
proofs of the surviving mutants (``mutants.rst``) do not depend on the
layout and were not run again.
