pimento_pce_place_9: M6 open over the banks' west strip
=========================================================

Inputs: the placement of ``pimento_pce_place_7`` (the partition's placed
views) placed again, with the partition's abstract edited so that its M6
obstruction starts 12.4 um east of its west edge, the strip of the
floorplan's plan. The partition's M6 supply straps stay in the abstract as
pin shapes. The trial global route left out nets over 1,000 pins.

It tests whether the steps from M7 over a bank down to the spine, which
made most of the overflow of ``pimento_pce_place_8``, find tracks when the
bank leaves M6 free of its own signals there. The routed partition of
``pce_bank_route_7`` has 199 nets and 1,216 um of M6 wire in that strip, so
the edit stands for a partition routed with the strip kept free, not for
the one that exists.

::

    M6         Horizontal    1192886        811064          32.01%
    M6              811064        176657           21.78%             2 /  0 / 286
    Total          7753385       2229873           28.76%             7 / 11 / 530
    route cuts: middle channel  y  251.24 | spine 1017/816/362 | strip 78/55/67 | banks 3/1/9 | east 7/0/0

=====================================  ===================  ===================
Figure                                 place_8              this run
=====================================  ===================  ===================
partition views                        routed partition     placed partition,
                                                            M6 strip open
setup WNS (ps)                         -379.9               -459.4
M6 resources after the reserve         759,373              811,064
overflow, total                        2,270                530
  on edges with no track               1,428                147
  M2 / M3 / M4                         104 / 141 / 412      47 / 40 / 74
  M5 / M6 / M7                         136 / 1,382 / 95     55 / 286 / 28
=====================================  ===================  ===================

The placements differ, so the comparison is not exact, but the steps over
the banks account for most of the difference. The 147 markers left on edges
with no track lie 15 to 25 um east of the banks' west edge, beyond the
strip. The rest is in the spine, most of it horizontal in the cache's band
(x 30 to 50 um).

The partition now makes the strip itself: an M6 routing obstruction over
its west 13.0 um after its grid (``flow/pce_bank/post_pdn.tcl``), left out
of its abstract's M6 obstruction once no signal wire lies in it. The
abstract's check failed as it should on the router's database of
``pce_bank_route_7`` with the obstruction added afterwards (``FLW-0926``,
303 signal shapes on M6 in the strip).

Not run: setup repair, the clock tree and routing.
