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

The picture is the final layout of run route-4: the SA row on the north
edge, the two delay buffer blocks, the transit bands in green, flops in dark
blue, logic in light blue and buffers in orange.

## Targets and results

The block is not signed off. The frozen RTL has been taken from synthesis
through detailed routing to GDS in run route-4, and `signoff run` has judged
it in both modes (runs/signoff.rst). The full run ended in SIGNOFF FAIL, and
two faults of the final netlist and fill that it found were fixed in the
final stage and judged again. What is still open stands in
`signoff/pending` with its figure and cause: setup at SS misses by 7.5 ps,
three data pins are over the slew limit by up to 0.9 ps, and the project's
clock slew check reads 52.5 ps at SS on three tree pins.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, back-to-back 65-byte frames | 200 Gb/s or more | 204.02 Gb/s | signoff, route-4 |
| Outer lane latency | 23 cycles or fewer | 19 cycles | every bench run |
| SA path | 7 cycles or fewer | 5 cycles | RTL assertion in every bench run |
| Mutants caught, all modules | 85% of 30 | 93% (28) | signoff, route-4 |
| Mutants caught, control logic | 70% of 20 | 90% (18) | signoff, route-4 |
| Line and branch coverage | 90% | 99.3% and 98.0% | signoff, route-4 |
| Gate-level simulation of the final netlist | passes | 24 of 24 | signoff fix2, route-4 |
| RTL equivalence of the final netlist | proved | 6 of 6 items, rtl 7 of 7 | signoff fix2, route-4 |
| Setup at SS, `clk_core` | 0 ps | -7.5 ps, 4 endpoints, TNS -20.4 ps | signoff fix, route-4 |
| Setup at SS, `clk_axi`, `clk_transit` | 0 ps | met | signoff fix, route-4 |
| Hold at SS and FF | 0 ps | met, worst +7.1 ps | signoff fix, route-4 |
| Data transition | 80 ps | 80.9 ps at SS, 3 pins over | signoff fix, route-4 |
| Clock transition | 50 ps | 35.8 ps at register clock pins at TT (sign-off), 52.5 ps at SS on 3 tree pins (own check) | signoff, route-4 |
| Port register skew | 55.6 ps | 47.8 ps | signoff fix, route-4 |
| Routing and LVS | clean | no router marker or short; LVS clean after the keep-out fill | signoff and fix, route-4 |
| DRC | clean | clean on the sampled windows | signoff, route-4 |
| Static IR drop | 3% per rail | 2.00% VDD, 1.87% VSS | signoff fix2, route-4 |
| Power at the workload | | 124.3 mW | signoff fix2, route-4 |
| Withheld cells | 0 | 0 in the final netlist | route-4 |
| SLVT share of instances | 28% or less | 7.9% in the final netlist | route-4 |
| Utilization after routing | 60% or less | 56.9% | route-4 |
| Placed standard cells | 54,600 planned | 105,828, cell area 13,367 um2 | route-4 |
| Outline | fixed at the RTL freeze | die 174.474 x 226.800 um, core 170.154 x 222.480 um | route-4 |

Placed standard cells count every cell but taps, fill and decap cells. The
plan's budget of 54,600 counts logic, flops and about 6,500 tree, repair and
hold buffers. The placement's timing-driven repair added 22,393 buffers and
hold repair 11,851, which is where most of the difference lies
(runs/route_4.rst).

## What is open

- Setup at SS misses by 7.5 ps on four paths from parse step 0's state
  registers to step 1's extracted registers, where 5% OCV on about 500 ps of
  clock insertion leaves some 50 ps between two gated branches. The ECO
  stage (`make eco`) now keeps the wires of the nets it does not change,
  but it has not run on the block, and its route is still expected to take
  30 to 40 minutes and about 35 GB (runs/eco_route.rst).
- Three data pins are 0.1 to 0.9 ps over the 80 ps slew limit at SS, and
  three clock tree pins over 50 ps at SS in the project's check.
- SA ways 0 and 1 are clocked about 100 ps later than the other SRAMs,
  since no tree net near them arrives early enough (runs/cts_3.rst).
- The tree stage names new nets after their buffers, which the final stage
  now repairs by renaming. The tree stage itself is to name them apart.
- The hand-off views in `views/` are rebuilt from the route-4 final
  database. `doc/integration.rst` still gives route-3's clock figures.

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
