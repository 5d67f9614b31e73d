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

<img src="runs/layout.png" alt="placed layout" width="320">

The picture is the placed layout of run place-3: the SA row on the north
edge, the two delay buffer blocks, the transit bands in green, the parse
steps in the west.

## Targets and results

The block is not signed off. The frozen RTL has been placed, given its clock
trees and globally routed with no overflow (runs cts-2 and route-2), but its
detailed route did not end clean, so there is no GDS and no whole
`signoff run` yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, back-to-back 65-byte frames | 200 Gb/s or more | 204.02 Gb/s | bench `test=workload` |
| Outer lane latency | 23 cycles or fewer | 19 cycles | every bench run |
| SA path | 7 cycles or fewer | 5 cycles | RTL assertion in every bench run |
| Mutants caught, all modules | 85% of 30 | 93% (28) | `signoff --only mutants` |
| Mutants caught, control logic | 70% of 20 | 90% (18) | `signoff --only mutants` |
| Line and branch coverage | 90% | 99.3% and 98.0% | `signoff --only coverage` |
| RTL equivalence of the netlist | proved | 7 of 7 items, 9 of 36,488 points on random cycles | cts-2 database, runs/rtl_equivalence.rst |
| Setup at SS, `clk_core` | 0 ps after routing | met placed and after the tree, -27.7 ps (TNS -125 ps) after global route | place-4, cts-2, route-2 |
| Setup at SS, `clk_axi`, `clk_transit` | 0 ps after routing | met after global route | route-2 |
| Hold at SS and FF | 0 ps | met after global route, estimated wires | route-2 |
| Withheld cells | 0 | 0 (placed) | place-4 |
| SLVT share of instances | 28% or less | 8.3% (placed) | place-4 |
| Utilization at the floorplan | 46% | 46.1% | place-4 |
| Outline | north-south 1.3 x east-west | die 174.5 x 226.8 um, core 170.2 x 222.5 um | place-4 |
| Clock transition | 50 ps | no net over 45 ps at SS, estimated wires | cts-2 |
| Static IR drop | 3% per rail | not yet measured | |

## What is open

- Detailed routing of the frozen RTL (route-2) went from 28,414 violations
  after its first iteration to 4 after its sixteenth and 2 shorts on M6 after
  its fortieth, at about four minutes an iteration, and was stopped there.
  Until a route ends there is no GDS and no whole `signoff run`. The route
  stage now stops at iteration 20 and keeps its database, and the ECO stage
  reroutes the nets at the markers, but neither that version nor the final
  stage (`flow/eco.tcl`, `flow/finish.tcl`) has run yet (runs/route_2.rst).
- Logic checks on the clock-tree database of the frozen RTL passed with
  `signoff --only size,equiv,rtl,structure,crossings`; they have not run on
  a routed netlist.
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
| `make cts route eco final` | clock tree, global and detailed route, the routed ECO and GDS in `build/backend` |
| `make cases` | the bench's vectors, generated by the reference model |
| `make signoff` | everything to GDS, `signoff run` and the project's own checks |

## Test command

    bash .ci/run

This runs `make ci`: the lock, design, bench, mutant and coverage checks of
`signoff`, then the flow through placement with its constraint, floorplan
and cell-list checks, `signoff run --early` on the placed database, and the
runs that show each of the project's own checks failing on a bad input.
