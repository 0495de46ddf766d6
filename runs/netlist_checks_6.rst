netlist_checks_6: the netlist checks on pimento_pce_route_6
===========================================================

Inputs: ``make netlist-checks`` and ``make netlist-bist-sweep`` at bbddf2b,
with the model of ``ICGx1_ASAP7_75t_L`` of 3f4ac0a, on the final netlists of
``pimento_pce_route_6`` and ``pce_bank_route_8``.

The first attempt stopped at the chain trace, because the top's repair had
swapped one clock gate to the LVT cell, which the netlist models lacked::

    scan chains: FAIL: .../6_final.v: no model of cell ICGx1_ASAP7_75t_L (instance g_lane[0].u_rob/g_queue[2].u_word_gate/u_icg)

With its model, which has the same function as the RVT gate's, every check
passes:

==========================  ====================  ====================
Check                       ``netlist_checks_5``  this run
==========================  ====================  ====================
chains                      PASS                  PASS
scan shift, partition       PASS                  PASS
scan shift, top             PASS                  PASS
four-state reset            PASS                  PASS
BIST                        PASS, 2,567 cycles    PASS, 2,567 cycles
planted fault               PASS                  PASS
macro paths                 PASS                  PASS
fault sweep, 52 macros      52 of 52              52 of 52
==========================  ====================  ====================

The seven checks took 630 s and the sweep 98 s. The tool's own lines::

    scan chains: PASS, 4 chains of 8732 8737 8732 8737 flops
    scan: key_credit and res_valid low in 17539 of 17539 shift cycles
    reset: rst_n released at edge 20, 32 key credits returned by edge 420
    bist: test_bist_done rose 2567 cycles after test_bist_start, limit 6000
    pimento_pce: 4 macros, 0 failing, at most 1 cell at an input and none on read data
    macro paths: PASS

These checks are zero-delay simulations and traces. The scan hops' timing is
``make scan-timing`` (run ``pimento_pce_route_6``).
