Power grid for static drop
==========================

Route-3's sign-off found a static drop of 3.45% on VDD and 3.29% on VSS,
against the limit of 3%, both at the supply node of
``u_inner_buffer.u_bank1``. The ten delay-buffer banks are the worst points
of the die, each at 21 to 24 mV, while standard cells away from them see
about 6 mV. The same run found a VSS rail on M1 and M2 inside the
obstruction of ``u_inner_buffer.u_bank4``. Both are fixed in the power
grid script.

Cause of the drop
-----------------

A bank is 8.36 um wide and draws 7 mW in the static analysis, its
Liberty power of 5.0 mW and the 2.0 mW that sign-off adds to each
fakeregfile. The core's M5 straps have a pitch of 5.4 um, so each bank is
crossed by exactly one M5 strap of each net, and its eighteen M4 supply
stripes of that net reach the grid only through that strap. In the
sign-off current map, the six V5 vias along that strap carry 1.7 to
2.3 mA each, and the M6 and M7 wires beside them 1.0 to 1.5 mA, so the
whole 10 mA of the bank is funnelled through one 0.12 um strap before it
spreads. The M8 segments next to the M9 crossings carry up to 4 mA, the
largest currents of the die, but they are short and wide and add only a
few millivolts.

Experiment
----------

The grid was rebuilt on a copy of the placed database of route-3, and
OpenROAD's ``analyze_power_grid`` ran on it at 0.7 V with the M9 pin
straps as the only sources (``-source_type FULL``, which on this grid
fixes exactly the M9 straps). Layer and via resistances are the
platform's RC settings, with 0.01 for M8 and M9 as sign-off uses.
Instance power comes from the route-3 power report, matched by instance
name. The report's macros carry their Liberty power plus 4.0 mW for each
fakeram and 2.0 mW for each fakeregfile, 121.6 mW in all. The cells of the
routed netlist that the placed database lacks, mainly the clock tree and
repair buffers, hold 14.4 mW, which is spread over the matched cells by a
factor of 2.31. ``set_pdnsim_inst_power`` adds to the power that PDNSim
takes from STA, so STA's own activity was set to zero, which leaves 1.9
mW of its leakage. The macros' override was lowered by their leakage so
that it is not counted twice.

With today's grid the experiment gives 24.6 mV (3.51%) on VDD and 23.5
mV (3.35%) on VSS at ``u_inner_buffer.u_bank1``, within 0.06 points of
sign-off.

======= ================================================ ============= =============
Variant Grid                                             VDD drop      VSS drop
======= ================================================ ============= =============
v0      route-3 grid                                     24.6 mV 3.51% 23.5 mV 3.35%
v1      M8 and M9 at 10.8 um pitch, 2.0 um wide          18.2 mV 2.60% 17.5 mV 2.50%
v2      v1, four M5 straps of each net over every bank   10.1 mV 1.44% 9.2 mV 1.32%
v4      v1, two M5 straps of each net over every bank    13.7 mV 1.96% 12.8 mV 1.83%
chosen  v4 with M8 and M9 1.6 um wide                    14.1 mV 2.01% 13.0 mV 1.86%
======= ================================================ ============= =============

Variant v1 changes only the free layers, and takes a quarter off the
drop, not enough for the margin. The banks' own M5 straps take most of
the rest. A variant that also gave the
banks their own M6 straps at 2.7 um failed ``check_power_grid``, since no
M7 strap crosses the outer banks and their M6 straps were left
unconnected. The same M5 straps over the fakerams were not analysed,
since the fakerams are not the worst points once the banks are fixed.

Chosen grid
-----------

The banks get a macro grid of their own, with M5 straps of 0.12 um at a
pitch of 4.32 um, two of each net over every bank, joined to the banks'
M4 stripes and to the core's M6 straps. The core's M5 straps are left out
over the banks, where the macro grid replaces them. M8 and M9 go from a
pitch of 21.6 um to 10.8 um, at the width of 1.6 um that the deck has
passed, with the spacing of 1.0 um that the wide-wire rule of both layers
asks for. The fakeram grid is unchanged.

