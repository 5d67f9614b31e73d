Wire parasitics against the extraction
======================================

The flow estimates wire resistance and capacitance twice before the layout
is extracted. Placement and the clock tree stage estimate each net as a
Steiner tree at one value per micron, one for signals and one for clocks.
Global routing estimates each net along its routed guides at a value for
each layer and each via. Until now both sets of values came from the kit's
platform, which fitted them on other designs. On route-3, setup at SS went
from -27.7 ps at global route to -45.4 ps on the extracted layout. This
record compares the estimates with the sign-off extraction on the same
layout, and gives the values that the flow now uses.

Run
---

The comparison used the route-3 detailed route and its sign-off extraction
at SS, which is OpenRCX with the kit's single set of rules. The SS, TT and
FF parasitics of that run are the same file, and so is the extraction that
the ECO stage reads. One OpenROAD session on four threads loaded the routed
database with the slow Liberty set and the functional SDC, at commit
81e610b. It ran global routing again with the stage's layer adjustments,
estimated parasitics from placement and from global routing, read the
extraction, and then estimated again with each trial set of values. The
session's own figures for the extraction equal sign-off's (-45.4 ps,
-441.5 ps, 934 slew violations), and a repeat of the platform values after
reading the extraction gave the platform figures again.

Layers and vias
---------------

For each of the 101,265 nets, the routed length on each layer and the vias
on each cut layer were taken from the detailed route, and the net's total
resistance and capacitance from the extraction. A non-negative least-squares
fit over all nets gives the values per micron and per via. Resistance fits
every net to within 1% (10th to 90th percentile 0.999 to 1.007), so the
rules' resistance is linear in length on each layer. Capacitance scatters
from net to net, since coupling depends on the neighbours. The fit is
within 0.83 to 1.26 of a net's extracted value at the 10th and 90th
percentile, and 0.995 on the total.

Resistance is in ohm per micron, or ohm per via, and capacitance in fF per
micron. The adopted values are explained below.

===== ========== ========== =========== ========= ========== =========== =========
Layer Length, um R platform R extracted R adopted C platform C extracted C adopted
===== ========== ========== =========== ========= ========== =========== =========
M2    139,279    46.2       29.7        39.5      0.185      0.196       0.185
M3    334,832    36.3       31.3        41.6      0.154      0.172       0.162
M4    124,442    20.3       18.0        24.0      0.189      0.182       0.172
M5    182,357    19.3       19.0        25.2      0.172      0.186       0.175
M6    75,641     11.9       11.9        15.8      0.176      0.188       0.178
M7    54,032     12.5       12.5        16.6      0.147      0.210       0.198
===== ========== ========== =========== ========= ========== =========== =========

====== ========= ========= ========= =======
Via    Count     Platform  Extracted Adopted
====== ========= ========= ========= =======
V1     282,025   17.2      17.5      23.2
V2     562,541   17.2      17.8      23.6
V3     137,476   17.2      17.8      23.6
V4     42,041    11.8      12.2      16.2
V5     15,425    11.8      12.2      16.2
V6     4,236     8.2       8.6       11.4
====== ========= ========= ========= =======

Weighted by the routed length, the platform's capacitance is 0.168 fF/um
against the extraction's 0.184, which is 8.6% low. Its wire resistance is
28.8 ohm/um against 24.1, which is high, mostly on M2. The vias carry 45%
of all routed resistance. Over all nets, the extraction has 43.9 ohm and
0.184 fF per routed micron, and clock nets 52.4 ohm and 0.170 fF.

Sample nets
-----------

