Clock tree of release 1.1
=========================

Release 1.0.1 clocks ``clk_core`` at a mean of 490.5 ps at SS on the
extracted layout, with 101.0 ps of skew over registers and SRAMs, and it
carries 12,529 hold buffers. This record reads where the insertion delay and
the hold buffers come from, gives the tree trials made on the placement of
release 1.0.1, and the runs on the new placement (``place_6.rst``).

Where the insertion delay goes
------------------------------

The clock path to an ungated port register of release 1.0.1 at SS, without
derates, on the extracted final layout::

    clk_core_port_buffer65792/Y (BUFx16f_ASAP7_75t_L)    29.7
    wire65777/Y (BUFx6f_ASAP7_75t_SL)                    47.3
    wire65776/Y (BUFx4f_ASAP7_75t_SL)                    70.4
    wire65775/Y (BUFx4f_ASAP7_75t_SL)                    94.5
    wire65774/Y (BUFx6f_ASAP7_75t_SL)                   117.4
    delaybuf_65_clk_core/Y (BUFx12_ASAP7_75t_L)         142.5
    ...
    delaybuf_70_clk_core/Y (BUFx12_ASAP7_75t_L)         255.8
    clkbuf_regs_0_clk_core/Y (BUFx12_ASAP7_75t_L)       278.4
    clkbuf_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)       305.6
    ...
    clkbuf_leaf_84_clk_core_regs/Y (BUFx8_ASAP7_75t_L)  500.1

The pin's wire to the root takes 117 ps through four weak repeaters that
the builder's wire repair picked. The builder then splits the net into the
clock gates and the 2,315 ungated registers, builds a tree of two or three
levels with long wires to the 100 clock gates and a separate tree of six
levels to the registers, and pads the register tree with six delay buffers
(135 ps) so that it meets the gated branches as it estimates them. The
deepest gated branches are the window gates of the parse steps, 512 or 768
flops each, whose subtrees take about 160 ps from the gate's clock pin,
against about 85 ps for the 32-flop groups of the parse table. Every other
branch is padded toward them, the parse table groups with five to nine
delay buffers each.

Hold buffers
------------

In cts-3 the repair's message counted 5,819 hold buffers and the database
held 11,139 cells named ``hold``. In rebuild-2 the message read 6,366 and
the tree stage's database held 11,670. The database is right. The repair
counts the places where it inserts, and at each it may put in a chain of
buffers. The 11,670 form 6,442 chains: 3,918 of one buffer, 951 of two, 982
of three, 329 of four and 382 of five to eight. Every record from here on
counts hold buffers in the database, by name, with ``scripts/buffer_report.py``
on the stage's netlist.

Of the 12,529 hold buffers of the final layout, the last buffers before an
endpoint drive 4,017 scan inputs, 782 data inputs of flops, 190 SRAM inputs
and 2,512 logic inputs on the way to those. 3,804 of the 12,529 lie on
paths from input ports. The port budgets count from the mean register
arrival with no minimum input delay, so an input register clocked after
the mean needs that much delay on its port's path.

The tree stage's own report of release 1.0.1, before repair, at FF on the
placement estimate, counted these hold misses by endpoint:

=========== ====== =========
Endpoints   Misses TNS
=========== ====== =========
SRAM inputs 317    -7.8 ns
Scan inputs 1,158  -16.2 ns
From ports  556    -17.6 ns
Other data  192    -3.6 ns
=========== ====== =========

Tree trials
-----------

Each trial ran the tree stage, up to the database before repair, on the
placed database of rebuild-2, with the SRAM lead at 130 ps. The figures are
at SS on the placement estimate without derates. The target is the mean
arrival of the ungated registers when branch balance starts.

====== ======================================================= ====== ========= ======
Trial  Change                                                  Target Mean      Skew
====== ======================================================= ====== ========= ======
base   release 1.0.1 as built                                  556.8  534.8     94.2
T1     BUFx8 to BUFx16f, builder's wire repair off, a trunk    607.7  604.8     133.2
       of BUFx16f every 45 um, clusters of 16 within 20 um,
       gates at their flops' centroid
T2     as T1 with the builder's balancing off, every gate and  401.1  456.8     188.6
       SRAM fed from a tree net of the right arrival
T3     release builder without its wire repair, strong         570.4  567.3     121.6
       repeaters, fitted SRAM feeds
T4     as T2, only the late gates fed, fitted feed delay       402.0  no result
T5     release builder with weak buffers withheld              593.7  not read
vc     release builder, strong repeaters after it, fitted      557.4  537.0     98.4
       SRAM feeds, trunk rule
c16    vc with clusters of 16 within 25 um                     563.5  not read
c20    vc with clusters of 20 within 30 um                     564.0  not read
====== ======================================================= ====== ========= ======

With its balancing on, the builder pads every branch to the deepest one as
it estimates it, and every change to its buffers or clusters moved that
estimate up, not down. With the balancing off (T2), the ungated registers
came at 401 ps but the gated branches at 450 to 560 ps, since the gates
then sit at the leaves of one tree of five or six levels. Feeding the late
gates from earlier tree nets did not converge in T4. A gate needs a tap
whose arrival is its subtree's depth earlier, and for the gates of the
inner lane and of the parse table on the west edge no tree net near enough
arrives that early, while each feed loads the net it taps. A tree built to
the floorplan, with a designed top level from the pin to regional drivers,
is what the 350 ps target needs, and no trial here built one.

The SRAM feeds with a fitted delay (T3, vc) brought every SRAM clock pin
within 25 ps of its aim at the tree stage, SA ways 0 and 1 included, where
release 1.0.1 left them about 100 ps late. In vc the fit came to 11.8 ps
plus 0.717 ps per micron from the tap, and the worst pin ended 7.8 ps from
its aim. At FF, before repair, vc has no hold miss at an SRAM input.

