pimento_pce_place_6: res_ready meets only control registers, top within 32 ps
==============================================================================

Inputs: commit ab0fc21, the flow's synthesis, floorplan, placement and place
repair of the top (``make -j1 top-synth top-floorplan top-place
top-place-repair``) with the bank's views of the previous top placement. The
outline is unchanged (die 333.450 x 500.310 um, spine 63.72 um, east column
16.20 um). Only ``pce_result_out`` changed against the RTL of
``pimento_pce_synth_2``.

The placement of that RTL with the same views ended at -84.5 ps after place
repair. 162 of its 200 worst endpoints were ``res_ready`` into the output
register, and the other ``res_ready`` paths followed (write pointer -58.0 ps,
count -52.0 ps, valid -49.9 ps, skid clock gates -45.6 ps). ``res_ready`` drove
the output register's 48 enables and its skid select, the skid pop and the
credit count of its lane. It arrives at 450 ps and then crosses about 260 um,
because the output stage is placed in the spine (median x = 70 um) while its
pins are on the east edge::

    res_ready[0] (in)                                           461.8
    wire7126/Y (BUFx16f_ASAP7_75t_L)                            498.8
    u_result/place29861/Y (BUFx12f_ASAP7_75t_L)                 785.9
    u_result/_3377_/Y (OR2x6_ASAP7_75t_L)                       836.8
    ... OA21x2, OA21x2, AOI21x1
    u_result/g_lane[0].out_data_n[42]$_DFFE_PP_/D   required 933.3  1017.8
    slack (VIOLATED)                                             -84.5

Each lane now holds its five results in two output registers and three skid
entries. A register selects the output register that is shown. The output
registers and the skid are loaded from registers only, so a taken register is
refilled in the cycle after the take while the other one is shown. A take is
counted from a register of its own, and ``space`` adds it back in that cycle,
so the credit loop stays five cycles long and no entry is added. ``res_ready``
now enters the next state of four registers of each lane (select, valid, next
result held, take) and reaches no data register and no clock gate.

The synthesized netlist maps these next states to one to three gates after
``res_ready``, because ABC restructures them without the port's arrival time.
After repair the worst of the 16 endpoints has 32.7 ps, through one ``AND2``
and the same long wire::

    res_ready[0] (in)                                           489.9
    wire6308/Y (BUFx12f_ASAP7_75t_R)                            534.0
    u_result/place26789/Y (BUFx6f_ASAP7_75t_R)                  582.6
    u_result/_4354_/Y (AND2x2_ASAP7_75t_R)                      784.9
    u_result/place20314/Y (BUFx3_ASAP7_75t_R)                   893.4
    u_result/g_lane[0].taken$_DFF_P_/D              required 932.7  900.0
    slack (MET)                                                  32.7

The worst path of the design is now the result data leaving the spine. The
shown register's select goes through one more gate than the valid did, and
the wire to the pins is unchanged::

    u_result/g_lane[2].select$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)    60.3
    place25145, place25141 (BUFx12f)                            116.6
    u_result/_3074_/Y (AND2x4), _3075_/Y (AO21x1)               167.6
    u_result/place19793, place19791 (BUFx12, BUFx12f)           482.2
    u_result/_3076_/Y (AND2x4_ASAP7_75t_L)                      524.4
    res_data[131] (out)                             required 520.0  551.9
    slack (VIOLATED)                                             -31.9

The ten worst endpoints after repair::

    res_data[131] (output)                                       -31.9
    res_data[130] (output)                                       -29.4
    test_bist_fail[2] (output)                                    -3.9
    g_lane[3].u_rob/g_queue[0].word_q[21]$_DFF_P_/D               -2.8
    test_bist_fail[12] (output)                                   -2.2
    g_lane[3].u_rob/g_queue[7].word_q[21]$_DFF_P_/D               -2.1
    g_lane[3].u_rob/g_queue[6].word_q[21]$_DFF_P_/D               -1.1
    g_lane[3].u_rob/g_queue[2].word_q[21]$_DFF_P_/D               -0.8
    g_lane[2].u_rob/g_queue[0].word_q[15]$_DFF_P_/D               -0.3
    g_lane[2].u_rob/g_queue[7].word_q[15]$_DFF_P_/D               +0.9

