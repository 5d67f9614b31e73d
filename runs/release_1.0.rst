Release 1.0
===========

Release 1.0 of ``daqing_prs`` is the layout of route-6, which rebuilt the
block from an empty build folder on a clean checkout: synthesis, floorplan,
placement, the clock tree, global and detailed routing, the threshold-swap
ECO, GDS and the hand-off views. ``signoff run`` judged it twice: once
through ``make signoff SIGNOFF_ARGS=--record``, which also ran the project's
own checks, and once with ``--release`` on commit b079e93. Both ended in
SIGNOFF PASS in both modes. The project's own clock slew check fails on two tree
pins at SS and stays listed in ``signoff/pending``.

How the runs were made
----------------------

Route-6 began as ``make signoff SIGNOFF_ARGS=--record`` in a clone of commit
61c5ee7 whose build folder was a new, empty folder. Every stage ran from the
committed scripts. The hand-off Liberty models of route-6 differed from the
committed ones of eco-1 by up to 32.5 ps on port constraint arcs, so that run
was stopped as its sign-off began, the models were committed from route-6's
hand-off build (ed8beef), and ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_CORES=14`` was run again in the same clone at that commit. Its stage
keys matched, so it ran only the hand-off's reports, ``signoff run`` and the
own checks on route-6's build. The LEF, the pin order and the cell list came
out equal to the committed ones.

An earlier rebuild, route-5, was stopped at detailed routing for time. Its
global route read -6.1 ps after repair.

=============== ========== ============================================
Stage           Time (s)   Result
=============== ========== ============================================
synthesis       293        67,683 cells, the same netlist as route-4
floorplan       139        outline fixed at the RTL freeze
placement       1,305      the same placed netlist and HPWL as route-4
clock tree      2,256      setup -0.8 ps at SS after repair
global route    858        setup -7.7 ps at SS after repair
detailed route  7,325      0 violations after 11 passes, 38.2 GB peak
ECO             230        -16.8 ps to +2.1 ps, 101 swaps
final and GDS   255
hand-off        1,688      the six committed views and the reports
=============== ========== ============================================

The placed netlist of route-6 is that of route-4, and its global route
differs only slightly (setup -7.7 ps against -8.8 ps after repair). The
detailed route went its own way from there, and the ECO then closed
route-6's own setup misses. Its flow-extracted report::

    5_3_eco_before slow setup wns -16.8 ps tns -72.8 ps
    eco setup pass 0: 79 swaps, worst slack 2.1 ps
    eco cells swapped to a faster flavour: 101
    5_3_eco_after slow setup wns 0.0 ps tns 0.0 ps

Of the 101 swaps, 3 were clock buffers, 19 drivers of slow nets and 79
cells on setup paths. Eco-1 made 92 on route-4 (``eco_1.rst``).

Sign-off
--------

=========== =================================================================
Check       Result in the recording run
=========== =================================================================
lock        pass
design      pass, 14 of 14
bench       pass, 17 of 17, line rate 204.02 Gb/s
coverage    pass, lines 99.3%, branches 98.0%
mutants     pass, 93.3% of all, 90.0% in control logic
size        pass
rebuilt     pass, 6 of 6 committed views equal the hand-off's build
placement   pass, utilization 56.9%
macros      pass, 11 of 11
grid        pass
drc         pass, no marker
corners     pass, 11 of 11
sdc         pass, 24 of 24
constrained pass, 19 of 19
exceptions  pass, 3 of 3
goals       pass, die area 39,570.7 um2
structure   pass
equiv       pass, 6 of 6
crossings   pass
rtl         pass, 7 of 7
gatesim     pass, 24 of 24 on the final netlist
power       pass, 124.3 mW at the workload
ir          pass, 2.00% on VDD at u_outer_buffer.u_bank0, 1.87% on VSS
            at u_outer_buffer.u_bank1
clocks      pass, register clock slew 35.7 ps at TT, port register skew
            48.6 ps at SS against 55.6 ps
routing     pass, no router marker, no short
parasitics  pass
lvs         pass, 7 of 7
slack       pass, setup +7.3 ps at SS, hold +6.9 ps at FF and +23.8 ps at SS
electrical  pass, worst data slew 74.4 ps at SS
=========== =================================================================

The recording run wrote ``runs/signoff.csv``. Its verdict line::

    SIGNOFF PASS daqing_prs: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run, ``signoff run signoff/daqing_prs.toml --release -j 14``,