The worst point moves from ``u_inner_buffer.u_bank1`` to the west column
of the outer delay buffer. Both rails stay about one point under the
limit, and 0.4 points under the 2.4% aimed for:

============================ ============================ ============================
Figure                       route-3 grid                 chosen grid
============================ ============================ ============================
Worst VDD node, mV           u_inner_buffer.u_bank1 24.6  u_outer_buffer.u_bank0 14.1
Worst VSS node, mV           u_inner_buffer.u_bank1 23.5  u_outer_buffer.u_bank1 13.0
Worst standard cell, VDD, mV 10.9                         7.1
============================ ============================ ============================

Signal-track cost
-----------------

A strap blocks the tracks that a minimum-width signal could not take
beside it at the layer's wide-wire spacing: six M5 tracks for a 0.12 um
strap, eight M6 tracks for 0.288 um and eleven M7 tracks for 0.544 um.

===== ============================ ============================ ===============================
Layer Route-3 grid                 Chosen grid                  Change
===== ============================ ============================ ===============================
M5    12 of 112 tracks per 5.4 um  the same, and 24 of 174      12 tracks over each bank, 0.4%
      (10.7%), 12 of 174 over a    tracks over a bank (13.8%)   of the die's M5 track length
      bank (6.9%)
M6    16 of 84 tracks per 5.4 um   unchanged                    none
M7    22 of 169 tracks per 10.8 um unchanged                    none
M8    supply only                  twice the straps             no signal routes above M7
M9    supply only                  twice the straps             no signal routes above M7
===== ============================ ============================ ===============================

Rail in the obstruction of u_inner_buffer.u_bank4
-------------------------------------------------

The inner delay buffer's banks 1 and 4 end at y = 60.48 um, which is also
the boundary between rows 215 and 216. The floorplan cut row 216 at bank 4,
but row 215 runs beneath the bank along its whole width, and its VSS rails
on M1 and M2, 18 nm wide and centred on the boundary, reach 9 nm into the
bank's obstruction from x = 145.284 to 153.644 um. Bank 1 sits on bank 2
with a gap of 32 nm, so no row and no rail lies under it. The grid script
now cuts back any row whose edge lies within 27 nm of a macro's edge,
half a rail and the M2 spacing, under that macro, and removes the taps that
stood there. The rows keep the same distance from the macro's side. The
script then stops with an error if any supply wire on M1 to M3 enters a
macro. On the route-3 floorplan three row pieces are cut: row 215 under
``u_inner_buffer.u_bank4``, and row 457 over ``u_outer_buffer.u_bank0``
and ``u_bank3``, whose bottom rail lay 5 nm above their obstructions.
With the cut turned off, the check stops the script::

    VSS M2 wire at (130.194, 60.471) um runs into u_inner_buffer.u_bank4.u_macro

With the cut, the script ran through on a copy of the route-3 floorplan,
and ``check_power_grid`` found every shape of both nets connected.

What the estimate leaves out
----------------------------

The figures come from the placed database with the route-3 powers mapped
onto it, not from the routed layout that sign-off reads. The clock tree,
the repair buffers and the fillers are missing, and their power is spread
over the placed cells in proportion to their own, not at the places where
they will stand. Sign-off's drop for the next layout may differ from
these figures by the 0.06 points seen on the route-3 grid, or more where
the new placement differs. Current density is not judged, since the kit
has no current limits. The grid's design rules are only
checked here by pdngen and ``check_power_grid``. The deck's verdict on the
wider M8 and M9 spacing and on the banks' M5 straps awaits the next
sign-off run, as does the placement check on the rows that were cut.

Sign-off of route-4
-------------------

Run route-4 was built with this grid. Sign-off read a static drop of 2.00%
on VDD and 1.87% on VSS at 124.3 mW, fed over 16 M9 pin shapes a rail,
within 0.01 points of the estimate. Its placement, grid and DRC checks
passed, the last on the windows it samples, and no rail runs into a macro's
obstruction.

============== ============= ============= =============
Rail           route-3       estimate      route-4
============== ============= ============= =============
VDD            3.45%         2.01%         2.00%
VSS            3.29%         1.86%         1.87%
============== ============= ============= =============
