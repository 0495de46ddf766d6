pce_bank_route_6: the partition from an empty build folder
==========================================================

``make bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco
bank-final`` ran in a fresh clone of efcd204 with an empty build folder at
eight threads, the partition's half of ``make signoff``. The flow's shared
clock scripts have changed since ``pce_bank_route_5`` was built, so this
tree is not that run's.

The ECO stage stopped
---------------------

The ECO repaired 39 cells (one lockup latch's clock pin among them) and
routed 204 nets again beside them, with 22,543 nets held as fixed wiring.
Its detailed route converged on one M2 end-of-line fault between a held net
and a new one, and the stage stops on any fault::

    violation type: Lef58SpacingEndOfLine
    	srcs: net:net3224 net:net10535
    	bbox = (109.6610, 45.1980) - (109.6870, 45.2160) on Layer M2
    [ERROR FLW-0885] eco: detailed routing ended with 4 violations

The router moves only the nets it routes, so a fault against held wiring
can stay. One retry was tried on a copy of the database: held nets within
a micron of a fault got their saved guides back and were routed again with
the fault's nets (75 nets). The router refused the restored guides
(``[ERROR DRT-0218] Guide is not connected to design``, 49 nets), so the
retry is not in the flow.

Sign-off of the routed database without the ECO
-----------------------------------------------

``make bank-final bank-abstract bank-clocks bank-check`` then ran on the
router's database, and ``signoff run signoff/pce_bank.toml -j 8`` without
``--record`` on it::

    SIGNOFF FAIL pce_bank (not signed off): 25 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail output_setup/func/SS: -0.016146 ns (at least 0), g_way[0].u_way/select[0]$_DFF_P_/QN to ret_rule[201]; 1 of 340 endpoints miss, by 0.01615 ns in all
    fail slew/func/TT: 61.323 ps (at most 60), scan_lockup_11/CLK; 1 of 4898 pins over
    fail record: wire_length_um: 3.0508e+05, recorded as 3.119e+05 (within 6.24e+03)

The port registers now lie within 47.8 ps of their mean, and setup into the
registers is met, so the pending rows of both say that nothing fails under
them. The clock balance step moved 24 leaf buffers to their registers, and
``make bank-clocks`` gives 87.3 ps of register skew at SS (mean 381.2 ps),
against 128.7 ps in ``pce_bank_route_5``. The record check compares with
the last recorded run (``pce_bank_eco_4``), which is a different database.

==================================  ===================  ===================
Figure (sign-off, SS unless noted)  ``pce_bank_eco_4``   this run, no ECO
==================================  ===================  ===================
setup into registers                -1.8 ps              met
return outputs against 350 ps       -16.8 ps (12 of 340) -16.1 ps (1 of 340)
hold at FF                          +7.7 ps              +13.6 ps
port-register skew                  81.9 ps              47.8 ps
clock skew (sign-off)               (not kept)           100.3 ps
clock slew at TT                    40.4 ps              61.3 ps (1 pin)
static drop VDD, VSS                0.27%, 0.28%         0.21%, 0.29%
placed cells, cell area             (not kept)           21,438, 3,691.2 um2
checks passing                      25                   25
==================================  ===================  ===================

The ECO stage, which buffers the lockup latch's clock pin and repairs the
outputs, is what stands between this database and the two remaining
misses. Not run: the ECO to a clean route, the partition's views from it,
and ``make signoff``'s top half.
