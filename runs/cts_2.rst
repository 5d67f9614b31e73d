Clock tree on the frozen RTL
============================

The first tree (``cts.rst``) met setup and hold, but its transition at the
clock pins was measured only once the RTL equivalence fix had forced a new
pass. With clock wires estimated on M5 at SS, 235 of 14,461 tree pins were
over the 50 ps limit, the worst 107 ps::

    clock slew func slow: 14461 pins, worst 107.4 ps at u_outer_buffer.u_bank4.u_macro/wclk, 235 over 50 ps

Cause
-----

Two kinds of net carried nearly all of them. The builder clustered the
``prs_csr`` clock gates 18 to a leaf over boxes of about 23 by 39 um, and a
BUFx12 there reached 71 ps at its own output and 80 ps at the farthest gate.
Each SRAM clock pin had its buffer beside the register leaf buffer and drove
a wire of up to 36 um to the macro's edge, 57 ps at the pin. The trunk above
was at 20 to 35 ps everywhere.

Fix
---

- Sink clustering is switched on, ten sinks within 30 um. Without
  ``-sink_clustering_enable`` the size and diameter flags change nothing, and a
  trial with sixteen within 40 um left 36 pins over 50 ps.
- Each SRAM clock buffer stands at the macro's clock pin, outside its edge,
  so that the long wire is on the trunk side where the load is one buffer.
- After the tree, any clock net whose slowest sink is over 45 ps gets a
  stronger driver, one size at a time (one pass resized five nets and left
  none over 45 ps).

================================ ================== ==================
Figure (SS, estimated wires)     first tree         clustered tree
================================ ================== ==================
Tree pins over 50 ps             235                9 before resizing
Worst tree pin                   107.4 ps           52.9 ps before resizing
Clock buffers named clkbuf       1,574              1,455
``clk_core`` crossing latency    415.6 ps           471.6 ps
``clk_axi`` delay buffers        12                 15
Hold after the tree, SS          -74.8 ps           -153.0 ps
Hold TNS after the tree, FF      -44.6 ns           -92.1 ns
Hold buffers                     5,226              13,537
Setup and hold after repair      met                met
================================ ================== ==================

The first tree's figures are on place-3 and the old RTL, the second's on the
frozen RTL, so the hold counts are not a like-for-like comparison. The second
tree is about 56 ps longer, and 6,389 endpoints failed hold before repair,
most of them SRAM inputs, which need 50 ps of hold at every corner. The hold
buffers added 5.1% of cell area. The stage took 1,394 s on four threads.

What the stage leaves open: 259 pins over the 80 ps data transition limit,
the worst on the parse steps' clock gate enables (264 ps), for the repair
after global route, and a ``clk_core`` setup skew of 311 ps between the reset
synchronizer and the ``prs_csr`` entry clock gates, which are clocked early by
design since the gate sits above its registers. The clock transition on the
routed and extracted tree is in the final stage's record.
