pimento_pce_route_6: both levels rebuilt on the current RTL
===========================================================

``make bank-synth`` to ``bank-check`` ran on an empty build folder at the
scripts of 7400b40 (the partition's RTL and flow are those of
``pce_bank_route_8``). The partition came out the same as
``pce_bank_route_8``: the same ECO (35 cells added, 85 nets rerouted) and the
same sign-off figures. ``signoff run signoff/pce_bank.toml -j 8 --record``
from the project's root (20 min)::

    SIGNOFF PASS pce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Only the workload's figures moved, because the top's RTL changed under the
testbench: 3,367 lookups per 1,000 cycles (3,356) and 82.14 mW (82.23).

The top then ran ``top-synth`` to ``top-check`` at 890394a, with the rule
write drain and the lanes' configuration packet rate in its RTL, in 3 h 31 min
(tree stage 50 min, global route 53 min, two detailed passes 57 min)::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          7591188       2367841           31.19%            16 / 16 / 5075
    worst slack max -835.41      (global route, before its repair)
    worst slack max -673.24      (after it)
    worst slack min -275.74
    [INFO DRT-0199]   Number of violations = 77950.
    [INFO DRT-0199]   Number of violations = 36382.
    PASS scan: 4 chains of [3864, 3865, 3864, 3865] flops, 15458 scan flops, spread 0.0%, target 4 within 10.0%
    check_floorplan: PASS, 0 failed

==================================  ====================  ====================
Figure                              ``route_5``           this run
==================================  ====================  ====================
global route overflow               4,931                 5,075
setup after global route repair     -611.6 ps             -673.2 ps
detailed routing violations         32,996                36,382
registers at SS: mean, skew         728.1, 437.7 ps       773.6, 589.6 ps
registers at FF: mean, skew         482.4, 400.4 ps       513.9, 395.1 ps
==================================  ====================  ====================

``route_5`` reused ``route_4``'s tree, and this run built its own on the new
netlist. The tree is again the builder's, with its root over the banks, and
its spread at SS is wider. The floorplan check now compares every port with
its own side and every partition pin with its edge, and it passes on the
placement.

Sign-off
--------

``signoff run signoff/pimento_pce.toml -j 8 --record`` ran on the final
database at bbddf2b (1 h 45 min)::

    SIGNOFF FAIL pimento_pce (not signed off): 20 passed; failed: slack, electrical, constrained; open: equiv, rtl, routing, drc, lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The build folder held the synthesized netlist this time, so gatesim (24
items), size and the netlist equivalence ran; all three pass, apart from the
banks' 16 scan-in pins, which the tool row of ``equiv`` covers. The
exception on the banks' ``test_scan_in`` pins in ``func`` and ``bist`` held,
and the worst setup moved from those pins back to clock gate enables::

    fail setup/func/SS | -0.78405 ns, g_lane[0].u_lane/l2_target[0]$_SDFF_PN0_/QN to g_lane[0].u_rob/g_queue[7].u_tag_gate/u_icg/ENA; 4416 of 33782 endpoints miss
    fail hold/func/FF | -0.26971 ns, g_lane[1].u_rob/g_queue[7].word_q[25]$_DFF_P_/QN to g_lane[1].u_rob/write_data_n[25]$_DFF_P_/D; 4056 of 33781 endpoints miss
    fail pulse_width/func/SS | -0.13822 ns, scan_lockup_122/CLK; 1 of 15637 endpoints miss
    fail capacitance/func/SS: 1 pins over; worst g_bank[2].u_request_copy/g_lane[1].u_gate/u_icg/GCLK 46.33 fF (at most 46.08)
    fail endpoints/shift: 1 endpoints are unconstrained: u_bank0/test_scan_in[3]
    fail endpoints/bist: 1 endpoints are unconstrained: u_bank0/test_scan_in[3]

