pce_bank_route_9: the partition with its grid's M3 pads kept clear
==================================  ======================  ======================

``make bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco
bank-final`` ran on an empty build folder at eight threads with the flow of
e12aaf7, in which the grid puts an M3 obstruction 7 nm wider than each M3 pad
of its M2 to M5 via stacks (``flow/pce_bank/post_pdn.tcl``), so that the
router keeps signal wires 25 nm from the pads' 34 nm ends, as M3.S.2 of the
ASAP7 design rule manual asks. In ``pce_bank_route_8`` 3,709 wires passed such
a pad at 21.0 nm (run ``layout_gaps_1``).

::

    [INFO FLW-0925] west strip: 21 bands of M6 kept free of signals over 13.0 um
    [INFO FLW-0926] grid: 63052 M3 via pads kept 25 nm from signal wires
    [INFO DRT-0199]   Number of violations = 11778.
    [INFO DRT-0199]   Number of violations = 2175.
    [INFO DRT-0199]   Number of violations = 1450.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0880] eco before: setup -30.9 ps, hold 11.7 ps
    [INFO FLW-0881] eco: 26 cells added, 0 removed, 82 nets rerouted
    [INFO FLW-0880] eco after: setup -26.4 ps, hold 12.6 ps

The router's detailed route and the ECO's each ended clean. The ECO's figures
come from the flow's own extraction; sign-off's extraction meets setup.
``make bank-layout-gaps`` on the final GDS::

    layout_gaps: PASS, 0 markers

``signoff run signoff/pce_bank.toml -j 8 --record`` ran on that build folder
from a checkout of 0f4ac83 with the flow change of e12aaf7 (23 min); the lock
check is not applicable there, as that checkout has no locked copy beside it::

    SIGNOFF PASS pce_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    note: the deck ran on 65 of the die's 325 windows; --seed draws others

==================================  ======================  ======================
Figure (sign-off, SS unless noted)  ``pce_bank_route_8``    this run
==================================  ======================  ======================
M3 pads of the grid's via stacks    no obstruction          63,052 kept clear
``make layout-gaps``                3,709 M3.S.2            none
setup into registers                +18.8 ps                +31.0 ps
return outputs against 350 ps       +29.4 ps                +13.6 ps
hold at FF                          +11.6 ps                +12.6 ps
port-register skew                  43.6 ps                 31.6 ps
clock skew (sign-off)               107.7 ps                128.2 ps
clock slew at TT                    34.3 ps                 32.9 ps
static drop VDD, VSS                0.21%, 0.29%            0.26%, 0.24%
placed cells, cell area             21,651, 3,729.8 um2     21,041, 3,665.9 um2
wire length                         310,113 um              310,628 um
power (workload)                    82.14 mW                81.96 mW
==================================  ======================  ======================

Not run on this layout: ``make bank-abstract``, the top on it, the netlist
checks, ``make scan-timing``, ``make bank-port-slack``, flat timing,
``make ir-levels`` and ``make views``.
