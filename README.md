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

The picture is the final layout of release 1.0.1: the SA row on the north
edge, the two delay buffer blocks, the transit bands in green, flops in dark
blue, logic in light blue and buffers in orange.

## Release 1.0.1

Release 1.0.1 is the layout that the committed scripts build from an empty
build folder on a clean checkout, through placement, the clock tree,
routing, the threshold-swap ECO, GDS and the hand-off views. Two such
rebuilds, one after the other in new build folders, gave equal digests at
every stage and equal views. Rebuild-1 ran on commit 802199d and took 5 h 56
min from an empty build to the end of `make signoff`. Rebuild-2 ran on
commit 0fb6c41, whose stage inputs are the same, and took 5 h 25 min.
`signoff run` gives SIGNOFF PASS for `daqing_prs` in both modes, with the
die-area goal, on the second rebuild through `make signoff
SIGNOFF_ARGS=--record` and again with `--release` on commit 44336b8, which
is release 1.0.1 (runs/release_1.0.1.rst). The
project's own clock slew check fails on four tree pins of release 1.0.1 at
SS, which that commit lists in `signoff/pending`. The hand-off views are
built by `make handoff` and listed in doc/integration.rst. Those of
release 1.0.1 are committed in that commit's `views/`.

To rebuild release 1.0.1, check out commit 44336b8 into a new folder, make
`build/` a link to an empty folder, and run `make signoff
SIGNOFF_ARGS=--record`. `make check-digests` then holds the build to the
release's digests in that commit's `runs/digests.txt`.

## Release 1.1 in progress

The flow on `main` has moved on from release 1.0.1 toward release 1.1, on
the same RTL, outline, pins and limits. It stitches the scan chains by
clock net, sizes drivers before the placement's last repair, clocks the
SRAMs 130 ps and the input port registers 40 ps ahead of the register mean
through measured feeds, cuts long clock wires with strong buffers, routes
the clock trunk with a wider spacing, and takes its repair margins from a
correlation with the extraction of release 1.0.1 (runs/correlation_2.rst,
runs/place_6.rst, runs/cts_4.rst).

Run route-7 took this flow through detailed routing, the ECO and the final
layout, and `signoff run` read it (runs/route_7.rst). It did not sign off.
Its `clk_core` port registers at SS spread 56.8 ps from the register mean,
against a bound of 55.55 ps, because the input port registers were fed 40
ps ahead. The project's clock slew check read 50.3 ps at SS and 50.4 ps at
FF on the four inputs of one net's BUFx12 loads. Its detailed route took 4
h 12 min, twice as long as release 1.0.1's, because of the trunk rule on
676 clock nets, so a clean build of that flow with its sign-off takes about
nine hours.

The tree stage on `main` now feeds the input port registers 30 ps ahead,
puts the trunk rule on the clock nets above the leaves that span more than
40 um, sizes the clock gates that drive strong roots to ICGx3, and splits
each BUFx24 root with twelve or more loads between two drivers (runs/cts_6.rst,
runs cts-6 to cts-8, runs/route_10.rst). The global route stage aims its
transition repair 30% under the limit, since its estimate read two nets a
third lower than sign-off did.

Rebuild-4 is a clean build of this flow, commit 0584aa0, through the final
layout and the hand-off views (runs/rebuild_4.rst). Its detailed route took
1 h 24 min with no violation, and the project's clock slew check passes at
every corner in both modes, at 47.6 ps or less. `signoff run` gives SIGNOFF OPEN,
with 29 checks passed, and does not sign it off. Its data transition at SS is over 80 ps on three pins of one scan
net, at up to 81.0 ps, where a minimum-size transit flop drives its chain's
next flop and a buffer 11 um away. That miss stands in `signoff/pending`.
`runs/signoff.csv` and `runs/digests.txt` now hold rebuild-4's figures and
digests, so `make signoff` and `make check-digests` on `main` hold a build
to rebuild-4. Those of release 1.0.1 stay in commit 44336b8.

| Target of release 1.1 | Release 1.0.1 | Best so far | Run |
|---|---|---|---|
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF OPEN, data transition 81.0 ps at SS on three pins of one scan net (listed) | rebuild-4 |
| Setup at SS, hold at SS and FF | +15.7, +13.2 and +2.5 ps | +17.6, +16.3 and +9.8 ps | rebuild-4 |
| Hold buffers, 4,000 or fewer | 12,529 | 7,343 | route-7 |
| Placed standard cells, 88,000 or fewer | 106,506 | 101,254 | route-7 |
| SRAM clock pins within 20 ps of their aim | up to 99.4 ps apart | within 14.5 ps at SS | route-7 |
| `clk_core` mean insertion at SS, 350 ps or less | 490.6 ps over registers | 485.0 ps | route-7 |
| `clk_core` register skew at SS, 60 ps or less | 92.3 ps | 98.5 ps | route-10 |
| Clock tree pin transition, 50 ps or less | 54.3 ps at SS | 47.6 ps at SS, 43.3 at TT, 43.8 at FF | rebuild-4 |
| Standard-cell power, 24 mW or less | 28.2 mW | 28.5 mW | route-7 |

Every figure in the table is read on the extracted final layout, by
`signoff run` or by the project's scripts. The insertion delay and skew
targets are not met by any tree tried so far. The builder pads every
branch to its deepest one, the window gates of the parse steps, and the
trials that changed its buffers, its clustering or its balancing did not
lower that (runs/cts_4.rst). The power target is not met either, since
the hold buffers that went drew little and the clock network draws more.

