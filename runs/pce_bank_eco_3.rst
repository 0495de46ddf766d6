pce_bank_eco_3: the ECO stage with clock nets split at their far sinks
=====================================================================

``make bank-eco`` and the final stage ran on a copy of ``pce_bank_route_5``'s
routed database with the flow of commit 4a6f99a, which added a step to
``flow/common/eco.tcl``: a clock net with sinks over 100 ps of slew at SS got
a ``BUFx24`` at the median of those sinks. ``signoff run --only
timing,electrical`` then judged the result. The step was taken out again,
and the database was not kept.

Cause
-----

In ``pce_bank_route_5`` the port registers of the west band were the latest
(``u_req.grant_slot[1]`` 79.5 ps past the mean). Their leaves hang from
``clkbuf_4_4_0_clk_regs``, an H-tree node at x 104.6 um behind the macro row,
and the leaf move had taken the ten leaves to their registers at x 7 to
35 um. The node drove them over about 80 um of wire, with 218 to 238 ps of
slew at the leaves' inputs and 140 ps from node to leaf output, against 36 ps
under ``clkbuf_4_13_0_clk_regs``. Three more nodes drove far leaves the same
way (111 to 146 ps of slew).

Result
------

The step split four nets, and the repair and reroute converged::

    [INFO FLW-0886] eco: 4 clock nets split at their far sinks
    [INFO RSZ-0032] Inserted 233 hold buffers.
    [INFO FLW-0881] eco: 419 cells added, 0 removed, 1269 nets rerouted
    [INFO FLW-0883] eco: 20810 nets held as fixed wiring, 1532 beside changed cells routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:25:20, elapsed time = 00:28:39, memory = 13553.24 (MB), peak = 15092.23 (MB)

Sign-off::

    fail setup/func/SS: -0.085084 ns (at least 0), req_valid[1] to u_req.g_lane[0].write_pointer[2]$_SDFFE_PN0P_/D; 196 of 11072 endpoints miss
    fail output_setup/func/SS: -0.10474 ns (at least 0), g_way[1].u_way/select[0]$_DFF_P_/QN to ret_rule[12]; 13 of 340 endpoints miss
    fail port_skew/func/SS/clk: 0.074587 ns (at most 0.05), g_way[1].u_way/read_mask[118]$_DFF_P_/CLK at 0.4375, mean 0.3629; 27 of 3303 port registers over
    fail slew/func/TT: 81.216 ps (at most 60), scan_lockup_11/CLK; 1 of 4898 pins over

=============================  ==========================  ==========================
Figure (sign-off)              pce_bank_route_5            pce_bank_eco_3
=============================  ==========================  ==========================
setup into registers (SS)      -7.3 ps, 3 endpoints        -85.1 ps, 196 endpoints
setup at outputs (SS)          -25.2 ps, 7 endpoints       -104.7 ps, 13 endpoints
hold (FF)                      +8.0 ps                     +11.3 ps
data slew pins over (SS)       1 (327.6 ps)                0
port-register skew (SS)        79.5 ps, 147 over           74.6 ps, 27 over
clock slew (TT)                81.2 ps, 1 pin              81.2 ps, 1 pin
=============================  ==========================  ==========================

The split brought the west band's registers to the mean, and the request
paths into them lost the late capture that they had relied on. The path from
``req_valid[1]`` carries four hold cells (about 430 ps), which the flow added
for the input's hold against registers clocked later than the mean. A split by slew alone
also made two leaves later: ``clkbuf_4_7_0_clk_regs`` now drives
``clkbuf_leaf_18_clk_regs`` through a buffer 84 ps late, which put way 1's
select registers 75 ps past the mean and set the worst output path. The
lockup latch stayed under the 100 ps threshold at SS and was not split.

The stage read its parasitics with the file's "/" divider into a database
that keeps the partition's modules, so 188 nets of cloned clock gates went
unannotated (84 warnings of the same kind in ``pce_bank_eco_2``)::

    [WARNING STA-1650] ... 5_4_eco_before.spef line 1402230, net clonenet_1_g_way\[0\].u_way/u_gate_mask_low.clk_gated not found.

It saw hold at -7.0 ps where sign-off had +8.0 ps, and added 233 hold
buffers, one of them (``hold11558``, 95 ps) on the worst request path above.
Reading the file with "|" as the divider, with and without the escaped "/"
taken out of its names, left 1,593 and 3,186 nets unannotated, because the
tree builder's nets keep an escaped "/" in the database and the clones a
plain one. The stage still reads it as before, and this weakness stays.

Fix
---

The split is taken out of the stage. Balancing the port registers has to
keep the request paths' capture registers late and the output stage's launch
registers early within the 50 ps window, which a split by slew does not do.
The stage without it runs on the same database as ``pce_bank_eco_4``.
