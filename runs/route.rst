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
the final ECO stage is meant to recover on the routed database. Detailed
routing started on this database and had not finished when the run was
stopped, so there is no DRC count, no extracted timing, no GDS and no
``signoff run`` on it yet. 136,206 fill cells went in before detailed routing.
