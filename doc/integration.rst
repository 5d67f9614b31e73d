Daqing-PRS integration notes
============================

The chip holds two instances of ``daqing_prs``, one per 200GbE port. Each
sits between the DMA block to its north and the host interface to its south,
with the MAC to its west and the crypto engine to its east. The block is a
hard macro in ASAP7: the chip places it as drawn, connects its supply on M9
and routes nothing over it below M9. This document states what the chip must
give the block and what it gets from it. Ports and their behavior are
specified in the Daqing-PRS interface document, and the floorplan and clocking
in the Daqing-PRS implementation plan.

Figures measured on a layout are collected in the table of layout figures at
the end, each with the run that gave it. They are those of rebuild-2, the
layout of release 1.0.1.

Outline and pins
----------------

The outline was fixed at the RTL freeze, with the height 1.3 times the width,
and does not change with later runs.

============ ============ ============ =============
Boundary     Width        Height       Area
============ ============ ============ =============
Die          174.474 um   226.800 um   39,571 um2
Core         170.154 um   222.480 um   37,856 um2
============ ============ ============ =============

The core is inset 2.16 um on every side. Signal pins are 0.024 um wide and
0.288 um deep, on M4 along the east and west edges and on M5 along the north
and south edges. They are placed in bit order along the data path, and the
pin order view gives the edge, layer and position of every pin.

=================== ========== ===== ===== ==================================
Interface           Prefix     Pins  Edge  Position
=================== ========== ===== ===== ==================================
MAC input           ``mac_``   266   west  full height
To crypto engine    ``cry_``   389   east  north half
Plaintext return    ``pt_``    293   east  south half
To classifier       ``cls_``   343   south east third
Transit in          ``tr_in``  512   north middle third
Transit out         ``tr_out`` 512   south middle third, under ``tr_in``
Register interface  ``axi_``   114   north west third
Clocks and resets   ``clk_``,  5     north ``clk_transit`` in the middle of
                    ``rst_``               the transit pins, the others in
                                           the east third
Scan                ``scan_``  25    south west third
Supply              ``VDD``,   16    face  straps on M9 over the full height
                    ``VSS``
=================== ========== ===== ===== ==================================

Clocks
------

=============== ========== ==================================================
Clock           Period     Relation at the block's pins
=============== ========== ==================================================
``clk_core``    1.111 ns   reference
``clk_axi``     2.222 ns   ``clk_core`` divided by two, in phase with it
``clk_transit`` 1.000 ns   asynchronous to both
=============== ========== ==================================================

``clk_axi`` must be ``clk_core`` divided by two outside the block, with every
rising edge of ``clk_axi`` on a rising edge of ``clk_core`` at the block's
pins. The request and acknowledge handshake between ``prs_axi_slave`` and
``prs_csr`` has no synchronizer and is timed as single-cycle paths between
the two clocks, and the block balances its ``clk_axi`` tree to its
``clk_core`` tree at those registers. Any difference in arrival between the two
clock pins therefore comes straight off the slack of these paths. A later
``clk_axi`` takes from the hold of the paths into the AXI slave and from the
setup of the paths back, and an earlier one the reverse. The chip must deliver
``clk_axi`` within the window that these slacks leave at every corner, which
the table of layout figures gives.
``clk_transit`` shares no path with the other clocks.

The block's clock trees start at its clock pins. The table of layout figures
gives the insertion delay of each clock at each corner, over every sink of its
tree (register clock pins and SRAM clock pins), without the OCV derates:
its least, mean and greatest arrival and the skew between them. The Liberty
models carry the same insertion delay as their clock tree path, so a chip
tree balanced against the models meets the block's registers at their mean.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain, and the domain is then reset
synchronously. The chip may assert and release them with no relation to the
clocks. The wire from each reset pin to its synchronizer's first stage is held
to one ``clk_core`` period without clock latency, so that one release reaches
both domains within a cycle.