=========== ============= ====== =====
Misses, FF  Release 1.0.1 vc     vc2
=========== ============= ====== =====
SRAM inputs 317           0      0
Scan inputs 1,158         1,128  1,274
From ports  556           572    530
Other data  192           229    337
TNS         -45.2 ns      -44.2  -35.0
=========== ============= ====== =====

vc2 is vc with the input port leaves fed 40 ps ahead. The trials kept the
scan chains of release 1.0.1, so the scan figures do not yet show the new
stitching.

Runs cts-5 and cts-5b
---------------------

Both runs took place-7 (``place_6.rst``), with the scan chains stitched by
clock net, through the tree stage of ``flow/cts.tcl`` and the global route
stage, side by side at four threads each. cts-5 feeds the input port
leaves 40 ps ahead, and cts-5b does not. The tree stage of cts-5 logged::

    branch balance: 125 heads, target 559.4 ps, branches -42.9 to 192.0 ps off
    input port registers: 50 leaf nets fed 40.0 ps ahead
    macro feed pass 2: worst 20.1 ps from aim, feed fitted as 16.6 ps + 0.671 ps/um
    branch balance pass 2: 0 delay buffers, branches -9.3 to 24.5 ps off
    crossing latency with 18 delay buffers: clk_core 556.5 ps, clk_axi 550.1 ps
    trunk rule on 676 clock nets
    4_cts_tree fast hold wns -77.0 ps tns -22175.1 ps
    [INFO RSZ-0094] Found 388 endpoints with setup violations.
    [INFO RSZ-0046] Found 1311 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3082 hold buffers.

The tree stage's figures, at SS on its own estimate, and its cells by
cause from ``scripts/buffer_report.py``:

================================= ============= ======== ========
Figure, tree stage                Release 1.0.1 cts-5    cts-5b
================================= ============= ======== ========
``clk_core`` mean insertion       534.8         532.9    532.7
Skew over registers               94.2          119.1    118.0
Worst SRAM pin from its aim       110.7         14.8     13.9
Hold TNS at FF before repair      -58.0 ns      -22.2 ns -31.1 ns
Setup endpoints to repair         311           388      387
Hold endpoints repaired           5,598         1,311    1,054
Hold buffers in the database      11,670        3,082    3,673
Hold buffers ending at SI pins    not counted   278      160
Placed standard cells             105,344       96,585   97,107
Setup and hold after repair       met           met      met
Stage time                        2,447 s       1,959 s  1,858 s
================================= ============= ======== ========

The SRAM aim of release 1.0.1 was 60 ps before the mean, and that of
cts-5 130 ps. The input port lead took 591 hold buffers off the tree
stage. Both runs came out with about 24 ps more register skew than release
1.0.1 at this stage, and its cause was not read.

Global route of cts-5 and cts-5b
--------------------------------

The global route stage (``flow/global_route.tcl``) routed both without
overflow. It then repaired transition and hold against its own estimate,
hold to the 17 ps margin of ``correlation_2.rst``::

    5_global_route slow setup wns -3.2 ps tns -3.2 ps
    5_global_route fast hold wns -10.0 ps tns -31.9 ps
    [INFO RSZ-0046] Found 4351 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4261 hold buffers.
    5_global_route_repaired slow setup wns -27.2 ps tns -63.0 ps
    5_global_route_repaired fast hold wns 0.0 ps tns 0.0 ps

=============================== ============= ========== ==========
Figure after global route       Release 1.0.1 route-7    route-7b
=============================== ============= ========== ==========
Tree stage                                    cts-5      cts-5b
Overflow                        0             0          0
Setup WNS at SS before repair   -26.5 ps      -3.2 ps    0
Setup WNS at SS after repair    -39.9 ps      -27.2 ps   -20.3 ps
Setup TNS at SS after repair    -320.4 ps     -63.0 ps   -25.2 ps
Hold at SS and FF               met           met        met
Hold endpoints repaired         841           4,351      4,326
Hold buffers in the database    12,529        7,343      8,034
Placed standard cells           106,506       101,254    101,896
Wire length                     1,116,900 um  1,115,064  1,112,483
Stage time                      970 s         3,772 s    3,798 s
=============================== ============= ========== ==========

Release 1.0.1's placed cells and hold buffers in this table are those of
its final layout, since its global route database holds the same hold
buffers. The hold margin of 17 ps at this stage, where the tree stage
repaired to 5 ps only, moved 4,261 buffers from the tree stage to here and
took the stage four times as long, mostly in hold repair under
incremental routing. The two runs differ only in the input port lead,
which saved 691 hold buffers in all.

Open
----

- Hold buffers: 7,343 against the target of 4,000. Scan inputs no longer
  hold most of them. Of the tree stage's 3,082, 1,218 end on logic on the
  way to flops and SRAMs, 639 on flop data inputs and 278 on scan inputs.
  The transit inputs, 512 bits with no lead, were not fed.
- Placed standard cells: 101,254 against 88,000. The 22,393 buffers of
  the timing-driven passes remain (``place_6.rst``).
- Insertion delay and skew: no tree tried meets 350 ps or 60 ps, for the
  reasons given under Tree trials.
- Setup at SS after global route, -27.2 ps, is left to the ECO stage, as
  in release 1.0.1.
- No figure here is a sign-off figure. Route-7 was later taken through
  detailed routing and sign-off (``route_7.rst``).

The layout of route-7 after global routing is ``route_7.png``, drawn by
``flow/picture.tcl`` and ``flow/picture.py``, in the colors of the README's
picture.
