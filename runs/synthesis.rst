First synthesis and the step count
==================================

The plan sets ``PARSE_STEPS`` within 4 to 6 so that the first synthesis plus
the 6,500-cell buffer line comes nearest 50,000 placed cells. The flow's
Yosys script maps to the approved list on the slow corner, with every flop a
``DFFHQNx1`` (the scan twin of ``SDFHx1``) and the RTL's 101 ICG cells kept.

====================================== ======== ======== ============ =========
Synthesis                              Cells    Flops    Area (um2)   + 6,500
====================================== ======== ======== ============ =========
S = 5, first full RTL                  72,621   11,784   9,226        79,121
S = 4                                  59,737   10,655   7,638        66,237
S = 4, port register, step decode      66,937   11,053   8,402        73,437
====================================== ======== ======== ============ =========

Areas are standard cells only. The macros add 7,959 um2.

Four steps come nearest, so ``PARSE_STEPS`` is 4. The count misses the
plan's estimate by more than a step, which corrects the estimate and leaves
the function alone, as the plan allows. Two things account for the miss.
The kit's scan flops have only a QN output, so almost every flop carries an
inverter (8,325 inverters in the last netlist), and ASAP7 maps the wide
matchers and the byte rotators to many small cells (6,721 buffers and about
40,000 two- to five-input gates). The area, 8,402 um2 against the plan's
9,400, is within the budget, and the flop count, 11,053 against 13,174, is
under it.

The third row adds the ``mac_`` port register (266 flops) and the extract-cycle
decode of the parse steps (33 flops and about 700 cells a step), both taken
for timing at the first placement (see ``place.rst``).

Flops against the plan's budget, from module-level synthesis of the units at
five steps, are below. Each figure is the unit's own register count.

===================================== ============ ==========
Unit                                  Budget       Synthesis
===================================== ============ ==========
Input stage, L2 front                 1,300        504
Parse step, each                      1,050        1,095
Key unit and SA table logic           1,100        796
Range marker                          500          1,052
Inner lane                            1,200        1,113
AXI slave and registers               2,500        2,217
Transit stages                        1,024        1,024
===================================== ============ ==========

The range marker is over its line because it registers the data twice and
keeps a 112-flop line of frame ends for its look-ahead. The window of each
step is held once and loaded through a clock gate, as the plan assumed.
