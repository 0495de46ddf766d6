pce_bank_eco_4: the ECO stage on pce_bank_route_5, with a clock buffer at the lockup latch
=========================================================================================

``make bank-eco`` and the final stage ran on a copy of ``pce_bank_route_5``'s
routed database with the flow as committed with this record (eight threads),
and the whole ``signoff run`` followed with ``--record``. Against
``pce_bank_eco_3``, the clock split is gone, and one step is added: a
register or latch whose clock pin is over 60 ps of slew at SS gets a
``BUFx4`` beside it. At SS the pins' slew is about 5% over TT's, where the
limit is 60 ps. In ``pce_bank_route_5`` only ``scan_lockup_11`` (85.1 ps at
SS, 81.2 ps at TT) was over, 117 um from the leaf of its gated branch. The
clock gates are left out, since a buffer there would delay a whole branch.

::

    [INFO FLW-0886] eco: 1 clock pins over 60 ps of slew given a buffer
    [INFO RSZ-0038] Inserted 24 buffers in 24 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0881] eco: 67 cells added, 0 removed, 226 nets rerouted
    [INFO FLW-0883] eco: 22671 nets held as fixed wiring, 378 beside changed cells routed again
    [INFO DRT-0267] cpu time = 02:07:07, elapsed time = 00:17:46, memory = 10884.17 (MB), peak = 12510.80 (MB)

The detailed route ended clean in seven passes (2,104, 376, 247, 20, 7, 7,
0 violations).

Sign-off::

    SIGNOFF FAIL pce_bank (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail pending/slew/*: nothing fails under the pending row pce_bank:electrical:slew/*: remove the row
    fail pending/slew/*: nothing fails under the pending row pce_bank:clocks:slew/*: remove the row
    fail port_skew/func/SS/clk: 0.081902 ns (at most 0.05), u_req.grant_index[6]$_DFF_P_/CLK at 0.4451, mean 0.3632; 151 of 3303 port registers over
    fail output_setup/func/SS: -0.016833 ns (at least 0), g_way[0].u_way/select[0]$_DFF_P_/QN to ret_rule[199]; 12 of 340 endpoints miss
    fail setup/func/SS: -0.001831 ns (at least 0), req_valid[1] to g_way[2].u_way/word[13]$_DFF_P_/D; 2 of 11072 endpoints miss

=============================  ======================  ======================
Figure (sign-off)              pce_bank_route_5        pce_bank_eco_4
=============================  ======================  ======================
setup into registers (SS)      -7.3 ps, 3 endpoints    -1.8 ps, 2 endpoints
setup at outputs (SS)          -25.2 ps, 7 endpoints   -16.8 ps, 12 endpoints
hold (FF)                      +8.0 ps                 +7.7 ps
data slew pins over (SS)       1 (327.6 ps)            0
clock slew (TT)                81.2 ps, 1 pin          40.4 ps, none over
port-register skew (SS)        79.5 ps, 147 over       81.9 ps, 151 over
cell area                      3,740.5 um2             3,748.6 um2
checks passed                  25                      25, and electrical
                                                       once its row goes
=============================  ======================  ======================

The data slew pin and the clock slew pin are gone, and their pending rows
are removed. What is left comes from the tree: the west band's registers are
the latest port registers (``u_req.grant_index[6]`` 81.9 ps past the mean),
and way 0's select registers launch 79 ps past the mean
(``clkbuf_leaf_15_clk_regs`` under ``clkbuf_4_6_0_clk_regs``), which costs
the return outputs their last 16.8 ps. The stage's repair saw its own
timing 24 ps worse than sign-off's (setup -40.5 ps after the stage), because
it reads the clock clones' nets without parasitics (see
``pce_bank_eco_3``). ``runs/signoff.csv`` now holds this run's figures.
