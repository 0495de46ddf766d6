pce_bank_route_7: the partition signed off
===========================================

``make bank-synth bank-floorplan bank-place bank-cts bank-route`` ran on an
empty build folder at eight threads with the scripts of aec2ecd, and gave
the route of ``pce_bank_route_6`` again (305,081 um of wire, no routing
fault). ``make bank-eco bank-final bank-abstract bank-clocks bank-check``
followed with the ECO stage of 4142af5, then ``signoff run
signoff/pce_bank.toml -j 8 --record`` and, with the pending rows that no
longer had anything under them taken out, the same run without
``--record``::

    SIGNOFF PASS pce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage
-------------

The ECO stage first stopped again on the fault of ``pce_bank_route_6``::

    violation type: Lef58SpacingEndOfLine
    	srcs: net:net3224 net:net10535
    	bbox = (109.6610, 45.1980) - (109.6870, 45.2160) on Layer M2

Both nets have a pin on ``_7677_`` (``AND5x1_ASAP7_75t_R``). The repair gave
one of its pins a new net through a buffer, so the cell itself did not
change, and only cells that changed released their neighbours' M1 and M2
wiring. The other net on the cell stayed held as fixed wiring beside the new
net's pin access. A second detailed route over the whole block with every
net's wiring in place was tried first (aec2ecd). It stayed at 227
violations through two passes and stopped on ``[ERROR DRT-1231] Pin
g_way\[0\].u_way/value_low\[26\]$_DFF_P_/D does not have access point``, so
it was taken out. In 4142af5 every cell on a rerouted net releases its
neighbours' wiring as a changed cell does::

    [INFO FLW-0881] eco: 39 cells added, 0 removed, 109 nets rerouted
    [INFO FLW-0883] eco: 20051 nets held as fixed wiring, 2696 beside changed cells routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0880] eco after: setup 0.2 ps, hold 13.7 ps

The detailed route took 26 min at eight threads.

Sign-off
--------

==================================  ===================  ===================
Figure (sign-off, SS unless noted)  ``pce_bank_route_6``  this run
                                    (no ECO)
==================================  ===================  ===================
setup into registers                met                  +7.4 ps
return outputs against 350 ps       -16.1 ps (1 of 340)  +17.7 ps
hold at FF                          +13.6 ps             +13.7 ps
port-register skew                  47.8 ps              47.7 ps
clock skew (sign-off)               100.3 ps             107.6 ps
clock slew at TT                    61.3 ps (1 pin)      33.9 ps
static drop VDD, VSS                0.21%, 0.29%         0.21%, 0.29%
placed cells, cell area             21,438, 3,691.2 um2  21,477, 3,697.7 um2
power at TT (workload)              82.1 mW              82.1 mW
checks passing                      25                   29
==================================  ===================  ===================

The worst setup path runs from ``req_valid[0]`` into
``g_way[2].u_way/word[9]``, the worst output from
``g_way[0].u_way/select[0]`` to ``ret_rule[201]``, and the worst hold at FF
is a scan path inside the request unit. ``make bank-clocks`` gives 4,898
registers at 383.8 ps mean insertion with 86.6 ps of skew at SS (extracted
by the flow) and 239.2 ps with 74.3 ps at FF.

Not run: the partition's hand-off views (``make views``), which also need
a routed top.
