pce_bank_route_1: the partition from synthesis to GDS
=====================================================

Inputs: the partition's RTL as of commit e7dec24 (unchanged since), the flow of
commit 012911d with the scan stitch of eaa9559's parent, built from a clean
folder with ``make bank-synth bank-floorplan bank-place bank-cts bank-route
bank-final`` at eight threads.

The chains are stitched by clock branch now. Global placement gave 4,742 scan
flops on 29 clock nets (the free clock and 28 clock gates), and the stitch walks
one branch after another, north to south, with a lockup latch wherever the
chain changes branch::

    [INFO FLW-0843] scan stitch: 4 chains of 1185 1186 1185 1186 flops over 29 clock branches, 28 lockup latches, then 0 partitions

Two tries at the clock tree failed before this one. With the SRAM clock pins
on the nearest register's leaf net, the leaf drove them over 20 um of wire with
a 397 ps slew, the macros were clocked 230 ps after their launching registers,
and hold repair stopped at its buffer limit (``RSZ-0060``, -239.5 ps on
``u_value/u_macro/wd_in[91]``). Each macro clock pin now gets a buffer of its
own (``flow/common/post_cts.tcl``), fed from the ungated tree at the point whose
arrival puts the macro 30 ps ahead of the mean of the registers that launch
into it, and ``-balance_levels`` evens the levels across the clock gates. The
worst hold before repair went from -254.7 ps to -52.1 ps. With a 15 ps margin,
repair still ran out of buffers (3,923 inserted, -26.6 ps left), because the
input ports are budgeted from the mean clock arrival and the gated branches
arrive up to 50 ps after it. With a 10 ps margin, the kit's delay cells freed
for hold repair and room for 45% more buffers, the tree stage closed::

    setup  final |  0 |   34 |    9 | ... |  0.118 |  0.0 |  0.0 | 0 | g_way\[0\].u_way/u_gate_mask_low.u_icg/ENA
    hold   final |  1 | 2233 |    0 | +1.4% | 10.003 | 0.000 | u_req.g_lane[3].entry2[102]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2233 hold buffers.

Global routing had no overflow (M6 at 26.1% is the fullest layer), and its
repair inserted 531 hold buffers more. Detailed routing started from 8,125
violations (mostly end-of-line keep-out on M2) and ended clean after 51 min.

==================================  ==========================  ==========================
Figure                              tree (4_cts)                routed (6_final)
==================================  ==========================  ==========================
setup WNS, flow's own report        +0.1 ps                     -4.05 ps (``ret_*`` output)
hold WNS, flow's own report         +10.0 ps (margin)           -1.44 ps (``retain`` register)
max slew                                                        -36.0 ps on ``_8374_/B2``
clock insertion, slow / fast        249.6 / 147.4 ps mean       not yet reported
register skew, slow / fast          60.3 / 37.5 ps
cells                                                           17,613 (5,486 buffers), 12 macros
cell area                                                       3,235.6 um2
Vt                                                              RVT 45.2%, LVT 43.8%, SLVT 11.1%
==================================  ==========================  ==========================

The flow's times: synthesis 0.5 min, global placement 4 min, clock tree 3 min
plus repair, global route 9 min, detailed route 51 min, final report 3.6 min.

The small setup, hold and slew misses after routing are left for sign-off to
judge; no ECO stage was run. The picture (``runs/pce_bank_route.png``) is drawn
from ``6_final.odb`` by ``flow/common/layout_image.py``.

Sign-off
--------

``signoff run signoff/pce_bank.toml`` on the routed partition (26 min at six
jobs) passed 24 checks, among them slack at every mode and corner (worst setup
+1.19 ps, worst hold +5.57 ps), drc, lvs, routing, equivalence with the
synthesized netlist and the RTL, gate-level simulation, crossings, structure
with the 28 lockup latches listed, coverage and mutants. It failed four::

    FAIL  electrical   slew/func/SS: 10 pins over; worst _8374_/B2 0.356 ns (at most 0.32)
                       port_buffers: 3 ports meet logic with no buffer or pad between: test_scan_out[0], test_scan_out[1], test_scan_out[3]
    FAIL  ir           drop/VDD: 0.78157 % (at most 0.5), 5.47 mV at clkbuf_4_15_0_clk_regs (145.746, 58.59)
                       drop/VSS: 0.85914 % (at most 0.5), 6.01 mV at wire3860 (90.72, 16.2)
    FAIL  clocks       port_skew/func/SS/clk: 0.065333 ns (at most 0.05); 93 of 3175 port registers over
                       slew/func/TT: 86.815 ps (at most 60); 14 of 4770 pins over
    ERROR record       runs/signoff.csv has no row for pce_bank

The scan-out ports of three chains were joined straight to their last flops,
because only one of the four had an output buffer to reuse; the stitch now
adds one. The slew misses and the port skew need a repair round after
routing, and the drop needs a denser grid or more straps in the middle of the
bank. All stand in ``signoff/pending``. The extracted clock report of the
routed partition gives a mean insertion of 358.0 ps and a skew of 112.9 ps
among its registers at the slow corner (223.0 and 97.5 ps at the fast one),
more than the placement estimate at the tree stage.

The netlist checks on ``6_final.v``: the scan shift passes (4 chains,
2,436 cycles, no mismatch, 28 lockup latches traced), and the macro path
check fails on all four word macros (two cells at ``wd_in``, as on the placed
netlist) and on two value macros, whose read data now reaches a hold buffer
before its read register (``rd_out[126]`` through ``hold6501`` in
``g_way[2]``). Those hold buffers come from clocking the macros 30 ps ahead of
their launching registers, which the read data then has to make up.