Release 1.0 (run route-6, commit b079e93) does not rebuild from its commit.
Its mirroring step visited cells in an order that changed from run to run,
so a clean rebuild came to Liberty models that differ from the ones
committed then, and `make signoff` ended in SIGNOFF FAIL on `rebuilt`
(runs/repeat.rst). The flow now mirrors cells in a fixed order and logs a
digest of every stage's results.

## Targets and results

Every figure is from the recording sign-off run of release 1.0.1, on the
second rebuild, unless the table says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Line rate, back-to-back 65-byte frames | 200 Gb/s or more | 204.02 Gb/s | sign-off |
| Outer lane latency | 23 cycles or fewer | 19 cycles | every bench run |
| SA path | 7 cycles or fewer | 5 cycles | RTL assertion in every bench run |
| Mutants caught, all modules | 85% of 30 | 93% (28), the other two proved equivalent at the ports | sign-off, runs/mutants.rst |
| Mutants caught, control logic | 70% of 20 | 90% (18) | sign-off |
| Line and branch coverage | 90% | 99.3% and 98.0% | sign-off |
| Gate-level simulation of the final netlist | passes | 24 of 24 | sign-off |
| RTL equivalence of the final netlist | proved | 6 of 6 items, rtl 7 of 7 | sign-off |
| Setup at SS, 5% OCV, 30 ps uncertainty | 0 ps | +15.7 ps | sign-off |
| Hold at SS and FF | 0 ps | +2.5 ps at FF, +13.2 ps at SS | sign-off |
| Data transition | 80 ps | 75.1 ps at SS | sign-off |
| Clock transition | 50 ps | 48.9 ps at register clock pins at TT (sign-off); 54.3 ps at SS on 4 tree pins (own check, open) | sign-off, own check |
| Port register skew, `clk_core` | 55.6 ps | 46.9 ps at SS | sign-off |
| Routing and LVS | clean | no router marker or short, LVS clean | sign-off |
| DRC | clean | no marker | sign-off |
| Static IR drop | 3% per rail | 2.00% VDD, 1.87% VSS | sign-off |
| Power at the workload | | 124.4 mW | sign-off |
| Withheld cells | 0 | 0 of 323,491 instances of the final netlist | own check |
| SLVT share of instances | 28% or less | 7.3% | own check |
| Utilization after routing | 60% or less | 57.0% | sign-off |
| Placed standard cells | 66,237 planned at four parse steps | 106,506, cell area 13,418 um2 | sign-off |
| Outline | fixed at the RTL freeze | die 174.474 x 226.800 um, core 170.154 x 222.480 um | sign-off |

Placed standard cells count every cell but taps, fill and decap cells. The
plan's budget is the first synthesis at four parse steps, 59,737 cells, with
a line of 6,500 tree, repair and hold buffers. In release 1.0 the placement's
timing repair and port buffers added 24,214 cells and hold repair 11,851,
which is where most of the difference lies (doc/plan.rst, Cell budget).

## What is open

- Rebuild-4's data transition at SS is 81.0 ps at `place56919/A` and
  80.8 ps at `u_transit.stage2[374]_reg/SI`, three pins over 80 ps on the
  output net of the SDFHx1 flop `u_transit.stage2[373]_reg`
  (`signoff/pending`). The ECO cannot give a flop a faster flavour, so the
  net needs a stronger driver or a buffer before detailed routing.
- Release 1.0.1 reads 54.3 ps at SS on four tree pins in the project's
  clock slew check, and 50.9 ps at TT and 50.5 ps at FF on one. Rebuild-4
  passes that check at every corner, at 47.6 ps or less.
- Release 1.0.1's hold at FF has 2.5 ps to spare on the write data pins of
  the inner delay buffer's banks, against 6.9 ps in release 1.0.
- The ECO stage changes only threshold flavours. Its form that buffered and
  moved cells could not finish its route, which stopped on pins without
  access points (runs/eco_1.rst).
- SA ways 0 and 1 are clocked about 100 ps later than the other SRAMs,
  since no tree net near them arrives early enough (runs/cts_3.rst).
- The tree stage names new nets after their buffers. The stages after it
  rename them before anything is extracted or written.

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
| `make cts route eco final` | clock tree, global and detailed route, the ECO and GDS in `build/backend` |
| `make eco` | threshold swaps on the extracted routed layout for clock and data slew and setup, with no new wiring (runs/eco_1.rst) |
| `make picture-final` | the final layout picture |
| `make handoff` | the hand-off views of the final layout in `build/handoff` (doc/integration.rst) |
| `make update-views` | the committed views in `views/`, copied from a finished hand-off |
| `make digests` | every stage's digests in stage order, in `build/digests.txt` |
| `make check-digests` | the build's digests against rebuild-4's, `runs/digests.txt` |
| `make cases` | the reference model's vectors, in `build/cases` |
| `make mutant-proofs` | the proofs of the surviving mutants at the ports, with their controls (runs/mutants.rst) |
| `make signoff` | everything to GDS and the hand-off views, `signoff run` and the project's own checks |

The bench reads its vectors from `tests/cases`, a locked set that
`model/make_cases.py` generated at commit ca6164c. The reference model has
since taken the settled walk, mark and inner lane rules of the interface
document, so it now draws other frames in the five random runs, and it
leaves free the masks of the two beats before the late idle cycle of one
frame in the plan run. `make cases` therefore writes to `build/cases` and
leaves the locked set as it is. Put in place of the locked set once, the
vectors that the model now gives passed all 17 bench items, while the lock
check failed, as it must on changed vectors.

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
reuses that placement. A clean checkout of commit 6ae74ac passed it in
1,528 s with an empty home folder, at low priority beside two global route
runs.
The proofs of the surviving mutants (`make mutant-proofs`) took 2,123 s on
two cores in their last full run (runs/mutants.rst) and are not part of it.