ran on commit b079e93, which adds the recorded ``runs/signoff.csv``, in the
same clone and on the same build. It took 37 minutes and passed every check
that the recording run passed, and the record check, which holds the main
figures to ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS daqing_prs: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks
----------

``make signoff`` ran the project's own checks after the recording run.

======================== ======== ==============================================
Check                    Result   Figure
======================== ======== ==============================================
approved cells, netlists pass     synthesis, placement and final netlists
withheld cells, final    pass     0 of 323,094 instances
SLVT share, final        pass     7.2% (23,407 instances)
clock slew, SS           fail     50.5 ps, 2 of 14,658 tree pins over 50 ps
clock slew, TT           pass     48.5 ps
clock slew, FF           pass     48.9 ps
utilization              pass     56.9%, every row filled
scan shift, 12 chains    pass     0 wrong bits on every chain
four-state reset         pass     control outputs known in all 91 cycles
floorplan and SDC        pass     both modes
bad-input cases          pass     each check fails on its bad input
======================== ======== ==============================================

The clock slew figures are the same in both modes. ``make signoff`` ends
with ``make signoff: failed: check-clock-slew`` and no other failure, and the
item stays in ``signoff/pending``.

Worst paths
-----------

The worst setup path at SS runs inside parse step 1, from the held class
register through 27 cells of the state update to its state register. Both
ends hang on gated branches of the step's own clock gates. The lines below
are from sign-off's report of the recording run, times in ns::

    Startpoint: gen_step[1].u_step.held_class[1]_reg (clk_core)
    Endpoint: gen_step[1].u_step.state_out[145]_reg (clk_core)
      0.5381 ^ gen_step[1].u_step.held_class[1]_reg/CLK (SDFHx4_ASAP7_75t_L)
      1.5258 v gen_step[1].u_step.state_out[145]_reg/D (SDFHx2_ASAP7_75t_R)
      1.5642 ^ gen_step[1].u_step.state_out[145]_reg/CLK (SDFHx2_ASAP7_75t_R)
     -0.0300   clock uncertainty
      0.0195   clock reconvergence pessimism
     -0.0205   library setup time
      1.5332   data required time
      0.0073   slack (MET)

The worst hold path at FF runs from the inner lane's SA index register to a
write data pin of inner delay buffer bank 4, through an inverter and one
buffer. The macro's 50 ps hold time sets it::

    Startpoint: u_inner_lane.in_sa_index[9]_reg (clk_core)
    Endpoint: u_inner_buffer.u_bank4.u_macro (clk_core)
      0.2789 ^ u_inner_lane.in_sa_index[9]_reg/CLK (SDFHx2_ASAP7_75t_R)
      0.3527 v u_inner_buffer.u_bank4.u_macro/wdata_in[20] (fakeregfile_64x64)
      0.2967 ^ u_inner_buffer.u_bank4.u_macro/wclk (fakeregfile_64x64)
      0.0080   clock uncertainty
     -0.0089   clock reconvergence pessimism
      0.0500   library hold time
      0.3457   data required time
      0.0069   slack (MET)

Route-6 against eco-1
---------------------

================================ =============== ===============
Figure                           eco-1           route-6
================================ =============== ===============
setup at SS                      +5.8 ps         +7.3 ps
hold at FF                       +7.0 ps         +6.9 ps
worst data slew at SS            75.1 ps         74.4 ps
port register skew, clk_core     50.0 ps         48.6 ps
worst clock tree pin slew, SS    51.5 ps         50.5 ps
placed cells                     105,828         105,830
wire length                      951,338 um      951,063 um
power at the workload            124.3 mW        124.3 mW
================================ =============== ===============

Rebuilding release 1.0
----------------------

Release 1.0 does not rebuild to itself. ``make signoff SIGNOFF_CORES=14``
on a clean checkout of c544f1d with an empty build came to a layout whose
three Liberty models differ from the committed ones in 3,270 to 3,645
entries, so ``rebuilt`` passed 3 of 6 items and the run ended in SIGNOFF
FAIL. Every other check of ``signoff run`` passed on that layout, and the
record check held all 16 figures within 2%. The ``rebuilt`` pass above holds
only for route-6's own build, whose models were committed after it was
built. The step that did not repeat is the mirroring of cells in placement,
the tree stage and global route (``repeat.rst``).

What was not run
----------------

``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` had nothing to
judge in the recording run. The proofs of the surviving mutants
(``mutants.rst``) do not depend on the layout and were not run again here.
