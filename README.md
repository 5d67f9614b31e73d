# Daqing-PRS

Daqing-PRS is the MACsec- and IPsec-aware receive parser of one port of a
2x200GbE secure NIC. It walks each received frame's outer headers, looks up
its security association in a 1,024-entry SA table, and passes the frame to
the crypto engine with its authenticate-only, decrypt and ICV bytes marked on
every beat. The plaintext that comes back is walked again for its inner L3
and L4 headers and sent to the receive classifier. The block also carries the
neighboring DMA block's 512-bit host write bus through two register stages.
It is implemented flat as one level, `daqing_prs`, in ASAP7 at 900 MHz on the
approved cell list, with four parse steps.

<img src="runs/layout.png" alt="final layout" width="320">

The picture is the final layout of run route-3: the SA row on the north
edge, the two delay buffer blocks, the transit bands in green, flops in dark
blue, logic in light blue and buffers in orange.

## Targets and results

The block is not signed off. The frozen RTL has been taken from a clean
checkout through detailed routing to GDS, and `signoff run` has judged it in
both modes (runs/signoff.rst). It ended in SIGNOFF FAIL: the function and
logic checks pass, and timing, routing, LVS and IR drop miss. Every failed
item stands in `signoff/pending` with its figure and cause.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, back-to-back 65-byte frames | 200 Gb/s or more | 204.02 Gb/s | signoff, route-3 |
| Outer lane latency | 23 cycles or fewer | 19 cycles | every bench run |
| SA path | 7 cycles or fewer | 5 cycles | RTL assertion in every bench run |
| Mutants caught, all modules | 85% of 30 | 93% (28) | signoff, route-3 |
| Mutants caught, control logic | 70% of 20 | 90% (18) | signoff, route-3 |
| Line and branch coverage | 90% | 99.3% and 98.0% | `signoff --only coverage` |
| Gate-level simulation of the final netlist | passes | 24 of 24 | signoff, route-3 |
| RTL equivalence of the final netlist | proved | 7 of 7 items, 9 of 36,488 points on random cycles | signoff, route-3 |
| Setup at SS, `clk_core` | 0 ps | -45.4 ps, 39 endpoints, TNS -441.5 ps | signoff, route-3 |
| Setup at SS, `clk_axi`, `clk_transit` | 0 ps | met | signoff, route-3 |
| Hold at FF | 0 ps | -0.28 ps, one scan input | signoff, route-3 |
| Data transition | 80 ps | 124 ps at SS, 934 pins over | signoff, route-3 |
| Clock transition | 50 ps | 73.2 ps at TT (sign-off), 76.1 ps at SS (own check) | route-3 |
| Port register skew, `clk_core` | 55.6 ps | 73.5 ps at SS | signoff, route-3 |
| Routing and LVS | clean | 4 router markers, 2 shorts | signoff, route-3 |
| DRC | clean | clean on 83 of 414 windows | signoff, route-3 |
| Static IR drop | 3% per rail | 3.45% VDD, 3.29% VSS | signoff, route-3 |
| Power at the workload | | 121.6 mW | signoff, route-3 |
| Withheld cells | 0 | 0 in the final netlist | route-3 |
| SLVT share of instances | 28% or less | 7.0% in the final netlist | route-3 |
| Utilization at the floorplan | 46% | 46.1% | place-4 |
| Outline | north-south 1.3 x east-west | die 174.5 x 226.8 um, core 170.2 x 222.5 um | route-3 |

## What is open

- Timing, routing, LVS, IR drop and the clock checks miss, as
  `signoff/pending` lists. The ECO stage, which repairs setup, hold and
  slew on the extracted layout and reroutes the marker nets, legalizes its
  changes but its detailed route, which works over the whole die again in
  about 35 GB, has not run to its end (runs/route_3.rst). The final stage
  takes the detailed route's database until it does.
- Detailed routing stops at its twentieth iteration with four markers at
  SRAM pins, after 2 h 56 min on twelve threads.
- The placed instance count, about 90,600 with taps, is far above the
  50,000-cell estimate (runs/synthesis.rst).
- Four mutants of the main draw survive (two in all modules, two in control
  logic). Three change no output that the interface document allows to be
  seen, and one shows only on a frame below the 33-byte minimum; none is
  proved equivalent (runs/mutants.rst).
- The clock tree needed 13,537 hold buffers, 5.1% of cell area
  (runs/cts_2.rst).

## RTL freeze

The RTL is frozen at commit 5df64f8. A later change to `rtl/` needs a reason
from a sign-off report, a review finding or a failing test, recorded in
`runs/` (doc/plan.rst, RTL freeze).

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, walk and mark rules, resets |
| `doc/plan.rst` | units, pipeline, memories, clocks, floorplan, budgets |
| `doc/design_review.rst` | review findings and the case or run that covers each |
| `doc/integration.rst` | clocks, resets, ports and supply for the chip |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from `signoff run signoff/daqing_prs.toml` signs the block
off. It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, and reads the ASAP7 platform of
OpenROAD-flow-scripts where it lies (`$FLOW_HOME/platforms/asap7`).

## Building

| Command | Result |
|---|---|
| `make synth floorplan power place` | the flow through placement in `build/flow` |
| `make place-report picture` | timing at SS and the layout picture |
| `make cts route final` | clock tree, global and detailed route and GDS in `build/backend` |
| `make eco` | timing repair on the routed layout, with the touched nets routed again |
| `make picture-final` | the final layout picture |
| `make handoff` | the hand-off views of the final layout in `build/handoff` (doc/integration.rst) |
| `make update-views` | the committed views in `views/`, copied from a finished hand-off |
| `make cases` | the bench's vectors, generated by the reference model |
| `make signoff` | everything to GDS and the hand-off views, `signoff run` and the project's own checks |

## Test command

    bash .ci/run

This runs `make ci` in three parts side by side: the lock, design and bench
checks of `signoff`, its mutant and coverage checks, and the flow through
placement with its constraint, floorplan and cell-list checks, followed by
`signoff run --early` on the placed database and the runs that show each of
the project's own checks failing on a bad input. The two sign-off runs take
three cores each and the flow eight threads. In CI the flow places without
its timing-driven passes (`PLACE_TIMING=off`), which take most of the
placement stage. It judges only the constraints, taps and floorplan targets
there, and the placement's key records the setting, so a full run never
reuses that placement. A clean checkout of commit 6adc283 passed it in
1,186 s, with a full placement running beside it on the same machine.
