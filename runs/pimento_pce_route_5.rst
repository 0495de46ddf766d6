pimento_pce_route_5: global route with repair on its own parasitics
===================================================================

Inputs: ``pimento_pce_route_4``'s tree (its ``4_cts.odb``; the synthesis to
tree stages' scripts are unchanged but for the flow constraints' scan
multicycles, which the tree stage's repairs did not see), the scripts of
18b998d from global routing on, and the partition of ``pce_bank_route_8``,
in a build folder of its own at four threads (twelve for detailed
routing). ``make top-grt``, ``make top-drt`` and the flow's final stage ran
in turn. Two changes against ``route_4``:

- global routing repairs slew and capacitance on its own parasitics, then
  routes incrementally, keeping its overflow
  (``flow/common/global_route_congested.tcl``);
- the flow's constraints give the scan-shift endpoints (15,650 SI, lockup
  latch and partition scan-in pins) ten cycles for setup, with hold at the
  same edge.

Global route
------------

The first route is ``route_4``'s, 4,931 overflow. Its parasitics give the
setup that sign-off found on ``route_4`` (-697.8 ps), not the tree stage's
estimate (-283.7 ps)::

    worst slack max -685.85
    [INFO RSZ-0034] Found 473 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 16 instances.
    [INFO RSZ-0038] Inserted 637 buffers in 469 nets.
    worst slack max -611.58
    worst slack min -308.44

The incremental route after it reports 4,315 congested gcells (4,227 after
the first route). Repair leaves clock nets alone; the worst slew after it is
a leaf buffer's input on the register tree (``clkbuf_leaf_23_clk_regs/A``,
1,005.7 ps), on the 366 um net of ``clkbuf_4_1_0_clk_regs`` that
``pimento_pce_cts_6`` describes.

A first attempt also ran setup repair after it. The repair took the worst
slack from -611.6 to -549.0 ps in 50 iterations and held it there for the
next 1,150 (54 min), on a reorder buffer's clock gate enable, and was
stopped::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -611.576 |  -329409.1 | -1089011.2 |   4623 | clone_1_u_config/u_bank_gate/u_icg/ENA
    1200* |      29 |     442 |      191 |     30 |   109 |    +0.0% | -549.013 |  -267649.6 | -1002321.2 |   4623 | clone_1_g_lane\[0\].u_rob/g_queue\[3\].u_word_gate/u_icg/ENA

Setup repair at global routing is therefore left off (``PCE_GRT_SETUP_ARGS``
unset) until the enables are fixed.

A comment of the stage script was rewrapped while the second attempt ran.
OpenROAD reads its script as it goes, so after writing the database, the
SDC and the guides the stage stopped on the shifted text (``Ambiguous
command name "c"`` at line 63); every command of the stage had run, and
detailed routing went on from its results. Detailed routing wired nothing
on M8, so the layer range that the stage resets before writing held.

Detailed routing
----------------

======================================  ==============  ==============
Figure                                  ``route_4``     this run
======================================  ==============  ==============
global route overflow (first route)     4,931           4,931
congested gcells after repair           (no repair)     4,315
detailed routing, pass 0                70,845          72,017
detailed routing, pass 1                32,691          32,996
shorts after pass 1                     7,010           7,011
wire on M8                              0 um            0 um
detailed routing time (12 threads)      50 min 43 s     50 min 16 s
======================================  ==============  ==============

The 637 buffers leave the routing where it was; by layer and kind the
violations are ``route_4``'s::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   2386    180   1760     25   1335     34    346      8    732     21    184
    eolKeepOut           0   7227      0   3124      0   3828      0    974      0    312      0     75

The partition's sign-off, run again
-----------------------------------

``pimento_pce_route_4``'s sign-off gave each bank 0.0 W in its power and its
drop (the banks' entries in the drop script's power list), and its levels
check said::

    pce_bank fail no run of its own has judged this GDS; see 'signoff help levels'

``pce_bank_route_8``'s sign-off had been run in another folder, and its report
lists no file of the build folder among its inputs (30 files, all of the
repository), so no run names the GDS that the top reads. The partition's
sign-off was run again from the project's root on the same databases
(``signoff run signoff/pce_bank.toml -j 8``, 23 min, commit bcad5aa)::

    SIGNOFF PASS pce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report now lists the GDS, the final database and the synthesized
