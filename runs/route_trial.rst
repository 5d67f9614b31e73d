Clock tree and global route trial
=================================

The clock tree and routing scripts were first run on the place-1 database,
before the ``mac_`` port register and the step decode changes, to test the
stages rather than the design. Their timing figures are therefore those of
the old RTL, whose worst path still ran from ``mac_sop`` into the first step.

Clock tree
----------

The SRAM clock pins are taken off the net before the tree is built and hung
on register leaf buffers afterwards, so that the macros do not get a tree of
their own. The ``clk_axi`` tree is balanced to ``clk_core`` at their crossing
registers with delay buffers at its root.

=============================== ===============================
Figure (SS, estimated wires)    Value
=============================== ===============================
``clk_core`` latency            326 to 435 ps, mean 372
``clk_axi`` latency             374 to 383 ps, mean 377
``clk_transit`` latency         225 to 234 ps
Port registers from the mean    31 ps at most (``mac_``)
Setup after repair              -194 ps, TNS -25.4 ns
Hold after repair, SS and FF    0, with 15 ps margin
Hold buffers added              11,618
Instances after the tree        96,297
=============================== ===============================

Global route
------------

With the platform's layer adjustments the first pass overflowed 8,490
times, and 1,482 with lower adjustments on M4 to M7. Congestion iterations
then reached zero overflow. The worst congestion lay west of and over the
outer delay buffer's mirrored stack and beside SA way 0. After global route
setup read -215.8 ps at SS and hold -21.6 ps at FF, which hold repair took to
zero with 156 buffers. No antenna violation was found. 128,851 fill cells
went in.

What failed
-----------

- Setup repair after global route crashed in its first pass (GRT-0229, an
  edge usage that wrapped to 65535), so that step repairs slew and hold
  only.
- Detailed routing never ran: the script passed ``-bottom_routing_layer``,
  which the installed ``detailed_route`` no longer takes (DRT-0509). The
  option is removed and the stage has not been run since.
- With estimated clock wires, 203 of 13,939 tree pins were over the 50 ps
  clock slew limit at SS, the worst at 102 ps. The tree is built for M5
  wires, so only extracted parasitics will give the real figure.
- The 11,618 hold buffers put the instance count far over the plan. Their
  cause, the spread of the macros' clock arrivals and 50 ps macro hold
  times, is not yet analysed.