=============== ======================= ============= ======================
Reset           Synchronizer            Domain        Minimum low
=============== ======================= ============= ======================
``rst_core_n``  ``u_core_reset_sync``   ``clk_core``  16 ``clk_core`` cycles
``rst_axi_n``   ``u_axi_reset_sync``    ``clk_axi``   8 ``clk_axi`` cycles
=============== ======================= ============= ======================

The minimum lengths come from the interface document (section Clocks and
resets), which also states what each reset does to traffic in flight. Both
clocks must run while a reset is low. The transit stages have no reset, and
``tr_out`` follows ``tr_in`` through either reset.

Ports
-----

Every input and output of ``mac_``, ``cry_``, ``pt_``, ``cls_``, ``tr_`` and
``axi_`` is registered at the block's edge, so a port path holds one flop and
its wire to the pin. The budgets below are the share of each clock cycle that
the chip may use outside the block. They count from the mean arrival of the
port's clock at the block's registers, not from the clock pin.

=================== ================ ========= ==========
Interface           Clock            Direction Budget
=================== ================ ========= ==========
``mac_``            ``clk_core``     input     450 ps
``cry_``            ``clk_core``     output    550 ps
``pt_``             ``clk_core``     input     500 ps
``cls_``            ``clk_core``     output    450 ps
``tr_in``           ``clk_transit``  input     350 ps
``tr_out``          ``clk_transit``  output    350 ps
``axi_``            ``clk_axi``      both      1.0 ns
``scan_``           per chain        both      300 ps functional, 3.0 ns shift
=================== ================ ========= ==========

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as
driving 5 fF. A chip driver weaker than the BUFx4 or a load above 5 fF takes
its difference from the budget. Every minimum delay is 0, counted from the
same mean arrival. The block therefore meets hold for data that changes no
earlier than its registers' clock edge, which holds when the chip's tree
clocks its boundary registers with the block's registers, as the models'
clock tree path allows it to.

The delivered SDC of each mode resolves these budgets into delays against the
clock pins. Since the insertion delay differs by corner, the SDC holds one
value a corner for every port delay, and ``sdc_corner`` selects them. The
Liberty models instead give the setup and hold times at each input pin and
the clock-to-output delay at each output pin, relative to the clock pins.

Transit bus
-----------

The DMA block's 512-bit host write bus crosses the block from north to south
through two register stages on ``clk_transit``. Bit *i* enters on ``tr_in[i]``
on the north edge and leaves on ``tr_out[i]`` at the same x position on the
south edge, so the DMA block and the host interface connect to straight wires
above and below. ``clk_transit`` enters in the middle of the ``tr_in`` pins,
and ``tr_out`` leaves that slot empty.

The stage 1 flops lie in a band of 20 rows just south of the SA table's row of
SRAMs, and the stage 2 flops in a band of 20 rows about 20 um above the south
edge, each held by a placement region over the middle third. The wire of each
bit runs south between the bands over the outer delay buffer, whose SRAMs
block only M1 to M4, and buffers drive the pins' wires at both edges. The
kit's scan flops have only an inverting output, so an inverter follows each
stage 2 flop. ``tr_out[i]`` equals ``tr_in[i]`` two rising edges
of ``clk_transit`` later, in every state of the block, and the bus is flushed
2 ns after the DMA block holds it idle.

Test
----

In shift mode ``scan_en`` is high and all three clocks run at 10 ns. The
chain on ``scan_in[i]`` leaves on ``scan_out[i]``. Chains 0 to 9 hold the
``clk_core`` flops, chain 10 the 1,024 transit flops and chain 11 the ``clk_axi``
flops, so no chain mixes clocks and none needs a lockup latch. The kit's scan
flops have only an inverting output, so a chain may invert the data it
shifts. The chain lengths of the final layout are in the table of layout
figures, and the scan shift test reads each chain's length and inversion from
the final netlist. In functional operation ``scan_en`` must be held low, and
the scan ports are timed on their chain's clock with a 300 ps budget.

Supply and layers
-----------------

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to
south over the full height of the core. The chip's grid must reach every one
of these straps on M9, along its length, since the block's grid is fed only
there. The block's own grid has M1 and M2 rails, M5 and M7 straps north to
south, and M6 and M8 straps east to west.

