pimento_pce_place_7: the top rebuilt on a new build folder
===========================================================

Inputs: the RTL and scripts of efcd204 through ``make top-synth
top-floorplan top-place top-route-estimate`` at four threads, on an empty
build folder. The partition's views came from ``make bank-abstract`` on its
placed database (``make bank-place`` at four threads), because no routed
partition existed yet. Trial 13 had the views of ``pce_bank_route_5``.

Synthesis gave the same 57,003 cells as trial 13 (run
``pimento_pce_synth_6``), and the floorplan script printed the same sizes.
The placement differs, because timing-driven placement reads the
partition's placed Liberty, whose pin timing differs from the routed one.

The trial global route stopped in its first extra iteration::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/10
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (146, 583) usage=65535 limit=3900

A usage of 65,535 is the largest 16-bit value, so the edge's count most
likely wrapped below zero during rip-up. It is the router's fault, not a
figure of the design, and this run gives no overflow.

===================================  ===================  ===================
Figure (placed, before repair)       trial 13             this run
===================================  ===================  ===================
partition views                      ``pce_bank_route_5`` placed partition
cells at synthesis                   57,003               57,003
placed cells, area                   64,779, 11,593.9     64,695, 11,571.0
                                     um2                  um2
setup WNS / TNS (ps)                 -406.9 / -368,531.4  -459.4 / -375,978.4
hold WNS (ps)                        -18.3                -18.7
request paths against 350 ps         184.4 ps             160.3 ps
return paths, pins at 650 ps         80.6 ps              101.0 ps
trial global route overflow          5,063                stopped (GRT-0228)
===================================  ===================  ===================

Not run: the trial global route on a placement with routed partition views
from this build, setup repair, the clock tree and routing.
