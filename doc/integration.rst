Daqing-PRS integration notes
============================

The chip holds two instances of ``daqing_prs``, one per 200GbE port. Each
sits between the DMA block to its north and the host interface to its south,
with the MAC to its west and the crypto engine to its east. The transit bus
``tr_in`` enters on the middle third of the north edge and ``tr_out`` leaves
directly under it on the south edge, bit for bit.

Outline
-------

The outline follows from the frozen RTL's synthesized area at 46% floorplan
utilization, with the height 1.3 times the width as the plan sets it.

============ ============ ============ =============
Boundary     Width        Height       Area
============ ============ ============ =============
Die          174.474 um   226.800 um   39,571 um2
Core         170.154 um   222.480 um   37,856 um2
============ ============ ============ =============

The core is inset 2.16 um on every side. These figures are a sign-off goal
for later passes: a change that moves them moves the chip floorplan.

Clocks and resets
-----------------

``clk_axi`` must be ``clk_core`` divided by two, with its rising edges on
every second rising edge of ``clk_core``, because the register handshake
between the two domains is timed as single-cycle paths with no synchronizer.
The block balances its own ``clk_axi`` tree to ``clk_core`` at the crossing
registers, so the two clock pins must arrive together at the block's edge.
``clk_transit`` is unrelated to both.

Both resets are asynchronous and active low and are synchronized inside.
Their minimum lengths and what each does to traffic are given in the
interface document. The transit bus has no reset.

Ports
-----

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as
driving 5 fF. Budgets count from the mean clock arrival at the block's
registers, and every ``mac_``, ``cry_``, ``pt_``, ``cls_`` and ``axi_`` port is
registered at the edge. Pins are placed in bit order along the edges that
the plan names, on M4 (east and west) and M5 (north and south).

=============== ====== ================ ===================
Interface       Edge   Clock            Budget
=============== ====== ================ ===================
``mac_``        west   ``clk_core``     450 ps input
``cry_``        east   ``clk_core``     550 ps output
``pt_``         east   ``clk_core``     500 ps input
``cls_``        south  ``clk_core``     450 ps output
``tr_in``       north  ``clk_transit``  350 ps input
``tr_out``      south  ``clk_transit``  350 ps output
``axi_``        north  ``clk_axi``      1.0 ns each way
``scan_``       south  per chain        shift mode only
=============== ====== ================ ===================

Supply
------

VDD and VSS are brought in on M9 straps. M8 and M9 carry supply only, and
signals use M1 to M7. For the static drop the SRAM macros are counted at
4 mW (256x128) and 2 mW (64x64) each.

Test
----

In shift mode ``scan_en`` is high and all three clocks run at 10 ns. Chains
0 to 9 are on ``clk_core``, chain 10 on ``clk_transit`` and chain 11 on
``clk_axi``. The kit's scan flops have only an inverting output, so a chain
may invert the data it shifts. The scan shift test reads each chain's length
and inversion from the final netlist.
