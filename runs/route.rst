Global route on cts-1
=====================

The route stage took the cts-1 database through global routing on M2 to M7
with the layer adjustments lowered on M4 to M7, repair of slew and hold
(setup repair is left out after global route, since it crashed there in the
trial, see ``route_trial.rst``), antenna repair and fill. The first pass
overflowed, and the extra congestion iterations cleared it::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              785321        292314           37.22%             0 /  0 /  0
    M3             1061086        575900           54.27%             0 /  0 /  0
    M5              993101        324945           32.72%             0 /  0 /  0
    Total          5630878       1576386           28.00%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1066345 um

=================== ============ ============
Figure              cts-1        route-1
=================== ============ ============
Setup WNS, SS       0            -12.2 ps
Setup TNS, SS       0            -58.2 ps
Hold WNS, SS, FF    0            0
Overflow            n/a          0
Antenna violations  n/a          0
Routed nets         n/a          97,667
=================== ============ ============

Setup at SS lost 12 ps to the global-route parasitics, within the margin that
the ECO stage on the routed database is meant to recover. 136,206 fill cells
went in before detailed routing.

Detailed routing was started again on this database with eight threads. Its
first iteration took 48 minutes and left 27,506 violations, most of them on
M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   1447      0    453      0    161
    Metal Spacing      121      0    625      0   2082      0    334
    Short                0      1   2483     91    921     23    253
    eolKeepOut           0      0   7887      0   1453      0    675
    [INFO DRT-0267] cpu time = 06:04:57, elapsed time = 00:47:41, memory = 31133.01 (MB)

The run was stopped in its second iteration, at 21,295 violations, when the
RTL equivalence fix (``rtl_equivalence.rst``) and the clock tree changes
called for a new pass from synthesis. It gave no DRC count, extracted timing
or GDS. Detailed routing now runs on twelve threads, and two of them at once
would not fit in memory (33 GB at the second iteration).
