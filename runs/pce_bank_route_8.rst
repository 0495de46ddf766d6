pce_bank_route_8: the partition with its M6 bands
==================================================

``make bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco
bank-final bank-abstract bank-clocks bank-check`` ran on an empty build
folder at eight threads with the scripts of 33aec0c, in which the partition
keeps its signals out of 21 bands of M6 in its west 13.0 um (see
``pimento_pce_place_10``). Then ``signoff run signoff/pce_bank.toml -j 8
--record`` ran from the repository's root on that build folder
(``-D work=...``)::

    SIGNOFF PASS pce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record.

::

    [INFO FLW-0925] west strip: 21 bands of M6 kept free of signals over 13.0 um
    [INFO FLW-0881] eco: 35 cells added, 0 removed, 85 nets rerouted
    [INFO FLW-0883] eco: 20335 nets held as fixed wiring, 2610 beside changed cells routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0880] eco after: setup 7.8 ps, hold 9.6 ps

The partition's global route ended with no overflow after extra
iterations (12 min, against 1 min without the bands). The router's detailed
route and the ECO's each ended clean.

==================================  ===================  ===================
Figure (sign-off, SS unless noted)  ``pce_bank_route_7``  this run
==================================  ===================  ===================
M6 in the west 13.0 um              signals allowed      21 bands kept free
wire length                         305,165 um           309,596 um (router)
setup into registers                +7.4 ps              +18.8 ps
return outputs against 350 ps       +17.7 ps             +29.4 ps
hold at FF                          +13.7 ps             +11.6 ps
port-register skew                  47.7 ps              43.6 ps
clock skew (sign-off)               107.6 ps             107.7 ps
clock slew at TT                    33.9 ps              34.3 ps
static drop VDD, VSS                0.21%, 0.29%         0.21%, 0.29%
placed cells, cell area             21,477, 3,697.7 um2  21,651, 3,729.8 um2
==================================  ===================  ===================

``make bank-clocks`` gives 4,898 registers at 386.0 ps mean insertion with
83.9 ps of skew at SS.

Not run: the partition's hand-off views (``make views``) and a sign-off run
without ``--record`` on the new record.