The sample holds 265 signal nets, at most 40 from each of seven bands of
routed length between 0.5 and 114 um, and all 1,667 clock nets, 1,141 of
them leaf nets. For each net the session read the wire capacitance, the
wire delay from the driver to each sink (the Elmore delay of the delay
calculator, rising, with the SDC's 5% net derate on both sides), and the
transition at each sink. Ratios are estimate over extraction. The sum is
the ratio of the sample's totals, which long nets dominate, and the median
is that of the per-net or per-sink ratios.

============================== ========= ========= ========= =========
Estimate over extraction       Global    Global    Placement Placement
                               platform  adopted   platform  adopted
============================== ========= ========= ========= =========
Signal wire cap, sum           0.945     1.000     0.904     1.000
Signal wire cap, median        0.990     1.020     0.906     1.002
Signal wire delay, sum         0.836     0.976     0.828     1.007
Signal wire delay, median      0.868     0.969     0.623     0.755
Signal sink transition, median 0.975     0.998     0.939     0.980
Clock wire cap, sum            1.167     1.175     0.943     1.019
Clock wire delay, sum          1.163     1.325     0.877     1.073
Clock sink transition, median  1.040     1.053     0.988     1.008
============================== ========= ========= ========= =========

On the signal sample, the extraction has 1,312 fF of wire and a mean wire
delay of 5.32 ps over 503 sinks. The global route estimate with the
platform values had 1,240 fF and 4.45 ps, and with the adopted values
1,312 fF and 5.19 ps.

The clock tree stage estimates clock wires on M5 alone. With the platform's
M5, the clock sample's wire delay was 0.73 of the extraction's at a
capacitance ratio of 1.00. With the adopted M5 it is 0.92 at 1.08.

Slack and slew
--------------

The same netlist and constraints, at SS, with each source of parasitics:

==================== ========= ========== ================
Parasitics           Setup WNS Setup TNS  Slew violations
==================== ========= ========== ================
Extraction           -45.4 ps  -441.5 ps  934
Global, platform     -27.9 ps  -122.8 ps  14
Global, adopted      -43.2 ps  -454.3 ps  210
Placement, platform  -15.9 ps  -52.6 ps   66
Placement, adopted   -49.1 ps  -1048.0 ps 570
==================== ========= ========== ================

Slew violations count pins over the SDC's 80 ps data limit or 50 ps clock
limit. Each estimate's transition was read at 922 of the extraction's 934,
all but 12 output ports. Most lie just over the limit, with a median of
83.4 ps. The
global route estimate put them at a median of 73.4 ps with the platform
values and 76.0 ps with the adopted ones. Pins picked for their high
extracted transition are those where the estimate errs low, so an estimate
that matches on average still counts fewer violations. A repair target
below the limit covers this many of the 922 pins.

==================== ======= ======= =======
Repair target        80 ps   72 ps   64 ps
==================== ======= ======= =======
Global, platform     0       520     644
Global, adopted      132     682     872
==================== ======= ======= =======

The 388 slew violations that the ECO stage's repair reported on route-3 were
found on an extraction identical to sign-off's, so the gap to its 934 owes
nothing to the estimate. Repair counts each driver net once, and sign-off
counts pins.

Adopted values
--------------

With the extraction's own layer and via values, global routing gave the
signal sample 6% too much capacitance and 23% too little wire delay (sum
ratios 1.059 and 0.774). Its guides run from gcell to gcell, longer than
the routed wire on short nets, and leave out the pin access and the
detours of detailed routing, which add resistance. The adopted layer and
via values are therefore the extraction's, with capacitance scaled by 0.944
and resistance by 1.33. A trial that scaled resistance by 1.33 only on M2,
M3, V1 and V2, and by 1.1 above, left the signal wire delay at 0.91 and
setup at -38.5 ps, and helped the clocks little (wire delay 1.26).

The placement values were fitted on the sample directly. Signal wires have
36.7 ohm/um and 0.192 fF/um, against the platform's 32.3 and 0.173. Clock
wires have 51.0 ohm/um and 0.149 fF/um, against 51.4 and 0.145.

What remains uncalibrated
-------------------------

- Clock nets at global route. One set of layer values serves signals and
  clocks, and global routing overestimates the short leaf nets. Clock wire
  capacitance stays 17% high and wire delay rises from 16% to 32% high. The
  absolute error is small (1.80 against 1.36 ps of mean wire delay), and it
  is common to launch and capture where both leaves are alike.
- Per-net scatter. At global route, 10% of the signal nets are estimated
  below 0.85 of their extracted capacitance and 10% above 1.77. At
  placement, short nets' wire delay is still a median 0.76 of the
  extraction, since a Steiner tree has no pin access.
- Slew counts. The adopted values count 210 of the extraction's 934
  violations. Repair needs a target under the limit, and 20% covers 95% of
  the pins that sign-off finds.
- Placement slack. TNS from the placement estimate is now pessimistic
  (-1,048 against -441.5 ps), from the long nets whose Steiner estimate
  exceeds their routed capacitance.
- Corners. The kit has one set of extraction rules, so the values serve
  every corner. Hold at FF was not compared.
- Fit and check used the same layout. No other database was tried, and no
  stage of the flow has yet run with the new values.
- The back-end stage keys do not hash the file of wire values, so a change
  to that file alone does not rerun the stages.