Before repair the worst path was the lanes' write queues
(``g_lane[1].u_rob/g_queue[2].word_q[1]``, -175.8 ps). The repair (351 s)
resized 1,166 cells, 919 of them by Vt swap, removed 20 buffers, inserted 9,
cloned 2 and added 81 hold buffers.

==========================  ==================  ===================  ====================
Figure                      previous RTL,       this run,            this run,
                            place repair        placement            place repair
==========================  ==================  ===================  ====================
setup WNS, slow             -84.5 ps            -175.8 ps            -31.9 ps
setup TNS, slow             -9,534.8 ps         -180,725.1 ps        -74.5 ps
hold WNS (ideal clock)      +0.1 ps             -17.5 ps             -3.2 ps
request budget              -135.6 ps           -144.5 ps            -144.5 ps
return budget               -57.4 ps            -48.3 ps             -48.4 ps
cells                       61,615              61,096               61,168
cell area                   10,145.1 um2        10,066.1 um2         10,082.7 um2
Vt                          RVT 58.2 %,         RVT 58.2 %,          RVT 56.8 %,
                            LVT 41.8 %          LVT 41.8 %           LVT 43.2 %
==========================  ==================  ===================  ====================

The figures of the previous RTL were read from its repaired database. Its
statistics and place report after placement were older than its synthesis, so
they are left out.

==============================  =========  =========
Synthesis                       before     after
==============================  =========  =========
top cells                       55,050     54,784
top buffers                     4,861      4,813
top without buffers and ties    50,176     49,958
top flops                       13,504     13,508
top clock gates                 143        147
``u_result`` cells              2,888      2,879
``u_result`` buffers            225        196
``u_result`` flops              1,016      1,020
==============================  =========  =========

``u_result`` holds the same 240 data flops per lane and gains four flops and
four clock gates in all, and its cells without buffers rise from 2,663 to
2,683. The rest of the change at the top comes from ABC mapping the unchanged
modules differently once the netlist's order changes (``pce_rule_cache``
alone has 281 fewer cells). Both columns come from the same flow on copies of
the two commits at paths of equal length. The top is still 1,958 cells over the
48,000 allowed without buffers and ties.

Checks: ``make sim`` passed all 11 runs, with every figure equal to that of
the previous RTL (hit 5, miss 11, workload 3,371, peak 4,000 and bank 1,000
lookups per 1,000 cycles), and ``make model-test`` passed (30 tests). Three faults
put into copies of the new output stage were each caught by the bench: space
without the registered take (peak run, 3,379 lookups per 1,000 cycles), a
next-result flag not cleared by a take (every run) and a load over a held
result (reset and backpressure runs). ``verilator --lint-only -Wall`` gives
the kinds of warning it gave before, with four more latch warnings from the
added clock gates. The place check passed, and reports the synchronizer's
input as bounded by its ``set_max_delay`` alone. Not run: the clock tree,
routing, hold at the fast corner with a built tree, the floorplan check and
the sign-off's bench and mutant checks.

The output stage still sits in the spine (median x = 112 um), and both
``res_ready`` and ``res_data`` spend 200 to 300 ps on the wire to the east
edge. A placement
region for ``u_result`` in the east column would give that time back. The
request budget (-144.5 ps) is unchanged by this run.

``make layout-figures`` on this run's repaired database and the routed
partition of ``pce_bank_route_1`` passed every item: SLVT 11.1% in the
partition, 0% in the top's own cells and 5.9% of the whole (7,812 of 131,620
placed cells), bank channels 2.97, 9.45 and 2.97 um, outline 0.67, and four
whole scan chains of 8,117 to 8,121 flops through the top and ``u_bank0`` to
``u_bank3``. The BIST cycle count read from CI's bench run at commit 6e249a2
is 2,567.
