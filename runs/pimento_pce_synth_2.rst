pimento_pce_synth_2: top RTL for the paths of the fourth and fifth placements
=============================================================================

Inputs: commit 36a5e7a, the flow's synthesis of the top (``make -j1
top-synth``) with the bank's views of ``pimento_pce_place_4``. No placement
was run. The RTL of ``pimento_pce_place_4`` changed in six steps, each for a
path in the records of ``pimento_pce_place_4`` and ``pimento_pce_place_5``.

=================================  ==========================================
Change                             Path it answers
=================================  ==========================================
result valid and key credit        ``u_reset/core_q`` through three ``AND4``
registered with the reset          to ``res_data`` (-54.4 ps) and to
enable                             ``key_credit`` (-86.3 ps)
lane 0 decode from the FIFO head   ``l1_key_n`` through the decode in
                                   ``u_config`` to the write queue (-59.9 ps)
return count and miss counted      ``outstanding`` (-49.9 ps), and
from registers                     ``l1_valid`` through the cache hit to
                                   ``outstanding`` (-259.2 ps)
flush selects between two victim   ``apply`` through the cache flush and
choices, position write's          victim rank to the entries (-303.2 ps)
invalidation registered
output stage held inverted,        cell count of ``pce_result_out``
one-hot skid read
=================================  ==========================================

The result port's valid and the credit pulse are loaded with the
synchronizer's output, which is the value that every reset register takes at
the same edge, so the port gating is unchanged cycle for cycle. The static
test inputs still gate both ports directly, because a scan flop holds shift
data while ``test_mode`` is high.

The lane's outstanding count takes the returns and the misses from registers
one cycle late, and quiet adds them back, so quiet is the same in every
cycle. The cache's invalidation by a position write comes one cycle after the
positions change. Every lane is quiet in the cycle of the change and in the
next, and no lookup starts before the cycle after that, so no lookup, hit or
return sees the difference. The victim choice is made for the entries held
and for a flush, which fills entries from 0 up, and the flush selects one at
the end. A Yosys equivalence run (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``, with the victim choice's own signals renamed) proved all
8,122 matched outputs, registers and signals of the new cache equal to the
old one. The same run on a copy with the order of invalid entries reversed
left 16 of them unproven.

The request path keeps one register set per lane. With a register set per
bank, ``pimento_pce_place_5`` met the 350 ps budget by 105.5 ps, but added
1,692 flops and pulled the lanes toward the banks, which lengthened the lookup
loop. In ``pimento_pce_place_4`` the worst request took 414 ps of wire and
buffers from ``SDFHx1`` to ``u_bank0`` over about 200 um, and the flow did not
repair it, because the bank's view required only 572.8 ps. By an estimate
from the layers' resistance and capacitance, not a run, sized repeaters cover
200 um in well under the 238 ps that the flop leaves, so the budget is to be
met by repair against it as a flow constraint. This is unchecked until the
next placement.

The return location compare stays in the insertion cycle, after the return
registers, as in ``pimento_pce_place_4``. A compare one cycle earlier needs
the bank pins (as in ``pimento_pce_place_5``) or a second register stage of
the 1,152 returned rule bits, and no register of the top holds a return's
location earlier. Choosing the victims for all 16 sets of refreshed entries
and selecting one with the compare removed about 4 ps from the path in the
synthesized netlist and cost 1,082 cells, so it was not kept.

============================  =========  =========
Synthesis                     before     after
============================  =========  =========
cells                         55,430     55,050
flops                         13,453     13,504
clock gates                   142        143
buffers                       4,802      4,861
without buffers and ties      50,615     50,176
cell area                     8,381.9    8,384.0
============================  =========  =========

Slack in the synthesized netlist at the slow corner, without wires, so only
the logic of each path is compared::

    path (start)                               before     after
    l1_key_n through the cache hit               9.8      157.8
    credit or reset register to key_credit     -40.5      192.0
    ret_kind and ret_valid into the cache      118.9      217.5
    ret_bucket and ret_way into the cache      276.7      316.9
    position_pending                           254.7      326.6
    worst of the design                        -40.5      155.4

``make sim`` passed all 11 runs after each change, ``make model-test`` passed
(30 tests), and ``verilator --lint-only -Wall`` gives the kinds of warning it
gave before. The top is still 2,176 cells over the 48,000 allowed without
buffers and ties. Not run: placement, the place report against the partition
budgets, the sign-off's bench and mutant checks.
