pimento_pce_place_8: the trial global route without the untreed clock
=======================================================================

Inputs: the RTL and scripts of aec2ecd through ``make top-synth
top-floorplan top-place top-route-estimate`` at four threads, with the
partition's views from ``make bank-abstract`` on the router's database of
``pce_bank_route_7``. Synthesis and the floorplan are those of
``pimento_pce_place_7``.

The trial global route stopped as in ``pimento_pce_place_7``, on another
edge over ``u_bank1``::

    [INFO GRT-0002] Maximum degree: 3590
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (154, 592) usage=65535 limit=3900

The net of 3,590 pins is ``clk``, which has no tree before the clock tree
stage. With ``-skip_large_fanout_nets 1000`` the same placement routes, and
the trial route now leaves nets over 1,000 pins out (commit 4142af5). The
stage's own global route runs after the tree and is not changed. The
router's other engine (``-use_cugr``) was tried once on the placement of
``pimento_pce_place_7`` and reported 151,536 wire overflow, so it was not
pursued.

::

    M4             1222119        360650           29.51%             5 /  1 / 412
    M6              759373        175236           23.08%             3 /  0 / 1382
    Total          7554117       2251677           29.81%            12 / 13 / 2270

Of the 2,270, 1,428 lie on horizontal edges over the banks that offer no
track at all (``capacity:0``), 1 to 25 um east of the banks' west edge,
at the heights of the inner banks' middles (y 180 to 200 and 300 to 320 um).
The nets are the output stage's (953 markers), unnamed repair nets (778) and
the banks' return and request nets. Each comes down on M7 over a bank and
turns west to the spine, which needs a horizontal layer, and over a bank
that blocks M1 to M6 the only one is M8, which carries no signals. The
route cuts show 9 to 33 nets on M7 over the inner banks' strip, far below
the 130 that the floorplan plans for it.

=====================================  ===================  ===================
Figure (placed, before repair)         place_7              this run
=====================================  ===================  ===================
partition views                        placed partition     routed partition
placed cells                           64,695               64,697
setup WNS / TNS (ps)                   -459.4 / -375,978.4  -379.9 / -337,580.6
hold WNS (ps)                          -18.7                -18.8
request paths against 350 ps           160.3 ps             179.4 ps
return paths, pins at 650 ps           101.0 ps             101.0 ps
trial global route overflow            stopped (GRT-0228)   2,270
=====================================  ===================  ===================

Not run: setup repair, the clock tree and routing.
