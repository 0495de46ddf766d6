pce_bank_route_5: leaf buffers moved to their registers
=======================================================

The partition was taken again from the placement of ``pce_bank_route_3``
(``3_place.odb``, unchanged flow up to it) through the tree, routing and
sign-off, to fix the clock slew of ``pce_bank_route_3`` at its cause (flow
of commit f506629, slew margin 20 ps, against 15). Two earlier attempts on
the same placement were stopped at the start of detailed routing. Their
steps are recorded here, and only the third is in the flow.

Cause
-----

In ``pce_bank_route_3`` 45 register clock pins of the way channels' gated
branches broke the clock slew limit (240.3 ps at TT against 60). The builder
did give those branches leaf buffers, but it places its buffers by its own
geometry, and legalization moves those that fall on a macro into the
channels between the macros. The leaves of three gated branches (way 1's
``mask_low``, way 2's ``value_low`` and ``mask_high``) ended 36 to 53 um from
their registers, across a macro::

    clknet_3_3_0_g_way[1].u_way/u_gate_mask_low.clk_gated: leaf at x = 142.56 um, its 13 registers at x = 105 to 108 um
    SS estimate with global routing's parasitics: 333.8 ps at g_way[1].u_way/mask_low[4]/CLK, 51 pins over 200 ps

Attempts
--------

1. Each leaf buffer more than 15 um from the median of its registers moved
   there, and then each leaf whose registers arrived more than 25 ps from the
   mean was fed from the point of its branch whose re-estimated arrival came
   nearest the mean (three tried a leaf, two passes), and late leaves with no
   such point from an early tap through up to four buffers. In the placement
   estimate the port registers came within 32.2 ps of the mean (none over 50,
   against 65.0 ps and 182 over for the tree of ``pce_bank_route_3``). With
   global routing's parasitics they did not: the branches that took the new
   leaves carried long wires and their via stacks, which the estimate leaves
   out, and came 108.3 ps late (194 over). Setup at global routing fell to
   -95.8 ps at ``ret_rule``, and the run was stopped. Those steps were removed.
2. The leaf move alone. Global routing ended at -29.1 ps of setup and
   +20.0 ps of hold, but five more leaves stayed 36 to 46 um off, because the
   builder had hung a dummy load (a buffer with no output net) on them, and
   the step took a net with a buffer among its sinks for a trunk net. Their
   registers read 118.3 ps of slew at SS with global routing's parasitics,
   and the run was stopped.
3. Dummy loads are no longer taken for tree buffers and move with their leaf::

    [INFO FLW-0871] clock balance: 24 leaf buffers moved to their registers

Route
-----

Global routing had no overflow. Detailed routing converged in 1 h 9 min on
8 threads::

    [INFO DRT-0199]   Number of violations = 10754.
    [INFO DRT-0199]   Number of violations = 2140.
    [INFO DRT-0199]   Number of violations = 1433.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/pce_bank.toml`` on the routed database::

    SIGNOFF FAIL pce_bank (not signed off): 25 passed; failed: slack, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    slack output_setup/func/SS fail -0.025168 ns (at least 0), g_way[0].u_way/select[0]$_DFF_P_/QN to ret_rule[12]; 7 of 340 endpoints miss
    slack setup/func/SS fail -0.007319 ns (at least 0), req_valid[3] to g_way[0].u_way/word[12]$_DFF_P_/D; 3 of 11072 endpoints miss
    clocks slew/func/TT fail 81.207 ps (at most 60), scan_lockup_11/CLK; 1 of 4898 pins over
    clocks port_skew/func/SS/clk fail 0.079527 ns (at most 0.05), u_req.grant_slot[1]$_DFF_P_/CLK at 0.4421, mean 0.3626; 147 of 3303 port registers over
    electrical slew/func/SS fail 1 pins over; worst g_way[3].u_way/_1145_/A 0.3276 ns (at most 0.32)
    record setup_slack_ns: -0.025168, recorded as 0.016541 (within 0.02)

==================================  ====================  ====================
Figure                              pce_bank_route_3      pce_bank_route_5
==================================  ====================  ====================
clock slew at TT (limit 60 ps)      240.3 ps, 45 pins     81.2 ps, 1 pin
port-register skew at SS            73.0 ps, 147 over     79.5 ps, 147 over
register insertion, SS (flow)       398.6 mean, 114.8     388.0 mean, 128.7
setup at SS (func, bist)            +16.5 ps              -25.2 ps (7 outputs)
hold at FF                          +8.4 ps               +8.0 ps
data slew at SS (limit 320 ps)      320.1 ps, 1 pin       327.6 ps, 1 pin
static drop VDD, VSS                0.28%, 0.28%          0.27%, 0.28%
router violations, DRC, LVS         0, pass, pass         0, pass, pass
cell area, placed cells             3,758.9, 22,140       3,740.5, 21,829
coverage, mutants                   100/100, 27/30 19/20  100/100, 27/30 19/20
==================================  ====================  ====================

The clock slew on the way channels is fixed. The one pin left is a scan
lockup latch, ``scan_lockup_11``, which the stitch placed 117 um west of the
gated branch that clocks it, so the leaf's move to its registers lengthened
its wire. The port-register skew is unchanged in kind: the west band's
leaves hang from H-tree nodes behind the macros, 100 um away. The slack
regressed: the return path from ``g_way[0].u_way/select[0]`` to ``ret_rule``
misses its output budget by 25.2 ps, and three request paths by 7.3 ps. The
cause was not traced in this run. The flow's own final report read -20.3 ps
on 13 endpoints, and global routing -29.1 ps after repair, so the miss was
visible before detailed routing. The ECO stage, which would repair it on the
routed database, is not yet in the flow. ``record`` fails because
``runs/signoff.csv`` holds the figures of ``pce_bank_route_3``; this run was
not recorded there, since it does not improve on it as a whole.

Not run on this database: the project's netlist checks (scan shift, reset,
BIST) and flat timing.