The specification's static IR-drop limit of 3% per rail is the block's share,
measured from its M9 pins with the SRAMs drawing 4 mW (256x128) and 2 mW
(64x64) each. The drop of the chip's grid up to those pins comes on top, since
the drops of the two levels add, so the chip's budget for its own drop at the
block must leave the block its 3%.

======== ================================ ===================================
Layer    Block                            Chip over the block
======== ================================ ===================================
M1, M2   signals, rails                   nothing
M3       signals                          nothing
M4       signals, pins on east and west   nothing
M5       signals, straps, pins on north   nothing
         and south
M6, M7   signals, straps                  nothing
M8       supply straps east to west       nothing
M9       supply pins                      supply straps on the block's pins
======== ================================ ===================================

The LEF abstract obstructs the whole block on M1 to M7, shows the M8 straps as
they are drawn, and holds the M9 straps as ``VDD`` and ``VSS`` pin shapes.

Views
-----

``make handoff`` builds every view into ``build/handoff`` from the final
database and its GDS as the final stage leaves them, without starting the
back end again. Each view has a content key, so only views whose inputs
changed are built again. A whole build runs 17 OpenROAD sessions on the
layout one after the other, even under ``-j``, one corner to a session, in
about 22 minutes on route-3.

======================== ========================= =========== ===============
View                     Files                     Committed   Built by
======================== ========================= =========== ===============
Layout                   ``daqing_prs.gds``        no          copy of the final GDS
Abstract                 ``daqing_prs.lef``        ``views/``  ``flow/handoff/abstract.tcl``
Timing models            ``daqing_prs_slow.lib``,  ``views/``  ``flow/handoff/timing_model.tcl``
                         ``_typical``, ``_fast``
Functional netlist       ``daqing_prs.v``          no          ``flow/handoff/netlist.tcl``
Physical netlist         ``daqing_prs_physical.v`` no          ``flow/handoff/netlist.tcl``
Parasitics               ``daqing_prs_slow.spef``, no          ``flow/handoff/extract.tcl``
                         ``_typical``, ``_fast``
Constraints              ``daqing_prs_func.sdc``,  no          ``flow/handoff/write_sdc.tcl``
                         ``daqing_prs_shift.sdc``
Pin order                ``pin_order.txt``         ``views/``  ``scripts/pin_order.py``
Approved cell list       ``approved_cells.txt``    ``views/``  ``scripts/approved_cells.py``
Clock tree report        ``clock_tree_slow.rpt``,  no          ``scripts/clock_tree_report.tcl``
                         ``_typical``, ``_fast``
======================== ========================= =========== ===============

The GDS holds the SRAM macros as empty cells under their own names, since the
kit has no layout for them, and the chip merges their layouts. The functional netlist has no supply pins and none of
the cells without a timing view (fill, decap and taps), and serves
simulation, timing and equivalence. The physical netlist keeps those cells
and the supply pins for LVS. The extraction runs once for each corner with
that corner's rules. The kit has one set of rules, so the three files carry
the same parasitics for now.

Each SDC stands alone. It sources no file of the installed tools or of the
project, and carries the port budgets resolved to numbers for each corner,
which ``sdc_corner`` selects (``set sdc_corner slow`` before ``read_sdc``).
The shift mode takes the functional mode's clock arrivals, from the same
tree. Every build reads the functional SDC on the layout at each corner and
compares every port's setup and hold slack with the project SDC's, which
must agree within 0.1 ps. The timing models are written at SS, TT and FF in
the functional mode, each in a session with only its corner loaded, since a
session with several corners gave the fast model the slow corner's
clock-to-output. Their SDC has no driving cell, which the model writer would
otherwise count into every arc.

The committed views are the ones that the chip team reads: the abstract, the
three timing models, the pin order and the approved cell list. ``make
update-views`` copies them from a finished build into ``views/``, and
sign-off's rebuilt check holds each committed view to the one just built.
Each view states in its first lines that it is generated and by which script.
The timing models in ``views/`` are those of rebuild-4, the last clean build
of ``main``, which is not signed off. Their ports' arcs differ from release
1.0.1's. The views of release 1.0.1, whose figures the table of layout
figures gives, are those of commit 44336b8.
The pin order script also checks that ``tr_out[i]`` lies under ``tr_in[i]``
for every bit, and ``make check-handoff-scripts`` shows that check and the SDC
comparison failing on a bad input.

