Clock tree on place-3
=====================

The clock tree stage ran on the place-3 database with the SRAM clock pins
taken off before the tree and hung on register leaf buffers after it, clock
wires estimated on M5, and repair of setup and hold at SS and FF with the
SDC read again after the tree. Parasitics are placement estimates.

The ``clk_axi`` tree came out 264 ps early at the crossing registers, and
the stage added delay buffers at its root until the two met::

    crossing latency with 0 delay buffers: clk_core 415.6 ps, clk_axi 151.2 ps
    crossing latency with 12 delay buffers: clk_core 415.6 ps, clk_axi 414.4 ps

Right after the tree, hold failed on 6,582 endpoints, most of them macro
inputs, whose views ask 50 ps of hold at every corner, and setup at SS read
-81.7 ps. Repair inserted 5,226 hold buffers, close to the plan's buffer
line of 6,500 cells.

===================== ================= =================
Figure                After the tree    After repair
===================== ================= =================
Setup WNS, SS         -81.7 ps          0 (met)
Setup TNS, SS         -1,180 ps         0
Hold WNS, SS          -74.8 ps          0 (met)
Hold WNS, FF          -60.1 ps          0 (met)
Hold TNS, FF          -44,593 ps        0
===================== ================= =================

What is open after this stage: 290 pins over the 80 ps data transition
limit, the worst on the enables of the parse steps' clock gates (295 ps),
which the slew repair after global route must clear; a ``clk_core`` setup
skew of 243 ps between the register bank and the counter clock gates of
``prs_csr``; and the clock transition at every tree pin, which is measured
only on the routed and extracted layout. The stage took 1,091 s on four
threads.
