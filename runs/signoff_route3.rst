First whole sign-off run, route-3
==================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=14`` ran from a clean
checkout of commit 0b2df49 on the route-3 database, in both modes. Synthesis,
placement, the clock tree and global routing were kept from the route-2 run
of the same checkout, since their inputs' content had not changed. The final
stage extracted the routed layout, wrote the database, netlist and DEF, and
streamed the GDS in about four minutes. ``signoff run`` then took 31 minutes
and ended in SIGNOFF FAIL, with 21 checks passed, six failed and seven not
applicable. It wrote ``runs/signoff.csv``. The failed items are those of
``signoff/pending``, which was written after the run. A second run of the
six failed checks alone, with the list in place, found every one open and
no row left over.

=========== ========= =====================================================
Group       Verdict   Figures
=========== ========= =====================================================
function    pass      bench 17 of 17, line rate 204.02 Gb/s, coverage and
                      mutants pass, gatesim 24 of 24 on the final netlist
logic       pass      size, equiv, rtl (9 of 36,488 points on random
                      cycles), structure, crossings
layout      fail      placement, macros, grid and power pass; routing has
                      4 markers and 2 shorts, IR drop is 3.45% on VDD
decks       fail      DRC passes on 83 of 414 windows; LVS finds 1 short
timing      fail      setup -45.4 ps at SS, hold -0.28 ps at FF, clock
                      slew 73.2 ps at TT, port skew 73.5 ps at SS, 934 data
                      pins over 80 ps at SS, 23 ports without a buffer
=========== ========= =====================================================

The run's figures::

    bench_line_rate_gbps=204.02 synth_cells=67683 die_area_um2=39571 core_area_um2=37856
    cell_area_um2=12596 wire_length_um=9.1058e+05 power_mw=121.6 period_ns=1.111
    setup_slack_ns=-0.045442 hold_slack_ns=-0.000277 timed_endpoints=49480

Setup
-----

Thirty-nine ``clk_core`` endpoints miss, by 441.5 ps in all, every one in
the parse steps. The worst path has 1,029 ps of data path, which fits the
period, but its launch clock passes the gated ``extract_clock`` branch of
step 2 and arrives 97 ps after the capture clock, which passes the
``state_clock`` branch::

    0.2638 ^ delaybuf_28_clk_core/Y (BUFx12_ASAP7_75t_L)
    0.3848 ^ gen_step[2].u_step.u_extract_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    0.5000 ^ gen_step[2].u_step.field[3]_reg/CLK (SDFHx4_ASAP7_75t_L)
    ...
    1.4394 ^ gen_step[2].u_step.u_state_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    1.5136 ^ gen_step[2].u_step.state_out[140]_reg/CLK (SDFHx1_ASAP7_75t_L)
    -0.0454   slack (VIOLATED)

The tree builder balances gated branches against each other only coarsely.
Either the capture branch is to be delayed, or the ECO's setup repair, which
reached +2.3 ps on the same wires, is to be routed to its end.

Hold and electrical
-------------------

One hold endpoint misses by 0.28 ps at FF, from ``scan_in[5]`` to a
parse-step SI pin. Hold was repaired at global route with no margin for
extraction. Sign-off's slew limit is the SDC's 80 ps, and it finds 934 data
pins over it at SS, more than twice the 388 that the ECO's repair found on
the flow's own extraction. Twenty-three AXI address inputs reach logic with no port buffer,
since the flow buffers only the clock ports.

Clocks
------

Sign-off judges clock slew at TT, where seven register clock pins are over
50 ps, the worst 73.2 ps. The project's own check reads every pin of the
tree at each corner and mode.

Two of the 1,304 ``clk_core`` port registers are over the port skew limit
at SS. The worst, ``u_sa_table.macro_enable[2]_reg``, is clocked 73.5 ps
after the mean, against 55.6 ps allowed, and passes at FF.

Layout
------

The four markers that detailed routing left at the SRAM pins reach sign-off
as three routing rule errors and the M6 short, which LVS also finds. A
second short joins VSS on M2 to the obstruction of
``u_inner_buffer.u_bank4``, which the router does not judge. Static IR drop,
fed only at the eight M9 pin shapes of each rail, is 3.45% on VDD and 3.29%
on VSS at ``u_inner_buffer.u_bank1``, against 3%.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout. All
but the clock slew check passed.

======================== ======== ==============================================
Check                    Result   Figure
======================== ======== ==============================================
approved cells, final    pass     0 withheld of 245,027 instances
SLVT share, final        pass     7.0% (17,156 instances)
clock slew, SS           fail     76.1 ps, 28 of 14,404 tree pins over 50 ps
clock slew, TT and FF    fail     73.2 and 73.3 ps, 7 pins over
utilization              pass     54.8% against 60%, every row filled
scan shift, 12 chains    pass     0 wrong bits on every chain
four-state reset         pass     control outputs known in all 91 cycles
bad-input cases          pass     each check fails on its bad input
======================== ======== ==============================================

The clock slew figures are the same in both modes. All but one of the pins
over the limit at SS are registers and a clock gate of parse steps 2 and 3,
the last a ``clk_transit`` leaf buffer. Their slew changes little between
corners, so the routed leaf wires rather than their drivers set it.

What was not run
----------------

``lock`` is not applicable outside the project's home, and there is no
``[[fault]]``, frozen database or hardened block to judge. The DRC deck ran
on a sample of 83 windows, and 49,521 markers in 18 rules that stock blocks
also break were not judged. The ECO stage's route has not run to its end
(runs/route_3.rst).
