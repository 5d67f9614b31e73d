Clock tree with balanced branches
=================================

Route-3 needed 13,537 hold buffers, most of them at SRAM inputs, and missed
setup in parse step 2 by 45 ps, where the launch through
``u_extract_gate`` arrived 97 ps after the capture through ``u_state_gate``.
Both came from the tree builder's coarse balance of gated branches against
the register tree.

Cause
-----

The mean clock arrival of every branch was read at SS on the tree of
route-3 before repair, with estimated wires. The 103 gated groups ranged
from 425 to 560 ps, against 528 ps at the 2,315 ungated ``clk_core`` flops.
The SRAM clock pins came at 529 to 610 ps, 35 ps after the flops on
average. The CSR groups that write the SRAMs were among the earliest, at 425
to 460 ps. The SRAMs' typical-only views ask 50 ps of hold at every corner,
so an SRAM input fed from such a group missed hold at FF by up to 166 ps
before repair, while setup into the SRAMs had at least 518 ps to spare.

The builder's ``-balance_levels`` option was tried on the same placement
and left the spread of the group means as it was (417 to 543 ps against
426 to 563 ps). Moving each clock gate to an earlier or later tree net made
it worse, since the moved gates loaded those nets and delayed everything
below them (groups from 536 to 601 ps).

Fix
---

The tree stage (``flow/cts.tcl``, branch balance) now levels the branches
after the builder:

- Every gated branch whose mean arrival is more than 10 ps before the mean
  of the ungated flops gets delay buffers at its clock gate's input, one
  pass at a time. Late branches are left as built.
- Every SRAM clock pin keeps its own buffer at the pin, fed through a second
  buffer placed beside the driver of the ungated tree net whose arrival
  clocks the SRAM 60 ps before the flop mean at SS. The long wire to the
  SRAM then loads only that buffer.
- The ``clk_axi`` delay line is built afterwards, against the levelled
  ``clk_core`` registers.

This is a change of the clock structure, reviewed as finding R22 in the
design review.

Trial on the tree of route-3
----------------------------

The levelling ran on route-3's tree database with the fitted wire RC
(``correlation.rst``), and both databases were timed in one script at SS and
FF with estimated wires, before any repair:

==================================== ============= =============
Figure                               route-3 tree  levelled
==================================== ============= =============
Setup WNS at SS                      -118.2 ps     -67.5 ps
Setup TNS at SS                      -2,923 ps     -1,278 ps
Hold TNS at FF                       -107.3 ns     -52.6 ns
Hold misses at SRAM inputs, FF       764           13
Hold misses elsewhere, FF            2,476         2,521
==================================== ============= =============

Run cts-3
---------

In run route-4 the stage levelled 125 branch heads against a flop mean of
558.7 ps with 24 SRAM feeds and 52 delay buffers::

    branch balance: 125 heads, target 558.7 ps, branches -43.4 to 122.7 ps off
    branch balance: 24 macro feeds, branches -43.4 to 129.0 ps off
    branch balance pass 0: 42 delay buffers, branches -22.1 to 129.0 ps off
    branch balance pass 1: 10 delay buffers, branches -9.9 to 129.0 ps off
    branch balance pass 2: 0 delay buffers, branches -9.9 to 129.0 ps off

After it the gated groups lay between 551 and 584 ps and the ungated flops
averaged 562.2 ps. Twenty of the 24 SRAM clock pins came at 506 to 528 ps,
8 to 30 ps later than aimed, since the feed and the long wire take about
80 ps where 20 were allowed. SA ways 0 and 1, on the north edge, found no
tap early enough within 60 um and came at 635.5 and 600.6 ps, the late
branches in the log above. Their inputs held most of the 308 SRAM hold
misses before repair.

==================================== ============= =============
Figure                               cts-2         cts-3
==================================== ============= =============
Hold endpoints found by repair       6,389         5,661
Hold misses at FF, SRAM inputs       764           308
Hold misses at FF, scan inputs       1,024         1,264
Hold misses at FF, other data        1,452         773
Hold buffers in the database         13,537        11,139
Setup WNS at SS after repair         0             -0.8 ps
Hold after repair, SS and FF         met           met
``clk_axi`` delay buffers            15            18
Stage time                           1,394 s       2,025 s
==================================== ============= =============

The hold buffers are counted in each stage's database. In cts-3 the repair's
own message said 5,819 (RSZ-0032) while the database holds 11,139 cells
named ``hold``, all of them BUFx2 or BUFx6f, and no other step of the stage
names cells so. In cts-2 the two figures agreed. Levelling removed most of
the SRAM misses, but the scan inputs, whose shift paths run from a flop to
its neighbour, now hold the largest share, and the buffer count fell by 18%
only.

Open
----

- SA ways 0 and 1 are clocked about 100 ps later than the other SRAMs. A
  tap further away with a buffered wire, or a feed taken from the trunk,
  would bring them in line.
- The feed delay is estimated at 20 ps and comes out near 80 ps. The stage
  should measure it and aim again.
- Late gated branches are not pulled in. The latest lay 22 ps after the
  flop mean in this run.
- The figures of the trial and the hold misses by class are from one
  script on estimated wires before repair (the cts-2 column reads route-3's
  tree with the fitted wire RC), not sign-off figures.