=======================================  ==================  ==================
Figure                                   ``route_5``         this run
=======================================  ==================  ==================
setup at SS (func, bist)                 -663.0, -663.0 ps   -784.0, -677.3 ps
setup at TT, FF                          -339.3, -239.6 ps   -398.2, -237.0 ps
output budget at SS (key_credit)         -239.3 ps           -251.9 ps
hold at FF                               -285.9 ps           -269.7 ps
pins over slew at SS                     684                 903
pins over capacitance                    0                   1
port register skew at SS                 318.7 ps (route_4)  334.4 ps
power (the workload, TT)                 391.9 mW            391.5 mW
static drop                              1.38%               1.41%
drop across both levels                  1.51%               1.51%
routing violations                       32,164 (route_4)    35,878
DRC markers (rules stock blocks keep)    3,926 (route_4)     4,193 in 19
LVS shorts                               1,294 (route_4)     1,326
=======================================  ==================  ==================

The unconstrained pin comes from its lockup latch, ``scan_lockup_175``,
which the scan stitching clocked from the launching flop's net, the output
of a clone of lane 3's FIFO entry 1 clock gate. In ``bist`` that gate is off
(its enable is a key push, and the lanes run only in ``func``), so the pin
has no arrival. In ``shift`` the gate's SE is held at 1, and there the timer
itself loses the clock::

    clone_1_g_lane[3].u_lane/g_fifo[1].u_gate/u_icg CLK GCLK constant ENA=0 SE=1
    clone_1_g_lane[3].u_lane/g_fifo[1].u_gate/u_icg/GCLK scan_lockup_175/CLK constant GCLK=0 CLK=0

(``report_disabled_edges`` in ``shift``.) A netlist of one
``ICGx1_ASAP7_75t_R`` and one register loses every path to the register
whenever ENA is held or SE is held at 1, and keeps them with SE at 0 and ENA
free. So sign-off's ``shift`` mode gives no clock to any register behind a
gate, reports no miss for them, and names only the one partition pin, which
is an endpoint of its own. ``make scan-timing`` reads each level's ``shift``
constraints without the two case analysis lines and checks every hop::

    scan_timing: pce_bank fast min: 4902 endpoints (4870 flops, 28 lockup latches, 0 partition pins, 4 outputs), worst 11.6 ps at g_way[3].u_way/key[66]$_DFF_P_/SI, 0 failing, 0 without a clocked path
    scan_timing: pimento_pce slow max: 15657 endpoints (15458 flops, 179 lockup latches, 16 partition pins, 4 outputs), worst 3458.5 ps at scan_lockup_92/D, 0 failing, 0 without a clocked path
    scan_timing: pimento_pce fast min: 15657 endpoints (15458 flops, 179 lockup latches, 16 partition pins, 4 outputs), worst -229.0 ps at g_lane[2].u_lane/dropped[14]$_SDFFE_PN0P_/SI, 80 failing, 0 without a clocked path

With the case analysis kept (``SCAN_KEEP_CASE=1``) the same script finds
2,746 of the partition's endpoints and 12,221 of the top's without a clocked
path, and fails. The top's worst hop, from ``ret_rule[571]``, misses hold
because its capture leaf buffer, ``clkbuf_leaf_102_clk_regs``, takes a
0.78 ns slew from its input net and adds 324 ps.

Flat timing (``make flat-timing``, 581 s at three sessions)::

    mode  corner | setup WNS       TNS  fail | hold WNS       TNS  fail | DR-1 setup  hold | DR-2 setup  hold |   s   | verdict
    func  slow |  -784.0 -1466521.8  4780 |  -193.5 -161614.0  2784 |  -164.5  -133.2 |  -111.2   -68.0 |   247 | FAIL
    func  fast |  -237.0 -144899.6  2067 |  -269.7 -599754.1  8148 |   347.9  -179.3 |   125.0   -78.3 |   265 | FAIL

The return path's hold (DR-2) gains 120.7 ps on ``route_5`` and the request
path (DR-1) loses 74.1 ps of setup; the tree on this run is new, and the
banks' registers sit 54.7 ps ahead to 230.2 ps behind the top's mean.
``make ir-levels`` passes at 1.51% (VSS, ``u_bank3``), ``make
layout-figures`` passes, and ``make top-port-slack`` gives the figures of
Integration notes, Ports and budgets. ``make views`` built and checked both
levels' views. The netlist checks are run ``netlist_checks_6``.