netlist, and the top's levels check passes (``--only levels``), so its
pending row is removed. The figures are those of ``pce_bank_route_8``
(setup +18.8 ps, hold +11.6 ps at FF, 82.23 mW on the workload).
``scripts/ir_levels.py`` now fails when the top's levels check has not taken
the partition's run, and so fails on ``route_4``'s sign-off::

    ir_levels: the top's levels check says fail for pce_bank (no run of its own has judged this GDS; see 'signoff help levels'), so the top's drop leaves out its power
    ir_levels: VDD u_bank0: 0.00 mV at its node + 1.45 mV inside = 0.207% of 0.7 V, limit 2.0%: PASS
    ir_levels: FAIL

Clock tree, extracted (``make top-clocks``)
-------------------------------------------

The tree is ``route_4``'s, with the repair's buffers on its data nets:

========================================  ====================  ====================
Figure                                    ``route_4``           this run
========================================  ====================  ====================
registers at SS: mean, skew               723.4, 459.9 ps       728.1, 437.7 ps
registers at FF: mean, skew               477.9, 416.1 ps       482.4, 400.4 ps
banks' registers against the top's mean   -42.1 to +46.3 ps     -41.1 to +44.0 ps
(SS)
========================================  ====================  ====================

Flat timing (``make flat-timing``, 627 s at three sessions)
-----------------------------------------------------------

On this run's sign-off netlist and SPEF with four copies of the partition of
``pce_bank_route_8`` (ps)::

    mode  corner | setup WNS       TNS  fail | hold WNS       TNS  fail | DR-1 setup  hold | DR-2 setup  hold |   s   | verdict
    func  slow |  -663.0 -1325070.6  4921 |  -257.1  -50649.4   873 |   -90.4    44.2 |   -64.9  -213.1 |   321 | FAIL
    func  fast |  -281.0   -5199.5   192 |  -295.4 -137305.3  2590 |   251.8   -34.7 |   162.1  -199.0 |   331 | FAIL

========================  ===================  ===================
Path                      ``route_4``          this run
========================  ===================  ===================
DR-1 setup at SS          -118.2               -90.4
DR-1 hold at FF           -38.9                -34.7
DR-2 setup at SS          -181.2               -64.9
DR-2 hold at SS, FF       -211.6, -197.5       -213.1, -199.0
========================  ===================  ===================

The return path's setup gains most (116.3 ps); which of the repair's
buffers gave it was not looked into. Its hold miss is the tree's offset
between the banks and the return registers, unchanged.

Sign-off
--------

``signoff run signoff/pimento_pce.toml -j 12 --record`` on the final database
took 1 h 32 min::

    SIGNOFF FAIL pimento_pce (not signed off): 19 passed; failed: gatesim, size, equiv, electrical; open: rtl, routing, drc, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

gatesim, size and equiv did not run: the run's build folder held the
databases of ``route_4`` but not its synthesized netlist, ``1_2_yosys.v``,
which they read (``there is no file build/flow/pimento_pce/results/asap7/pimento_pce/base/1_2_yosys.v``).
It is a fault of how this run's folder was made; the three passed on
``route_4``, whose netlist is the same, and were not run again. The
electrical check also fails on the capacitance row, which no longer matches a
miss and is removed.

=======================================  ==================  ==================
Figure                                   ``route_4``         this run
=======================================  ==================  ==================
setup at SS (func)                       -697.8 ps, 4,502    -663.0 ps, 4,417
                                         endpoints           endpoints
setup at TT, FF                          -428.7, -284.7      -339.3, -239.6
output budget at SS (key_credit)         -250.5 ps           -239.3 ps
hold at FF (key inputs)                  -296.1 ps           -285.9 ps
pins over slew at SS                     2,098               684
pins over capacitance                    2                   0
power (the workload, TT)                 62.8 mW, banks      391.9 mW, each
                                         at 0.0 W            bank 82.23 mW
static drop                              1.37% VDD           1.38%
drop across both levels                  not measured        1.51% (VSS,
                                                             u_bank3)
levels                                   fail                pass
=======================================  ==================  ==================

At TT and FF the worst setup is ``scan_lockup_93/Q`` into
``u_bank2/test_scan_in[1]``: sign-off's ``func`` mode times it through the
partition's Liberty, whose scan-in arc does not see the scan enable held low.
The worst slew is now the register tree's leaf inputs (0.90 ns), on the long
net of ``pimento_pce_cts_6``.
