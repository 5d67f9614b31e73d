Routing of the frozen RTL
=========================

The route stages ran on the cts-2 database from a clean checkout, as part of
``make signoff``. Global routing on M2 to M7, with the layer adjustments of
route-1, needed its extra iterations again and ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              803748        292146           36.35%             0 /  0 /  0
    M3             1083370        572891           52.88%             0 /  0 /  0
    M4              932074        157930           16.94%             0 /  0 /  0
    M5             1011200        320771           31.72%             0 /  0 /  0
    Total          5742772       1571380           27.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1067325 um

Repair against the global-route wires fixed 142 slew violations with 214
buffers and 54 resizes, and 60 hold endpoints with 61 buffers. Legalizing the
new cells cost setup, from -16.0 to -27.7 ps at SS. The stage took 595 s,
and 145,996 fill, decap and tap cells went in before detailed routing.

=================== ============ ================= ==================
Figure              cts-2        global route      after repair
=================== ============ ================= ==================
Setup WNS, SS       0            -16.0 ps          -27.7 ps
Setup TNS, SS       0            -76.3 ps          -125.4 ps
Hold WNS, SS, FF    0            0                 0
Overflow            n/a          0                 0
=================== ============ ================= ==================

Detailed route
--------------

Detailed routing ran on twelve threads in up to 37 GB. The first three
iterations took most of the time. The count then fell to 4 by the sixteenth
iteration and crept down from there, to 2 shorts on M6 by the fortieth::

    iteration   0      1      2      3    4    5    6    7    8    9   10   11   12 to 15  16 to 37  38 to 40
    violations  28414  4341   3089   279  203  130  119  119  111  103  60   39   38 to 10  4 or 3    4, then 2
    minutes     33     40     26     14   5    3    2    2    5    4    3    12   2 to 10   1 to 8    4 each

    Viol/Layer          M6
    Short                2

The last iterations ran on one thread, about four minutes each, and the
stock end is iteration 64. The run was stopped after iteration 40, three
hours and twenty minutes in, since it could not have ended and been signed
off within the time left. The router writes its database and its marker
report only when it stops, so the stopped run left neither, and the places
of the two shorts are not known. M6 carries the 0.288 um supply straps every
5.4 um, so the likely cause is a net that meets a fixed supply shape there.

The route stage now stops at iteration 20 and keeps its database, and the ECO
stage rips up and reroutes the nets at the markers. That version has not run
yet.

What was tried
--------------

Halving the M5 and M6 strap count (a pitch of 10.8 um for 5.4) would free
M3 and M4 of half the via stacks from the M2 rails, where most of the first
iterations' violations were. The trial's power grid stage stopped with
PDN-0233: with that pitch no M5 strap crossed the supply stripes of the five
inner delay buffer macros. It needs an offset that lands a strap on each
macro before it can be judged at global route.
