# Daqing-PRS

Daqing-PRS is the MACsec- and IPsec-aware receive parser of one port of a
2x200GbE secure NIC. It walks each received frame's outer headers, looks up
its security association in a 1,024-entry SA table, and passes the frame to
the crypto engine with its authenticate-only, decrypt and ICV bytes marked on
every beat. The plaintext that comes back is walked again for its inner L3
and L4 headers and sent to the receive classifier. The block also carries the
neighboring DMA block's 512-bit host write bus through two register stages.
It is implemented flat as one level, `daqing_prs`, in ASAP7 at 900 MHz on the
approved cell list.

![placed layout](runs/layout.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, back-to-back 65-byte frames | 200 Gb/s or more | 204.02 Gb/s | bench `test=workload` |
| Outer lane latency | 23 cycles or fewer | 19 cycles | bench, every run |
| SA path | 7 cycles or fewer | 5 cycles | RTL assertion in every bench run |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, registers, walk and mark rules, resets |
| `doc/plan.rst` | units, pipeline, memories, clocks, floorplan, budgets |
| `doc/design_review.rst` | review findings and the case or run that covers each |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from `signoff run signoff/daqing_prs.toml` signs the block
off. It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus
Verilog, KLayout and Python 3, and reads the ASAP7 platform of
OpenROAD-flow-scripts where it lies (`$FLOW_HOME/platforms/asap7`).

## Test command

    bash .ci/run

This runs `make ci`: the lock, design and bench checks and the mutants and
coverage checks of `signoff`, then the flow through placement with its
constraint, floorplan and cell-list checks, and `signoff run --early` on the
placed database.