Estimates
---------

The kit's Liberty views of both SRAM macros are typical only. At SS and FF
their delays are the typical ones with a 10% derate, so every figure that
rests on them is an estimate. These are the setup and hold of every path into
or out of a macro (the SA read path and both delay buffers), the insertion
delay and skew at the SRAM clock pins, and the static IR drop and power,
which take the SRAMs at 4 mW and 2 mW each. Port paths reach no macro, so the
timing models' setup, hold and clock-to-output figures do not rest on the
SRAM views. Their clock tree path does, through the SRAM clock pins.

Approved cells
--------------

The block uses only the approved cell list, which a script builds from the
installed kit. Three groups of the kit's 636 cells in the RVT, LVT and SLVT
flavors are withheld, and 330 cells remain.

============================================= ======== ===========
Withheld group                                Cells    Of which
============================================= ======== ===========
Fractional-drive logic cells                  207
AND-OR and OR-AND gates of more than four     69       18 of 5, 12 of 6,
inputs                                                 15 of 7, 12 of 8
                                                       and 12 of 9 inputs
SLVT flops, latches and clock gates           30       17 flops, 6 latches,
                                                       7 clock gates
Total                                         306
============================================= ======== ===========

The one-site filler stays approved. The check of the routed netlist of run
rebuild-2 found no withheld instance among its 323,491, tree, hold, tie,
fill and decap cells included, and an SLVT share of 7.3%.

Layout figures
--------------

Every figure below comes from the final layout of the named run, and ``make
handoff`` reports each of the clock figures again. Insertion delay and skew
are read on the extracted layout from the clock pin, without OCV derates, by
``scripts/clock_tree_report.tcl``. The ``clk_axi`` window is the worst setup
and hold slack of the paths between the two clocks under the project SDC,
from ``reports/crossing_CORNER.rpt`` of the hand-off build.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk_core`` insertion delay, mean
     - 490.5 ps
     - 366.4 ps
     - 296.3 ps
     - rebuild-2
   * - ``clk_core`` insertion delay, least to greatest
     - 432.5 to 533.5 ps
     - 324.6 to 406.7 ps
     - 263.2 to 334.6 ps
     - rebuild-2
   * - ``clk_core`` skew, registers and SRAMs
     - 101.0 ps
     - 82.1 ps
     - 71.4 ps
     - rebuild-2
   * - ``clk_core`` skew, SRAM clock pins
     - 99.4 ps
     - 75.8 ps
     - 62.6 ps
     - rebuild-2
   * - ``clk_axi`` insertion delay, mean
     - 592.5 ps
     - 415.5 ps
     - 313.6 ps
     - rebuild-2
   * - ``clk_axi`` skew
     - 58.9 ps
     - 47.6 ps
     - 41.4 ps
     - rebuild-2
   * - ``clk_transit`` insertion delay, mean
     - 302.5 ps
     - 229.7 ps
     - 189.0 ps
     - rebuild-2
   * - ``clk_transit`` skew
     - 13.7 ps
     - 16.2 ps
     - 17.9 ps
     - rebuild-2
   * - ``clk_axi`` at its pin against ``clk_core``, allowed window
     - 126.6 ps before to 28.9 ps after
     - 87.0 ps before to 39.6 ps after
     - 36.6 ps before to 47.3 ps after
     - rebuild-2
   * - Static IR drop, VDD and VSS
     -
     - 2.00% and 1.87%
     -
     - rebuild-2
   * - M9 supply straps
     - 16 of each rail, 1.6 um wide, 10.8 um apart
     -
     -
     - rebuild-2
   * - Scan chain lengths
     - 993 or 994 flops (chains 0 to 9), 1,024 (10), 92 (11)
     -
     -
     - rebuild-2
