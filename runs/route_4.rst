Closure run route-4
===================

Run route-4 rebuilds the frozen RTL from synthesis with the fixes that the
sign-off of route-3 called for, each at its cause:

- the flow's wire RC fitted to the sign-off extraction (``correlation.rst``),
- the outline fixed at the RTL freeze, and a keep-out of 3 um along each
  macro's pin edge and 1 um along its other edges,
- a buffer at every data port,
- the clock tree's branches levelled and the SRAMs clocked ahead of the
  registers (``cts_3.rst``),
- slew and capacitance repaired 20% under their limits and setup 20 ps over
  it at the tree stage, hold 15 ps over it at global route,
- a power grid with two M5 straps of each net over every delay-buffer bank,
  M8 and M9 at twice the density, and no rail in a macro's obstruction
  (``grid.rst``).

Placement
---------

Placement took 1,277 s. With the fitted wire RC its timing-driven passes
found 6,965 and then 4,637 slew violations and added 22,254 buffers, against
17,711 in route-3, and ``buffer_ports`` added 529 input and 1,292 output
buffers. Setup at SS with ideal clocks read -101.4 ps over 15 endpoints,
where the old RC had read 0, since the fitted RC is pessimistic on
placement's Steiner wires (``correlation.rst``).

Global route
------------

Global routing ended without overflow at 28.5% of the routing resource,
with M3 the busiest layer at 57.4%. Before its repair setup was met at SS on
the global-route wires, and hold missed by 20.7 ps at SS on the AXI read
data registers. Repair added 291 buffers for slew, resized 48 cells and
added 712 hold buffers::

    5_global_route_repaired slow setup wns -8.8 ps tns -19.9 ps
    5_global_route_repaired slow hold wns 0.0 ps tns 0.0 ps
    5_global_route_repaired fast setup wns 0.0 ps tns 0.0 ps
    5_global_route_repaired fast hold wns 0.0 ps tns 0.0 ps

=============================== ============= =============
Figure after global route       route-3       route-4
=============================== ============= =============
Setup WNS at SS                 -27.7 ps      -8.8 ps
Setup TNS at SS                 -125.4 ps     -19.9 ps
Wire RC                         platform      fitted
Overflow                        0             0
Standard cells                  99,031        105,828
Cell area                       12,596 um2    13,367 um2
Hold buffers                    13,598        11,851
Wire length, global route       n/a           1,113,518 um
=============================== ============= =============

Route-3's column counts its final database. The fitted RC reads setup
about as the extraction does (-43.2 ps on route-3's own layout against
-45.4 ps extracted), so the -8.8 ps here is expected to hold after
detailed routing within a few picoseconds, where route-3's estimate lost
17.7 ps.

The cell count grew by 6,797. The placement's timing-driven buffering kept
2,904 more buffers, the port buffers added 1,821 and the repair margins
3,614 more slew and long-wire buffers, while hold buffers fell by 1,747.

Detailed route
--------------

Detailed routing ran alone on twelve threads and converged to no violation
at its seventh iteration, in 2 h 9 min of routing (8,238 s for the stage)
and up to 38.0 GB. Route-3 had stopped at its twentieth iteration with four
markers at SRAM pins after 2 h 56 min::

    iteration   0      1      2      3    4    5    6
    violations  28130  4543   3219   94   7    7    0
    minutes     35     43     32     13   2    1    3

    Total wire length = 951337 um.
    Total number of vias = 1100752.
    [INFO ANT-0002] Found 0 net violations.
    detailed route ends with 0 violations

The first three iterations cost as much as route-3's, since the router
starts from the same global guides over more nets. From the fourth on the
markers cleared where route-3's had lingered at the SRAM pin rows: 94
against 279 after iteration 3, and none left after iteration 6. The pin-edge
keep-outs left the router room to fan the pins out on M4 and M5.

The final stage extracted the routed layout and read setup at SS 6.8 ps
worse than the global route's estimate, where route-3 had lost 17.7 ps::

    6_final slow setup wns -15.6 ps tns -75.0 ps
    6_final slow hold wns 0.0 ps tns 0.0 ps
    6_final fast setup wns 0.0 ps tns 0.0 ps
    6_final fast hold wns 0.0 ps tns 0.0 ps

=============================== ============= =============
Figure                          route-3       route-4
=============================== ============= =============
Router markers                  4             0
Iterations                      20 (capped)   7
Routing time                    2 h 56 min    2 h 9 min
Wire length                     910,581 um    951,337 um
Setup WNS at SS, extracted      -45.4 ps      -15.6 ps
Setup TNS at SS, extracted      -441.5 ps     -75.0 ps
Hold at SS and FF               met           met
=============================== ============= =============
